flow_root := $(patsubst %/,%,$(dir $(abspath $(dir $(lastword $(MAKEFILE_LIST))))))

-include $(flow_root)/tools/layout.mk

FLOW_HOME ?= /opt/orfs/flow
OPENROAD_EXE ?= $(shell command -v openroad)
PICTURE_EXE ?= $(shell command -v openroad)
KLAYOUT_EXE ?= $(shell command -v klayout)
FLOW_THREADS ?= 8
FLOW_NETLIST ?= $(flow_root)/build/synth/aqe_top.v
FLOW_SDC ?= $(flow_root)/constraints/aqe_func.sdc
FLOW_WORK ?= $(flow_root)/build/flow
flow_results = $(FLOW_WORK)/results/asap7/aqe_top/base
flow_reports = $(FLOW_WORK)/reports/asap7/aqe_top/base

# DFFHQx4 has no scan twin, and fractional drives are off the approved list
# even where a library still holds them. The platform sets DONT_USE_CELLS
# with '=', so the list goes on the command line.
FLOW_DONT_USE ?= DFFHQx4_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7*

flow_make = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(flow_root)/flow/config.mk WORK_HOME=$(FLOW_WORK) \
  SYNTH_NETLIST_FILES=$(FLOW_NETLIST) SDC_FILE=$(FLOW_SDC) \
  NUM_CORES=$(FLOW_THREADS) OPENROAD_EXE=$(OPENROAD_EXE) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)'

.PHONY: floorplan place cts route droute final place-picture check-floorplan check-floorplan-cases

floorplan: $(FLOW_WORK)/aqe_top_2_floorplan.def
place: $(FLOW_WORK)/aqe_top_3_place.def
cts: $(FLOW_WORK)/aqe_top_4_cts.def
route: $(FLOW_WORK)/aqe_top_5_1_grt.def
droute: $(FLOW_WORK)/aqe_top_5_2_route.def
final: $(FLOW_WORK)/aqe_top_6_final.def $(flow_results)/6_final.gds $(FLOW_WORK)/aqe_top_6_final.png \
  $(flow_reports)/6_final_shift_timing.rpt

# STAGES
# Each stage writes its database in the results folder and depends on the
# scripts it runs, so make restarts from the first stage that changed.
$(flow_results)/1_2_yosys.v: $(FLOW_NETLIST)
	mkdir -p $(dir $@)
	cp -p $< $@

$(flow_results)/1_2_yosys.sdc: $(FLOW_SDC)
	mkdir -p $(dir $@)
	cp -p $< $@

$(flow_results)/1_synth.odb: $(flow_results)/1_2_yosys.v $(flow_results)/1_2_yosys.sdc
	$(flow_make) do-1_synth

$(flow_results)/2_1_floorplan.odb: $(flow_results)/1_synth.odb $(flow_root)/flow/config.mk \
  $(flow_root)/flow/floorplan.tcl $(flow_root)/flow/outline.tcl $(flow_root)/flow/pins.tcl \
  $(flow_root)/flow/scan_swap.tcl
	$(flow_make) do-2_1_floorplan

$(flow_results)/2_2_floorplan_macro.odb: $(flow_results)/2_1_floorplan.odb $(flow_root)/flow/macros.tcl
	$(flow_make) do-2_2_floorplan_macro

$(flow_results)/2_3_floorplan_tapcell.odb: $(flow_results)/2_2_floorplan_macro.odb $(flow_root)/flow/tapcell.tcl
	$(flow_make) do-2_3_floorplan_tapcell

$(flow_results)/2_floorplan.odb: $(flow_results)/2_3_floorplan_tapcell.odb $(flow_root)/flow/pdn.tcl
	$(flow_make) do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

$(flow_results)/3_1_place_gp_skip_io.odb: $(flow_results)/2_floorplan.odb $(flow_root)/flow/scan_stitch.tcl
	$(flow_make) do-3_1_place_gp_skip_io

$(flow_results)/3_3_place_gp.odb: $(flow_results)/3_1_place_gp_skip_io.odb
	$(flow_make) do-3_2_place_iop do-3_3_place_gp

$(flow_results)/3_4_place_resized.odb: $(flow_results)/3_3_place_gp.odb $(flow_root)/flow/place_repair.tcl
	$(flow_make) do-3_4_place_resized

$(flow_results)/3_place.odb: $(flow_results)/3_4_place_resized.odb $(flow_root)/flow/place_repair.tcl
	$(flow_make) do-3_5_place_dp do-3_place do-3_place.sdc

