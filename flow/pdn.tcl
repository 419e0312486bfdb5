# GLOBAL CONNECTIONS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDPE$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDCE$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSSE$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# PITCHES FROM THE MEASURED DROP
# Each rail may drop 1% from the M7 pins, the block's share of the 2% limit,
# and the grid aims at 0.9% (6.3 mV) to keep a tenth for the macro power,
# which is an estimate. The rails and the via stacks into them get 40% of it.
# A uniform load under-reads the rails about twentyfold: clock leaf buffers,
# port buffers and clock gates gather in clusters that draw about 54 uA from
# one rail (run record 016). A cluster midway between two M5 straps of its
# net drops I r L / 4 in the M1 and M2 rails, which sets the M5 pitch L.
set supply [expr {[info exists ::env(TC_VOLTAGE)] ? $::env(TC_VOLTAGE) : 0.70}]
set budget [expr {0.009 * $supply}]
set cluster_amps 54.0e-6
set rail_ohms [expr {1.0 / (1.0 / 70.4 + 1.0 / 46.2)}]
set m5_width 0.12
set m5_pitch [expr {4 * 0.4 * $budget / ($cluster_amps * $rail_ohms)}]

# M6 and M7 keep the pitches of the grid measured in run record 016, where
# the M6 straps and the vias into M7 carried a tenth of the worst logic drop.
# A finer M6 overflowed global routing at the notch's inner corner (run
# record 008), and the M7 straps are the NIC's landing pitch.
set m6_width 0.288
set m6_pitch 8.576
set m7_width 0.544
set m7_pitch 10.240

# Pitches are rounded down to whole tracks of their layer
set m5_pitch [expr {floor($m5_pitch / 0.048) * 0.048}]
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
# uniform set lies within reach, the pair steps inward past it. The ends at
# the core's own sides count too: the clock root and the port buffers sit at
# the left side, 9.4 um from the first VDD strap, and gave the worst VDD drop
# of run record 016, 8.16 mV, of which 5.2 mV lay in the rails.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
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
  lappend ends [list left $low] [list right $high]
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
# A macro draws about 7 mA (5.1 mW), and in run record 016 most of a
# macro's drop lay in these straps and in their vias to M6. The straps are
# 0.216 um wide, the next width the layer allows above 0.12, which gives more
# cuts at each M4 and M6 crossing and nearly halves their resistance. The
# core grid joins M6 to M7 over the macros too; a second connection here
# would put vias 8 nm from the core grid's at every crossing.
set macro_m5_width 0.216
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeram_256x64} -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid macros -layer M5 -width $macro_m5_width -pitch 4.032 -offset 1.008 -snap_to_grid
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
