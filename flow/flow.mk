# Layout flow: floorplan and placement

-include tools/flow_tools.mk

TOP ?= sfg
SYNTH_NETLIST ?= build/synth/$(TOP).v
FLOW_DIR ?= build/flow
FLOW_RESULTS ?= $(FLOW_DIR)/results/asap7/$(TOP)/base
FLOW_LOGS = $(FLOW_DIR)/logs/asap7/$(TOP)/base
FLOW_REPORTS = $(FLOW_DIR)/reports/asap7/$(TOP)/base
PLACED_DEF ?= $(FLOW_RESULTS)/3_place.def
SFG_OUTLINE ?= flow/outline.mk

# RTL sources, for the synchronizer instances that scan must know
FLOW_RTL_FILES ?= $(or $(RTL_FILES),$(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))"))

# Constraints: the functional SDC with the files it sources, or clocks alone until it exists
FLOW_SDC = $(if $(wildcard constraints/func.sdc),constraints/func.sdc,$(FLOW_DIR)/clocks.sdc)
FLOW_SDC_FILES = $(if $(wildcard constraints/func.sdc),$(wildcard constraints/*.sdc),$(FLOW_DIR)/clocks.sdc)

FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(abspath $(FLOW_DIR)) \
  SFG_NETLIST=$(abspath $(SYNTH_NETLIST)) SFG_SDC=$(abspath $(FLOW_SDC)) \
  SFG_OUTLINE=$(abspath $(SFG_OUTLINE)) SFG_SYNC_INSTANCES=$(abspath $(FLOW_DIR)/sync_instances.txt)

FLOORPLAN_INPUTS = $(SYNTH_NETLIST) $(FLOW_SDC_FILES) $(FLOW_DIR)/sync_instances.txt flow/config.mk \
  $(SFG_OUTLINE) flow/floorplan.tcl flow/scan_swap.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl \
  flow/write_floorplan.tcl
PLACE_INPUTS = $(FLOW_DIR)/floorplan.def flow/config.mk flow/scan_stitch.tcl flow/report_place.tcl

.PHONY: outline floorplan place check-floorplan ci-floorplan ci-flow flow-clean FORCE
.DELETE_ON_ERROR:

floorplan: $(FLOW_DIR)/floorplan.def $(FLOW_DIR)/floorplan.png
place: $(FLOW_DIR)/place.def $(FLOW_DIR)/place.png $(FLOW_DIR)/place.txt

# Size the outline from the synthesized netlist, once at RTL freeze
outline: $(SYNTH_NETLIST)
	python3 flow/outline.py --netlist $(SYNTH_NETLIST) -o flow/outline.mk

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

FORCE:

# Clock-only constraints until constraints/func.sdc exists
$(FLOW_DIR)/clocks.sdc: design.json
	@mkdir -p $(@D)
	python3 -c 'import json; clocks = json.load(open("design.json"))["clocks"]; \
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

# Figures of the run: outline, macros, pins, scan, utilization, overflow and slow-corner setup
$(FLOW_DIR)/place.txt: $(FLOW_DIR)/place.def
	grep -h -E "^(outline|floorplan|macros|pins|scan_swap|scan_stitch|place):|utilization|^(wns|tns) " \
	  $(FLOW_LOGS)/2_1_floorplan.log $(FLOW_LOGS)/2_2_floorplan_macro.log $(FLOW_LOGS)/2_4_floorplan_pdn.log \
	  $(FLOW_LOGS)/3_3_place_gp.log $(FLOW_LOGS)/3_5_place_dp.log > $@
	grep -h -E "Final overflow" $(FLOW_LOGS)/3_3_place_gp.log | tail -1 >> $@
	grep -h -E "^Warning: There (is|are) [0-9]+ " $(FLOW_REPORTS)/3_place_check_setup.txt >> $@ || true
	cat $@

# Pictures
$(FLOW_DIR)/%.png: $(FLOW_DIR)/%.def flow/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  $(LAYOUT_VIEWER) -no_init -exit flow/picture.tcl > $(FLOW_DIR)/$*.picture.log 2>&1

# Floorplan and scan targets on the placed design
check-floorplan: $(FLOW_DIR)/floorplan.def $(FLOW_DIR)/place.def
	python3 scripts/check_floorplan.py --config flow/config.mk --outline $(SFG_OUTLINE) \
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
