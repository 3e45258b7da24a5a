# Post-route ECO stage, between route and finish

# Repair targets in ps, and the most rounds of repair and rerouting. The
# setup margin covers the change of the touched nets' wires from the repair's
# estimate to the reroute. Hold needs none beyond the SDC's uncertainty, since
# the parasitics are those of the sign-off.
ECO_SETUP_MARGIN = 5
ECO_HOLD_MARGIN = 0
ECO_ROUNDS = 3

# Slew margin in percent under the kit's limit, for the difference between
# this stage's extraction and the sign-off's
ECO_SLEW_MARGIN = 3

# Threads of the stage's session, pinned so that the reroute repeats
ECO_CORES = 4

# Tcl file of netlist edits for a functional or metal-only ECO, sourced in
# the first round before the repair
ECO_PATCH_TCL ?=

# Timer session that extracts each round's layout, in the tool and with the
# rules of the sign-off
ECO_EXTRACTOR ?= openroad -no_splash -no_init -threads 1 -exit

# Sign-off run whose parasitics may serve instead of a first extraction
ECO_SIGNOFF_DIR ?= $(or $(BUILD),build)/signoff/$(TOP)

ECO_INPUTS = $(FLOW_DIR)/route.def $(FLOW_SDC_FILES) flow/eco.mk flow/eco.tcl flow/eco_extract.tcl $(ECO_PATCH_TCL)

.PHONY: eco eco-plant

eco: $(FLOW_DIR)/eco.def $(FLOW_DIR)/eco.txt

$(FLOW_DIR)/stamps/eco: $(ECO_INPUTS) FORCE
	$(call flow_stamp,$(ECO_INPUTS))

# Repair the routed database on sign-off parasitics. The sign-off's own SPEF
# files serve when its last run read the final layout as it stands and that
# layout was finished from a routed database equal to this one, else the
# script extracts. When nothing fails, it writes nothing, and the route's
# database and DEF go on unchanged, so finish is not redone.
$(FLOW_DIR)/eco.def: $(FLOW_DIR)/stamps/eco
	rm -f $(FLOW_RESULTS)/5_4_eco.odb $(FLOW_RESULTS)/5_4_eco.def
	signed=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["inputs"].get(sys.argv[2], ""))' \
	  $(ECO_SIGNOFF_DIR)/report.json $(FINAL_DEF) 2> /dev/null); \
	finished=$$(awk '$$2 == "$(FLOW_DIR)/eco.def" { print $$1 }' $(FLOW_DIR)/stamps/finish 2> /dev/null); \
	parasitics=; \
	if [ -n "$$signed" -a -f $(ECO_SIGNOFF_DIR)/parasitics/SS.spef -a -f $(ECO_SIGNOFF_DIR)/parasitics/FF.spef ] && \
	  [ "$$signed" = "$$(sha256sum < $(FINAL_DEF) | cut -d ' ' -f 1)" ] && \
	  [ "$$finished" = "$$(sha256sum < $(FLOW_DIR)/route.def | cut -d ' ' -f 1)" ]; then \
	  parasitics=$(abspath $(ECO_SIGNOFF_DIR))/parasitics; \
	fi; \
	$(FLOW_MAKE) run NUM_CORES=$(ECO_CORES) RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
	  SFG_ECO_SPEF_SLOW=$${parasitics:+$$parasitics/SS.spef} SFG_ECO_SPEF_FAST=$${parasitics:+$$parasitics/FF.spef} \
	  SFG_ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) SFG_ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) SFG_ECO_ROUNDS=$(ECO_ROUNDS) SFG_ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) \
	  SFG_ECO_PATCH=$(if $(ECO_PATCH_TCL),$(abspath $(ECO_PATCH_TCL))) \
	  SFG_ECO_EXTRACTOR='$(ECO_EXTRACTOR)' SFG_ECO_EXTRACT_TCL=$(CURDIR)/flow/eco_extract.tcl
	if [ -f $(FLOW_RESULTS)/5_4_eco.odb ]; then \
	  cp $(FLOW_RESULTS)/5_4_eco.odb $(FLOW_RESULTS)/5_route.odb; \
	  cp $(FLOW_RESULTS)/5_4_eco.def $@; \
	else \
	  cp $(FLOW_RESULTS)/5_3_fillcell.odb $(FLOW_RESULTS)/5_4_eco.odb; \
	  cp $(FLOW_RESULTS)/5_3_fillcell.odb $(FLOW_RESULTS)/5_route.odb; \
	  cp $(FLOW_DIR)/route.def $@; \
	fi

# Figures of the stage, from its log
$(FLOW_DIR)/eco.txt: $(FLOW_DIR)/eco.def
	grep -h "^eco: " $(FLOW_LOGS)/5_4_eco.log > $@
	cat $@

# Plant a setup and a hold violation in the routed database of a copy, to
# show the stage at work. It refuses the flow's own folder.
eco-plant: $(FLOW_DIR)/route.def
	@test "$(abspath $(FLOW_DIR))" != "$(abspath build/flow)" || { echo "eco-plant: give it a FLOW_DIR of its own"; exit 1; }
	$(FLOW_MAKE) run NUM_CORES=$(ECO_CORES) RUN_SCRIPT=$(CURDIR)/flow/eco_plant.tcl RUN_LOG_NAME_STEM=eco_plant \
	  SFG_ECO_EXTRACTOR='$(ECO_EXTRACTOR)' SFG_ECO_EXTRACT_TCL=$(CURDIR)/flow/eco_extract.tcl
	cp $(FLOW_RESULTS)/5_route.def $(FLOW_DIR)/route.def
	@grep "^plant: " $(FLOW_LOGS)/eco_plant.log

