read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# The M1 and M2 rails would cover the cells, so they are left out of the view
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] in {M1 M2}} {
        odb::dbSBox_destroy $box
      }
    }
  }
}

# A pixel is 0.2 um, so a row is more than a pixel high: the viewer leaves out
# cells smaller than a pixel.
save_image -resolution 0.2 $::env(REPORTS_DIR)/[file rootname [file tail $::env(DEF_FILE)]].png
