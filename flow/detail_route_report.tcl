# ROUTED TIMING
# Timing here rests on the global routes; the final report reads extracted
# parasitics.
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
source [file join [file dirname [info script]] report.tcl]
write_stage_report 5_2_route 1
