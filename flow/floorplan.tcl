# The die is an L: a box of CORE_ASPECT_RATIO (height over width) whose top-right
# corner, 40% of the width by 35% of the height, is cut away for the host bridge.
# OpenROAD takes the L as a polygon die and core, so the notch holds no rows,
# straps or pins and needs no blockage.
set notch_width_share 0.40
set notch_height_share 0.35

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# CELL AREA BY QUERY
# Every flop is counted at the area of its scan twin, since the swap follows
# the floorplan and the outline must hold the scan netlist at the target.
set cell_area 0.0
set macro_area 0.0
set macro_height 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQN(x[0-9]+)(_.*)$} [$master getName] -> drive suffix]} {
    set twin [$db findMaster SDFH${drive}${suffix}]
    if {$twin != "NULL"} {
      set master $twin
    }
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    set macro_height [expr {max($macro_height, double([$master getHeight]) / $dbu)}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# GRID
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site != "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# Margins are whole multiples of eight rows (2.16 um), which is also a multiple
# of the M4 pitch, so macros stood on the row grid keep their pins on tracks.
set margin_step [expr {8 * $row_height}]
set margin_y [expr {max(1, round($::env(CORE_MARGIN) / $margin_step)) * $margin_step}]
set margin_x [expr {round($margin_y / $site_width) * $site_width}]

# SIZE FOR THE UTILIZATION
# Core of the L for a box height h: the lower arm under the notch line plus the
# upper-left arm, both inset by the margin.
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set ratio $::env(CORE_ASPECT_RATIO)
set target [expr {($cell_area + $macro_area) / $utilization}]
proc l_core_area {height ratio notch_width notch_height margin_x margin_y} {
  set width [expr {$height / $ratio}]
  set notch_x [expr {$width * (1 - $notch_width)}]
  set notch_y [expr {$height * (1 - $notch_height)}]
  return [expr {($width - 2 * $margin_x) * ($notch_y - 2 * $margin_y) + ($notch_x - 2 * $margin_x) * ($height - $notch_y)}]
}
set low 1.0
set high 10000.0
while {$high - $low > 0.01} {
  set mid [expr {($low + $high) / 2}]
  if {[l_core_area $mid $ratio $notch_width_share $notch_height_share $margin_x $margin_y] < $target} {
    set low $mid
  } else {
    set high $mid
  }
}
set height $high

# The band under the notch line must hold a bank column of three macros, ten
# M4 tracks apart, with 2.16 um clearance above and below, whatever the cell
# area asks.
set stack_gap [expr {10.0 * [[[$db getTech] findLayer M4] getPitch] / $dbu}]
set band_needed [expr {3 * $macro_height + 2 * $stack_gap + 2 * $margin_y + 2 * $margin_step}]
set height_for_columns [expr {$band_needed / (1 - $notch_height_share)}]
if {$height_for_columns > $height} {
  utl::warn FLW 901 [format "Bank columns need a box %.1f um high, above the %.1f um of the utilization target." \
    $height_for_columns $height]
  set height $height_for_columns
}

# SNAP TO THE ROW AND SITE GRID
# Once the NIC's floorplan holds the block's abstract, OUTLINE_ROWS fixes the
# height, and the utilization follows from the cells.
set rows [expr {int(ceil($height / $row_height))}]
if {[info exists ::env(OUTLINE_ROWS)]} {
  if {$::env(OUTLINE_ROWS) * $row_height < $height_for_columns} {
    utl::error FLW 903 "OUTLINE_ROWS $::env(OUTLINE_ROWS) is too low for the bank columns."
  }
  set rows $::env(OUTLINE_ROWS)
}
set height [expr {$rows * $row_height}]
set width [expr {ceil($height / $ratio / $site_width) * $site_width}]
set notch_x [expr {round($width * (1 - $notch_width_share) / $site_width) * $site_width}]
set notch_y [expr {round($height * (1 - $notch_height_share) / $row_height) * $row_height}]

set core_area [expr {($width - 2 * $margin_x) * ($notch_y - 2 * $margin_y) + ($notch_x - 2 * $margin_x) * ($height - $notch_y)}]
utl::info FLW 902 [format "Outline %.3f x %.3f um, notch from (%.3f, %.3f), cells %.0f um2, macros %.0f um2, core %.0f um2, utilization %.1f%%." \
  $width $height $notch_x $notch_y $cell_area $macro_area $core_area \
  [expr {100 * ($cell_area + $macro_area) / $core_area}]]

# OUTLINE
# The stock floorplan step reads DIE_AREA and CORE_AREA, so the utilization
# variable is cleared once it has been used here.
set die [list 0 0 $width 0 $width $notch_y $notch_x $notch_y $notch_x $height 0 $height]
set core [list $margin_x $margin_y \
  [expr {$width - $margin_x}] $margin_y \
  [expr {$width - $margin_x}] [expr {$notch_y - $margin_y}] \
  [expr {$notch_x - $margin_x}] [expr {$notch_y - $margin_y}] \
  [expr {$notch_x - $margin_x}] [expr {$height - $margin_y}] \
  $margin_x [expr {$height - $margin_y}]]
set ::env(DIE_AREA) [lmap value $die {format %.3f $value}]
set ::env(CORE_AREA) [lmap value $core {format %.3f $value}]
unset ::env(CORE_UTILIZATION)
