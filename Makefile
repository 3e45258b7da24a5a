# Saddleback-SFG build

# Level to build: the release's block (sfg) or the derivative with 256-bit
# line stores (sfg_w256). Each level has its own design description, macros,
# layout settings and build folder, and make LEVEL=sfg_w256 TARGET builds the
# derivative.
LEVEL ?= sfg
LEVELS := sfg sfg_w256
ifeq ($(filter $(LEVEL),$(LEVELS)),)
$(error LEVEL is $(LEVEL), not one of $(LEVELS))
endif
DESIGN_JSON_sfg := design.json
DESIGN_JSON_sfg_w256 := design_w256.json
MACROS_sfg := fakeram_256x128 fakeregfile_128x64
MACROS_sfg_w256 := fakeram7_256x256 fakeregfile_128x64
BUILD_sfg := build
BUILD_sfg_w256 := build/w256

TOP := $(LEVEL)
DESIGN_JSON := $(DESIGN_JSON_$(LEVEL))
MACROS := $(MACROS_$(LEVEL))
NCOEF ?= 13

FLOW_HOME ?= /opt/orfs/flow
SDC_HELPER_DIR := /opt/signoff

# Read a field of the design description
design_field = $(shell python3 -c "import json; d = json.load(open('$(DESIGN_JSON)')); print($(1))")

