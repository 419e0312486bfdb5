source [file join [file dirname [info script]] outline.tcl]

# MACROS BY QUERY
# Each macro's bank is the number right after "bank" in its instance path
# (g_bank[3], u_bank_3, banks[3]).
# A bank's macros, sorted by name, stack in columns of three.
set by_bank [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {![regexp -nocase {bank[s_]*[\\\[]*([0-9]+)} [$inst getName] -> bank]} {
    utl::error FLW 921 "Macro [$inst getName] has no bank index in its path."
  }
  dict lappend by_bank [scan $bank %d] $inst
}
set columns {}
foreach bank [lsort -integer [dict keys $by_bank]] {
  set insts [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict get $by_bank $bank]]
  if {[llength $insts] % 3 != 0} {
    utl::error FLW 922 "Bank $bank has [llength $insts] macros, not a multiple of three."
  }
  for {set first 0} {$first < [llength $insts]} {incr first 3} {
    lappend columns [list $bank [lrange $insts $first [expr {$first + 2}]]]
  }
}
if {[llength $columns] % 2 != 0} {
  utl::error FLW 923 "[llength $columns] bank columns cannot pair up across channels."
}
set master [[lindex $columns 0 1 0] getMaster]
set macro_width [$master getWidth]
set macro_height [$master getHeight]

# Macros of a column stand ten M4 tracks apart. Abutted, the pins at the top
# edge of one lie closer to the shapes at the bottom edge of the next than
# the M4 spacing allows, and the wires into them break it.
set stack_gap [expr {10 * [[$tech findLayer M4] getPitch]}]
set column_height [expr {3 * $macro_height + 2 * $stack_gap}]

