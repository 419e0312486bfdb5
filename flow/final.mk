# FILL
# The platform's fillers and decaps of every flavour fill the rows after
# routing. The SRAM macro has no layout, so the merge leaves it empty.
export GDS_ALLOW_EMPTY = fakeram.*

# FINAL REPORT
export POST_FINAL_REPORT_TCL = $(flow_dir)/final_report.tcl
