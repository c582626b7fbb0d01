#!/usr/bin/env python3
# Bad inputs for the project's own sign-off scripts

import argparse
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CASES = Path("tests/own_checks")


def cases(work):
    # Name, command, exit code and a line that the script must print
    python = sys.executable
    flat = [python, "scripts/flat_timing/flat_timing.py", "--corners", "SS", "--top", "small_top",
            "--tiles", "u_tile_0", "--stall-mode", "none", "--jobs", "1", "--threads", "1",
            "--mode", f"func={CASES}/flat_timing/slow_path/slow_path.sdc"]
    slow_path = CASES / "flat_timing/slow_path"
    return [
        ("vt_share, SLVT above the limit",
         [python, "scripts/vt_share.py", "--netlist", f"vcp_tile={CASES}/vt_share/slvt_heavy.v"],
         1, "SLVT share above 32%"),
        ("vt_share, unparsed statement",
         [python, "scripts/vt_share.py", "--netlist", f"vcp_tile={CASES}/vt_share/unparsed.v"],
         2, "unparsed statement"),
        ("clock_tree, skew above the limit",
         [python, "scripts/clock_tree/clock_tree.py", "--flat", f"{CASES}/clock_tree/skewed", "--corners", "SS",
          "--tiles", "u_tile_0"],
         1, "FAIL: skew at SS"),
        ("clock_tree, report without its time unit",
         [python, "scripts/clock_tree/clock_tree.py", "--flat", f"{CASES}/clock_tree/no_unit", "--corners", "SS",
          "--tiles", "u_tile_0"],
         2, "no time unit"),
        ("clock_tree, no flat timing",
         [python, "scripts/clock_tree/clock_tree.py", "--flat", str(work / "absent"), "--corners", "SS"],
         2, "run the flat timing first"),
        ("flat_timing, setup missed",
         [*flat, "--top-out", str(slow_path / "top"), "--tile-out", str(slow_path / "tile"),
          "--work", str(work / "flat_slow_path")],
         1, "FAIL: setup at SS in func"),
        ("flat_timing, no tile netlist",
         [*flat, "--top-out", str(slow_path / "top"), "--tile-out", str(slow_path / "top/layout"),
          "--work", str(work / "flat_no_spef")],
         2, "no tile netlist"),
        ("power_ratio, cell without a model",
         [python, "scripts/power_ratio/power_ratio.py", "--top-out", f"{CASES}/power_ratio/unknown_cell",
          "--tile-out", f"{CASES}/power_ratio/unknown_cell", "--work", str(work / "power_unknown_cell"),
          "--threads", "1"],
         2, "no model for cell MYSTERY_CELL_ASAP7_75t_R"),
        ("power_ratio, clock pins without a tree",
         [python, "scripts/power_ratio/power_ratio.py", "--top-out", f"{CASES}/power_ratio/no_clock_tree/top",
          "--tile-out", f"{CASES}/power_ratio/no_clock_tree/tile", "--sdc", f"{CASES}/power_ratio/no_clock_tree/func.sdc",
          "--tiles", "u_tile_0", "--work", str(work / "power_no_clock_tree"), "--threads", "1"],
         2, "above the 320 ps that the power tables reach"),
        ("scan_shift, a chain through a tile without the tile's records",
         [python, "scripts/scan_shift/scan_shift.py", "--top", "small_top",
          "--netlist", f"{CASES}/scan_shift/small_top.v", "--chains", f"{CASES}/scan_shift/chains_through_tile.json",
          "--work", str(work / "scan_shift_no_tile")],
         1, "whose chain records are not given"),
        ("same_lef, a pin moved",
         [python, "flow/common/same_lef.py", f"{CASES}/same_lef/placed.lef", f"{CASES}/same_lef/moved_pin.lef"],
         1, "differs from"),
        ("same_lef, no hand-off LEF",
         [python, "flow/common/same_lef.py", f"{CASES}/same_lef/placed.lef", str(work / "absent.lef")],
         1, "is missing"),
    ]


def main():
    parser = argparse.ArgumentParser(description="Run each own sign-off script on a bad input; each must fail")
    parser.add_argument("--work", type=Path, default=ROOT / "build/own_checks/negative")
    args = parser.parse_args()
    args.work = args.work.resolve()
    args.work.mkdir(parents=True, exist_ok=True)

    wrong = []
    for name, command, code, expected in cases(args.work):
        started = time.time()
        print(f"own_checks: {name}", flush=True)
        try:
            result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=600)
        except subprocess.TimeoutExpired:
            wrong.append(f"{name}: ran past 600 s")
            continue
        output = result.stdout + result.stderr
        if result.returncode == code and expected in output:
            print(f"own_checks:   failed as expected (exit {code}) in {time.time() - started:.0f} s", flush=True)
            continue
        log = args.work / f"{name.replace(', ', '_').replace(' ', '_')}.log"
        log.write_text(output)
        wrong.append(f"{name}: exit {result.returncode}, wanted {code} with '{expected}', see {log}")
        print(f"own_checks:   WRONG, exit {result.returncode}", flush=True)

    if wrong:
        for line in wrong:
            print(f"own_checks: FAIL: {line}", flush=True)
        return 1
    print("own_checks: PASS: every script failed on its bad input", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
