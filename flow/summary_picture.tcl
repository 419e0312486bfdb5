read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Wires, straps and physical-only cells would hide the macro columns and the
# pin edges at the README's size, so they are left out of this view
set block [ord::get_db_block]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
}

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match FILLER* $master] || [string match DECAP* $master] || [string match TAPCELL* $master]} {
    odb::dbInst_destroy $inst
  }
}

save_image -resolution 0.2 $::env(PICTURE_FILE)
