read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
foreach lib $::env(VIEW_LIB_FILES) {
  read_liberty $lib
}
read_def $::env(DEF_FILE)

# CONSTRAINTS WITHOUT THE PORT DRIVERS
# The NIC top drives the pins with its own cells, so the timing views are
# written from the constraints less set_driving_cell. A driver here would be
# counted into every arc of the view.
set source [open $::env(VIEW_SDC)]
set text [read $source]
close $source
set kept {}
foreach line [split $text "\n"] {
  if {![string match "set_driving_cell*" [string trim $line]]} {
    lappend kept $line
  }
}
set sdc_file $::env(VIEW_DIR)/aqe_top_$::env(VIEW_CORNER).sdc
set target [open $sdc_file w]
puts $target [join $kept "\n"]
close $target

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(VIEW_DIR)/aqe_top.spef
read_spef $::env(VIEW_DIR)/aqe_top.spef

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# VIEWS OF ONE CORNER
# Each corner is written in a session of its own, because with several
# corners loaded the fast view takes the slow clock-to-output delays.
write_timing_model -library_name aqe_top_$::env(VIEW_CORNER) $::env(VIEW_DIR)/aqe_top_$::env(VIEW_CORNER).lib

if {$::env(VIEW_CORNER) eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/aqe_top.lef
  write_verilog $::env(VIEW_DIR)/aqe_top.v
}