# Metal-only ECO on the final database of a release, for the next one. The
# patch (METAL_ECO_PATCH) rewires spare cells and nets with odb commands and
# frees the spares it uses with use_spares; nothing is placed, sized or
# repaired, and the fill stays. The result is a flow variant of its own,
# finished by the flow's final report and GDS steps, and the next release's
# sign-off judges it with [frozen] base_layers against this one.
METAL_ECO_PATCH ?=
METAL_ECO_VARIANT ?= metal_eco
METAL_ECO_RESULTS = $(FLOW_DIR)/results/asap7/$(TOP)/$(METAL_ECO_VARIANT)
METAL_ECO_LOGS = $(FLOW_DIR)/logs/asap7/$(TOP)/$(METAL_ECO_VARIANT)
METAL_ECO_DEF = $(METAL_ECO_RESULTS)/6_final.def
METAL_ECO_GDS = $(METAL_ECO_RESULTS)/6_final.gds
METAL_ECO_NETLIST = $(METAL_ECO_RESULTS)/6_final.v
METAL_ECO_INPUTS = $(FINAL_DEF) $(METAL_ECO_PATCH) flow/metal_eco.tcl flow/eco.mk flow/finish.mk \
  flow/report_final.tcl flow/layer_rc.tcl flow/gds_pins.py

.PHONY: metal-eco metal-eco-case

metal-eco: $(METAL_ECO_DEF) $(METAL_ECO_GDS) $(FLOW_DIR)/$(METAL_ECO_VARIANT).png

$(FLOW_DIR)/stamps/$(METAL_ECO_VARIANT): $(METAL_ECO_INPUTS) FORCE
	@test -n "$(METAL_ECO_PATCH)" || { echo "metal-eco: give the patch as METAL_ECO_PATCH=FILE"; exit 1; }
	$(call flow_stamp,$(METAL_ECO_INPUTS))

# Patch and reroute
$(METAL_ECO_RESULTS)/6_1_fill.odb: $(FLOW_DIR)/stamps/$(METAL_ECO_VARIANT)
	@test -f $(FLOW_RESULTS)/6_final.odb || { echo "metal-eco: no final database, run make finish first"; exit 1; }
	@rm -rf $(METAL_ECO_RESULTS) $(METAL_ECO_LOGS)
	@mkdir -p $(METAL_ECO_RESULTS) $(METAL_ECO_LOGS)
	cp $(FLOW_RESULTS)/6_1_fill.sdc $(METAL_ECO_RESULTS)/6_1_fill.sdc
	$(FLOW_MAKE) run FLOW_VARIANT=$(METAL_ECO_VARIANT) NUM_CORES=$(ECO_CORES) RUN_SCRIPT=$(CURDIR)/flow/metal_eco.tcl \
	  RUN_LOG_NAME_STEM=metal_eco SFG_METAL_ECO_START=$(abspath $(FLOW_RESULTS)/6_final.odb) \
	  SFG_METAL_ECO_DIR=$(abspath $(METAL_ECO_RESULTS)) SFG_ECO_PATCH=$(abspath $(METAL_ECO_PATCH))
	@grep "^metal_eco: " $(METAL_ECO_LOGS)/metal_eco.log

# Final report, netlist, parasitics and GDS of the variant
$(METAL_ECO_DEF) $(METAL_ECO_GDS) &: $(METAL_ECO_RESULTS)/6_1_fill.odb
	$(FLOW_MAKE) FLOW_VARIANT=$(METAL_ECO_VARIANT) do-6_report do-gds
	$(PYTHON_EXE) flow/gds_pins.py $(METAL_ECO_GDS)

$(METAL_ECO_NETLIST): $(METAL_ECO_DEF)

$(FLOW_DIR)/$(METAL_ECO_VARIANT).def: $(METAL_ECO_DEF)
	cp $< $@

$(FLOW_DIR)/$(METAL_ECO_VARIANT).png: PICTURE_WIRES = 1

# The patch on a database that already holds it must stop at its tap checks
# instead of wiring spares a second time
metal-eco-case: $(METAL_ECO_DEF)
	@rm -rf $(FLOW_DIR)/results/asap7/$(TOP)/$(METAL_ECO_VARIANT)_case
	@mkdir -p $(FLOW_DIR)/results/asap7/$(TOP)/$(METAL_ECO_VARIANT)_case $(FLOW_DIR)/logs/asap7/$(TOP)/$(METAL_ECO_VARIANT)_case
	@if $(FLOW_MAKE) run FLOW_VARIANT=$(METAL_ECO_VARIANT)_case NUM_CORES=$(ECO_CORES) RUN_SCRIPT=$(CURDIR)/flow/metal_eco.tcl \
	  RUN_LOG_NAME_STEM=metal_eco SFG_METAL_ECO_START=$(abspath $(METAL_ECO_RESULTS)/6_final.odb) \
	  SFG_METAL_ECO_DIR=$(abspath $(FLOW_DIR)/results/asap7/$(TOP)/$(METAL_ECO_VARIANT)_case) \
	  SFG_ECO_PATCH=$(abspath $(METAL_ECO_PATCH)) > $(FLOW_DIR)/$(METAL_ECO_VARIANT)_case.log 2>&1; then \
	  echo "metal-eco-case: the patch ran again on its own result"; exit 1; fi
	@grep -h "^Error" $(FLOW_DIR)/$(METAL_ECO_VARIANT)_case.log
	@echo "metal-eco-case: the patch refused a database that holds it"
