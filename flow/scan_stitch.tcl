# Chains are stitched by location, so the flops need places first. The pins
# are fixed at the floorplan, which makes the flow skip this placement, so a
# quick one is run here; the timing-driven placement that follows starts anew.
set chain_count 16
set fanout 24

global_placement -density $::env(PLACE_DENSITY)

set block [ord::get_db_block]
set db [ord::get_db]

# NET TRACING
proc net_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] == "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list inst $iterm]
    }
  }
  return {none {}}
}

proc signal_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

# The clock domain of a pin is the port that its clock net comes from,
# through buffers, inverters and clock gates.
proc clock_port {net} {
  global clock_of_net
  set start $net
  while {![info exists clock_of_net([$net getName])]} {
    lassign [net_driver $net] kind driver
    if {$kind == "port"} {
      set clock_of_net([$net getName]) $driver
      break
    }
    if {$kind != "inst"} {
      utl::error FLW 961 "Clock net [$net getName] has no driver."
    }
    set inst [$driver getInst]
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin == "NULL"} {
      set inputs [signal_inputs $inst]
      if {[llength $inputs] != 1} {
        utl::error FLW 962 "Clock net [$net getName] is driven by [$inst getName], which is no buffer or clock gate."
      }
      set clock_pin [lindex $inputs 0]
    }
    set net [$clock_pin getNet]
  }
  set clock_of_net([$start getName]) $clock_of_net([$net getName])
  return $clock_of_net([$net getName])
}

# The source of a data pin through buffers and inverters: a flop, a port or
# another cell.
proc data_source {net} {
  while 1 {
    lassign [net_driver $net] kind driver
    if {$kind != "inst"} {
      return [list $kind $driver]
    }
    set inst [$driver getInst]
    set inputs [signal_inputs $inst]
    if {[$inst findITerm CLK] != "NULL" || [llength $inputs] != 1} {
      return [list inst $inst]
    }
    set net [[lindex $inputs 0] getNet]
  }
}

# FLOPS AND DOMAINS
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
set domains {}
foreach inst $flops {
  set port [clock_port [[$inst findITerm CLK] getNet]]
  set domain($inst) $port
  if {$port ni $domains} {
    lappend domains $port
  }
}

# A first stage of a synchronizer takes its D straight from a flop of the
# other clock or from a reset pin. Such a flop must not end a chain, where its
# output would reach a scan port.
set first_stages {}
foreach inst $flops {
  lassign [data_source [[$inst findITerm D] getNet]] kind source
  if {($kind == "inst" && [info exists domain($source)] && $domain($source) != $domain($inst))
      || ($kind == "port" && [string match *rst_n $source])} {
    lappend first_stages $inst
  }
}
utl::info FLW 963 "[llength $flops] scan flops in clocks [join $domains {, }], [llength $first_stages] synchronizer first stages."

