source [file join [file dirname [info script]] outline.tcl]

# PORT GROUPS
# Ports are sorted by name and bit, so each bus runs in order along its edge.
proc port_sort_key {name} {
  if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base bit]} {
    return [format "%s %06d" $base $bit]
  }
  return "$name 000000"
}
proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return [lsort -command {apply {{a b} {string compare [port_sort_key $a] [port_sort_key $b]}}} $names]
}

# A group is spread evenly over a span of one edge, given in database units
# by the edge's coordinate and the span's ends, and its pins alternate over
# the layers, each centred on a track. The notch's inner edges face right
# (the upright one) and up (its floor), so their pins reach into the die
# towards -x and -y.
set pin_length [expr {round(0.084 * $dbu)}]
set placed {}
proc place_group {names side fixed from to layers} {
  upvar pin_length pin_length placed placed dbu dbu tech tech
  set block [ord::get_db_block]
  set count [llength $names]
  if {$count == 0} {
    return
  }
  set step [expr {double($to - $from) / $count}]
  set layer_count [llength $layers]

  # At least five tracks a pin on each layer
  foreach name $layers {
    set pitch [[$tech findLayer $name] getPitch]
    if {$step * $layer_count < 5 * $pitch} {
      utl::error FLW 911 "[lindex $names 0] and its group: $count pins leave less than five $name tracks each."
    }
  }

  set index 0
  foreach name $names {
    set layer_name [lindex $layers [expr {$index % $layer_count}]]
    set layer [$tech findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    if {$side in {left right}} {
      lassign [$grid getGridPatternY 0] origin lines track_step
    } else {
      lassign [$grid getGridPatternX 0] origin lines track_step
    }
    set along [expr {$from + ($index + 0.5) * $step}]
    set along [expr {$origin + round(($along - $origin) / double($track_step)) * $track_step}]
    set width [$layer getWidth]
    switch $side {
      left {
        set x [expr {$fixed + $pin_length / 2.0}]
        set y $along
        set size [list $pin_length $width]
      }
      right {
        set x [expr {$fixed - $pin_length / 2.0}]
        set y $along
        set size [list $pin_length $width]
      }
      bottom {
        set x $along
        set y [expr {$fixed + $pin_length / 2.0}]
        set size [list $width $pin_length]
      }
      top {
        set x $along
        set y [expr {$fixed - $pin_length / 2.0}]
        set size [list $width $pin_length]
      }
    }
    place_pin -pin_name $name -layer $layer_name \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -pin_size [list [expr {[lindex $size 0] / double($dbu)}] [expr {[lindex $size 1] / double($dbu)}]]
    lappend placed $name
    incr index
  }
}

set horizontal {M4 M6}
set vertical {M5 M3}
set gap [expr {round(2.0 * $dbu)}]

# LEFT EDGE
# Commands take the lower two thirds, split around the clock and reset in the
# middle of the edge; responses and then scan take the top third.
set middle [expr {$height / 2}]
set third [expr {$height * 2 / 3}]
place_group [ports_matching {clk rst_n}] left 0 [expr {$middle - $gap}] [expr {$middle + $gap}] $horizontal
set command [ports_matching {cmd_*}]
set below [expr {($middle - $gap - $margin_y) / double($third - $margin_y - 2 * $gap)}]
set split [expr {int(round([llength $command] * $below))}]
place_group [lrange $command 0 [expr {$split - 1}]] left 0 $margin_y [expr {$middle - $gap}] $horizontal
place_group [lrange $command $split end] left 0 [expr {$middle + $gap}] $third $horizontal
set scan [ports_matching {scan_*}]
set response [ports_matching {rsp_*}]
set scan_from [expr {$height - $margin_y - ($height - $margin_y - $third) * [llength $scan] / ([llength $scan] + [llength $response])}]
place_group $response left 0 $third $scan_from $horizontal
place_group $scan left 0 $scan_from [expr {$height - $margin_y}] $horizontal

# BOTTOM EDGE
# Host writes take the left half, with the acknowledgment beside them towards
# the middle, where the tag table sits.
set host_write [ports_matching {hw_*}]
set ack [ports_matching {ack_*}]
set half [expr {$width / 2}]
set ack_from [expr {$half - ($half - $margin_x) * [llength $ack] / ([llength $ack] + [llength $host_write])}]
place_group $host_write bottom 0 $margin_x $ack_from $vertical
place_group $ack bottom 0 $ack_from $half $vertical

# NOTCH INNER EDGES
# The host clock and reset sit at the inner corner, the doorbell bus runs out
# from it along both edges.
set corner_span [expr {round(4.0 * $dbu)}]
place_group [ports_matching {host_clk}] right $notch_x $notch_y [expr {$notch_y + $corner_span}] $horizontal
place_group [ports_matching {host_rst_n}] top $notch_y $notch_x [expr {$notch_x + $corner_span}] $vertical
set doorbell [ports_matching {db_*}]
set half_count [expr {[llength $doorbell] / 2}]
set reach [expr {round(0.5 * min($height - $notch_y, $width - $notch_x))}]
place_group [lrange $doorbell 0 [expr {$half_count - 1}]] right $notch_x \
  [expr {$notch_y + $corner_span}] [expr {$notch_y + $reach}] $horizontal
place_group [lrange $doorbell $half_count end] top $notch_y \
  [expr {$notch_x + $corner_span}] [expr {$notch_x + $reach}] $vertical

# EVERY PORT PLACED ONCE
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set uses [llength [lsearch -all -exact $placed $name]]
  if {$uses != 1} {
    utl::error FLW 912 "Port $name is placed $uses times; every port needs exactly one edge."
  }
}
utl::info FLW 913 "Placed [llength $placed] pins on the left, bottom and notch edges."
