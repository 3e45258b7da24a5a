# Layout flow: floorplan to GDS

-include tools/flow_tools.mk

LEVEL ?= sfg
TOP ?= $(LEVEL)
DESIGN_JSON ?= design.json
SYNTH_NETLIST ?= build/synth/$(TOP).v
FLOW_DIR ?= build/flow
FLOW_RESULTS ?= $(FLOW_DIR)/results/asap7/$(TOP)/base
FLOW_LOGS = $(FLOW_DIR)/logs/asap7/$(TOP)/base
FLOW_REPORTS = $(FLOW_DIR)/reports/asap7/$(TOP)/base
PLACED_DEF ?= $(FLOW_RESULTS)/3_place.def
FINAL_DEF ?= $(FLOW_RESULTS)/6_final.def
FINAL_GDS ?= $(FLOW_RESULTS)/6_final.gds
PYTHON_EXE ?= python3

# Settings and hook scripts of each stage, by level. The derivative keeps
# the release's outline, and places its own macros, pins, grid and spare cells.
ifeq ($(LEVEL),sfg_w256)
FLOW_CONFIG := flow/config_w256.mk
SFG_OUTLINE ?= flow/outline_w256.mk
FLOORPLAN_SCRIPTS := flow/floorplan.tcl flow/scan_swap.tcl flow/macros_w256.tcl flow/pins_w256.tcl flow/pdn.tcl \
  flow/write_floorplan.tcl
PLACE_SCRIPTS := flow/after_global_place_w256.tcl flow/scan_stitch.tcl flow/spare_cells_w256.tcl flow/place_repair_w256.tcl \
  flow/report_place.tcl
CTS_SETTINGS := flow/cts_w256.mk
GRT_SCRIPTS := flow/global_route_layers.tcl flow/global_route_layers_w256.tcl
FLOW_MACROS := fakeram7_256x256 fakeregfile_128x64
SKEW_SCHEDULE_ARGS := --macro fakeram7_256x256 --macro fakeregfile_128x64 --select 2:1
# Global route may leave two gcell edges one track over the reserve. The
# column beside line store 2's west macro, where its buses climb out of the
# channel, took one track more than the reserve left at every reserve tried
# from 25% down to 10% of M3, M5 and M7, and the detailed router closed it
# with no violation.
GRT_RESERVE_EDGES := 2
else
FLOW_CONFIG := flow/config.mk
SFG_OUTLINE ?= flow/outline.mk
FLOORPLAN_SCRIPTS := flow/floorplan.tcl flow/scan_swap.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl flow/write_floorplan.tcl
PLACE_SCRIPTS := flow/after_global_place.tcl flow/scan_stitch.tcl flow/spare_cells.tcl flow/report_place.tcl
CTS_SETTINGS := flow/cts.mk
GRT_SCRIPTS := flow/global_route_layers.tcl
FLOW_MACROS := fakeram_256x128 fakeregfile_128x64
endif

# RTL sources, for the synchronizer instances that scan must know
FLOW_RTL_FILES ?= $(or $(RTL_FILES),$(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))"))

