# Chains were stitched by location before the tree existed, so neighbours in
# a chain often hang on different leaf buffers, and each such pair needs hold
# buffers in shift. Here the chains are stitched again in the order of a walk
# down each clock tree, which keeps the flops of one leaf together and puts
# sibling leaves next to each other. Chain count, lengths, the lockup latch
# and the ends at the scan ports stay as the first stitch left them.
set block [ord::get_db_block]
set chain_count 16

# NET TRACING
proc net_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] == "INPUT"} {
      return [list port $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list inst $iterm]
    }
  }
  return {none {}}
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc first_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Repair may also use the clock inverters as data repeaters
proc is_repeater {inst} {
  set name [[$inst getMaster] getName]
  return [expr {[string match BUF* $name] || [string match INV* $name] || [string match CKINV* $name]
                || [string match HB* $name]}]
}

proc is_scan_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The source of a data pin through repeaters: {kind object}
proc data_source {net} {
  while 1 {
    lassign [net_driver $net] kind driver
    if {$kind != "inst"} {
      return [list $kind $driver]
    }
    set inst [$driver getInst]
    if {![is_repeater $inst]} {
      return [list inst $inst]
    }
    set net [[first_input $inst] getNet]
  }
}

# CLOCK TREE WALK
# Each net's flops and their centre, for the nearest-first choice below
proc tree_flops {net} {
  global flops_under
  set key [$net getName]
  if {[info exists flops_under($key)]} {
    return $flops_under($key)
  }
  set flops {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] == "CLK"} {
      lappend flops $inst
    } elseif {[is_repeater $inst] || [string match ICG* [[$inst getMaster] getName]]} {
      set below [output_net $inst]
      if {$below != "NULL"} {
        lappend flops {*}[tree_flops $below]
      }
    }
  }
  set flops_under($key) $flops
  return $flops
}

proc centre {insts} {
  set sum_x 0
  set sum_y 0
  foreach inst $insts {
    lassign [location $inst] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $insts]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Visits the children of a clock net nearest first, from the cursor, and
# appends the flops to the global walk; returns where it ended.
proc walk_tree {net cursor} {
  global walk
  set items {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] == "CLK"} {
      lappend items [list flop $inst [location $inst]]
    } elseif {[is_repeater $inst] || [string match ICG* [[$inst getMaster] getName]]} {
      set below [output_net $inst]
      if {$below != "NULL" && [llength [tree_flops $below]] > 0} {
        lappend items [list net $below [centre [tree_flops $below]]]
      }
    }
  }
  while {[llength $items]} {
    lassign $cursor cursor_x cursor_y
    set best 0
    set best_distance ""
    set index 0
    foreach item $items {
      lassign [lindex $item 2] x y
      set distance [expr {abs($x - $cursor_x) + abs($y - $cursor_y)}]
      if {$best_distance == "" || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $items $best] kind object point
    set items [lreplace $items $best $best]
    if {$kind == "flop"} {
      lappend walk $object
      set cursor $point
    } else {
      set cursor [walk_tree $object $cursor]
    }
  }
  return $cursor
}

# CHAIN ENDS
# The head of a chain is the net that feeds its first scan input, behind the
# port's buffers; the tail is the pin or port that leads to the scan output.
set heads {}
set tails {}
for {set index 0} {$index < $chain_count} {incr index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set head ""
  while {$head == ""} {
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] == "SI" || [string match scan_lockup_* [$inst getName]]} {
        set head $net
      } elseif {[is_repeater $inst]} {
        set next [output_net $inst]
      }
    }
    if {$head == "" && $next == ""} {
      utl::error FLW 966 "scan_in\[$index\] reaches no scan input."
    }
    set net [expr {$head == "" ? $next : $net}]
  }
  lappend heads $head

  # The walk stops at a net with other loads, whose repeaters also serve
  # the flop's functional fanout and must stay with it.
  set tail [$block findBTerm "scan_out\[$index\]"]
  set net [$tail getNet]
  while 1 {
    lassign [net_driver $net] kind driver
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$kind != "inst" || ![is_repeater [$driver getInst]] || $loads > 1} {
      break
    }
    set tail [first_input [$driver getInst]]
    set net [$tail getNet]
  }
  lassign [data_source $net] kind source
  if {$kind != "inst" || ![is_scan_flop $source]} {
    utl::error FLW 967 "scan_out\[$index\] is not driven by a scan flop."
  }
  lappend tails $tail
}

