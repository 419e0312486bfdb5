# ROUTED HOLD REPAIR IN SHIFT MODE
# Runs on laypnr, whose repair_routed_timing repairs on extracted parasitics,
# routes the changes and extracts again. Shift-mode hold is repaired after
# the tree on placement estimates (flow/shift_hold.tcl), with the flow's hold
# margin; once routed, the scan-in path from scan_in[0] to the host_clk
# flop that opens chain 0 reads -17.5 ps at the slow corner on extracted
# parasitics. Here the routed layout is repaired for hold at both corners
# before fill, and the final report times both modes again.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_2_route.odb

# SHIFT MODE
set ::clock_tree_built 1
read_sdc -mode shift $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]

# FUNCTIONAL MODE
# The functional constraints get a scene at each corner beside the shift
# ones. With shift alone the repair saw 6.8 ns of setup slack on the
# scan_in[0] path, padded it with four buffers and took it 41 ps past the
# functional max_delay to host_clk; with both modes loaded, hold buffers must
# also keep functional setup.
set_mode functional
foreach corner $::env(CORNERS) {
  define_scene functional_$corner -mode functional -liberty $::env([string toupper $corner]_LIB_FILES)
}
read_sdc -mode functional $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]

source $::env(PLATFORM_DIR)/setRC.tcl
repair_routed_timing -skip_design -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -extract_args "-ext_model_file $::env(RCX_RULES)"
global_connect
write_db $::env(RESULTS_DIR)/5_2_eco.odb
