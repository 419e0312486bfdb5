set platform $::env(FLOW_HOME)/platforms/asap7
set checks [expr {[info exists ::env(CHECKS)] ? $::env(CHECKS) : "gates tree"}]
set failures 0
set passes 0

proc verdict {good text} {
  if {$good} {
    incr ::passes
    puts "PASS $text"
  } else {
    incr ::failures
    puts "FAIL $text"
  }
}

# DESIGN
foreach library $::env(LIB_FILES) {
  read_liberty $library
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_def $::env(DEF_FILE)
set block [ord::get_db_block]

# CELL KINDS
proc kind {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    return macro
  }
  foreach {pattern kind} {ICG* gate SDF* register DFF* register DLL* register DHL* register
                          BUF* buffer HB* buffer INV* inverter CKINV* inverter TIE* tie} {
    if {[string match $pattern $name]} {
      return $kind
    }
  }
  return logic
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Sinks of a clock net through buffers and inverters, and through clock
# gates when asked: {registers macros gates tree_cells others}
proc clock_sinks {net through_gates} {
  set registers {}
  set macros {}
  set gates {}
  set tree 0
  set others {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {$net == "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      switch [kind $inst] {
        buffer -
        inverter {
          incr tree
          lappend pending [output_net $inst]
        }
        gate {
          lappend gates $inst
          if {$through_gates} {
            lappend pending [output_net $inst]
          }
        }
        register {
          lappend registers $iterm
        }
        macro {
          lappend macros $iterm
        }
        default {
          lappend others $iterm
        }
      }
    }
  }
  return [list $registers $macros $gates $tree $others]
}

# The port or cell that drives a net, seen through buffers and inverters
proc source_of {net} {
  while {$net != "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] == "INPUT"} {
        return "port [$bterm getName]"
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver == "NULL"} {
      return "none"
    }
    if {[kind $driver] ni {buffer inverter}} {
      return "[kind $driver] [plain_name $driver]"
    }
    set net [input_net $driver]
  }
  return "none"
}

# Instance names as the netlist writes them, without the escapes of the DEF
proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  return [expr {$iterm == "NULL" ? "NULL" : [$iterm getNet]}]
}

# DOMAINS
set domains {}
foreach port $::env(CLOCK_PORTS) {
  set bterm [$block findBTerm $port]
  if {$bterm == "NULL" || [$bterm getNet] == "NULL"} {
    verdict 0 "clock port $port is missing"
    continue
  }
  lappend domains $port
  set sinks($port) [clock_sinks [$bterm getNet] 1]
}

# CLOCK GATES
# Every bank holds the same gates, each gate passes the clock to registers,
# takes its test enable from scan_en and a live enable, and the pipeline's
# gates are there in every bank.
if {"gates" in $checks} {
  set bank_gates {}
  set other_gates 0
  set other_registers 0
  foreach inst [$block getInsts] {
    if {[kind $inst] != "gate"} {
      continue
    }
    set name [plain_name $inst]
    lassign [clock_sinks [output_net $inst] 0] registers macros nested
    set fanout [expr {[llength $registers] + [llength $macros]}]
    if {[regexp {^gen_bank\[([0-9]+)\]\.bank\.(.+)$} $name -> bank local]} {
      dict lappend bank_gates $bank $local
      set gate_fanout($bank,$local) $fanout
    } else {
      incr other_gates
      incr other_registers $fanout
    }
    if {$fanout == 0 && [llength $nested] == 0} {
      verdict 0 "clock gate $name drives no register"
    }
    set test_source [source_of [pin_net $inst SE]]
    if {$test_source != "port scan_en"} {
      verdict 0 "clock gate $name takes its test enable from $test_source"
    }
    set enable_source [source_of [pin_net $inst ENA]]
    if {[string match "tie *" $enable_source] || $enable_source == "none"} {
      verdict 0 "clock gate $name has a constant enable ($enable_source)"
    }
    set clock_source [source_of [pin_net $inst CLK]]
    if {![string match "port *" $clock_source] && ![string match "gate *" $clock_source]} {
      verdict 0 "clock gate $name takes its clock from $clock_source"
    }
  }

  set banks [lsort -integer [dict keys $bank_gates]]
  set expected_banks [expr {[info exists ::env(BANKS)] ? $::env(BANKS) : [llength $banks]}]
  verdict [expr {[llength $banks] == $expected_banks && $expected_banks > 0}] \
    "clock gates in [llength $banks] banks, $expected_banks expected"

  # Registers of each bank, to give the share behind gates
  foreach bank $banks {
    set bank_registers($bank) 0
  }
  foreach inst [$block getInsts] {
    if {[kind $inst] == "register" && [regexp {^gen_bank\[([0-9]+)\]\.} [plain_name $inst] -> bank]} {
      if {[info exists bank_registers($bank)]} {
        incr bank_registers($bank)
      }
    }
  }

  set all_local {}
  foreach bank $banks {
    set all_local [lsort -unique [concat $all_local [dict get $bank_gates $bank]]]
  }
  puts [format "%-5s %6s %16s %10s %7s" bank gates gated_registers registers share]
  foreach bank $banks {
    set gated 0
    foreach local [dict get $bank_gates $bank] {
      incr gated $gate_fanout($bank,$local)
    }
    set share [expr {$bank_registers($bank) ? 100.0 * $gated / $bank_registers($bank) : 0.0}]
    puts [format "%-5s %6d %16d %10d %6.1f%%" $bank [llength [dict get $bank_gates $bank]] $gated \
      $bank_registers($bank) $share]
  }
  puts [format "%-5s %6d %16d" other $other_gates $other_registers]

  foreach bank $banks {
    set missing {}
    foreach local $all_local {
      if {$local ni [dict get $bank_gates $bank]} {
        lappend missing $local
      }
    }
    verdict [expr {[llength $missing] == 0}] \
      "bank $bank holds every bank gate[expr {[llength $missing] ? ", lacks [join [lrange $missing 0 4] {, }]" : ""}]"
  }
  set unequal {}
  foreach local $all_local {
    set counts {}
    foreach bank $banks {
      if {[info exists gate_fanout($bank,$local)]} {
        lappend counts $gate_fanout($bank,$local)
      }
    }
    if {[llength [lsort -unique $counts]] > 1} {
      lappend unequal "$local ([join $counts /])"
    }
  }
  verdict [expr {[llength $unequal] == 0}] \
    "each gate drives as many registers in every bank[expr {[llength $unequal] ? ", except [join [lrange $unequal 0 4] {, }]" : ""}]"
  foreach pattern $::env(PIPELINE_GATES) {
    set glob [string map {[ \\[ ] \\]} $pattern]
    set lacking {}
    foreach bank $banks {
      set found 0
      foreach local [dict get $bank_gates $bank] {
        if {[string match $glob $local] && $gate_fanout($bank,$local) > 0} {
          set found 1
        }
      }
      if {!$found} {
        lappend lacking $bank
      }
    }
    verdict [expr {[llength $lacking] == 0 && [llength $banks] > 0}] \
      "pipeline gate $pattern in every bank[expr {[llength $lacking] ? ", missing in bank [join $lacking {, }]" : ""}]"
  }
}

