#!/usr/bin/env bash
# One ECO round: the repairs (flow/common/eco.tcl), then the detailed route
# (flow/common/eco_route.tcl), each attempt in a session of its own.
#
# Usage: eco_round.sh LOG_STEM
# The environment carries the ECO_* settings and OPENROAD. Logs: LOG_STEM.log
# for the repairs and LOG_STEM_route1.log onwards for the attempts, at most
# ECO_ROUTE_ATTEMPTS. An attempt that exits with code 3 stopped on a pin without
# access, or ended its passes (ECO_ROUTE_END_ITER) with markers, and has listed
# them; the next attempt frees the wires around them (flow/common/eco_route.tcl).
set -u
stem=$1
: "${ECO_DIR:?}" "${ECO_REPORT:?}" "${OPENROAD:?}" "${ECO_ROUTE_ATTEMPTS:?}" "${ECO_ROUTE_END_ITER:?}"

show_errors() {
  grep -E '^(Error|\[ERROR|Warning: There)' "$1" | tail -20
}

if ! "$OPENROAD" -no_splash -no_init -exit flow/common/eco.tcl > "$stem.log" 2>&1; then
  show_errors "$stem.log"
  exit 1
fi
grep -E '^(eco|eco_names|clock_edits|eco_edits):' "$stem.log"
if [ ! -f "$ECO_DIR/${ECO_REPORT}_unrouted.odb" ]; then
  # Nothing to fix: eco.tcl passed its input on as the output
  exit 0
fi
rm -f "$ECO_DIR/${ECO_REPORT}_route_pins.txt" "$ECO_DIR/${ECO_REPORT}_route_markers.txt"
for attempt in $(seq 1 "$ECO_ROUTE_ATTEMPTS"); do
  log="${stem}_route$attempt.log"
  ECO_ROUTE_ATTEMPT=$attempt "$OPENROAD" -no_splash -no_init -exit flow/common/eco_route.tcl > "$log" 2>&1
  rc=$?
  grep '^eco_route:' "$log"
  if [ $rc -eq 0 ]; then
    exit 0
  fi
  if [ $rc -ne 3 ]; then
    show_errors "$log"
    echo "eco_round: detailed route attempt $attempt failed (exit code $rc), see $log"
    exit 1
  fi
done
echo "eco_round: no detailed route attempt finished"
exit 1
