# ROUTED HOLD REPAIR IN SHIFT MODE
# Runs on laypnr, whose repair_routed_timing repairs on extracted parasitics,
# routes the changes and extracts again. Shift-mode hold is repaired after
# the tree on placement estimates (flow/shift_hold.tcl), with the flow's hold
# margin; once routed, the scan-in path from scan_in[0] to the host_clk
# synchronizer that opens chain 0 read -7.0 ps at the slow corner on
# extracted parasitics, with signal wiring from M2 up. Here, in a session of
# its own with the shift constraints only, the routed layout is repaired for
# hold at both corners before fill, and the final report times both modes
# again.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_2_route.odb

set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
repair_routed_timing -skip_design -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -extract_args "-ext_model_file $::env(RCX_RULES)"
global_connect
write_db $::env(RESULTS_DIR)/5_2_eco.odb
