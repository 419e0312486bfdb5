# TAPS
# Taps stand 50 um apart in a row and alternate rows are offset by 25 um, so
# each cell has one within 25 um in its own row, inside the kit's 30 um. A
# tap as end cap at both ends of every row piece covers the short rows beside
# the macro columns and under the notch.
set tap_distance 25
tapcell -distance $tap_distance \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# EVERY ROW SERVED
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {30 * $dbu}]
set taps_by_row [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] == $::env(TAP_CELL_NAME)} {
    set box [$inst getBBox]
    dict lappend taps_by_row [$box yMin] [$box xMin] [$box xMax]
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  set edges [list [$box xMin]]
  if {[dict exists $taps_by_row [$box yMin]]} {
    foreach {low high} [dict get $taps_by_row [$box yMin]] {
      if {$high > [$box xMin] && $low < [$box xMax]} {
        lappend edges $low $high
      }
    }
  }
  lappend edges [$box xMax]
  set edges [lsort -integer $edges]
  if {[llength $edges] == 2} {
    utl::error FLW 931 "Row [$row getName] has no tap."
  }
  set last [expr {[llength $edges] - 2}]
  for {set index 0} {$index <= $last} {incr index 2} {
    set gap [expr {[lindex $edges [expr {$index + 1}]] - [lindex $edges $index]}]
    set limit [expr {$index == 0 || $index == $last ? $reach : 2 * $reach}]
    if {$gap > $limit} {
      utl::error FLW 932 "Row [$row getName] has [expr {$gap / double($dbu)}] um without a tap."
    }
  }
}
utl::info FLW 933 "Every site of the [llength [$block getRows]] rows is within 30 um of a tap in its row."