# ORDER BY LOCATION
# A serpentine over strips ten rows high, from the top down, one clock after
# the other with the smaller first: the chain that takes the host clock's
# flops then crosses once, into the core clock.
set strip [expr {10 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set top [[$block getCoreArea] yMax]
set order {}
set sizes {}
foreach port $domains {
  set count 0
  foreach inst $flops {
    if {$domain($inst) == $port} {
      incr count
    }
  }
  lappend sizes [list $port $count]
}
foreach port [lmap item [lsort -integer -index 1 $sizes] {lindex $item 0}] {
  set keyed {}
  foreach inst $flops {
    if {$domain($inst) != $port} {
      continue
    }
    set box [$inst getBBox]
    set band [expr {($top - [$box yMin]) / $strip}]
    set x [expr {($band % 2) ? -[$box xMin] : [$box xMin]}]
    lappend keyed [list $band $x $inst]
  }
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend order [lindex $item 2]
  }
}

# A first stage of a synchronizer ends no part of a chain in one clock: not
# the chain, where it would reach a scan port, and not the part of chain 0 in
# host_clk, where it would feed the lockup latch. Such a flop changes place
# with the nearest earlier flop of its part that is no first stage.
proc move_off_part_ends {chain first_stages domains} {
  set length [llength $chain]
  for {set end 0} {$end < $length} {incr end} {
    set inst [lindex $chain $end]
    set next [expr {$end + 1}]
    if {$next < $length && [dict get $domains [lindex $chain $next]] == [dict get $domains $inst]} {
      continue
    }
    if {$inst ni $first_stages} {
      continue
    }
    for {set back [expr {$end - 1}]} {$back >= 0} {incr back -1} {
      set other [lindex $chain $back]
      if {[dict get $domains $other] != [dict get $domains $inst]} {
        break
      }
      if {$other ni $first_stages} {
        lset chain $end $other
        lset chain $back $inst
        break
      }
    }
  }
  return $chain
}

# CHAINS OF EQUAL LENGTH
set total [llength $order]
set base [expr {$total / $chain_count}]
set extra [expr {$total % $chain_count}]
set chains {}
set first 0
for {set index 0} {$index < $chain_count} {incr index} {
  set length [expr {$base + ($index < $extra)}]
  set chain [lrange $order $first [expr {$first + $length - 1}]]
  lappend chains [move_off_part_ends $chain $first_stages [array get domain]]
  incr first $length
}

# STITCHING
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm == "NULL"} {
    utl::error FLW 964 "No port $name for the scan chains."
  }
  set net [$bterm getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Drops a cell whose output drives nothing, and then its drivers in turn.
proc drop_dead {net} {
  while {$net != "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads > 0 || $driver == "NULL"} {
      return
    }
    set inputs [signal_inputs $driver]
    set next [expr {[llength $inputs] == 1 ? [[lindex $inputs 0] getNet] : "NULL"}]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
}

set suffix [lindex [regexp -inline {_ASAP7.*$} [[[lindex $flops 0] getMaster] getName]] 0]
set latch_master [$db findMaster DLLx1$suffix]
set lockups 0
for {set index 0} {$index < $chain_count} {incr index} {
  set previous [port_net "scan_in\[$index\]"]
  set previous_domain ""
  foreach inst [lindex $chains $index] {
    if {$previous_domain != "" && $domain($inst) != $previous_domain} {
      # Lockup latch, open while the launching clock is low, so the data
      # moves half a cycle after that clock's edge
      set latch [odb::dbInst_create $block $latch_master "scan_lockup_${index}_$lockups"]
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] connect [port_net $previous_domain]
      set previous [odb::dbNet_create $block "scan_lockup_net_${index}_$lockups"]
      [$latch findITerm Q] connect $previous
      set box [$inst getBBox]
      $latch setLocation [$box xMin] [$box yMin]
      $latch setPlacementStatus PLACED
      incr lockups
    }
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous == "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $previous
    }
    set previous_domain $domain($inst)
  }

  # The scan output is tied low in the RTL: the tie goes, the chain comes in.
  set bterm [$block findBTerm "scan_out\[$index\]"]
  set old [$bterm getNet]
  $bterm disconnect
  drop_dead $old
  $bterm connect $previous
}

# SCAN ENABLE TREE
# Every SE pin and every load that the port reached through buffers is fed
# from a tree of its own, built by location, with at most $fanout loads a
# buffer. The tree is kept from the stock buffer removal ahead of placement.
set enable [port_net scan_en]
set sinks {}
set old_nets {}
set old_buffers {}
set pending [list $enable]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
          lappend pending [$output getNet]
          lappend old_nets [$output getNet]
        }
      }
      lappend old_buffers $inst
    } else {
      lappend sinks $iterm
    }
  }
}
foreach inst $flops {
  lappend sinks [$inst findITerm SE]
}
foreach iterm $sinks {
  if {[$iterm getNet] != "NULL"} {
    $iterm disconnect
  }
}
foreach inst [lsort -unique $old_buffers] {
  odb::dbInst_destroy $inst
}
foreach net [lsort -unique $old_nets] {
  odb::dbNet_destroy $net
}

proc sink_point {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
# Splits a list of {x y item} along its longer side until each part is small.
proc clusters {points size} {
  if {[llength $points] <= $size} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$spread_x >= $spread_y ? 0 : 1}] $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [clusters [lrange $sorted 0 [expr {$half - 1}]] $size] [clusters [lrange $sorted $half end] $size]]
}

set buffer_master [$db findMaster BUFx4$suffix]
set level 0
set tree {}
set points [lmap iterm $sinks {concat [sink_point $iterm] [list $iterm]}]
while {[llength $points] > $fanout} {
  set next {}
  set number 0
  foreach group [clusters $points $fanout] {
    set name "scan_enable_${level}_$number"
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set net [odb::dbNet_create $block ${name}_net]
    foreach point $group {
      [lindex $point 2] connect $net
    }
    [$buffer findITerm Y] connect $net
    set x [expr {round([tcl::mathop::+ {*}[lmap point $group {lindex $point 0}]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / double([llength $group]))}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend tree $buffer
    lappend next [list $x $y [$buffer findITerm A]]
    incr number
  }
  set points $next
  incr level
}
foreach point $points {
  [lindex $point 2] connect $enable
}
foreach buffer $tree {
  $buffer setDoNotTouch 1
}
utl::info FLW 965 "Stitched $chain_count chains of $base to [expr {$base + ($extra > 0)}] flops with $lockups lockup latches; scan_en tree of $level levels."

# SUPPLIES OF THE NEW CELLS
global_connect
