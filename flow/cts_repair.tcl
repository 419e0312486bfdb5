set block [ord::get_db_block]

# SCAN CHAINS IN TREE ORDER
source [file join [file dirname [info script]] scan_order.tcl]

# PORT BUDGETS ON THE BUILT TREE
# The constraints measure the port budgets from the registers' mean clock
# arrival once the tree is built, so they are read again here.
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# HOST CLOCK TREE AT THE CORE TREE'S LATENCY
# In shift both clocks come from the tester's one source and the host_clk
# registers pass data to clk registers, but the host_clk tree is far shorter.
# Buffers go in at its root, one at a time, until its mean arrival at the
# slow corner is within half a stage of the clk tree's.
set scene [lindex $::env(CORNERS) 0]
set delay_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set root [[$block findBTerm host_clk] getNet]
set target [mean_clock_arrival clk $scene]
set stage 0.0
set count 0
while {[set host [mean_clock_arrival host_clk $scene]] + $stage / 2 < $target && $count < 40} {
  set loads {}
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set buffer [odb::dbInst_create $block $delay_master "host_clock_delay_$count"]
  set net [odb::dbNet_create $block "host_clock_delay_net_$count"]
  $net setSigType CLOCK
  lassign [[[lindex $loads 0] getInst] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $root
  [$buffer findITerm Y] connect $net
  estimate_parasitics -placement
  set stage [expr {[mean_clock_arrival host_clk $scene] - $host}]
  incr count
}
utl::info FLW 983 [format "%d buffers at the host_clk root bring its mean arrival to %.1f ps, against %.1f ps for clk, at the %s corner." \
  $count $host $target $scene]

# TIMING REPAIR
repair_timing_helper
detailed_placement
global_connect
check_placement -verbose
estimate_parasitics -placement

# SCAN ENABLE TREE KEPT
set scan_enable_buffers 0
foreach inst [$block getInsts] {
  if {[string match scan_enable_* [$inst getName]]} {
    incr scan_enable_buffers
  }
}
if {$scan_enable_buffers != $::scan_enable_buffers} {
  utl::error FLW 974 "The scan_en tree had $::scan_enable_buffers buffers and has $scan_enable_buffers after repair."
}
utl::info FLW 975 "The scan_en tree keeps its $scan_enable_buffers buffers."

# MACRO CLOCKS ON THE REGISTER TREE
# Every SRAM must see the registers' latency, within a tenth of the period,
# at both corners: an early macro costs hold buffers on its inputs and a late
# one costs its read path.
set period [get_property [get_clocks clk] period]
foreach scene $::env(CORNERS) {
  set mean [mean_clock_arrival clk $scene]
  set early 0.0
  set late 0.0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    with_output_to_variable text {report_arrival -scene $scene -digits 3 [get_pins [$inst getName]/clk]}
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> rise_early rise_late]} {
      utl::error FLW 978 "[$inst getName] has no clock arrival at the $scene corner."
    }
    set offset [expr {($rise_early + $rise_late) / 2 - $mean}]
    set early [expr {min($early, $offset)}]
    set late [expr {max($late, $offset)}]
    if {abs($offset) > $period / 10} {
      utl::error FLW 979 [format "%s is clocked %.1f ps off the registers' mean at the %s corner." [$inst getName] $offset $scene]
    }
  }
  utl::info FLW 973 [format "Macros clocked %.1f to %+.1f ps off the registers' mean of %.1f ps at the %s corner." $early $late $mean $scene]
}

source [file join [file dirname [info script]] report.tcl]
write_stage_report 4_cts
