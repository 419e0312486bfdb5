# GLOBAL ROUTE
# The post-route hook stops the flow on any overflow, since no later stage
# can mend it.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 50 -verbose
export PRE_GLOBAL_ROUTE_TCL = $(flow_dir)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(flow_dir)/global_route_report.tcl
