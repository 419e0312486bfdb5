array set setting {
  NUM_BANKS 8
  SYNTH_DIR build/synth
  LIB_DIR build/lib
  VT_LIST {LVT RVT SLVT}
  SDC constraints/aqe_func.sdc
  FILE_LIST rtl/files.f
  THREADS 8
  EFFORT high
  STAGES 0
}
foreach word $argv {
  if {![regexp {^([A-Z_]+)=(.*)$} $word -> name value] || ![info exists setting($name)]} {
    error "unknown setting '$word'; known: [lsort [array names setting]]"
  }
  set setting($name) $value
}
set out $setting(SYNTH_DIR)
file mkdir $out
set_thread_count $setting(THREADS)

# LIBRARIES
# The first library sets the units, and the macro comes last.
set platform $::env(FLOW_HOME)/platforms/asap7
set groups {SEQ INVBUF SIMPLE AO OA}
set libraries {}
foreach vt $setting(VT_LIST) {
  foreach group $groups {
    set found [glob -nocomplain $setting(LIB_DIR)/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib]
    if {[llength $found] != 1} {
      error "no restricted $group $vt library in $setting(LIB_DIR); run the library step first"
    }
    lappend libraries {*}$found
  }
}
lappend libraries $platform/lib/NLDM/fakeram_256x64.lib

# Every flop needs a scan twin, and the restricted libraries already lack the removed cells.
set removed_file $setting(LIB_DIR)/removed_cells.txt
set dont_use {DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_*}
set stream [open $removed_file]
foreach line [split [read $stream] \n] {
  if {$line ne "" && ![string match #* $line]} { lappend dont_use [lindex [split $line \t] 0] }
}
close $stream
foreach library $libraries { read_liberty $library }
set_dont_use -quiet $dont_use

set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}
set_port_buffer BUFx2_ASAP7_75t_R

# WIRES
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $platform/lef/fakeram_256x64.lef
flow_source $platform/setRC.tcl

# REGISTERS
# Registers keep their names, polarity and count, so the sign-off comparison with the RTL can pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# SOURCES
set sources {}
set includes {}
if {[file exists $setting(FILE_LIST)]} {
  set stream [open $setting(FILE_LIST)]
  foreach line [split [read $stream] \n] {
    regsub {(//|#).*$} $line {} line
    foreach word $line {
      if {[regexp {^\+incdir\+(.+)$} $word -> folder]} {
        lappend includes {*}[split [string trimright $folder +] +]
      } else {
        lappend sources $word
      }
    }
  }
  close $stream
} else {
  set sources [concat rtl/aqe_pkg.sv [lsearch -all -inline -not [lsort [glob rtl/*.sv]] rtl/aqe_pkg.sv]]
}
set options [list -top aqe_top -parameter NUM_BANKS=$setting(NUM_BANKS)]
foreach folder $includes { lappend options -include $folder }
read_rtl {*}$options {*}$sources

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $setting(SDC)

# CLOCK GATES
# A gate whose enable is constant would otherwise be removed, and the gates are the clock structure of the floorplan.
set gates [get_cells -hierarchical -quiet -filter "ref_name == ICGx1_ASAP7_75t_R"]
if {[llength $gates]} { set_dont_touch $gates }

# SYNTHESIS
set arguments [list -effort $setting(EFFORT)]
if {$setting(STAGES)} { lappend arguments -stages $out/stages }
synthesize {*}$arguments

# RESULTS
write_netlist $out/aqe_top.v
report_results > $out/synth_results.txt
report_cell_usage > $out/synth_cells.txt
report_estimate > $out/synth_estimate.txt
report_checks -path_count 10 > $out/synth_paths.txt
report_results