# Sources
RTL_FILES := $(call design_field,' '.join(d['files']))
SIM_MODELS := $(wildcard models/*.v models/*.sv)

SYNTH_RTL_FILES ?= $(RTL_FILES)
SYNTH_PARAMETERS := NCOEF=$(NCOEF)

# Clock and reset ports
CLOCK_PORTS := $(call design_field,' '.join(c['port'] for c in d['clocks']))
RESET_PORTS := $(call design_field,' '.join(r['port'] for r in [d['reset']] + d.get('more_resets', [])))

# Constraints by mode, with the files that they share
# The derivative's mode files name its macros and source sfg's.
SDC_DIR_sfg := constraints
SDC_DIR_sfg_w256 := constraints/w256
SDC_DIR := $(SDC_DIR_$(LEVEL))
FUNC_SDC := $(SDC_DIR)/func.sdc
SHIFT_SDC := $(SDC_DIR)/shift.sdc
SDC_FILES := $(FUNC_SDC) $(SHIFT_SDC) constraints/boundary.sdc constraints/crossings.sdc
SYNTH_SDC_FILES := $(FUNC_SDC) constraints/boundary.sdc constraints/crossings.sdc
ifneq ($(SDC_DIR),constraints)
SDC_FILES += constraints/func.sdc constraints/shift.sdc
SYNTH_SDC_FILES += constraints/func.sdc
endif

# Build folders and the files that pass between the steps. The layout flow
# (flow/flow.mk) reads SYNTH_NETLIST and the SDC files, and writes its results
# under FLOW_RESULTS: PLACED_NETLIST and PLACED_DEF after global placement and
# scan stitching, FINAL_DEF and FINAL_GDS at the end. The sign-off configuration names
# the same paths.
BUILD := $(BUILD_$(LEVEL))
SYNTH_DIR ?= $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
FLOW_DIR := $(BUILD)/flow
FLOW_RESULTS := $(FLOW_DIR)/results/asap7/$(TOP)/base
PLACED_NETLIST := $(FLOW_RESULTS)/3_place.v
PLACED_DEF := $(FLOW_RESULTS)/3_place.def
FINAL_DEF := $(FLOW_RESULTS)/6_final.def
FINAL_GDS := $(FLOW_RESULTS)/6_final.gds

# The release's layout is the flow's final layout, and each level's sign-off
# configuration takes the level's name
RELEASE_DEF = $(FINAL_DEF)
RELEASE_GDS = $(FINAL_GDS)
RELEASE_NETLIST = $(FLOW_RESULTS)/6_final.v
SIGNOFF_NAME := $(TOP)
SIGNOFF_CONFIG := signoff/$(SIGNOFF_NAME).toml
EQUIV_DIR := $(BUILD)/equiv
BENCH_DIR := $(BUILD)/bench

# Testbench, as the design description gives it
BENCH_TOP := $(call design_field,d['bench']['top'])
BENCH_FILES := $(call design_field,' '.join(d['bench']['files']))
BENCH_INCLUDES := $(call design_field,' '.join(d['bench']['inc']))
BENCH_TIMESCALE := $(call design_field,d['bench']['timescale'])
BENCH_DEFINES := $(call design_field,' '.join(d['bench'].get('defines', [])))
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

# Continuous integration: sign-off of the sources, bench, coverage and mutants, equivalence of the
# placed netlist, and constraints on the placed layout. The flow's own steps
# (ci-flow, ci-floorplan) stand in flow/flow.mk.
ci-signoff:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 10

ci-equiv: equiv-placed

ci-early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) -j 4 --out $(BUILD)/signoff_early

# Project checks of the final layout, beside the sign-off. Each target can be
# pointed at an earlier stage, as in CHECK_DEF=$(PLACED_DEF) CHECK_NETLIST=$(PLACED_NETLIST).
# They take the layout as it stands and never start the flow.

CHECK_DIR := $(BUILD)/checks
CHECK_DEF ?= $(RELEASE_DEF)
CHECK_NETLIST ?= $(RELEASE_NETLIST)
CHECK_FLOORPLAN_DEF ?= $(FLOW_RESULTS)/2_floorplan.def
SIGNOFF_PARASITICS ?= $(BUILD)/signoff/$(SIGNOFF_NAME)/parasitics
SKEW_SCHEDULE_sfg := doc/skew_schedule.csv
SKEW_SCHEDULE_sfg_w256 := doc/skew_schedule_w256.csv
SKEW_SCHEDULE ?= $(SKEW_SCHEDULE_$(LEVEL))
TIMER := openroad -no_init -exit
PD_CHECKS := check-cells check-keepout check-clock-tree check-port-registers check-scan check-reset-x \
  check-abstract check-liberty

.PHONY: signoff pd-checks $(PD_CHECKS) check-cases handoff

# Cell budgets and the outline
check-cells:
	python3 scripts/check_cells.py --config $(FLOW_CONFIG) --outline $(SFG_OUTLINE) --final $(CHECK_DEF) \
	  --floorplan $(CHECK_FLOORPLAN_DEF)

# No cell, signal wire, supply shape or pin below M6 in the keep-out, and its routing blockage kept
check-keepout:
	python3 scripts/check_keepout.py --config $(FLOW_CONFIG) --def $(CHECK_DEF)

# Clock arrivals at each corner, with the sign-off parasitics where a run has left them
CHECK_SPEF_FILES = $(wildcard $(SIGNOFF_PARASITICS)/SS.spef $(SIGNOFF_PARASITICS)/FF.spef)

$(CHECK_DIR)/clock/inputs.sha256: FORCE
	$(call content_stamp,$(CHECK_DEF) $(CHECK_SPEF_FILES) $(SDC_FILES) scripts/clock_sinks.tcl scripts/read_layout.tcl,$(CHECK_DEF) $(MACROS))

$(CHECK_DIR)/clock/arrivals_%.tsv: $(CHECK_DIR)/clock/inputs.sha256
	CHECK_CORNER=$* CHECK_DEF=$(CHECK_DEF) CHECK_SDC=$(FUNC_SDC) CHECK_OUT=$@ FLOW_HOME=$(FLOW_HOME) SFG_MACROS='$(MACROS)' \
	  CHECK_SPEF=$(SIGNOFF_PARASITICS)/$(if $(filter slow,$*),SS,FF).spef \
	  $(TIMER) scripts/clock_sinks.tcl > $(@D)/arrivals_$*.log 2>&1 || { tail -n 20 $(@D)/arrivals_$*.log; exit 1; }
	@grep '^clock_sinks:' $(@D)/arrivals_$*.log

CLOCK_ARRIVALS := $(CHECK_DIR)/clock/arrivals_slow.tsv $(CHECK_DIR)/clock/arrivals_fast.tsv

check-clock-tree: $(CLOCK_ARRIVALS)
	python3 scripts/check_clock_tree.py --slow $(word 1,$^) --fast $(word 2,$^) --schedule $(SKEW_SCHEDULE)

# Registers on port paths near their clock's mean arrival
check-port-registers: $(CLOCK_ARRIVALS)
	python3 scripts/check_port_registers.py $^

# Cell models for netlist simulation, renamed for each flavour
SIM_CELLS := $(CHECK_DIR)/sim/cells.v
$(SIM_CELLS): scripts/sim_cells.py
	python3 scripts/sim_cells.py -o $@

# The level's macro models, since the kit's clock gate model serves the netlist
NETLIST_MODELS := $(foreach macro,$(MACROS),models/$(macro).v)

# Name the level's top module in an include of a netlist testbench
define netlist_top
	@mkdir -p $(1)
	@echo '`define NETLIST_TOP $(TOP)' > $(1)/netlist_top.svh
endef

# Scan shift through every chain, with chain lengths from the netlist
CHAIN_NETLIST ?= $(CHECK_NETLIST)
check-scan: $(SIM_CELLS)
	$(call netlist_top,$(CHECK_DIR)/scan)
	python3 scripts/scan_chains.py $(CHAIN_NETLIST) --top $(TOP) --include $(CHECK_DIR)/scan/scan_chains.svh \
	  --table $(CHECK_DIR)/scan/scan_chains.tsv
	$(call run_netlist_sim,scan_shift_tb,$(SIM_CELLS) $(NETLIST_MODELS) $(CHECK_NETLIST) tests/netlist/scan_shift_tb.sv,$(CHECK_DIR)/scan,$(CHECK_DIR)/scan/scan_shift.log)

# Control outputs after a reset of every domain, in four states
check-reset-x: $(SIM_CELLS)
	$(call netlist_top,$(CHECK_DIR)/reset_x)
	$(call run_netlist_sim,reset_x_tb,$(SIM_CELLS) $(NETLIST_MODELS) $(CHECK_NETLIST) tests/netlist/reset_x_tb.sv,$(CHECK_DIR)/reset_x,$(CHECK_DIR)/reset_x/reset_x.log)

# Run every check, and fail at the end if any failed
pd-checks:
	@failed=""; for check in $(PD_CHECKS); do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "failed checks:$$failed"; exit 1; fi; \
	echo "every project check passed"

# Floorplan rules of the derivative alone, each broken in a copy of the placed
# layout: the gap between the pairs, the number of spare groups and the reach
# of the spare flops. The groups are named as in the hand-off's table.
ifeq ($(LEVEL),sfg_w256)
FLOORPLAN_CASES := pair-gap spare-total spare-reach
endif
FLOORPLAN_BREAK_pair-gap := $(foreach macro,u_ls0.u_ram0 u_ls0.u_ram1 u_ls3.u_ram0 u_ls3.u_ram1,--move-cell $(macro).u_macro -5 0)
FLOORPLAN_BREAK_spare-total = --drop-cells $$(tail -n 1 $(HANDOFF_DIR)/spare_groups.csv | cut -d , -f 1)_
FLOORPLAN_BREAK_spare-reach = --move-far $$(awk -F , '$$3 == "clk_act" { print $$1; exit }' $(HANDOFF_DIR)/spare_groups.csv)_flop
FLOORPLAN_FAIL_pair-gap := macro pair gaps
FLOORPLAN_FAIL_spare-total := spare total
FLOORPLAN_FAIL_spare-reach := spare reach

# Every check on its bad input under tests/cases or a broken netlist copy, which must fail.
# The broken chain is simulated with the lengths of the intact one, so that the simulation finds the cut.
check-cases: $(SIM_CELLS)
	@failed=""; \
	python3 scripts/check_cells.py --config $(FLOW_CONFIG) --outline $(SFG_OUTLINE) --final tests/cases/cells_over_budget.def \
	  --floorplan tests/cases/cells_over_budget.def && failed="$$failed cells"; \
	python3 scripts/check_clock_tree.py --slow tests/cases/clock_arrivals_slow.tsv \
	  --fast tests/cases/clock_arrivals_fast.tsv --schedule tests/cases/skew_schedule.csv && failed="$$failed clock-tree"; \
	python3 scripts/check_port_registers.py tests/cases/clock_arrivals_slow.tsv \
	  tests/cases/clock_arrivals_fast.tsv && failed="$$failed port-registers"; \
	python3 tests/layout/break_def.py $(CHECK_DEF) --keepout-wire M3 -o $(CHECK_DIR)/broken/keepout_wire.def || exit 1; \
	python3 scripts/check_keepout.py --config $(FLOW_CONFIG) --def $(CHECK_DIR)/broken/keepout_wire.def && failed="$$failed keepout"; \
	python3 tests/layout/break_def.py $(FLOW_DIR)/place.def --spare-output -o $(CHECK_DIR)/broken/spare_output.def || exit 1; \
	python3 scripts/check_floorplan.py --config $(FLOW_CONFIG) --outline $(SFG_OUTLINE) --sync $(FLOW_DIR)/sync_instances.txt \
	  --floorplan $(FLOW_DIR)/floorplan.def --placed $(CHECK_DIR)/broken/spare_output.def \
	  | grep 'FAIL spare outputs' || failed="$$failed spare-outputs"; \
	$(foreach case,$(FLOORPLAN_CASES),python3 tests/layout/break_def.py $(FLOW_DIR)/place.def $(FLOORPLAN_BREAK_$(case)) \
	  -o $(CHECK_DIR)/broken/$(case).def || exit 1; \
	python3 scripts/check_floorplan.py --config $(FLOW_CONFIG) --outline $(SFG_OUTLINE) --sync $(FLOW_DIR)/sync_instances.txt \
	  --floorplan $(FLOW_DIR)/floorplan.def --placed $(CHECK_DIR)/broken/$(case).def \
	  | grep 'FAIL $(FLOORPLAN_FAIL_$(case))' || failed="$$failed $(case)";) \
	python3 tests/netlist/break_netlist.py $(CHECK_NETLIST) --top $(TOP) --cut-chain 5 -o $(CHECK_DIR)/broken/chain_cut.v || exit 1; \
	$(MAKE) --no-print-directory check-scan CHECK_NETLIST=$(CHECK_DIR)/broken/chain_cut.v \
	  CHAIN_NETLIST=$(CHECK_NETLIST) && failed="$$failed scan"; \
	python3 tests/netlist/break_netlist.py $(CHECK_NETLIST) --top $(TOP) --cut-reset rst_apb_n -o $(CHECK_DIR)/broken/reset_cut.v || exit 1; \
	$(MAKE) --no-print-directory check-reset-x CHECK_NETLIST=$(CHECK_DIR)/broken/reset_cut.v && failed="$$failed reset-x"; \
	python3 tests/views/break_views.py move-pin $(HANDOFF_DIR)/$(VIEW_NAME).lef $(CHECK_DIR)/broken/pin_moved.lef || exit 1; \
	python3 scripts/check_abstract.py --lef $(CHECK_DIR)/broken/pin_moved.lef --def $(RELEASE_DEF) \
	  --tech-lef $(VIEW_TECH_LEF) --keepout $(VIEW_KEEPOUT) | grep 'FAIL pin shapes' || failed="$$failed abstract-pin"; \
	python3 tests/views/break_views.py cover-keepout --keepout $(VIEW_KEEPOUT) $(HANDOFF_DIR)/$(VIEW_NAME).lef \
	  $(CHECK_DIR)/broken/keepout_covered.lef || exit 1; \
	python3 scripts/check_abstract.py --lef $(CHECK_DIR)/broken/keepout_covered.lef --def $(RELEASE_DEF) \
	  --tech-lef $(VIEW_TECH_LEF) --keepout $(VIEW_KEEPOUT) | grep 'FAIL keep-out' || failed="$$failed abstract-keepout"; \
	sed '/^  OBS$$/{n;s/LAYER M3 ;/LAYER V3 ;/}' $(CHECK_DIR)/broken/keepout_covered.lef > $(CHECK_DIR)/broken/keepout_cut.lef; \
	python3 scripts/check_abstract.py --lef $(CHECK_DIR)/broken/keepout_cut.lef --def $(RELEASE_DEF) \
	  --tech-lef $(VIEW_TECH_LEF) --keepout $(VIEW_KEEPOUT) | grep 'FAIL keep-out V3' || failed="$$failed abstract-cut"; \
	python3 tests/views/break_views.py change-arc $(HANDOFF_DIR)/$(VIEW_NAME)_slow.lib $(CHECK_DIR)/broken/arc_changed.lib || exit 1; \
	python3 scripts/check_liberty.py --lib $(CHECK_DIR)/broken/arc_changed.lib --reference $(CHECK_DIR)/liberty/ports_slow.tsv \
	  | grep 'FAIL fbi clk_core setup_ps' || failed="$$failed liberty"; \
	for change in 30 -30; do \
	  python3 tests/views/break_views.py change-arc --port fbo_ready --check hold --change $$change \
	    $(HANDOFF_DIR)/$(VIEW_NAME)_slow.lib $(CHECK_DIR)/broken/hold_changed.lib || exit 1; \
	  python3 scripts/check_liberty.py --lib $(CHECK_DIR)/broken/hold_changed.lib --reference $(CHECK_DIR)/liberty/ports_slow.tsv \
	    | grep 'FAIL fbo clk_core hold_ps fbo_ready' || failed="$$failed liberty-hold$$change"; \
	done; \
	grep -v '	hold_ps	.*	fbo_ready$$' $(CHECK_DIR)/liberty/ports_slow.tsv > $(CHECK_DIR)/broken/hold_dropped.tsv; \
	python3 scripts/check_liberty.py --lib $(HANDOFF_DIR)/$(VIEW_NAME)_slow.lib --reference $(CHECK_DIR)/broken/hold_dropped.tsv \
	  | grep 'FAIL fbo clk_core hold_ps fbo_ready: the view has a hold arc' || failed="$$failed liberty-untimed"; \
	if [ -n "$$failed" ]; then echo "checks that passed a bad input:$$failed"; exit 1; fi; \
	echo "every check failed on its bad input"

# Worst paths of each clock on the final layout with the sign-off's parasitics,
# libraries and reports, tabulated by class into the level's record in runs/
PATHS_DIR := $(BUILD)/paths
PATHS_RECORD_sfg := runs/worst_paths.rst
PATHS_RECORD_sfg_w256 := runs/worst_paths_w256.rst
PATHS_RECORD ?= $(PATHS_RECORD_$(LEVEL))
PATHS_SIGNOFF ?= $(BUILD)/signoff/$(SIGNOFF_NAME)
PATHS_PARASITICS ?= $(PATHS_SIGNOFF)/parasitics
PATHS_DEF ?= $(RELEASE_DEF)
PATHS_RUN ?= commit $(shell git rev-parse --short HEAD)
PATHS_COUNT := 10
PATHS_SESSIONS := func_slow func_fast shift_slow shift_fast
PATHS_SDC_DIR ?= $(SDC_DIR)
# Budget the classes at another clk_core period: PERIOD_PS:STREAM_DELAY_PS as timed and as budgeted
PATHS_BUDGET_NOW ?=
PATHS_BUDGET_AT ?=

.PHONY: worst-paths worst-paths-cases

$(PATHS_DIR)/inputs.sha256: FORCE
	$(call content_stamp,$(PATHS_DEF) $(PATHS_PARASITICS)/SS.spef $(PATHS_PARASITICS)/FF.spef \
	  $(shell find $(PATHS_SIGNOFF)/liberty -type f 2>/dev/null | sort) $(SDC_FILES) scripts/worst_paths.tcl,$(PATHS_COUNT))

$(PATHS_DIR)/%.tsv: $(PATHS_DIR)/inputs.sha256
	PATHS_MODE=$(word 1,$(subst _, ,$*)) PATHS_CORNER=$(word 2,$(subst _, ,$*)) \
	  PATHS_CHECKS="$(if $(filter %_slow,$*),setup hold,hold)" PATHS_COUNT=$(PATHS_COUNT) \
	  PATHS_SDC=$(PATHS_SDC_DIR)/$(word 1,$(subst _, ,$*)).sdc PATHS_DEF=$(PATHS_DEF) \
	  PATHS_SPEF=$(PATHS_PARASITICS)/$(if $(filter %_slow,$*),SS,FF).spef \
	  PATHS_LIBERTY=$(PATHS_SIGNOFF)/liberty PATHS_OUT=$@ FLOW_HOME=$(FLOW_HOME) SFG_MACROS='$(MACROS)' \
	  $(TIMER) -threads 1 scripts/worst_paths.tcl > $(@D)/$*.log 2>&1 || { tail -n 20 $(@D)/$*.log; exit 1; }
	@grep '^worst_paths:' $(@D)/$*.log

worst-paths: $(foreach session,$(PATHS_SESSIONS),$(PATHS_DIR)/$(session).tsv)
	python3 scripts/worst_paths.py --paths $(PATHS_DIR) --signoff $(PATHS_SIGNOFF) --def $(PATHS_DEF) \
	  --run "$(PATHS_RUN)" --count $(PATHS_COUNT) --record $(PATHS_RECORD) \
	  $(if $(PATHS_BUDGET_NOW),--budget-now $(PATHS_BUDGET_NOW) --budget-at $(PATHS_BUDGET_AT))

# The tables' script on broken copies of its inputs, each of which it must refuse
PATHS_CASES := $(PATHS_DIR)/cases
worst_paths_case = python3 scripts/worst_paths.py --paths $(1) --signoff $(2) --def $(3) --run case \
	  --record $(PATHS_CASES)/record.rst > $(PATHS_CASES)/$(4).log && failed="$$failed $(4)"; \
	  tail -n 1 $(PATHS_CASES)/$(4).log;

worst-paths-cases: $(foreach session,$(PATHS_SESSIONS),$(PATHS_DIR)/$(session).tsv)
	@rm -rf $(PATHS_CASES)
	@mkdir -p $(PATHS_CASES)/no_clock $(PATHS_CASES)/cut
	@if [ -f $(PATHS_RECORD) ]; then cp $(PATHS_RECORD) $(PATHS_CASES)/record.rst; fi
	@for session in $(PATHS_SESSIONS); do \
	  cp $(PATHS_DIR)/$$session.tsv $(PATHS_CASES)/no_clock/; \
	done
	@awk -F '\t' '$$3 != "clk_act"' $(PATHS_DIR)/func_fast.tsv > $(PATHS_CASES)/no_clock/func_fast.tsv
	@echo "not the timed layout" > $(PATHS_CASES)/other.def
	@cp $(PATHS_SIGNOFF)/report.json $(PATHS_CASES)/cut/
	@for report in func/SS/setup func/SS/hold func/FF/hold shift/SS/setup shift/SS/hold shift/FF/hold; do \
	  mkdir -p $(PATHS_CASES)/cut/timing/$$(dirname $$report); \
	  cp $(PATHS_SIGNOFF)/timing/$$report.rpt $(PATHS_CASES)/cut/timing/$$report.rpt; \
	done
	@grep -v 'slack (MET)' $(PATHS_SIGNOFF)/timing/func/FF/hold.rpt > $(PATHS_CASES)/cut/timing/func/FF/hold.rpt
	@mkdir -p $(PATHS_CASES)/spare_sdc
	@printf 'source $(FUNC_SDC)\ncreate_clock -name clk_spare -period 1000\n' > $(PATHS_CASES)/spare_sdc/func.sdc
	@failed=""; \
	$(MAKE) --no-print-directory $(PATHS_CASES)/spare/func_fast.tsv PATHS_DIR=$(PATHS_CASES)/spare \
	  PATHS_SDC_DIR=$(PATHS_CASES)/spare_sdc > $(PATHS_CASES)/spare_clock.log 2>&1 && failed="$$failed spare_clock"; \
	grep '^Error' $(PATHS_CASES)/spare_clock.log; \
	$(call worst_paths_case,$(PATHS_CASES)/no_clock,$(PATHS_SIGNOFF),$(PATHS_DEF),no_clock) \
	$(call worst_paths_case,$(PATHS_DIR),$(PATHS_SIGNOFF),$(PATHS_CASES)/other.def,other_layout) \
	$(call worst_paths_case,$(PATHS_DIR),$(PATHS_CASES)/cut,$(PATHS_DEF),cut_report) \
	if [ -n "$$failed" ]; then echo "bad inputs that passed:$$failed"; exit 1; fi; \
	echo "every bad input was refused"

# Paths through each spare output that the release uses, at both corners of
# both modes, on wires estimated from the placement and on the sign-off's
# extraction
ECO_PATHS_DIR := $(BUILD)/eco_paths
ECO_PATHS_SESSIONS := $(foreach wires,estimate routed,$(foreach mode,func shift,$(foreach corner,slow fast,$(wires)_$(mode)_$(corner))))

.PHONY: eco-paths eco-picture

$(ECO_PATHS_DIR)/%.tsv: $(RELEASE_DEF) scripts/eco_paths.tcl scripts/read_layout.tcl $(SDC_FILES)
	@mkdir -p $(@D)
	ECO_PATHS_MODE=$(word 2,$(subst _, ,$*)) ECO_PATHS_CORNER=$(word 3,$(subst _, ,$*)) ECO_PATHS_DEF=$(RELEASE_DEF) \
	  ECO_PATHS_SPEF=$(if $(filter estimate_%,$*),estimate,$(SIGNOFF_PARASITICS)/$(if $(filter %_slow,$*),SS,FF).spef) \
	  ECO_PATHS_SDC=$(SDC_DIR)/$(word 2,$(subst _, ,$*)).sdc ECO_PATHS_OUT=$@ FLOW_HOME=$(FLOW_HOME) SFG_MACROS='$(MACROS)' \
	  CONSTRAINTS_DIR=$(abspath constraints) $(TIMER) -threads 1 scripts/eco_paths.tcl > $(@D)/$*.log 2>&1 \
	  || { tail -n 20 $(@D)/$*.log; exit 1; }
	@grep '^eco_paths:' $(@D)/$*.log

eco-paths: $(foreach session,$(ECO_PATHS_SESSIONS),$(ECO_PATHS_DIR)/$(session).tsv)
	@for session in $(ECO_PATHS_SESSIONS); do \
	  awk -F '\t' -v session=$$session 'NR > 1 && $$7 != "unconstrained" { key = $$3; if (!(key in worst) || $$7 < worst[key]) { worst[key] = $$7; line[key] = $$0 } } \
	    END { for (key in line) print session "\t" line[key] }' $(ECO_PATHS_DIR)/$$session.tsv; \
	done
	python3 scripts/eco_nets.py $(RELEASE_DEF) > $(ECO_PATHS_DIR)/nets.tsv
	@cat $(ECO_PATHS_DIR)/nets.tsv

# Picture of the change: its nets and spare cells over the macros
ECO_PICTURE_AREA := 110 0 240 140

eco-picture: $(ECO_PATHS_DIR)/change.png

$(ECO_PATHS_DIR)/change.png: $(RELEASE_DEF) $(BUILD)/handoff/spare_groups.csv scripts/eco_nets.py flow/eco_picture.tcl
	@mkdir -p $(@D)
	python3 scripts/eco_nets.py $(RELEASE_DEF) > $(ECO_PATHS_DIR)/nets.tsv
	PICTURE_DEF=$(RELEASE_DEF) PICTURE_PNG=$@ PICTURE_AREA='$(ECO_PICTURE_AREA)' PICTURE_RESOLUTION=0.1 \
	  PICTURE_NETS="$$(awk 'NR > 1 { print $$1 }' $(ECO_PATHS_DIR)/nets.tsv)" \
	  PICTURE_CELLS="$$(awk -F , '$$9 != "" && $$1 != "group" && $$1 !~ /^#/ { n = split($$9, cells, " "); \
	    for (i = 1; i <= n; i++) print $$1 "_" cells[i] }' $(HANDOFF_DIR)/spare_groups.csv)" \
	  FLOW_HOME=$(FLOW_HOME) QT_QPA_PLATFORM=offscreen $(LAYOUT_VIEWER) -no_init -exit flow/eco_picture.tcl \
	  > $(ECO_PATHS_DIR)/change.log 2>&1 || { tail -n 20 $(ECO_PATHS_DIR)/change.log; exit 1; }

# Sign-off of both levels, one after the other, so that two sign-off runs
# never share the machine. It fails at the end if either level failed.
signoff:
	@status=0; \
	for level in $(LEVELS); do \
	  echo "== sign-off of $$level"; \
	  $(MAKE) --no-print-directory LEVEL=$$level signoff-level || { status=1; echo "sign-off of $$level failed"; }; \
	done; \
	exit $$status

.PHONY: signoff-level

# Sign-off of a level: its flow to GDS, the hand-off views, the sign-off
# command with the level's own run folder and the project checks
signoff-level: finish
	$(MAKE) --no-print-directory handoff
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) --record --out $(BUILD)/signoff/$(SIGNOFF_NAME) || status=1; \
	$(MAKE) --no-print-directory pd-checks || status=1; \
	exit $$status

# Hand-off views of the final layout. Like the checks above, they take the
# layout as it stands and never start the flow: make signoff finishes the
# layout first, and FLOW_RESULTS=... points them at a copy.
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift
VIEW_NAME := $(TOP)
VIEW_SDC_DIR = $(HANDOFF_DIR)/view_constraints
VIEW_THREADS := 4
VIEW_KEEPOUT = $(shell sed -n 's/^export SFG_KEEPOUT *= *//p' $(FLOW_CONFIG))
VIEW_LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef
VIEW_TECH_LEF = $(VIEW_LEF_DIR)/asap7_tech_1x_201209.lef
VIEW_LEFS = $(sort $(wildcard $(VIEW_LEF_DIR)/asap7sc7p5t_28_*_1x_220121a.lef)) \
  $(foreach macro,$(MACROS),$(VIEW_LEF_DIR)/$(macro).lef)
VIEWS_DIR_sfg := views
VIEWS_DIR_sfg_w256 := views_w256
VIEWS_DIR := $(VIEWS_DIR_$(LEVEL))

# The view constraints of sfg lie flat in their folder. The derivative's mode
# files share their names with sfg's, so its copies keep the constraints'
# folders, and the shared files are read from the copy of constraints/.
ifeq ($(SDC_DIR),constraints)
VIEW_SDC = $(VIEW_SDC_DIR)/func.sdc
VIEW_CONSTRAINTS_DIR = $(VIEW_SDC_DIR)
view_sdc_copy = $$(basename $$file)
else
VIEW_SDC = $(VIEW_SDC_DIR)/$(FUNC_SDC)
VIEW_CONSTRAINTS_DIR = $(VIEW_SDC_DIR)/constraints
view_sdc_copy = $$file
endif
VIEW_SCRIPTS := scripts/read_layout.tcl scripts/write_parasitics.tcl scripts/write_timing_view.tcl \
  scripts/write_mode_sdc.tcl scripts/write_abstract.py $(VIEW_TIMER_SETTINGS)

# The views that are committed in views/ (views_w256/ for the derivative), each held by the sign-off to the one built here
VIEWS := $(VIEW_NAME).lef $(foreach corner,$(HANDOFF_CORNERS),$(VIEW_NAME)_$(corner).lib) \
  $(foreach mode,$(HANDOFF_MODES),$(VIEW_NAME)_$(mode).sdc) skew_schedule.csv spare_groups.csv
HANDOFF_FILES := $(addprefix $(HANDOFF_DIR)/,$(VIEWS) $(VIEW_NAME).gds $(VIEW_NAME).v \
  $(foreach corner,$(HANDOFF_CORNERS),$(VIEW_NAME)_$(corner).spef))

.PHONY: refresh-views

# Redo the views when the layout, the constraints or the view scripts change
$(HANDOFF_DIR)/inputs.sha256: FORCE
	@test -f $(RELEASE_DEF) || { echo "no final layout at $(RELEASE_DEF): run make finish first"; exit 1; }
	$(call content_stamp,$(RELEASE_DEF) $(RELEASE_GDS) $(RELEASE_NETLIST) $(SDC_FILES) $(VIEW_SCRIPTS),$(VIEW_KEEPOUT) $(VIEW_THREADS))

# Constraints for the timing views without the port drivers, which the integrating level supplies
$(VIEW_SDC): $(HANDOFF_DIR)/inputs.sha256
	@mkdir -p $(@D)
	for file in $(SDC_FILES); do mkdir -p $$(dirname $(VIEW_SDC_DIR)/$(view_sdc_copy)); \
	  grep -v 'set_driving_cell' $$file > $(VIEW_SDC_DIR)/$(view_sdc_copy); done

# Parasitics of the routed wires, extracted once for every corner
$(HANDOFF_DIR)/$(VIEW_NAME).spef: $(HANDOFF_DIR)/inputs.sha256
	VIEW_DEF=$(RELEASE_DEF) VIEW_SPEF=$@ VIEW_THREADS=$(VIEW_THREADS) FLOW_HOME=$(FLOW_HOME) SFG_MACROS='$(MACROS)' \
	  $(TIMER) scripts/write_parasitics.tcl > $(HANDOFF_DIR)/parasitics.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_DIR)/parasitics.log; exit 1; }
	@grep '^write_parasitics:' $(HANDOFF_DIR)/parasitics.log