# CELLS OF EACH BANK
# Cells with a bank path are counted to their bank. Synthesis names most
# gates by number only, so their area is shared out in proportion to the
# named area of each bank and of the rest.
set named_area [dict create]
set other_named 0.0
set unnamed 0.0
foreach inst [$block getInsts] {
  set cell [$inst getMaster]
  if {[$cell isBlock] || [$cell isFiller] || [$cell isEndCap] || ![$cell isCore]} {
    continue
  }
  set area [expr {double([$cell getWidth]) * [$cell getHeight]}]
  set name [$inst getName]
  if {[regexp -nocase {bank[s_]*[\\\[]*([0-9]+)} $name -> bank] && [dict exists $by_bank [scan $bank %d]]} {
    set bank [scan $bank %d]
    if {![dict exists $named_area $bank]} {
      dict set named_area $bank 0.0
    }
    dict set named_area $bank [expr {[dict get $named_area $bank] + $area}]
  } elseif {[regexp {^_[0-9]+_$} $name]} {
    set unnamed [expr {$unnamed + $area}]
  } else {
    set other_named [expr {$other_named + $area}]
  }
}
set named_total $other_named
dict for {bank area} $named_area {
  set named_total [expr {$named_total + $area}]
}
set spread [expr {$named_total > 0 ? 1 + $unnamed / $named_total : 1}]

# Hold room: five of the smallest buffers on every data input of a macro
set buffer_area 0
foreach lib [[ord::get_db] getLibs] {
  foreach cell [$lib getMasters] {
    if {[string match BUF* [$cell getName]] && [$cell isCore]} {
      set area [expr {double([$cell getWidth]) * [$cell getHeight]}]
      if {$buffer_area == 0 || $area < $buffer_area} {
        set buffer_area $area
      }
    }
  }
}
set clock_pins {}
foreach pin [get_lib_pins [$master getName]/*] {
  if {[get_property $pin is_clock]} {
    lappend clock_pins [get_property $pin name]
  }
}
set data_inputs 0
foreach mterm [$master getMTerms] {
  if {[$mterm getIoType] == "INPUT" && [$mterm getSigType] == "SIGNAL" && [$mterm getName] ni $clock_pins} {
    incr data_inputs
  }
}

# CHANNEL WIDTH
# Each pair of columns faces one channel holding the cells of both columns'
# banks at 60% density, and the hold buffers of their macros.
set density 0.60
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set channel 0
for {set pair 0} {$pair < [llength $columns]} {incr pair 2} {
  set area [expr {2 * 3 * $data_inputs * 5 * $buffer_area}]
  foreach column [lrange $columns $pair [expr {$pair + 1}]] {
    set bank [lindex $column 0]
    set bank_columns [llength [lsearch -all -index 0 $columns $bank]]
    if {[dict exists $named_area $bank]} {
      set area [expr {$area + [dict get $named_area $bank] * $spread / $bank_columns}]
    }
  }
  set channel [expr {max($channel, $area / $density / $column_height)}]
}
set channel [expr {int(ceil($channel / $site_width)) * $site_width}]
set wanted $channel

# PLACEMENT
# Pairs fill the band under the notch line from the right edge, so the far
# pair sits under the notch. The left column of a pair is mirrored to face
# the channel, and neighbouring pairs stand back to back, where no pins are.
# Columns stand 2.16 um under the notch floor and on the 2.16 um grid, which
# holds both the rows and the M4 tracks of the macro pins.
set grid_y [expr {round(2.16 * $dbu)}]
set top [expr {$notch_y - $margin_y - $grid_y}]
set bottom [expr {($top - $column_height) / $grid_y * $grid_y}]
if {$bottom < [$core yMin]} {
  utl::error FLW 924 "The band under the notch line is too low for a column of three macros."
}

# The left strip keeps the command pins' logic, the payload buffer, retire and
# the tag table: the cells outside the banks that the upper-left arm cannot
# hold at the same density, and a tenth of the width at least. Where the
# channels would crowd it, they narrow and their banks run denser.
set pairs [expr {[llength $columns] / 2}]
set other_area [expr {$other_named * $spread}]
set upper_arm [expr {double($notch_x - 2 * $margin_x) * ($height - $notch_y)}]
set band [expr {$top - [$core yMin]}]
set left_needed [expr {max($width / 10.0, ($other_area / $density - $upper_arm) / $band)}]
set room [expr {([$core xMax] - [$core xMin] - $left_needed) / $pairs - 2 * $macro_width}]
set hold_only [expr {2 * 3 * $data_inputs * 5 * $buffer_area / $density / $column_height}]
if {$room < $hold_only} {
  utl::error FLW 925 [format "Bank pairs leave no room for channels of %.1f um at the left strip of %.1f um." \
    [expr {$hold_only / $dbu}] [expr {$left_needed / $dbu}]]
}
if {$channel > $room} {
  set channel [expr {int(floor($room / $site_width)) * $site_width}]
  utl::warn FLW 927 [format "Channels narrowed to %.2f um; banks then fill them to %.0f%%." \
    [expr {$channel / double($dbu)}] [expr {100 * $density * $wanted / $channel}]]
}
set pair_width [expr {2 * $macro_width + $channel}]
set left_edge [expr {([$core xMax] - $pairs * $pair_width) / $site_width * $site_width}]
set x $left_edge
for {set pair 0} {$pair < [llength $columns]} {incr pair 2} {
  foreach side {0 1} orientation {MY R0} {
    set column_x [expr {$x + $side * ($macro_width + $channel)}]
    set y $bottom
    foreach inst [lindex $columns [expr {$pair + $side}] 1] {
      place_macro -macro_name [$inst getName] -orientation $orientation -exact \
        -location [list [expr {$column_x / double($dbu)}] [expr {$y / double($dbu)}]]
      incr y [expr {$macro_height + $stack_gap}]
    }
  }
  incr x $pair_width
}
utl::info FLW 926 [format "Placed %d bank columns from x %.2f um with %.2f um channels." \
  [llength $columns] [expr {$left_edge / double($dbu)}] [expr {$channel / double($dbu)}]]
