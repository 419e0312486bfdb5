# GLOBAL CONNECTIONS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDPE$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDCE$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSSE$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# PITCH FROM THE DROP BUDGET
# Each rail may drop 2% of the typical supply. The budget is split over the
# M1/M2 rails between M5 straps (40%), the M5 straps between M6 straps (30%),
# the M6 straps between the M7 pins (20%), and the vias (10%). A segment fed at
# both ends by a uniform load J per unit area, over a strip of width s, drops
# J s r L^2 / 8, which gives each pitch L from the one below it. Macros draw
# 2.0 mW each; logic is taken at 1.0 uW a cell.
#
# Sized at that load, the grid dropped 4.08% on VDD and 3.76% on VSS in the
# sign-off power-grid analysis of run record 007, at a measured 148.28 mW,
# which is within 15% of the assumed load. The model's error is therefore in
# peaking (clock buffers, port buffers, rows that end at the macro columns and
# the notch) and in the via stacks it leaves out, not in the load. The M5 and
# M7 pitches are sized for four times the load, which halves the M5 pitch:
# the rail term falls fourfold and the current through each M2-M5 via stack
# halves. M6 keeps the pitch of the plain load, because at four times
# (6.0 um) global routing overflowed at the notch's inner corner in the trial
# of the same record; M7 is derived from that M6 pitch at the fourfold load.
set load_factor 4.0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set supply [expr {[info exists ::env(TC_VOLTAGE)] ? $::env(TC_VOLTAGE) : 0.70}]
set budget [expr {0.02 * $supply}]
set cells 0
set macro_area 0.0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    incr macros
  } elseif {[$master isCore]} {
    incr cells
  }
}
set core [$block getCoreArea]
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy] / ($dbu * $dbu)}]
}
set logic_density [expr {$cells * 1.0e-6 / $supply / $row_area}]
set macro_density [expr {$macros * 2.0e-3 / $supply / $macro_area}]
set density [expr {max($logic_density, $macro_density)}]

# Ohms per micron at the strap widths below, from the platform's RC values
set rail_ohms [expr {1.0 / (1.0 / 70.4 + 1.0 / 46.2)}]
set m5_width 0.12
set m6_width 0.288
set m7_width 0.544
set m5_ohms [expr {19.3 * 0.024 / $m5_width}]
set m6_ohms [expr {11.86 * 0.032 / $m6_width}]
set rail_strip 0.54
set m5_pitch [expr {sqrt(8 * 0.4 * $budget / ($load_factor * $logic_density * $rail_strip * $rail_ohms))}]
set plain_m5_pitch [expr {sqrt(8 * 0.4 * $budget / ($logic_density * $rail_strip * $rail_ohms))}]
set m6_pitch [expr {sqrt(8 * 0.3 * $budget / ($density * $plain_m5_pitch * $m5_ohms))}]
set m7_pitch [expr {sqrt(8 * 0.2 * $budget / ($load_factor * $density * $m6_pitch * $m6_ohms))}]

# Pitches are rounded down to whole tracks of their layer
set m5_pitch [expr {floor($m5_pitch / 0.048) * 0.048}]
set m6_pitch [expr {floor($m6_pitch / 0.064) * 0.064}]
set m7_pitch [expr {floor($m7_pitch / 0.064) * 0.064}]
utl::info FLW 941 [format "Grid pitches M5 %.3f, M6 %.3f, M7 %.3f um for %.2f mV a rail." \
  $m5_pitch $m6_pitch $m7_pitch [expr {1000 * $budget}]]

# CORE GRID
# The M7 straps are the block's supply pins, where the NIC's M8 and M9 grid
# lands. Vias between M6 and M7 are spread to 0.34 by 0.08 um, because the
# default array breaks the cut spacing that sign-off checks.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $m5_pitch -offset [expr {$m5_pitch / 4}] -snap_to_grid

# ROW ENDS
# Rows stop 2.16 um short of the macro columns and end at the notch, and
# the rails from such an end to the first M5 strap of their net were fed
# from one side only: the worst VDD drop of the grid above, 16.7 mV, lay at
# a clock leaf buffer 1 um into a row that starts beside a column, 11.7 um
# from the strap. Every row end gets its own M5 pair, 0.3 um inside the end
# and running the core's height like the others; where a strap of the
# uniform set lies within reach, the pair steps inward past it.
set pair_spacing 0.24
set pair_width [expr {2 * $m5_width + $pair_spacing}]
set inset 0.3
set reach 0.6
set core_xmin [expr {double([$core xMin]) / $dbu}]
set core_xmax [expr {double([$core xMax]) / $dbu}]
set core_width [expr {$core_xmax - $core_xmin}]
set ends {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set low [expr {double([$box xMin]) / $dbu}]
  set high [expr {double([$box xMax]) / $dbu}]
  if {$low > $core_xmin + 1.0} {
    lappend ends [list left $low]
  }
  if {$high < $core_xmax - 1.0} {
    lappend ends [list right $high]
  }
}
set ends [lsort -unique $ends]
# Strap centres of the uniform set: both nets, every half pitch from the
# offset, as add_pdn_stripe spaces a pair by default
proc uniform_strap_near {x1 x2 origin pitch width reach} {
  set half [expr {$pitch / 2.0}]
  set first [expr {$origin + $pitch / 4.0 + $width / 2.0}]
  set k [expr {int(floor(($x1 - $reach - $first) / $half))}]
  for {set i $k} {$i <= $k + 4} {incr i} {
    set centre [expr {$first + $i * $half}]
    if {$centre >= $x1 - $reach && $centre <= $x2 + $reach} {
      return $centre
    }
  }
  return {}
}
set end_pairs 0
foreach end $ends {
  lassign $end side x
  if {$side eq "left"} {
    set start [expr {$x + $inset}]
  } else {
    set start [expr {$x - $inset - $pair_width}]
  }
  set near [uniform_strap_near $start [expr {$start + $pair_width}] $core_xmin $m5_pitch $m5_width $reach]
  if {$near ne {}} {
    if {$side eq "left"} {
      set start [expr {$near + $m5_width / 2.0 + $reach}]
    } else {
      set start [expr {$near - $m5_width / 2.0 - $reach - $pair_width}]
    }
  }
  add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $pair_spacing -pitch $core_width \
    -offset [expr {$start - $core_xmin}] -number_of_straps 1 -snap_to_grid
  incr end_pairs
}
utl::info FLW 942 "M5 pairs at [llength $ends] row ends: [join [lmap end $ends {format %s:%.3f {*}$end}] {, }]."

add_pdn_stripe -grid core -layer M6 -width $m6_width -pitch $m6_pitch -offset [expr {$m6_pitch / 4}] -snap_to_grid
add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $m7_pitch -offset [expr {$m7_pitch / 4}] -snap_to_grid
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# MACRO GRID
# The macro's supply pins are M4 bars across its width. Its own M5 straps,
# four of each net over the 16.7 um width, join them to the core M6 straps.
# The core grid joins M6 to M7 over the macros too; a second connection here
# would put vias 8 nm from the core grid's at every crossing.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeram_256x64} -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid macros -layer M5 -width $m5_width -pitch 4.032 -offset 1.008 -snap_to_grid
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
