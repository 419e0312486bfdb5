# Timer settings of the views' writer (laypnr), sourced by flow/views.tcl
# after the constraints are read.
#
# laypnr times the inputs of a gate that carry one signal as switching
# together by default, which shortens early delays where a signal reaches a
# gate by two paths. Sign-off's timer takes such inputs one at a time, so
# the views would ask the top for more hold than the block needs (rsp_ready
# at SS: 171.29 ps in the view against 164.28 ps from the block's own netlist
# and parasitics). The views are written with the inputs taken one by one.
set_joint_inputs 0
