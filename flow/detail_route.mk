# DETAILED ROUTE
export PRE_DETAIL_ROUTE_TCL = $(flow_dir)/notch_clearance.tcl
export POST_DETAIL_ROUTE_TCL = $(flow_dir)/detail_route_report.tcl
