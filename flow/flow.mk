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
  $(flow_root)/flow/notch_clearance.tcl $(flow_root)/flow/outline.tcl \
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
	  --pending $(FLOW_PENDING)

# The bad case must fail on each count but the listed hold, the notch case
# on its two markers between doorbell pins and the notch, the clean one
# pass, and an unreadable report stop the check.
check_flow_case = python3 $(flow_root)/scripts/check_flow.py

check-flow-cases:
	mkdir -p $(FLOW_WORK)
	! $(check_flow_case) --drc $(flow_root)/tests/cases/flow_drc_bad.rpt \
	  --timing $(flow_root)/tests/cases/flow_timing_bad.rpt --timing $(flow_root)/tests/cases/flow_timing_bad_shift.rpt \
	  --pending $(flow_root)/tests/cases/flow_pending_bad \
	  > $(FLOW_WORK)/flow_bad.txt
	grep -q "^FAIL unrouted:" $(FLOW_WORK)/flow_bad.txt
	grep -q "^FAIL drc: 3 router violations" $(FLOW_WORK)/flow_bad.txt
	grep -q "^FAIL setup slow:" $(FLOW_WORK)/flow_bad.txt
	grep -q "^PASS hold fast: .*listed" $(FLOW_WORK)/flow_bad.txt
	grep -q "^FAIL hold slow shift:" $(FLOW_WORK)/flow_bad.txt
	! $(check_flow_case) --drc $(flow_root)/tests/cases/flow_drc_notch.rpt \
	  --timing $(flow_root)/tests/cases/flow_timing_good.rpt --pending $(flow_root)/tests/cases/flow_pending_bad \
	  > $(FLOW_WORK)/flow_notch.txt
	grep -q "^FAIL drc: 2 router violations" $(FLOW_WORK)/flow_notch.txt
	$(check_flow_case) --drc $(flow_root)/tests/cases/flow_drc_clean.rpt \
	  --timing $(flow_root)/tests/cases/flow_timing_good.rpt --pending $(flow_root)/tests/cases/flow_pending_bad
	$(check_flow_case) --drc $(flow_root)/tests/cases/flow_drc_clean.rpt \
	  --timing $(flow_root)/tests/cases/flow_drc_bad.rpt > $(FLOW_WORK)/flow_unreadable.txt; test $$? -eq 2