# CLOCK TREE
# Skew and insertion delay are taken from the arrival of the rising clock at
# every register's clock pin, with the clocks propagated.
if {"tree" in $checks} {
  read_sdc $::env(SDC_FILE)

  # The figures are nominal, as the tree builder's bound is, so the derates
  # of the constraints are taken off.
  unset_timing_derate
  # PARASITICS is a SPEF file, extract (routed wires) or estimate (placement)
  set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "estimate"}]
  switch $parasitics {
    estimate {
      source $platform/setRC.tcl
      estimate_parasitics -placement
      set parasitics "estimated from placement"
    }
    extract {
      extract_parasitics -ext_model_file $platform/rcx_patterns.rules
      set parasitics "extracted from the routed wires"
    }
    default {
      read_spef $parasitics
      set parasitics "from $parasitics"
    }
  }
  set_propagated_clock [all_clocks]
  puts "clock tree of $::env(DEF_FILE), parasitics $parasitics"

  # A property query on a graph that was never timed crashes this version of
  # the timer, so a report times it first.
  report_worst_slack -max

  puts [format "%-9s %9s %7s %9s %9s %9s %8s %8s %10s" domain registers buffers min_ps max_ps mean_ps skew_ps \
    limit max_insert]
  foreach port $domains {
    lassign $sinks($port) registers macros gates tree others
    if {$tree == 0} {
      verdict 0 "$port has no clock tree: its [llength $registers] registers hang on the port net"
      continue
    }
    set arrivals {}
    set latest ""
    set earliest ""
    set unknown {}
    foreach iterm $registers {
      set name "[plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]"
      set pin [get_pins -quiet $name]
      set arrival [expr {[llength $pin] == 1 ? [get_property $pin arrival_max_rise] : ""}]
      if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
        lappend unknown $name
        continue
      }
      lappend arrivals $arrival
      if {$latest == "" || $arrival > [lindex $latest 0]} {
        set latest [list $arrival $name]
      }
      if {$earliest == "" || $arrival < [lindex $earliest 0]} {
        set earliest [list $arrival $name]
      }
    }
    if {[llength $unknown]} {
      verdict 0 "$port reaches [llength $unknown] register clock pins without an arrival, such as [join [lrange $unknown 0 2] {, }]"
    }
    if {![llength $arrivals]} {
      verdict 0 "$port reaches no register"
      continue
    }
    set low [lindex $earliest 0]
    set high [lindex $latest 0]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set skew [expr {$high - $low}]
    set skew_limit [dict get $::env(MAX_SKEW_PS) $port]
    set insertion_limit [dict get $::env(MAX_INSERTION_PS) $port]
    puts [format "%-9s %9d %7d %9.1f %9.1f %9.1f %8.1f %8.1f %10.1f" $port [llength $arrivals] $tree \
      $low $high $mean $skew $skew_limit $insertion_limit]
    puts "  earliest [lindex $earliest 1], latest [lindex $latest 1]"
    set macro_arrivals {}
    foreach iterm $macros {
      set pin [get_pins -quiet "[plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]"]
      if {[llength $pin] == 1} {
        lappend macro_arrivals [get_property $pin arrival_max_rise]
      }
    }
    if {[llength $macro_arrivals]} {
      puts [format "  %d macro clock pins from %.1f to %.1f ps" [llength $macro_arrivals] \
        [tcl::mathfunc::min {*}$macro_arrivals] [tcl::mathfunc::max {*}$macro_arrivals]]
    }
    verdict [expr {$skew <= $skew_limit}] [format "%s skew at the registers %.1f ps, limit %.1f ps" $port $skew $skew_limit]
    verdict [expr {$high <= $insertion_limit}] \
      [format "%s insertion delay at the registers %.1f ps, limit %.1f ps" $port $high $insertion_limit]
  }
}

puts "clock checks: $passes passed, $failures failed"
exit [expr {$failures > 0}]
