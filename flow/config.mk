flow_dir := $(patsubst %/,%,$(dir $(abspath $(DESIGN_CONFIG))))
root_dir := $(patsubst %/,%,$(dir $(flow_dir)))

export DESIGN_NAME = aqe_top
export PLATFORM = asap7

# NETLIST AND CONSTRAINTS
export SYNTH_NETLIST_FILES ?= $(root_dir)/build/synth/aqe_top.v
export SDC_FILE ?= $(root_dir)/constraints/aqe_func.sdc

# LIBRARIES
# The restricted Liberty written at build time, both corners, with the macro's
# only view in each. The first threshold voltage gives taps, ties and fill.
restricted_lib_dir ?= $(root_dir)/build/lib
macro_lib = $(firstword $(wildcard $(restricted_lib_dir)/fakeram_256x64.lib) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib)
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(sort $(wildcard $(restricted_lib_dir)/*_SS_*.lib*)) $(macro_lib)
export FAST_LIB_FILES = $(sort $(wildcard $(restricted_lib_dir)/*_FF_*.lib*)) $(macro_lib)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(macro_lib)

# FLOORPLAN
# The outline is sized from the netlist in floorplan.tcl: utilization of the L
# core, box height over width, margin to the die edge.
export CORE_UTILIZATION = 63
export CORE_ASPECT_RATIO = 0.7143
export CORE_MARGIN = 2
# The outline of releases 1.0 to 1.2, 860 rows (325.080 x 232.200 um), is
# kept for the NIC's floorplan. The cells of release 1.3 would size it to 865
# rows at 63%, and fill it to about 63.5% at the floorplan.
export OUTLINE_ROWS = 860
export PRE_FLOORPLAN_TCL = $(flow_dir)/floorplan.tcl
export FOOTPRINT_TCL = $(flow_dir)/pins.tcl
export POST_FLOORPLAN_TCL = $(flow_dir)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(flow_dir)/macros.tcl
export MACRO_PLACE_HALO = 1 1
# Rows stop 2.16 um short of the columns' sides, which leaves the router room
# to reach the macros' M4 pins; at 1.08 um the global routes overflowed there.
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 1.08
export TAPCELL_TCL = $(flow_dir)/tapcell.tcl
export PDN_TCL = $(flow_dir)/pdn.tcl

# ROUTING LAYERS
# Signals stay within M1 to M7; M8 and M9 belong to the NIC's supply. Signal
# wires start at M2, as in the platform's own setting, and reach the cells'
# M1 pins by V1: with M1 wiring the router laid M1 segments over cells' V0
# contacts, which broke rule V0.M1.AUX.3 at eight places in sign-off's
# design-rule check of run record 007.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# PLACEMENT
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(flow_dir)/scan_stitch.tcl
export POST_RESIZE_TCL = $(flow_dir)/place_repair.tcl
export POST_DETAIL_PLACE_TCL = $(flow_dir)/place_repair.tcl

# LATER STAGES
# Each stage keeps its settings in a file of its own, so that a change there
# restarts the flow from that stage.
include $(flow_dir)/cts.mk
include $(flow_dir)/global_route.mk
include $(flow_dir)/detail_route.mk
include $(flow_dir)/final.mk