# HAND-OFF VIEWS
# The routed block as the NIC top takes it: layout, abstract, Liberty at each
# corner, netlists, parasitics, constraints by mode, the restricted cell list
# and the cell report. Intermediate files stay in the work folder.
VIEW_DIR ?= $(flow_root)/build/views
VIEW_WORK = $(VIEW_DIR)/work
VIEW_CORNERS = SS TT FF
VIEW_EXE ?= $(OPENROAD_EXE)
# Timer settings for the program that writes the views, if it needs any
VIEW_TIMER_TCL ?=
# The router's own extraction guesses wire resistance, since the technology
# LEF gives none, so OpenROAD's extractor writes the parasitics from the
# platform's rules, as sign-off does.
PARASITICS_EXE ?= $(shell command -v openroad)
view_platform = $(FLOW_HOME)/platforms/asap7
view_libs = $(sort $(wildcard $(flow_root)/build/lib/*_$(1)_*.lib)) $(view_platform)/lib/NLDM/fakeram_256x64.lib
view_lefs = $(view_platform)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(view_platform)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(view_platform)/lef/fakeram_256x64.lef
view_session = TECH_LEF=$(word 1,$(view_lefs)) SC_LEF=$(word 2,$(view_lefs)) \
  ADDITIONAL_LEFS="$(wordlist 3,$(words $(view_lefs)),$(view_lefs))" \
  VIEW_LIB_FILES="$(call view_libs,$(2))" VIEW_STEP=$(1) VIEW_CORNER=$(2) VIEW_DIR=$(VIEW_DIR) \
  VIEW_SDC=$(VIEW_DIR)/aqe_func_views.sdc VIEW_SPEF=$(VIEW_DIR)/aqe_top.spef VIEW_RAW_LEF=$(VIEW_WORK)/aqe_top_raw.lef \
  RCX_RULES=$(view_platform)/rcx_patterns.rules DEF_FILE=$(FINAL_VIEW_DEF) VIEW_TIMER_TCL=$(VIEW_TIMER_TCL) \
  $(3) -exit -no_init -threads $(FLOW_THREADS) $(flow_root)/flow/views.tcl > $(VIEW_WORK)/views_$(1)_$(2).log 2>&1 \
  || { tail -20 $(VIEW_WORK)/views_$(1)_$(2).log; exit 1; }
FINAL_VIEW_DEF = $(FLOW_WORK)/aqe_top_6_final.def

view_files = aqe_top.odb aqe_top.def aqe_top.gds aqe_top.lef $(foreach corner,$(VIEW_CORNERS),aqe_top_$(corner).lib) \
  aqe_top.v aqe_top_lvs.v aqe_top.spef aqe_func.sdc aqe_shift.sdc aqe_func_views.sdc \
  restrict_liberty.py approved_cells.txt removed_cells.txt aqe_top_cells.txt

.PHONY: views views-check views-cases check-abstract check-liberty
views: $(addprefix $(VIEW_DIR)/,$(view_files))
	ls -l $^

$(VIEW_DIR)/aqe_top.odb: $(flow_results)/6_final.odb
	mkdir -p $(VIEW_WORK)
	cp $< $@

$(VIEW_DIR)/aqe_top.def: $(FINAL_VIEW_DEF)
	mkdir -p $(VIEW_WORK)
	cp $< $@

$(VIEW_DIR)/aqe_top.gds: $(flow_results)/6_final.gds
	mkdir -p $(VIEW_WORK)
	cp $< $@

$(VIEW_DIR)/aqe_func.sdc $(VIEW_DIR)/aqe_shift.sdc: $(VIEW_DIR)/%.sdc: $(flow_root)/constraints/%.sdc
	mkdir -p $(VIEW_WORK)
	cp $< $@

# The NIC top drives the pins with its own cells, so the timing views are
# written from the constraints less set_driving_cell. A driver here would be
# counted into every arc of the view.
$(VIEW_DIR)/aqe_func_views.sdc: $(FLOW_SDC)
	mkdir -p $(VIEW_WORK)
	grep -v '^[[:space:]]*set_driving_cell' $< > $@
	! grep -q 'set_driving_cell' $@

$(VIEW_DIR)/aqe_top.spef: $(FINAL_VIEW_DEF) $(flow_root)/flow/views.tcl
	mkdir -p $(VIEW_WORK)
	$(call view_session,parasitics,SS,$(PARASITICS_EXE))

$(VIEW_DIR)/aqe_top_SS.lib $(VIEW_WORK)/aqe_top_raw.lef $(VIEW_DIR)/aqe_top.v $(VIEW_DIR)/aqe_top_lvs.v &: \
  $(VIEW_DIR)/aqe_top.spef $(VIEW_DIR)/aqe_func_views.sdc $(flow_root)/flow/views.tcl $(VIEW_TIMER_TCL)
	$(call view_session,timing,SS,$(VIEW_EXE))

$(VIEW_DIR)/aqe_top_TT.lib $(VIEW_DIR)/aqe_top_FF.lib: $(VIEW_DIR)/aqe_top_%.lib: \
  $(VIEW_DIR)/aqe_top.spef $(VIEW_DIR)/aqe_func_views.sdc $(flow_root)/flow/views.tcl $(VIEW_TIMER_TCL)
	$(call view_session,timing,$*,$(VIEW_EXE))

# The written abstract obstructs the bounding box, notch included, so its
# obstructions are drawn again over the die's L.
$(VIEW_DIR)/aqe_top.lef: $(VIEW_WORK)/aqe_top_raw.lef $(FINAL_VIEW_DEF) $(flow_root)/scripts/abstract_lef.py
	python3 $(flow_root)/scripts/abstract_lef.py --lef $< --def $(FINAL_VIEW_DEF) --top-layer M7 --out $@

$(VIEW_DIR)/restrict_liberty.py: $(flow_root)/scripts/restrict_liberty.py
	cp $< $@

$(VIEW_DIR)/approved_cells.txt: $(flow_root)/lib/approved_cells.txt
	cp $< $@

$(VIEW_DIR)/removed_cells.txt: $(flow_root)/build/lib/removed_cells.txt
	cp $< $@

# CELL REPORT
# Synthesized, scan-stitched and routed netlists, by threshold voltage and by cell
$(VIEW_WORK)/aqe_top_scan.v: $(FLOW_WORK)/aqe_top_3_place.def $(flow_root)/scripts/write_netlist.tcl
	mkdir -p $(VIEW_WORK)
	DEF_FILE=$< NETLIST_FILE=$@ $(VIEW_EXE) -exit -no_init -threads $(FLOW_THREADS) \
	  $(flow_root)/scripts/write_netlist.tcl > $(VIEW_WORK)/scan_netlist.log 2>&1 \
	  || { tail -20 $(VIEW_WORK)/scan_netlist.log; exit 1; }

$(VIEW_DIR)/aqe_top_cells.txt: $(FLOW_NETLIST) $(VIEW_WORK)/aqe_top_scan.v $(VIEW_DIR)/aqe_top_lvs.v \
  $(flow_root)/lib/approved_cells.txt $(flow_root)/scripts/cell_report.py $(flow_root)/scripts/cell_audit.py
	python3 $(flow_root)/scripts/cell_report.py --approved $(flow_root)/lib/approved_cells.txt \
	  --lef $(wordlist 2,$(words $(view_lefs)),$(view_lefs)) \
	  --netlist synthesized $(FLOW_NETLIST) --netlist scan $(VIEW_WORK)/aqe_top_scan.v \
	  --netlist routed $(VIEW_DIR)/aqe_top_lvs.v > $@.new || { cat $@.new; exit 1; }
	mv $@.new $@

# VIEW CHECKS
# The abstract against the layout's outline and the interface's pin table,
# and each Liberty view against the block timed from its own netlist and
# parasitics at that corner.
LIBERTY_TOLERANCE_PS ?= 2

check-abstract: $(VIEW_DIR)/aqe_top.lef
	python3 $(flow_root)/scripts/check_abstract.py --lef $< --def $(FINAL_VIEW_DEF) \
	  --interface $(flow_root)/doc/interface.rst --top-layer M7

$(VIEW_WORK)/port_timing_%.tsv: $(VIEW_DIR)/aqe_top.v $(VIEW_DIR)/aqe_top.spef $(VIEW_DIR)/aqe_func_views.sdc \
  $(flow_root)/scripts/port_timing.tcl
	LIB_FILES="$(call view_libs,$*)" NETLIST_FILE=$(VIEW_DIR)/aqe_top.v SPEF_FILE=$(VIEW_DIR)/aqe_top.spef \
	  SDC_FILE=$(VIEW_DIR)/aqe_func_views.sdc OUT_FILE=$@.new \
	  sta -no_init -exit -threads $(FLOW_THREADS) $(flow_root)/scripts/port_timing.tcl > $(VIEW_WORK)/port_timing_$*.log 2>&1 \
	  || { tail -20 $(VIEW_WORK)/port_timing_$*.log; exit 1; }
	mv $@.new $@

check-liberty: $(foreach corner,$(VIEW_CORNERS),$(VIEW_WORK)/port_timing_$(corner).tsv $(VIEW_DIR)/aqe_top_$(corner).lib)
	status=0; for corner in $(VIEW_CORNERS); do \
	  python3 $(flow_root)/scripts/check_liberty.py --lib $(VIEW_DIR)/aqe_top_$$corner.lib \
	    --timing $(VIEW_WORK)/port_timing_$$corner.tsv --tolerance-ps $(LIBERTY_TOLERANCE_PS) \
	    | tee $(VIEW_WORK)/check_liberty_$$corner.txt; \
	  test $${PIPESTATUS[0]} -eq 0 || status=1; done; exit $$status

views-check: check-abstract check-liberty

# Each check must fail on its bad case and name the faults planted there
views-cases:
	mkdir -p $(FLOW_WORK)
	! python3 $(flow_root)/scripts/check_abstract.py --lef $(flow_root)/tests/cases/views_abstract_bad.lef \
	  --def $(flow_root)/tests/cases/views_outline.def --interface $(flow_root)/doc/interface.rst --top-layer M7 \
	  > $(FLOW_WORK)/views_abstract_bad.txt
	for rule in "notch M4" "cover M5" "above M8" "once db_ready" "edge hw_valid" "layer cmd_valid" "supply VSS" "missing"; do \
	  grep -q "^FAIL $$rule" $(FLOW_WORK)/views_abstract_bad.txt || { echo "no FAIL $$rule"; exit 1; }; done
	! python3 $(flow_root)/scripts/check_liberty.py --lib $(flow_root)/tests/cases/views_liberty_bad.lib \
	  --timing $(flow_root)/tests/cases/views_port_timing.tsv --tolerance-ps $(LIBERTY_TOLERANCE_PS) \
	  > $(FLOW_WORK)/views_liberty_bad.txt
	grep -q "^FAIL hw_valid latest rise clk:" $(FLOW_WORK)/views_liberty_bad.txt
	test $$(grep -c "^FAIL" $(FLOW_WORK)/views_liberty_bad.txt) -eq 1
	python3 $(flow_root)/scripts/cell_report.py --approved $(flow_root)/lib/approved_cells.txt \
	  --lef $(wordlist 2,$(words $(view_lefs)),$(view_lefs)) --netlist bad $(flow_root)/tests/cases/audit_bad_netlist.v \
	  > $(FLOW_WORK)/views_cells_bad.txt; test $$? -eq 1
	grep -q "SLVT share of logic instances 71.4%" $(FLOW_WORK)/views_cells_bad.txt
	grep -q "unapproved instances 3 of 3 cells" $(FLOW_WORK)/views_cells_bad.txt
