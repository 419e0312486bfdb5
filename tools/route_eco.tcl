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

# PORT BUFFERS
# Setup repair at global routing may fold the buffer of an input port into
# the logic behind it (rsp_ready on the layout of run record 020), and
# sign-off wants a buffer between each port and its logic. An input port
# that drives anything but one buffer or inverter gets a buffer again, which
# the repair below routes and keeps.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {[$bterm getIoType] != "INPUT" || $name in {clk host_clk} || $net == "NULL"} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 0} {
    continue
  }
  if {[llength $loads] == 1} {
    set master [[[lindex $loads 0] getInst] getMaster]
    if {[$master getType] == "CORE" && [regexp {^(BUF|INV)x} [$master getName]]} {
      continue
    }
  }
  set buffer [insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_SL -buffer_name port_buffer]
  set_dont_touch [get_cells [$buffer getName]]
  utl::info FLW 981 "Input port $name drove [llength $loads] loads with no buffer; buffered again by [$buffer getName]."
}

# The setup margin covers the driving cell's delay at the input ports, which
# this timer leaves out and sign-off counts: about 14 ps on the path from
# scan_in[0], which read +9.3 ps here and -2.2 ps at sign-off on the layout
# of run record 020.
repair_routed_timing -skip_design -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin 20 \
  -extract_args "-ext_model_file $::env(RCX_RULES)"
global_connect
write_db $::env(RESULTS_DIR)/5_2_eco.odb
