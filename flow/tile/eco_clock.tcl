# vcp_tile: clock tree edits for the first ECO round (flow/common/eco.tcl)
#
# Each edit answers a figure read on the routed tile of the new tree (the tree
# stage of flow/tile/cts_balance.tcl), on the fill stage's database and its
# extraction (build/vcp_tile/6_fill.spef) at TT, 2026-12-22: 31 register clock
# pins over the 60 ps clock slew limit, all on two leaf nets.

source flow/common/clock_edits.tcl

# Clock slew. execute1's leaf 0 drives 30 registers over 56 by 29 um from one
# BUFx12f; 23 of them see 61 to 83 ps (execute1_operand_a and _b). The farther
# half gets a driver of its own.
clock_edit_split clknet_leaf_0_execute1_clk eco_clock_execute1

# Clock slew. execute2's leaf 12 drives 25 registers over 28 by 38 um; 8 of them
# see 61 to 65 ps.
clock_edit_split clknet_leaf_12_execute2_clk eco_clock_execute2

# Clock slew, on the RTL with the 8-entry input queue. Sign-off of that build's
# hand-off (2026-12-24, the two splits above in place) read 10 register clock
# pins over 60 ps at TT, up to 77.1 ps at execute1_operation[0]/CLK, all on
# execute1's leaf 9: one BUFx12f at 44.8 um drives 30 loads from 22 to 70 um,
# and the 10 execute1_tag, operation, write and mask_bit registers at 22 to
# 25 um see the slew. An SLVT driver of the same footprint read 75.6 ps (a
# probe): the wire sets it, so the far group gets a driver of its own.
clock_edit_split clknet_leaf_9_execute1_clk eco_clock_execute1_west

# The changed nets on their placement estimate, the rest on the extraction
clock_edit_refresh $out/$input.spef
