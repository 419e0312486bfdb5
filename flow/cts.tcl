# CLOCK WIRES
# The trunks are routed on M5 and above, whose resistance is well under the
# platform's mean clock value, so the tree is sized for M5.
set_wire_rc -clock -layer M5

# SCAN ENABLE TREE
# The stitched enable tree is kept as built; its count is checked after repair.
set ::scan_enable_buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match scan_enable_* [$inst getName]]} {
    incr ::scan_enable_buffers
  }
}
