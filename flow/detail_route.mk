# DETAILED ROUTE
export POST_DETAIL_ROUTE_TCL = $(flow_dir)/detail_route_report.tcl
