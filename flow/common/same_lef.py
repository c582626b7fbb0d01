#!/usr/bin/env python3
"""Equal abstract views"""

import difflib
import sys
from pathlib import Path


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: same_lef.py PLACED_WITH.lef HANDOFF.lef")
    placed, handoff = (Path(name) for name in sys.argv[1:])
    for path in (placed, handoff):
        if not path.is_file():
            sys.exit(f"same_lef: {path} is missing")

    # Compare every line, so that a moved pin or a new blockage layer stops the top
    placed_lines = placed.read_text().splitlines()
    handoff_lines = handoff.read_text().splitlines()
    if placed_lines == handoff_lines:
        print(f"same_lef: {handoff} equals {placed} ({len(handoff_lines)} lines)")
        return

    difference = list(difflib.unified_diff(placed_lines, handoff_lines, str(placed), str(handoff), n=1, lineterm=""))
    print("\n".join(difference[:40]))
    sys.exit(f"same_lef: {handoff} differs from {placed} in {sum(1 for line in difference if line[:1] in '+-') - 2} "
             "lines; place and route the top on the hand-off views (TOP_PLAN_VIEWS)")


if __name__ == "__main__":
    main()
