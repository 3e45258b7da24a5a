# Saddleback-SFG build

TOP := sfg
NCOEF ?= 13

FLOW_HOME ?= /opt/orfs/flow
SDC_HELPER_DIR := /opt/signoff

# Read a field of the design description
design_field = $(shell python3 -c "import json; d = json.load(open('design.json')); print($(1))")

# Sources
RTL_FILES := $(call design_field,' '.join(d['files']))
SIM_MODELS := $(wildcard models/*.v models/*.sv)
SYNTH_RTL_FILES ?= $(RTL_FILES)
SYNTH_PARAMETERS := NCOEF=$(NCOEF)

# Clock and reset ports
CLOCK_PORTS := $(call design_field,' '.join(c['port'] for c in d['clocks']))
RESET_PORTS := $(call design_field,' '.join(r['port'] for r in [d['reset']] + d.get('more_resets', [])))

# Constraints by mode, with the files that they share
FUNC_SDC := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc
SDC_FILES := $(FUNC_SDC) $(SHIFT_SDC) constraints/boundary.sdc constraints/crossings.sdc
SYNTH_SDC_FILES := $(FUNC_SDC) constraints/boundary.sdc constraints/crossings.sdc

# Build folders and the files that pass between the steps. The layout flow
# (flow/flow.mk) reads SYNTH_NETLIST and the SDC files, and writes its results
# under FLOW_RESULTS: PLACED_NETLIST and PLACED_DEF after global placement and
# scan stitching, FINAL_DEF and FINAL_GDS at the end. signoff/sfg.toml names
# the same paths.
BUILD := build
SYNTH_DIR ?= $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
FLOW_DIR := $(BUILD)/flow
FLOW_RESULTS := $(FLOW_DIR)/results/asap7/$(TOP)/base
PLACED_NETLIST := $(FLOW_RESULTS)/3_place.v
PLACED_DEF := $(FLOW_RESULTS)/3_place.def
FINAL_DEF := $(FLOW_RESULTS)/6_final.def
FINAL_GDS := $(FLOW_RESULTS)/6_final.gds
EQUIV_DIR := $(BUILD)/equiv
BENCH_DIR := $(BUILD)/bench

# Testbench, as the design description gives it
BENCH_TOP := $(call design_field,d['bench']['top'])
BENCH_FILES := $(call design_field,' '.join(d['bench']['files']))
BENCH_INCLUDES := $(call design_field,' '.join(d['bench']['inc']))
BENCH_TIMESCALE := $(call design_field,d['bench']['timescale'])
BENCH_RUNS := $(call design_field,' '.join(run.replace(' ', ',') for run in d['bench']['plusargs']))
BENCH_PERIOD_NS := $(call design_field,d['clocks'][0]['period_ns'])
BENCH_SEED ?= 1
SIM_RTL_FILES := $(RTL_FILES)

.PHONY: all synth equiv equiv-placed bench ci-signoff ci-equiv ci-early clean FORCE
.DELETE_ON_ERROR:

all: synth

include tools/tools.mk

# Write a stamp that holds the hash of the files $(1) and the settings $(2).
# It is rewritten only when that hash changes, so a step that depends on it
# runs again after a change of content, never after a bare change of date.
define content_stamp
	@mkdir -p $(@D)
	@{ echo '$(strip $(2))'; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(@D) changed"; fi
endef

# Synthesis
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	$(run_synthesis)

$(SYNTH_DIR)/inputs.sha256: FORCE
	$(call content_stamp,$(SYNTH_RTL_FILES) $(SYNTH_SDC_FILES) tools/synth.tcl,$(SYNTH_SETTINGS))

# Equivalence of the synthesized netlist with the RTL
equiv: $(EQUIV_DIR)/synth/pass

$(EQUIV_DIR)/synth/pass: $(EQUIV_DIR)/synth/inputs.sha256
	$(call run_equivalence,$(EQUIV_DIR)/synth,$(SYNTH_NETLIST),$(SYNTH_DIR)/stages)

$(EQUIV_DIR)/synth/inputs.sha256: $(SYNTH_NETLIST) FORCE
	$(call content_stamp,$(SYNTH_RTL_FILES) $(SYNTH_NETLIST) tools/equivalence_job.py,$(EQUIV_SETTINGS))

# Equivalence of the placed netlist with the RTL, guided by the synthesis stages
equiv-placed: $(EQUIV_DIR)/placed/pass

$(EQUIV_DIR)/placed/pass: $(EQUIV_DIR)/placed/inputs.sha256
	$(call run_equivalence,$(EQUIV_DIR)/placed,$(PLACED_NETLIST),$(SYNTH_DIR)/stages)

$(EQUIV_DIR)/placed/inputs.sha256: $(PLACED_NETLIST) $(SYNTH_NETLIST) FORCE
	$(call content_stamp,$(SYNTH_RTL_FILES) $(PLACED_NETLIST) $(SYNTH_NETLIST) tools/equivalence_job.py,$(EQUIV_SETTINGS))

# Testbench on the RTL, every run of the design description
bench: $(BENCH_FILES)
	$(run_bench)

$(BENCH_FILES):
	@echo "the testbench $@ is not there yet"; exit 1

# Continuous integration: sign-off of the sources and bench, equivalence of the
# placed netlist, and constraints on the placed layout. The flow's own steps
# (ci-flow, ci-floorplan) stand in flow/flow.mk.
ci-signoff:
	signoff run signoff/sfg.toml --only lock,design,bench

ci-equiv: equiv-placed

ci-early: $(PLACED_DEF)
	signoff run signoff/sfg.toml --early $(PLACED_DEF)

clean:
	rm -rf $(SYNTH_DIR) $(EQUIV_DIR) $(BENCH_DIR)

FORCE:

include flow/flow.mk