$(flow_results)/4_cts.odb: $(flow_results)/3_place.odb $(FLOW_SDC) $(flow_root)/flow/cts.mk \
  $(flow_root)/flow/cts.tcl $(flow_root)/flow/cts_repair.tcl $(flow_root)/flow/scan_order.tcl \
  $(flow_root)/flow/report.tcl $(flow_root)/flow/shift_hold.tcl $(flow_root)/constraints/aqe_shift.sdc
	$(flow_make) do-4_1_cts
	rm -f $(flow_results)/4_2_shift_hold.odb
	$(flow_make) RUN_SCRIPT=$(flow_root)/flow/shift_hold.tcl RUN_LOG_NAME_STEM=4_2_shift_hold run
	test -s $(flow_results)/4_2_shift_hold.odb
	cp $(flow_results)/4_2_shift_hold.odb $@

$(flow_results)/5_1_grt.odb: $(flow_results)/4_cts.odb $(flow_root)/flow/global_route.mk $(flow_root)/flow/global_route.tcl \
  $(flow_root)/flow/global_route_report.tcl $(flow_root)/flow/report.tcl
	$(flow_make) do-5_1_grt

# Shift-mode hold is repaired again on the routed layout, before fill, by
# the script that ROUTE_ECO_TCL names; the repaired database takes the
# routed stage's name.
$(flow_results)/5_2_route.odb: $(flow_results)/5_1_grt.odb $(flow_root)/flow/detail_route.mk \
  $(flow_root)/flow/detail_route_report.tcl $(ROUTE_ECO_TCL) $(flow_root)/constraints/aqe_shift.sdc
	test -n "$(ROUTE_ECO_TCL)"
	$(flow_make) do-5_2_route
	rm -f $(flow_results)/5_2_eco.odb
	$(flow_make) RUN_SCRIPT=$(ROUTE_ECO_TCL) RUN_LOG_NAME_STEM=5_2_eco run
	test -s $(flow_results)/5_2_eco.odb
	cp $(flow_results)/5_2_eco.odb $@

$(flow_results)/5_route.odb: $(flow_results)/5_2_route.odb $(flow_root)/flow/final.mk
	$(flow_make) do-5_3_fillcell do-5_route do-5_route.sdc

$(flow_results)/6_final.odb: $(flow_results)/5_route.odb $(flow_root)/flow/final_report.tcl \
  $(flow_root)/flow/report.tcl
	$(flow_make) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

# The GDS is streamed from the final report's DEF, which is also the final
# DEF of the flow, so the two hold the same layout.
$(flow_results)/6_final.gds: $(flow_results)/6_final.odb $(flow_root)/flow/gds_pins.py
	$(flow_make) do-klayout_tech do-klayout do-klayout_wrap do-gds-merged
	$(KLAYOUT_EXE) -zz -rd in_gds=$(flow_results)/6_1_merged.gds -rd out_gds=$@ -r $(flow_root)/flow/gds_pins.py

$(FLOW_WORK)/aqe_top_6_final.def: $(flow_results)/6_final.odb
	cp $(flow_results)/6_final.def $@

$(flow_reports)/6_final_shift_timing.rpt: $(flow_results)/6_final.odb $(flow_root)/constraints/aqe_shift.sdc \
  $(flow_root)/flow/shift_report.tcl $(flow_root)/flow/report.tcl
	rm -f $@
	$(flow_make) RUN_SCRIPT=$(flow_root)/flow/shift_report.tcl RUN_LOG_NAME_STEM=6_shift_report run
	test -s $@

# VIEWS
# The router's database is read by the same tool only, so the layout leaves
# the flow as DEF, and the picture is drawn from that.
$(FLOW_WORK)/aqe_top_%.def: $(flow_results)/%.odb
	ODB_FILE=$< DEF_FILE=$@ $(OPENROAD_EXE) -exit -no_init -threads $(FLOW_THREADS) $(FLOW_HOME)/scripts/write_def.tcl

$(FLOW_WORK)/aqe_top_%.png: $(FLOW_WORK)/aqe_top_%.def $(flow_root)/flow/picture.tcl
	QT_QPA_PLATFORM=offscreen $(flow_make) OPENROAD_EXE=$(PICTURE_EXE) DEF_FILE=$< \
	  RUN_SCRIPT=$(flow_root)/flow/picture.tcl RUN_LOG_NAME_STEM=picture_$* run
	cp $(flow_reports)/$(notdir $@) $@

place-picture: $(FLOW_WORK)/aqe_top_3_place.png

check-floorplan: $(FLOW_WORK)/aqe_top_2_floorplan.def $(FLOW_WORK)/aqe_top_3_place.def
	python3 $(flow_root)/scripts/check_floorplan.py --config $(flow_root)/flow/config.mk \
	  --floorplan $(FLOW_WORK)/aqe_top_2_floorplan.def $(FLOW_WORK)/aqe_top_3_place.def

