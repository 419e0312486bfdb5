source [file join [file dirname [info script]] outline.tcl]

# NOTCH CLEARANCE AT THE PINS
# The database covers the notch with one obstruction on every layer, which
# the router reads as wide metal, so a pin that ends on a notch edge touches
# it. Each notch pin gets a pocket in the obstruction of its own layer, as
# deep and as wide as the larger of that layer's spacing to wide metal and
# its pitch; the pitch covers the end-of-line keep-out and corner rules of
# M3. No wire fits into a pocket, so the notch stays empty and the pins stay
# on the edge. The pockets are cut here, ahead of detailed routing, because
# the placer reads the obstruction too: cut at the floorplan, they changed
# the global placement.
proc notch_clearance {layer span} {
  return [expr {max([$layer getSpacing $span $span], [$layer getPitch])}]
}

proc free_spans {from to holes} {
  set spans {}
  foreach hole [lsort -integer -index 0 $holes] {
    lassign $hole low high
    if {$low > $from} {
      lappend spans [list $from [expr {min($low, $to)}]]
    }
    set from [expr {max($from, $high)}]
  }
  if {$from < $to} {
    lappend spans [list $from $to]
  }
  return $spans
}

set notch_span [expr {max($width - $notch_x, $height - $notch_y)}]
array set pockets {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set clearance [notch_clearance $layer $notch_span]
      if {[$box xMax] == $notch_x && [$box yMin] >= $notch_y} {
        lappend pockets([$layer getName],upright) \
          [list [expr {[$box yMin] - $clearance}] [expr {[$box yMax] + $clearance}]]
      } elseif {[$box yMax] == $notch_y && [$box xMin] >= $notch_x} {
        lappend pockets([$layer getName],floor) \
          [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}]]
      }
    }
  }
}

set pocket_count 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [$box getTechLayer]
  set name [$layer getName]
  if {![$obstruction isSystemReserved]
      || ![info exists pockets($name,upright)] && ![info exists pockets($name,floor)]} {
    continue
  }
  if {[$box xMin] != $notch_x || [$box yMin] != $notch_y || [$box xMax] != $width || [$box yMax] != $height} {
    utl::error FLW 914 "The $name obstruction of the die does not cover the notch alone."
  }
  set clearance [notch_clearance $layer $notch_span]
  set inner_x [expr {$notch_x + $clearance}]
  set inner_y [expr {$notch_y + $clearance}]
  set upright {}
  if {[info exists pockets($name,upright)]} {
    set upright $pockets($name,upright)
  }
  set floor {}
  if {[info exists pockets($name,floor)]} {
    set floor $pockets($name,floor)
  }
  foreach hole $floor {
    if {[lindex $hole 0] < $inner_x} {
      utl::error FLW 916 "A $name pin on the notch floor is too close to the inner corner for its pocket."
    }
  }
  odb::dbObstruction_destroy $obstruction

  set boxes [list [list $inner_x $inner_y $width $height]]
  foreach span [free_spans $notch_y $height $upright] {
    lappend boxes [list $notch_x [lindex $span 0] $inner_x [lindex $span 1]]
  }
  foreach span [free_spans $inner_x $width $floor] {
    lappend boxes [list [lindex $span 0] $notch_y [lindex $span 1] $inner_y]
  }
  foreach rect $boxes {
    set piece [odb::dbObstruction_create $block $layer {*}$rect]
    $piece setIsSystemReserved 1
  }
  incr pocket_count [expr {[llength $upright] + [llength $floor]}]
}
utl::info FLW 915 "Cut $pocket_count pin pockets into the notch obstruction."
