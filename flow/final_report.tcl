# PARASITICS AT EACH CORNER
# The stock report reads the extracted file once, which leaves the fast
# corner's hold a few ps off sign-off's; each corner reads it again here.
foreach scene $::env(CORNERS) {
  read_spef -corner $scene $::env(RESULTS_DIR)/6_final.spef
}

source [file join [file dirname [info script]] report.tcl]
write_stage_report 6_final 1
