read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
foreach lib $::env(VIEW_LIB_FILES) {
  read_liberty $lib
}
read_def $::env(DEF_FILE)
set view_dir $::env(VIEW_DIR)

# PARASITICS
# One extraction serves every corner, because the platform has a single set
# of RC rules.
if {$::env(VIEW_STEP) eq "parasitics"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(VIEW_SPEF)
  exit
}

# TIMING OF ONE CORNER
# Each corner is written in a session of its own, because with several
# corners loaded the fast view takes the slow clock-to-output delays.
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
# Settings that make the writer's timer time as the sign-off timer does,
# given by the make rules for the program that writes the views
if {[info exists ::env(VIEW_TIMER_TCL)] && $::env(VIEW_TIMER_TCL) ne ""} {
  source $::env(VIEW_TIMER_TCL)
}
write_timing_model -library_name aqe_top_$::env(VIEW_CORNER) $view_dir/aqe_top_$::env(VIEW_CORNER).lib

# ABSTRACT AND NETLISTS
if {$::env(VIEW_CORNER) eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_RAW_LEF)

  set physical {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[string match {TAPCELL*} [$master getName]] || [string match {FILLER*} [$master getName]]
          || [string match {DECAP*} [$master getName]]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $view_dir/aqe_top.v
  write_verilog -include_pwr_gnd $view_dir/aqe_top_lvs.v
}