$(HANDOFF_DIR)/$(VIEW_NAME)_%.spef: $(HANDOFF_DIR)/$(VIEW_NAME).spef
	cp $< $@

# Timing view of each corner, one corner in a session of its own
$(HANDOFF_DIR)/$(VIEW_NAME)_%.lib: $(HANDOFF_DIR)/$(VIEW_NAME).spef $(VIEW_SDC)
	VIEW_CORNER=$* VIEW_DEF=$(RELEASE_DEF) VIEW_SPEF=$(HANDOFF_DIR)/$(VIEW_NAME).spef VIEW_DIR=$(HANDOFF_DIR) \
	  VIEW_SDC=$(VIEW_SDC) CONSTRAINTS_DIR=$(abspath $(VIEW_CONSTRAINTS_DIR)) VIEW_NAME=$(VIEW_NAME) \
	  VIEW_THREADS=$(VIEW_THREADS) VIEW_TIMER_SETTINGS=$(abspath $(VIEW_TIMER_SETTINGS)) FLOW_HOME=$(FLOW_HOME) SFG_MACROS='$(MACROS)' \
	  $(LAYOUT_SCRIPT) scripts/write_timing_view.tcl > $(HANDOFF_DIR)/view_$*.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_DIR)/view_$*.log; exit 1; }
	@grep '^write_timing_view:' $(HANDOFF_DIR)/view_$*.log

