# Unit testbenches

# Each test has a file list tests/unit/NAME.f and a top module NAME_tb, and
# its log ends with a line PASS or FAIL. The simulator command SIM comes with
# the tool settings.
ifndef SIM_TOOL
include tools/tools.mk
endif

SIM ?= $(error SIM is not set: tools/tools.mk gives the simulator command)
UNIT_DIR := tests/unit
UNIT_BUILD := build/unit
UNIT_SEED ?= 1

UNIT_TESTS += wrappers timing_gen apb_regs
UNIT_TESTS += front front_ncoef7
UNIT_TESTS += packer readout
UNIT_TESTS += filter_equiv timing_gen_equiv
UNIT_TESTS += line_store_w256 lsw_w256

.PHONY: unit
.SECONDEXPANSION:

unit: $$(addprefix unit-,$$(UNIT_TESTS))
	@echo "unit tests passed: $(UNIT_TESTS)"

unit-%: $(UNIT_DIR)/%.f FORCE
	@mkdir -p $(UNIT_BUILD)
	@echo "unit $* (seed $(UNIT_SEED))"
	@{ $(SIM) -f $< --top $*_tb --seed $(UNIT_SEED); echo "exit status $$?"; } 2>&1 | tee $(UNIT_BUILD)/$*.log
	@grep -q '^exit status 0$$' $(UNIT_BUILD)/$*.log || { echo "unit $* failed: the simulator did not finish cleanly"; exit 1; }
	@grep -E '^(PASS|FAIL)' $(UNIT_BUILD)/$*.log | tail -n 1 | grep -q '^PASS' || { echo "unit $* failed: its last verdict is not PASS"; exit 1; }

FORCE:
