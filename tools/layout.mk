# Placement and routing run on laypnr, which takes OpenROAD's commands and
# the stock flow's scripts unchanged.
OPENROAD_EXE = /usr/local/bin/laypnr

# Routed repair of shift-mode hold, before fill
ROUTE_ECO_TCL = $(flow_root)/tools/route_eco.tcl

# The views' writer times gate inputs one at a time, as sign-off does
VIEW_TIMER_TCL = $(flow_root)/tools/view_timer.tcl