# Abstract with the keep-out open below M6
$(HANDOFF_DIR)/$(VIEW_NAME).lef: $(HANDOFF_DIR)/inputs.sha256
	python3 scripts/write_abstract.py --def $(RELEASE_DEF) --tech-lef $(VIEW_TECH_LEF) \
	  $(addprefix --lef ,$(VIEW_LEFS)) --keepout $(VIEW_KEEPOUT) -o $@ > $(HANDOFF_DIR)/abstract.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_DIR)/abstract.log; exit 1; }
	@grep '^write_abstract:' $(HANDOFF_DIR)/abstract.log

# Constraints of each mode at the block's ports, for the chip
$(HANDOFF_DIR)/$(VIEW_NAME)_%.sdc: $(HANDOFF_DIR)/inputs.sha256
	VIEW_MODE=$* VIEW_DEF=$(RELEASE_DEF) VIEW_DIR=$(HANDOFF_DIR) VIEW_SDC=$(SDC_DIR)/$*.sdc VIEW_NAME=$(VIEW_NAME) \
	  CONSTRAINTS_DIR=$(abspath constraints) FLOW_HOME=$(FLOW_HOME) SFG_MACROS='$(MACROS)' \
	  $(LAYOUT_SCRIPT) scripts/write_mode_sdc.tcl > $(HANDOFF_DIR)/sdc_$*.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_DIR)/sdc_$*.log; exit 1; }
	@grep '^write_mode_sdc:' $(HANDOFF_DIR)/sdc_$*.log

