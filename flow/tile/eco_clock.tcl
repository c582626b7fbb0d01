# vcp_tile: clock tree edits for the second ECO round (flow/common/eco.tcl)
#
# Each edit answers a figure read on the routed tile of the first round, its own
# extraction at SS (arrivals) and TT (slews), and the sign-off run's clock items.

source flow/common/clock_edits.tcl

# Port skew. The intake registers behind leaves 6 and 7 of intake_clk_regs come
# 75 ps after the port registers' mean at SS, against 55.6 ps: both leaves hang
# 20 to 30 um from clkbuf_1_1__f_intake_clk_regs, whose net reaches their inputs
# 41 ps after its driver (leaves 4 and 5, beside it, 15 ps). A buffer of their
# own, fed from the branch's root net beside them, takes them off that net and
# skips one stage.
clock_edit_branch eco_clock_intake BUFx12f_ASAP7_75t_L clknet_0_intake_clk_regs \
  {clkbuf_leaf_6_intake_clk_regs/A clkbuf_leaf_7_intake_clk_regs/A}

# Clock slew. clkbuf_2_2_0_pipe_clk_regs stands 65 um east of its nine
# registers (the pipeline's valid flags and in_credit), which see 188 ps of
# slew at TT against 60 ps. It and its balancing load move beside them.
clock_edit_move_beside clkload6 {in_credit$_SDFFE_PP0N_}
clock_edit_move_to_loads clkbuf_2_2_0_pipe_clk_regs

# Clock slew. Two leaf nets of 30 registers spread too far for their BUFx8:
# execute1's leaf 0 (up to 104 ps at TT) and permute's leaf 1 (up to 63 ps).
# Each gets a second driver for its farther half.
clock_edit_split clknet_leaf_0_execute1_clk eco_clock_execute1
clock_edit_split clknet_leaf_1_permute_clk eco_clock_permute

# The changed nets on their placement estimate, the rest on the extraction
clock_edit_refresh $out/$input.spef
