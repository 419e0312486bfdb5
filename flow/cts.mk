# CLOCK TREE
# The skew bound keeps the tree builder from spending skew on timing, and the
# slew aim at the slow corner leaves the typical corner under 60 ps. The
# trunks route on M5 and above, as their estimate assumes. The SRAMs stay on
# the clock net: the tree builder gives each a leaf of its own inside the
# register tree, which the post-tree hook holds to the registers' latency.
export CTS_ARGS = -max_skew 30 -max_slew 60
export MIN_CLK_ROUTING_LAYER = M5
export PRE_CTS_TCL = $(flow_dir)/cts.tcl
export POST_CTS_TCL = $(flow_dir)/cts_repair.tcl

# The stock repair after the tree runs before the constraints know the
# tree, so the post-tree hook reads them again and repairs there. The stock
# flow clears SDC_FILE by then, so the path goes under a name of its own.
export SKIP_CTS_REPAIR_TIMING = 1
export CONSTRAINTS_SDC = $(SDC_FILE)

# TIMING REPAIR
# Hold is repaired at both corners with a margin for the difference between
# the flow's estimate and sign-off's extraction.
export HOLD_SLACK_MARGIN = 8
