# Placement and routing run on laypnr, which takes OpenROAD's commands and
# the stock flow's scripts unchanged.
OPENROAD_EXE = /usr/local/bin/laypnr

# Routed repair of shift-mode hold, before fill
ROUTE_ECO_TCL = $(flow_root)/tools/route_eco.tcl