# Constraints: the functional SDC with the files it sources, or clocks alone until it exists
FLOW_SDC_DIR ?= $(if $(filter sfg_w256,$(LEVEL)),constraints/w256,constraints)
FLOW_SDC = $(if $(wildcard $(FLOW_SDC_DIR)/func.sdc),$(FLOW_SDC_DIR)/func.sdc,$(FLOW_DIR)/clocks.sdc)
FLOW_SDC_FILES = $(if $(wildcard $(FLOW_SDC_DIR)/func.sdc),$(sort $(wildcard constraints/*.sdc $(FLOW_SDC_DIR)/*.sdc)),$(FLOW_DIR)/clocks.sdc)

FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) WORK_HOME=$(abspath $(FLOW_DIR)) \
  SFG_NETLIST=$(abspath $(SYNTH_NETLIST)) SFG_SDC=$(abspath $(FLOW_SDC)) \
  SFG_OUTLINE=$(abspath $(SFG_OUTLINE)) SFG_SYNC_INSTANCES=$(abspath $(FLOW_DIR)/sync_instances.txt)

FLOORPLAN_INPUTS = $(SYNTH_NETLIST) $(FLOW_SDC_FILES) $(FLOW_DIR)/sync_instances.txt $(FLOW_CONFIG) \
  $(SFG_OUTLINE) $(FLOORPLAN_SCRIPTS)
PLACE_INPUTS = $(FLOW_DIR)/floorplan.def $(FLOW_CONFIG) $(PLACE_SCRIPTS)
CTS_INPUTS = $(FLOW_DIR)/place.def $(FLOW_SDC_FILES) $(CTS_SETTINGS) flow/cts_prepare.tcl flow/skew_schedule.tcl \
  flow/cts_repair.tcl flow/port_buffers.tcl flow/macro_paths.tcl flow/report_stage.tcl
GRT_INPUTS = $(FLOW_DIR)/cts.def flow/route.mk $(GRT_SCRIPTS) flow/report_global_route.tcl \
  flow/macro_paths.tcl flow/report_stage.tcl
ROUTE_INPUTS = $(FLOW_DIR)/grt.def flow/route.mk flow/report_route.tcl $(wildcard tools/route_repair.tcl)
FINISH_INPUTS = $(FLOW_DIR)/eco.def flow/finish.mk flow/report_final.tcl flow/layer_rc.tcl flow/gds_pins.py

.PHONY: outline floorplan place cts grt route finish skew-schedule channel-overflow spare-reach check-floorplan ci-floorplan \
  ci-flow flow-clean FORCE
.DELETE_ON_ERROR:

floorplan: $(FLOW_DIR)/floorplan.def $(FLOW_DIR)/floorplan.png
place: $(FLOW_DIR)/place.def $(FLOW_DIR)/place.png $(FLOW_DIR)/place.txt
cts: $(FLOW_DIR)/cts.def $(FLOW_DIR)/cts.txt
grt: $(FLOW_DIR)/grt.def $(FLOW_DIR)/grt.txt
route: $(FLOW_DIR)/route.def $(FLOW_DIR)/route.png $(FLOW_DIR)/route.txt
finish: $(FINAL_DEF) $(FINAL_GDS) $(FLOW_DIR)/final.png $(FLOW_DIR)/spares.png $(FLOW_DIR)/final.txt

# Size the outline from the synthesized netlist, once at RTL freeze. The
# derivative takes release 3.2's outline, so it has no such step.
outline: $(SYNTH_NETLIST)
ifeq ($(LEVEL),sfg_w256)
	@echo "outline: $(LEVEL) keeps release 3.2's outline, $(SFG_OUTLINE)"; exit 1
else
	python3 flow/outline.py --netlist $(SYNTH_NETLIST) -o flow/outline.mk
endif

# A stamp is rewritten only when the content of its inputs changes, so a stage
# runs again after an edit and never after a bare change of date
define flow_stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(@F) changed"; fi
endef

$(FLOW_DIR)/stamps/floorplan: $(FLOORPLAN_INPUTS) FORCE
	$(call flow_stamp,$(FLOORPLAN_INPUTS))

$(FLOW_DIR)/stamps/place: $(PLACE_INPUTS) FORCE
	$(call flow_stamp,$(PLACE_INPUTS))

$(FLOW_DIR)/stamps/cts: $(CTS_INPUTS) FORCE
	$(call flow_stamp,$(CTS_INPUTS))

$(FLOW_DIR)/stamps/grt: $(GRT_INPUTS) FORCE
	$(call flow_stamp,$(GRT_INPUTS))

$(FLOW_DIR)/stamps/route: $(ROUTE_INPUTS) FORCE
	$(call flow_stamp,$(ROUTE_INPUTS))

$(FLOW_DIR)/stamps/finish: $(FINISH_INPUTS) FORCE
	$(call flow_stamp,$(FINISH_INPUTS))

FORCE:

# Clock-only constraints until constraints/func.sdc exists
$(FLOW_DIR)/clocks.sdc: $(DESIGN_JSON)
	@mkdir -p $(@D)
	python3 -c 'import json; clocks = json.load(open("$(DESIGN_JSON)"))["clocks"]; \
	  print("\n".join("create_clock -name %s -period %.2f [get_ports %s]" % (c["port"], 1000 * c["period_ns"], c["port"]) for c in clocks)); \
	  print("set_clock_groups -asynchronous " + " ".join("-group %s" % c["port"] for c in clocks))' > $@

# Synchronizer instances from the RTL hierarchy
$(FLOW_DIR)/sync_instances.txt: $(FLOW_RTL_FILES) flow/sync_instances.py
	@mkdir -p $(@D)
	python3 flow/sync_instances.py --top $(TOP) -o $@ $(FLOW_RTL_FILES)

# Floorplan: outline, keep-out, scan flops, macros, pins, taps and power grid
$(FLOW_DIR)/floorplan.def: $(FLOW_DIR)/stamps/floorplan
	@mkdir -p $(FLOW_RESULTS) $(FLOW_LOGS) $(FLOW_REPORTS)
	cp $(SYNTH_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc
	$(FLOW_MAKE) do-1_synth do-floorplan
	cp $(FLOW_RESULTS)/2_floorplan.def $@

# Placement: global placement, scan stitching, repair and detailed placement
$(FLOW_DIR)/place.def: $(FLOW_DIR)/stamps/place
	$(FLOW_MAKE) do-place
	cp $(FLOW_RESULTS)/3_place.def $@

$(PLACED_DEF) $(FLOW_RESULTS)/3_place.v: $(FLOW_DIR)/place.def

# Clock trees, skew schedule and timing repair at both corners
$(FLOW_DIR)/cts.def: $(FLOW_DIR)/stamps/cts
	$(FLOW_MAKE) do-cts
	cp $(FLOW_RESULTS)/4_cts.def $@

# Global route with repair on its parasitics. The detailed route starts only
# from a global route without overflow, after the repairs' incremental routes
# too. A level may allow GRT_RESERVE_EDGES gcell edges that are one track over
# the reserve, which lies within their real tracks, and never more than one.
GRT_RESERVE_EDGES ?= 0

$(FLOW_DIR)/grt.def: $(FLOW_DIR)/stamps/grt
	rm -f $(FLOW_REPORTS)/congestion*.rpt
	$(FLOW_MAKE) do-5_1_grt
	@overflow=$$(awk '/GRT-0096/ { report = 1 } report && /^Total/ { edges = $$NF; report = 0 } END { print edges }' \
	  $(FLOW_LOGS)/5_1_grt.log); \
	  echo "grt: global route overflow on $${overflow:-unknown} gcell edges"; \
	  test -n "$$overflow" || { echo "grt: no congestion report in the log"; exit 1; }; \
	  for report in $$(ls $(FLOW_REPORTS)/congestion*.rpt 2> /dev/null); do \
	    awk -v allowed=$(GRT_RESERVE_EDGES) -v name=$$(basename $$report) \
	      '/^violation type/ { edges++ } /comment:/ { split($$0, field, "congestion:"); if (field[2] + 0 != 1) over++ } \
	      END { printf "grt: %s: %d edges over the reserve, %d by more than one track\n", name, edges, over; \
	        exit !(edges <= allowed && over == 0) }' $$report \
	    || { echo "grt: overflow left, see $(FLOW_REPORTS)/congestion*.rpt"; exit 1; }; \
	  done; \
	  test "$$overflow" -le $(GRT_RESERVE_EDGES) || { echo "grt: overflow left, see $(FLOW_REPORTS)/congestion*.rpt"; exit 1; }
	cp $(FLOW_RESULTS)/5_1_grt.def $@

# Detailed route, antenna repair and filler cells. The ECO stage
# (flow/eco.mk) then writes 5_route.odb, which finish reads.
$(FLOW_DIR)/route.def: $(FLOW_DIR)/stamps/route
	$(FLOW_MAKE) do-5_2_route do-5_3_fillcell do-5_route.sdc
	cp $(FLOW_RESULTS)/5_route.def $@

include flow/eco.mk

# Final database, netlist, parasitics and GDS. The macros have no layout,
# which GDS_ALLOW_EMPTY lets through.
$(FINAL_DEF) $(FINAL_GDS) &: $(FLOW_DIR)/stamps/finish
	$(FLOW_MAKE) do-finish
	$(FLOW_MAKE) do-gds
	$(PYTHON_EXE) flow/gds_pins.py $(FINAL_GDS)

$(FLOW_DIR)/final.def: $(FINAL_DEF)
	cp $< $@

# Figures of a stage, from its logs
STAGE_LOGS_cts = 4_1_cts.log
STAGE_LOGS_grt = 5_1_grt.log
STAGE_LOGS_route = 5_2_route.log 5_3_fillcell.log
STAGE_LOGS_final = 6_report.log
$(FLOW_DIR)/cts.txt $(FLOW_DIR)/grt.txt $(FLOW_DIR)/route.txt $(FLOW_DIR)/final.txt: $(FLOW_DIR)/%.txt: $(FLOW_DIR)/%.def
	grep -h -E "^($*|skew_schedule|cts_unrepaired): |^(wns|tns) |GRT-9038|GRT-0018|Total +[0-9]+ +[0-9]+|violations|Total wire length" \
	  $(addprefix $(FLOW_LOGS)/,$(STAGE_LOGS_$*)) > $@ || true
	cat $@

# Skew schedule from the routed database, with the arrivals of each corner
# read in a session of its own
SKEW_SCHEDULE ?= doc/skew_schedule.csv
skew-schedule: $(SKEW_SCHEDULE)

$(FLOW_DIR)/schedule/arrivals_%.tsv: $(FINAL_DEF) flow/clock_arrivals.tcl $(FLOW_SDC_FILES)
	@mkdir -p $(@D)
	$(FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/clock_arrivals.tcl RUN_LOG_NAME_STEM=clock_arrivals_$* \
	  SFG_ARRIVAL_CORNER=$* SFG_ARRIVAL_DEF=$(abspath $(FINAL_DEF)) \
	  SFG_ARRIVAL_SPEF=$(abspath $(FLOW_RESULTS)/6_final.spef) SFG_ARRIVALS=$(abspath $@) > $(@D)/arrivals_$*.log 2>&1 \
	  || { tail -n 20 $(@D)/arrivals_$*.log; exit 1; }
	@grep "^clock_arrivals:" $(@D)/arrivals_$*.log

$(SKEW_SCHEDULE): $(FLOW_DIR)/schedule/arrivals_slow.tsv $(FLOW_DIR)/schedule/arrivals_fast.tsv flow/skew_schedule.py
	python3 flow/skew_schedule.py --slow $(FLOW_DIR)/schedule/arrivals_slow.tsv \
	  --fast $(FLOW_DIR)/schedule/arrivals_fast.tsv $(SKEW_SCHEDULE_ARGS) -o $@

# Figures of the run: outline, macros, pins, scan, utilization, overflow and slow-corner setup
$(FLOW_DIR)/place.txt: $(FLOW_DIR)/place.def
	grep -h -E "^(outline|floorplan|macros|pins|scan_swap|scan_stitch|spare_cells|place):|utilization|^(wns|tns) " \
	  $(FLOW_LOGS)/2_1_floorplan.log $(FLOW_LOGS)/2_2_floorplan_macro.log $(FLOW_LOGS)/2_4_floorplan_pdn.log \
	  $(FLOW_LOGS)/3_3_place_gp.log $(FLOW_LOGS)/3_5_place_dp.log > $@
	grep -h -E "Final overflow" $(FLOW_LOGS)/3_3_place_gp.log | tail -1 >> $@
	grep -h -E "^Warning: There (is|are) [0-9]+ " $(FLOW_REPORTS)/3_place_check_setup.txt >> $@ || true
	cat $@

# Pictures, with the signal wires once the design is routed
$(FLOW_DIR)/route.png $(FLOW_DIR)/final.png: PICTURE_WIRES = 1
$(FLOW_DIR)/%.png: $(FLOW_DIR)/%.def flow/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_WIRES=$(PICTURE_WIRES) PICTURE_MACROS='$(FLOW_MACROS)' QT_QPA_PLATFORM=offscreen \
	  $(LAYOUT_VIEWER) -no_init -exit flow/picture.tcl > $(FLOW_DIR)/$*.picture.log 2>&1

# Spare cell groups of the final layout, highlighted over the macros
$(FLOW_DIR)/spares.png: $(FLOW_DIR)/final.def flow/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_WIRES=0 PICTURE_HIGHLIGHT='spare_*' PICTURE_MACROS='$(FLOW_MACROS)' \
	  QT_QPA_PLATFORM=offscreen \
	  $(LAYOUT_VIEWER) -no_init -exit flow/picture.tcl > $(FLOW_DIR)/spares.picture.log 2>&1

# Global-route overflow by line-store channel, from the stage's congestion reports
channel-overflow: $(FLOW_DIR)/floorplan.def
	python3 flow/channel_overflow.py --def $(FLOW_DIR)/floorplan.def --macro $(firstword $(FLOW_MACROS)) \
	  $(addprefix $(FLOW_REPORTS)/,congestion.rpt congestion_post_repair_design.rpt congestion_post_repair_timing.rpt \
	  congestion_post_recover_power.rpt)

# Distance from every register to the nearest spare flop of its clock, on the final layout
SPARE_REACH := $(shell sed -n 's/^export SFG_SPARE_REACH *= *//p' $(FLOW_CONFIG))
spare-reach: $(FINAL_DEF)
	python3 flow/spare_reach.py --def $(FINAL_DEF) $(addprefix --macro ,$(FLOW_MACROS)) $(addprefix --reach ,$(SPARE_REACH))

# Floorplan and scan targets on the placed design
check-floorplan: $(FLOW_DIR)/floorplan.def $(FLOW_DIR)/place.def
	python3 scripts/check_floorplan.py --config $(FLOW_CONFIG) --outline $(SFG_OUTLINE) \
	  --sync $(FLOW_DIR)/sync_instances.txt --floorplan $(FLOW_DIR)/floorplan.def --placed $(FLOW_DIR)/place.def

ci-floorplan: check-floorplan

# The flow's gate: placed, constrained, legal and supplied
ci-flow: $(FLOW_DIR)/place.txt
	@! grep -q "not connected" $(FLOW_DIR)/place.txt || { echo "ci-flow: a supply is not connected"; exit 1; }
	@test ! -s $(FLOW_REPORTS)/3_place_check_placement.txt || { echo "ci-flow: placement is not legal"; exit 1; }
	@python3 scripts/check_setup.py $(FLOW_REPORTS)/3_place_check_setup.txt
	@! grep -h -E "WARNING STA-[0-9]+\] .*(not found|does nothing)" $(FLOW_LOGS)/1_synth.log || \
	  { echo "ci-flow: a constraint matches nothing"; exit 1; }
	@echo "ci-flow: placed, constrained, legal and supplied"

flow-clean:
	rm -rf $(FLOW_DIR)