# The check must fail on the bad cases, and name each rule they break
check-floorplan-cases:
	mkdir -p $(FLOW_WORK)
	! python3 $(flow_root)/scripts/check_floorplan.py --config $(flow_root)/tests/cases/floorplan_bad.mk \
	  $(flow_root)/tests/cases/floorplan_bad.def > $(FLOW_WORK)/floorplan_bad.txt
	for rule in utilization notch pins macros scan layers settings; do \
	  grep -q "^FAIL $$rule:" $(FLOW_WORK)/floorplan_bad.txt || exit 1; done
	! python3 $(flow_root)/scripts/check_floorplan.py --config $(flow_root)/flow/config.mk \
	  $(flow_root)/tests/cases/floorplan_rectangle.def > $(FLOW_WORK)/floorplan_rectangle.txt
	grep -q "^FAIL outline:" $(FLOW_WORK)/floorplan_rectangle.txt

# ROUTED FLOW CHECK
# The routed design must have every net wired, no router violation, and no
# negative slack that the pending list does not name. Slack is read from the
# final report, on extracted parasitics.
FLOW_PENDING ?= $(flow_root)/signoff/pending

.PHONY: check-flow check-flow-cases
check-flow: $(FLOW_WORK)/aqe_top_6_final.def $(flow_reports)/6_final_shift_timing.rpt
	python3 $(flow_root)/scripts/check_flow.py --drc $(flow_reports)/5_route_drc.rpt \
	  --timing $(flow_reports)/6_final_timing.rpt --timing $(flow_reports)/6_final_shift_timing.rpt \
	  --def $< --pending $(FLOW_PENDING)

# The bad case must fail on each count but the listed hold and the notch
# marker, the good one pass, and an unreadable report stop the check.
check_flow_case = python3 $(flow_root)/scripts/check_flow.py --def $(flow_root)/tests/cases/flow_notch.def

check-flow-cases:
	mkdir -p $(FLOW_WORK)
	! $(check_flow_case) --drc $(flow_root)/tests/cases/flow_drc_bad.rpt \
	  --timing $(flow_root)/tests/cases/flow_timing_bad.rpt --timing $(flow_root)/tests/cases/flow_timing_bad_shift.rpt \
	  --pending $(flow_root)/tests/cases/flow_pending_bad \
	  > $(FLOW_WORK)/flow_bad.txt
	grep -q "^FAIL unrouted:" $(FLOW_WORK)/flow_bad.txt
	grep -q "^FAIL drc: 2 router violations .*, and 1 between notch ports" $(FLOW_WORK)/flow_bad.txt
	grep -q "^FAIL setup slow:" $(FLOW_WORK)/flow_bad.txt
	grep -q "^PASS hold fast: .*listed" $(FLOW_WORK)/flow_bad.txt
	grep -q "^FAIL hold slow shift:" $(FLOW_WORK)/flow_bad.txt
	$(check_flow_case) --drc $(flow_root)/tests/cases/flow_drc_notch.rpt \
	  --timing $(flow_root)/tests/cases/flow_timing_good.rpt --pending $(flow_root)/tests/cases/flow_pending_bad
	$(check_flow_case) --drc $(flow_root)/tests/cases/flow_drc_notch.rpt \
	  --timing $(flow_root)/tests/cases/flow_drc_bad.rpt > $(FLOW_WORK)/flow_unreadable.txt; test $$? -eq 2

# HAND-OFF VIEWS
# GDS, LEF, Liberty for each corner, netlist, SPEF and SDC of the routed block
VIEW_DIR ?= $(flow_root)/build/views
view_libs = $(sort $(wildcard $(flow_root)/build/lib/*_$(1)_*.lib)) $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib
view_run = TECH_LEF=$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  SC_LEF="$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef" \
  ADDITIONAL_LEFS="$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef" \
  VIEW_LIB_FILES="$(call view_libs,$(1))" VIEW_CORNER=$(1) VIEW_DIR=$(VIEW_DIR) VIEW_SDC=$(FLOW_SDC) \
  RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules DEF_FILE=$(FLOW_WORK)/aqe_top_6_final.def \
  openroad -exit -no_init -threads $(FLOW_THREADS) $(flow_root)/flow/views.tcl > $(VIEW_DIR)/views_$(1).log 2>&1 \
  || { tail -20 $(VIEW_DIR)/views_$(1).log; exit 1; }

.PHONY: views
views: $(FLOW_WORK)/aqe_top_6_final.def $(flow_results)/6_final.gds $(flow_root)/flow/views.tcl
	mkdir -p $(VIEW_DIR)
	$(call view_run,SS)
	$(call view_run,TT)
	$(call view_run,FF)
	cp $(flow_results)/6_final.gds $(VIEW_DIR)/aqe_top.gds
	cp $(FLOW_SDC) $(VIEW_DIR)/aqe_top.sdc
	ls -l $(VIEW_DIR)
