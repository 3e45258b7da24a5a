# Tool commands

SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck

# Give the layout flow its place and route program, which takes OpenROAD's command line
PNR_EXE := $(shell command -v $(PNR_TOOL))

# Record the versions, so that a new tool redoes its steps
TOOL_VERSIONS = $(shell $(SYNTH_TOOL) --version; $(EQUIV_TOOL) --version)

# Synthesis settings: the slow corner, LVT first and SLVT where timing needs it
ASAP7_PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
ASAP7_LIB_DIR := $(ASAP7_PLATFORM_DIR)/lib/NLDM
ASAP7_VT ?= LVT SLVT
SYNTH_THREADS ?= 8

# Build twice and keep the better netlist, since the core clock is tight
SYNTH_EFFORT ?= high
SYNTH_MACROS := $(MACROS)

# Bar the flops that have no scan twin; the full cell set is used otherwise,
# fractional drives included. Scan flops come in at layout, and clock gates
# only from the clock_gate wrapper, which places its cell by name, since
# clock gating is not inferred.
SYNTH_DONT_USE := SDF* DFFHQx4_* DFFLQx4_*

SYNTH_SETTINGS = $(TOP) $(SYNTH_PARAMETERS) $(RESET_PORTS) $(ASAP7_VT) $(SYNTH_EFFORT) $(SYNTH_DONT_USE) $(TOOL_VERSIONS)

# Synthesize $(SYNTH_RTL_FILES) into $(SYNTH_NETLIST), with reports beside it.
# DESIGN_DIR lets an SDC file read below constraints/, so that a level's mode
# file in a folder of its own can read the shared ones.
define run_synthesis
	@mkdir -p $(SYNTH_DIR)
	@echo "synthesizing $(TOP) ($(SYNTH_PARAMETERS)) into $(SYNTH_NETLIST)"
	@SYNTH_TOP='$(TOP)' \
	SYNTH_DIR='$(SYNTH_DIR)' \
	SYNTH_NETLIST='$(SYNTH_NETLIST)' \
	SYNTH_SDC='$(FUNC_SDC)' \
	SYNTH_SDC_HELPER_DIR='$(SDC_HELPER_DIR)' \
	DESIGN_DIR='$(abspath constraints)' \
	SYNTH_RTL='$(SYNTH_RTL_FILES)' \
	SYNTH_PARAMETERS='$(SYNTH_PARAMETERS)' \
	SYNTH_RESETS='$(RESET_PORTS)' \
	SYNTH_THREADS='$(SYNTH_THREADS)' \
	SYNTH_EFFORT='$(SYNTH_EFFORT)' \
	SYNTH_MACROS='$(SYNTH_MACROS)' \
	SYNTH_DONT_USE='$(SYNTH_DONT_USE)' \
	ASAP7_PLATFORM_DIR='$(ASAP7_PLATFORM_DIR)' \
	ASAP7_VT='$(ASAP7_VT)' \
	$(SYNTH_TOOL) --run-record $(SYNTH_DIR)/run.json tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { grep -v '^safe|' $(SYNTH_DIR)/synth.log | tail -n 30; exit 1; }
	@grep -h 'FLOW-040\|PROOF-001\|Warning' $(SYNTH_DIR)/synth.log || true
endef

# Equivalence settings: every clock, scan held off and its outputs left out
EQUIV_CLOCKS = $(CLOCK_PORTS)
EQUIV_HOLD := scan_en=0
EQUIV_DROPPED_PORTS := scan_out
EQUIV_WALL_S ?= 3600
EQUIV_GOLDEN_X ?= free
# The layout flow also swaps cells to RVT to save leakage, so the proofs read every flavour
EQUIV_VT = LVT RVT SLVT
EQUIV_LIBS = $(foreach flavour,$(EQUIV_VT),$(foreach group,INVBUF SIMPLE AO OA SEQ,$(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_$(group)_$(flavour)_SS_nldm_*.lib*))) \
             $(foreach macro,$(SYNTH_MACROS),$(ASAP7_LIB_DIR)/$(macro).lib)

EQUIV_SETTINGS = $(TOP) $(SYNTH_PARAMETERS) $(EQUIV_CLOCKS) $(EQUIV_HOLD) $(EQUIV_GOLDEN_X) $(EQUIV_DROPPED_PORTS) $(EQUIV_LIBS) $(TOOL_VERSIONS)