# Skew schedule from its one source, with a first line that names this step
$(HANDOFF_DIR)/skew_schedule.csv: FORCE
	@mkdir -p $(@D)
	@{ echo "# Copied by make handoff from $(SKEW_SCHEDULE)"; cat $(SKEW_SCHEDULE); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "wrote $@"; fi

# Spare cell groups of the final layout, for metal-only changes at the chip
$(HANDOFF_DIR)/spare_groups.csv: $(HANDOFF_DIR)/inputs.sha256 scripts/spare_groups.py scripts/check_floorplan.py
	python3 scripts/spare_groups.py $(RELEASE_DEF) --level $(LEVEL) -o $@

$(HANDOFF_DIR)/$(VIEW_NAME).gds: $(HANDOFF_DIR)/inputs.sha256
	cp $(RELEASE_GDS) $@

$(HANDOFF_DIR)/$(VIEW_NAME).v: $(HANDOFF_DIR)/inputs.sha256
	cp $(RELEASE_NETLIST) $@

handoff: $(HANDOFF_FILES)
	@ls -l $(HANDOFF_FILES)

# Copy the built views into the level's views folder before a commit
refresh-views: $(addprefix $(HANDOFF_DIR)/,$(VIEWS))
	@mkdir -p $(VIEWS_DIR)
	cp $^ $(VIEWS_DIR)/

# Abstract against the final layout: outline, pins, keep-out and cover
check-abstract: $(HANDOFF_DIR)/$(VIEW_NAME).lef
	python3 scripts/check_abstract.py --lef $< --def $(RELEASE_DEF) --tech-lef $(VIEW_TECH_LEF) --keepout $(VIEW_KEEPOUT)

# Port timing of the layout at each corner, for the timing views
$(CHECK_DIR)/liberty/inputs.sha256: FORCE
	$(call content_stamp,scripts/check_liberty_ports.tcl,$(HANDOFF_CORNERS))

$(CHECK_DIR)/liberty/ports_%.tsv: $(CHECK_DIR)/liberty/inputs.sha256 $(HANDOFF_DIR)/$(VIEW_NAME).spef $(VIEW_SDC)
	CHECK_CORNER=$* CHECK_DEF=$(RELEASE_DEF) CHECK_SPEF=$(HANDOFF_DIR)/$(VIEW_NAME).spef CHECK_SDC=$(VIEW_SDC) \
	  CHECK_OUT=$@ CONSTRAINTS_DIR=$(abspath $(VIEW_CONSTRAINTS_DIR)) FLOW_HOME=$(FLOW_HOME) SFG_MACROS='$(MACROS)' \
	  $(TIMER) scripts/check_liberty_ports.tcl > $(@D)/ports_$*.log 2>&1 || { tail -n 20 $(@D)/ports_$*.log; exit 1; }
	@grep '^check_liberty_ports:' $(@D)/ports_$*.log

# Each timing view against the port timing of its corner
check-liberty: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(VIEW_NAME)_$(corner).lib $(CHECK_DIR)/liberty/ports_$(corner).tsv)
	@failed=""; for corner in $(HANDOFF_CORNERS); do \
	  python3 scripts/check_liberty.py --lib $(HANDOFF_DIR)/$(VIEW_NAME)_$$corner.lib \
	    --reference $(CHECK_DIR)/liberty/ports_$$corner.tsv || failed="$$failed $$corner"; \
	done; \
	if [ -n "$$failed" ]; then echo "timing views that differ from the layout:$$failed"; exit 1; fi

# Bad copies of the views for check-cases
check-cases: $(HANDOFF_DIR)/$(VIEW_NAME).lef $(HANDOFF_DIR)/$(VIEW_NAME)_slow.lib $(CHECK_DIR)/liberty/ports_slow.tsv \
  $(if $(FLOORPLAN_CASES),$(HANDOFF_DIR)/spare_groups.csv)

clean:
	rm -rf $(SYNTH_DIR) $(EQUIV_DIR) $(BENCH_DIR)

FORCE:

include flow/flow.mk
include tests/lockstep/lockstep.mk
