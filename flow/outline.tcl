set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# OUTLINE
# The notch corner is read back from the rows: the top row ends at the notch's
# inner edge and the rows that reach the right edge stop under its floor.
set die [$block getDieArea]
set core [$block getCoreArea]
set width [$die xMax]
set height [$die yMax]
set margin_x [expr {[$core xMin] - [$die xMin]}]
set margin_y [expr {[$core yMin] - [$die yMin]}]
set top_row_y 0
set notch_x 0
set notch_y 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] > $top_row_y} {
    set top_row_y [$box yMin]
    set notch_x [expr {[$box xMax] + $margin_x}]
  }
  if {[$box xMax] == [$core xMax]} {
    set notch_y [expr {max($notch_y, [$box yMax] + $margin_y)}]
  }
}

