#!/bin/bash
# The threshold swap's footprint comparison on good and bad inputs
#
# Good: the library's own R and L LEFs, whose MAJx2 variants must compare equal.
# Bad: the L LEF rewritten in a temporary folder with MAJx2_ASAP7_75t_L's pin A
# moved up by one grid step (1 nm); the comparison must then fail.
set -u
: "${TECH_LEF:?}" "${CELL_LEFS:?}" "${OPENROAD:=openroad}"
work=${FLOW_FAULTS_DIR:-/tmp/vcp_flow_faults}/vt_footprint
rm -rf "$work"
mkdir -p "$work"
r_lef=$(tr ' ' '\n' <<< "$CELL_LEFS" | grep '_R_1x')
l_lef=$(tr ' ' '\n' <<< "$CELL_LEFS" | grep '_L_1x')
if [ ! -f "$r_lef" ] || [ ! -f "$l_lef" ]; then
  echo "vt_footprint: the R or L cell LEF is missing from CELL_LEFS"
  exit 1
fi

# The first rectangle of pin A in MAJx2_ASAP7_75t_L, one nanometre up
awk '
  /^MACRO MAJx2_ASAP7_75t_L$/ { inside = 1 }
  inside && /^  PIN A$/ { pin = 1 }
  inside && pin && $1 == "RECT" && !done { $3 = sprintf("%.3f", $3 + 0.001); $5 = sprintf("%.3f", $5 + 0.001); done = 1 }
  { print }
  END { if (!done) exit 1 }
' "$l_lef" > "$work/bad_L.lef" || { echo "vt_footprint: pin A of MAJx2_ASAP7_75t_L not found"; exit 1; }
if cmp -s "$l_lef" "$work/bad_L.lef"; then
  echo "vt_footprint: the rewritten LEF equals the library's"
  exit 1
fi

failed=0
VT_R_LEF=$r_lef VT_L_LEF=$l_lef VT_EXPECT=equal "$OPENROAD" -no_splash -no_init -exit tests/flow_faults/vt_footprint.tcl \
  > "$work/good.log" 2>&1
good=$?
grep '^vt_footprint:' "$work/good.log"
if [ $good -ne 0 ]; then
  echo "vt_footprint: the library's own variants did not pass, see $work/good.log"
  failed=1
fi
VT_R_LEF=$r_lef VT_L_LEF=$work/bad_L.lef VT_EXPECT=equal "$OPENROAD" -no_splash -no_init -exit tests/flow_faults/vt_footprint.tcl \
  > "$work/bad.log" 2>&1
bad=$?
grep '^vt_footprint:' "$work/bad.log"
if [ $bad -eq 0 ] || ! grep -q 'MAJx2_ASAP7_75t_L compare different' "$work/bad.log"; then
  echo "vt_footprint: the moved pin was not caught, see $work/bad.log"
  failed=1
fi
[ $failed -eq 0 ] && echo "vt_footprint: good input passes, bad input fails"
exit $failed
