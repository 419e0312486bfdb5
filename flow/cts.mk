# CLOCK TREE
# The skew bound keeps the tree builder from spending skew on timing, and the
# slew aim at the slow corner leaves the typical corner under 60 ps. The
# builder gets 20 ps, under the 30 ps of the clock-tree check, because
# routing adds about 6 ps. With 30 ps its tree had 23.8 ps and the routed
# tree 29.9 ps, with 20 ps they have 18.5 and 24.8 ps, for 1,243 more
# buffers. The trunks route on M5 and above, as their estimate assumes. The
# SRAMs stay on the clock net: the tree builder gives each a leaf of its own
# inside the register tree, which the post-tree hook holds to the registers'
# latency.
# The tree is built of LVT buffers, which took the insertion delay of clk
# from 482-503 ps to 311-335 ps at the slow corner, with half the buffers.
# The port budgets count from the registers' clock arrival, so a long tree
# eats into the paths from the ports.
clock_buffers = BUFx4f BUFx6f BUFx8 BUFx12f BUFx16f BUFx24
export CTS_ARGS = -max_skew 20 -max_slew 60 -buf_list {$(addsuffix _ASAP7_75t_L,$(clock_buffers))}
export MIN_CLK_ROUTING_LAYER = M5
export PRE_CTS_TCL = $(flow_dir)/cts.tcl
export POST_CTS_TCL = $(flow_dir)/cts_repair.tcl

# The stock repair after the tree runs before the constraints know the
# tree, so the post-tree hook reads them again and repairs there. The stock
# flow clears SDC_FILE by then, so the path goes under a name of its own.
export SKIP_CTS_REPAIR_TIMING = 1
export CONSTRAINTS_SDC = $(SDC_FILE)

# Shift mode is repaired for hold after the tree, and timed at the end, each
# time in a session of its own.
export SHIFT_SDC = $(root_dir)/constraints/aqe_shift.sdc

# TIMING REPAIR
# Hold is repaired at both corners with a margin for the difference between
# the flow's estimate and sign-off's extraction.
export HOLD_SLACK_MARGIN = 8