# Prove netlist $(2) equal to the RTL in folder $(1), with the synthesis stages $(3) as hints.
# The checker refuses paths through links and inputs in its working folder,
# so it runs in the real folder with its inputs one level below.
define run_equivalence
	@rm -rf $(1)/in $(1)/pass
	@mkdir -p $(1)/in
	@echo "writing the reference of $(TOP) without $(EQUIV_DROPPED_PORTS)"
	@$(SYNTH_TOOL) ref --top $(TOP) $(addprefix -G ,$(SYNTH_PARAMETERS)) \
	  $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix --remove-port ,$(EQUIV_DROPPED_PORTS)) \
	  --findings $(1)/in/ref.findings -o $(1)/in/ref.v $(SYNTH_RTL_FILES) > $(1)/ref.log 2>&1 \
	  || { tail -n 30 $(1)/ref.log; exit 1; }
	@python3 tools/equivalence_job.py --netlist $(2) --stages $(3) --folder $(1) --top $(TOP) \
	  --drop-ports '$(EQUIV_DROPPED_PORTS)' --clocks '$(EQUIV_CLOCKS)' --hold '$(EQUIV_HOLD)' \
	  --libs '$(EQUIV_LIBS)' --wall $(EQUIV_WALL_S) --threads $(SYNTH_THREADS) --golden-x $(EQUIV_GOLDEN_X)
	@echo "proving $(2) equal to the RTL"
	@cd $(realpath $(1)) && $(EQUIV_TOOL) --config job.yaml > check.log 2>&1; \
	  status=$$?; grep 'Verdict' check.log; \
	  if [ $$status -ne 0 ]; then echo "not proved (exit $$status), see $(1)/check.log"; exit 1; fi
	@touch $(1)/pass
endef

# Simulator command of the unit testbenches (tests/unit/unit.mk), on two threads
SIM = $(SIM_TOOL) sim --threads 2 --build-threads 2

# Simulate the testbench once for each run of the design description, and fail after all have run if any failed
define run_bench
	@mkdir -p $(BENCH_DIR)
	@failed=""; for run in $(BENCH_RUNS); do \
	  name=$$(echo $$run | tr -d '+'); \
	  echo "bench run $$name"; \
	  if $(SIM_TOOL) sim --top $(BENCH_TOP) --timescale $(BENCH_TIMESCALE) $(addprefix -I ,$(BENCH_INCLUDES)) $(addprefix -D ,$(BENCH_DEFINES)) \
	      $(SIM_RTL_FILES) $(SIM_MODELS) $(BENCH_FILES) --seed $(BENCH_SEED) \
	      $$(echo $$run | tr ',' ' ') +period_ns=$(BENCH_PERIOD_NS) \
	      > $(BENCH_DIR)/$$name.log 2> $(BENCH_DIR)/$$name.messages \
	    && tail -n 1 $(BENCH_DIR)/$$name.log | grep -q '^BENCH PASS' \
	    && ! grep -q 'BENCH FAIL' $(BENCH_DIR)/$$name.log; then \
	    grep '^FIGURE' $(BENCH_DIR)/$$name.log || true; \
	    echo "bench run $$name passed"; \
	  else \
	    tail -n 5 $(BENCH_DIR)/$$name.log $(BENCH_DIR)/$$name.messages; \
	    echo "bench run $$name failed"; \
	    failed="$$failed $$name"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "failed bench runs:$$failed"; exit 1; fi
endef

# Simulate netlist testbench $(1) with files $(2) and includes from $(3), into log $(4).
# Four states, cell models without their timing, and the testbench's verdict as the exit status.
define run_netlist_sim
	@mkdir -p $(dir $(4))
	@$(SIM_TOOL) sim --top $(1) -nospecify +incdir+$(3) $(2) --seed 1 > $(4) 2>&1; \
	  status=$$?; grep -E '^$(patsubst %_tb,%,$(1)): |^[0-9]+ passed' $(4); \
	  if [ $$status -ne 0 ]; then grep -E '^ERROR' $(4) | head -n 5; echo "$(1) failed, see $(4)"; exit 1; fi
endef

# Run a layout script, in OpenROAD's commands, in a session of its own
LAYOUT_SCRIPT = $(PNR_TOOL) -exit

# Timer settings that the timing views' writer sources in the session above
VIEW_TIMER_SETTINGS := tools/view_timer.tcl
