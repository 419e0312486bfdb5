# STAGE REPORT
# The lines that begin with "figure" are read by the flow check, so their
# form stays as it is.
proc worst_slack_at {scene side} {
  with_output_to_variable text {report_checks -path_delay $side -scene $scene -group_path_count 1 -endpoint_path_count 1 -format end}
  set worst ""
  foreach {match slack} [regexp -all -inline {(-?[0-9.]+) \((?:VIOLATED|MET)\)} $text] {
    if {$worst == "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Signal nets with two pins or more and no wire
proc unrouted_nets {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] == "NULL"} {
      incr count
    }
  }
  return $count
}

# A mode other than the functional one gets a report of its own, and its
# slack figures name it.
proc write_stage_report {stage {routed 0} {mode func}} {
  set suffix [expr {$mode == "func" ? "" : "_$mode"}]
  set file [open "$::env(REPORTS_DIR)/${stage}${suffix}_timing.rpt" w]
  puts $file "figure stage $stage"
  if {$routed} {
    puts $file "figure unrouted_nets [unrouted_nets]"
  }
  foreach scene $::env(CORNERS) {
    foreach {side name} {max setup min hold} {
      set slack [worst_slack_at $scene $side]
      puts $file "figure ${name}_slack_ps $scene[expr {$mode == "func" ? "" : " $mode"}] [expr {$slack == "" ? "none" : $slack}]"
    }
  }
  with_output_to_variable text {report_tns -max -digits 2}
  puts $file "figure setup_tns_ps [lindex $text end]"
  with_output_to_variable text {report_tns -min -digits 2}
  puts $file "figure hold_tns_ps [lindex $text end]"

  set block [ord::get_db_block]
  set cells 0
  set area 0.0
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master isEndCap] || [string match TAPCELL* [$master getName]]} {
      continue
    }
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  }
  puts $file "figure cells $cells"
  puts $file [format "figure cell_area_um2 %.1f" $area]
  puts $file ""

  foreach command {
    {report_design_area}
    {report_clock_skew -setup}
    {report_clock_skew -hold}
    {report_clock_latency}
    {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  } {
    with_output_to_variable text $command
    puts $file "# $command\n$text"
  }
  foreach scene $::env(CORNERS) {
    foreach side {max min} {
      with_output_to_variable text {report_checks -path_delay $side -scene $scene -group_path_count 3 -fields {slew cap fanout}}
      puts $file "# report_checks -path_delay $side -scene $scene\n$text"
    }
  }
  close $file
  utl::info FLW 990 "Wrote $::env(REPORTS_DIR)/${stage}${suffix}_timing.rpt."
}