# WALK ORDER
# The host clock's flops come first and cross once, through the lockup
# latch, into the core clock, as in the first stitch. The walk of the host
# tree starts at the scan_in[0] port, and that of the core tree at the latch.
set latches {}
foreach inst [$block getInsts] {
  if {[string match scan_lockup_* [$inst getName]]} {
    lappend latches $inst
  }
}
if {[llength $latches] != 1} {
  utl::error FLW 968 "Expected one lockup latch, found [llength $latches]."
}
set latch [lindex $latches 0]
set port_box [[lindex [[$block findBTerm "scan_in\[0\]"] getBPins] 0] getBBox]
set ::walk {}
walk_tree [[$block findBTerm host_clk] getNet] [list [$port_box xMin] [$port_box yMin]]
set host_count [llength $::walk]
walk_tree [[$block findBTerm clk] getNet] [location $latch]

set flop_count 0
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    incr flop_count
  }
}
if {[llength [lsort -unique $::walk]] != $flop_count || [llength $::walk] != $flop_count} {
  utl::error FLW 969 "The clock walk reaches [llength $::walk] of $flop_count scan flops."
}

# A first stage of a synchronizer takes its D from a flop of the other clock
# or from a reset pin, and must not end a chain.
set position 0
foreach inst $::walk {
  set domain($inst) [expr {$position < $host_count ? "host_clk" : "clk"}]
  incr position
}
set first_stages {}
foreach inst $::walk {
  lassign [data_source [[$inst findITerm D] getNet]] kind source
  if {($kind == "inst" && [info exists domain($source)] && $domain($source) != $domain($inst))
      || ($kind == "port" && [string match *rst_n [$source getName]])} {
    lappend first_stages $inst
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
set base [expr {$flop_count / $chain_count}]
set extra [expr {$flop_count % $chain_count}]
set chains {}
set first 0
for {set index 0} {$index < $chain_count} {incr index} {
  set length [expr {$base + ($index < $extra)}]
  set chain [lrange $::walk $first [expr {$first + $length - 1}]]
  lappend chains [move_off_part_ends $chain $first_stages [array get domain]]
  incr first $length
}
if {$host_count > [llength [lindex $chains 0]]} {
  utl::error FLW 970 "The $host_count host_clk flops do not fit in chain 0."
}

# RESTITCHING
set old_nets {}
foreach inst $::walk {
  set iterm [$inst findITerm SI]
  if {[$iterm getNet] != "NULL"} {
    lappend old_nets [[$iterm getNet] getName]
    $iterm disconnect
  }
}
set latch_input [$latch findITerm D]
lappend old_nets [[$latch_input getNet] getName]
$latch_input disconnect
set latch_output [[$latch findITerm Q] getNet]
foreach tail $tails {
  lappend old_nets [[$tail getNet] getName]
  $tail disconnect
}

set links 0
for {set index 0} {$index < $chain_count} {incr index} {
  set previous [lindex $heads $index]
  set previous_domain ""
  foreach inst [lindex $chains $index] {
    if {$previous_domain != "" && $domain($inst) != $previous_domain} {
      $latch_input connect $previous
      set previous $latch_output
    }
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous == "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $previous
    }
    set previous_domain $domain($inst)
    incr links
  }
  [lindex $tails $index] connect $previous
}

# Repeaters left with no load, from the first stitch's links, go
foreach name [lsort -unique $old_nets] {
  set net [$block findNet $name]
  while {$net != "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    lassign [net_driver $net] kind driver
    if {$loads > 0 || $kind != "inst" || ![is_repeater [$driver getInst]]} {
      break
    }
    set inst [$driver getInst]
    set next [[first_input $inst] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $next
  }
}

# LEAF SHARING
set same_leaf 0
foreach chain $chains {
  set previous ""
  foreach inst $chain {
    set leaf [[$inst findITerm CLK] getNet]
    if {$previous == $leaf} {
      incr same_leaf
    }
    set previous $leaf
  }
}
utl::info FLW 971 "Stitched $chain_count chains again in clock tree order: $same_leaf of [expr {$flop_count - $chain_count}] links join flops of one leaf buffer."
