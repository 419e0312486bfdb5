# OVERFLOW
# The router accepts gcells over their adjusted capacity where free tracks
# remain. The flow does not: the last route of the step, after repair, must
# leave its congestion report empty. A route that ends with a few such
# gcells is given up to three more rounds of rerouting around them.
proc overflow_count {report} {
  if {![file exists $report]} {
    return 0
  }
  set channel [open $report]
  set text [read $channel]
  close $channel
  return [regexp -all {violation type} $text]
}

set report $::env(REPORTS_DIR)/congestion_post_recover_power.rpt
set round 0
while {[overflow_count $report] > 0 && $round < 3} {
  incr round
  set report $::env(REPORTS_DIR)/congestion_post_reroute_$round.rpt
  global_route -start_incremental
  global_route -end_incremental -congestion_report_file $report
}
if {[overflow_count $report] > 0} {
  utl::error FLW 981 "Global routing left [overflow_count $report] gcell edges over capacity, listed in $report."
}
utl::info FLW 982 "Global routing left no gcell over capacity after $round more rounds."

source [file join [file dirname [info script]] report.tcl]
write_stage_report 5_1_grt
