# Lockstep simulation against earlier releases and between levels

# The working tree's RTL runs beside the RTL of an earlier commit, whose modules
# take the prefix prev_, at the 1200 MHz core clock. The working tree's filter
# takes a cycle more than release 2.0's, so the frame input and subframe output
# streams are compared beat by beat in transfer order, in every field. Each
# release has its own fbi_ driver and fbo_ready driver, fed from one sequence
# of beats and one pattern of refusals, and an fbi_ driver two beats ahead of
# the other waits for it. Neither release may send more than twelve fbo_ beats
# ahead of the other, and both streams must drain to the same count at the
# end. Every other output (fbr_ready, mir_*, apb_*, scan_out) is compared
# cycle by cycle. A framing error that the two releases count a few cycles
# apart may show in COUNTS[7:0], IRQ_STATUS[0] and apb_irq, and nowhere else.
#
# Every log must end with LOCKSTEP PASS against release 2.0, and with
# LOCKSTEP FAIL against release 1.0, whose filter rounds halves up.
#
# make lockstep-levels runs the two levels of the working tree the same way,
# sfg beside sfg_w256, with the bench built with LOCKSTEP_LEVELS and no
# renaming. The specification lets the derivative differ in the ID value, in
# the cycles of fbi_ready and in counting a framing error up to four advances
# of its filter later. A read of ID is excused only where each level gives
# exactly its own value, and fbi_ready is covered by the transfer-order
# compare. Because an output stall holds the advances, the framing counts
# may stay apart past the allowance above until each level has sent 32 fbo
# beats since they parted, and they must agree after the drain.
# make lockstep-levels-case builds the derivative from a copy of its own
# sources with one planted fault (LOCKSTEP_FAULT_FILE, LOCKSTEP_FAULT), and
# every seed must end with LOCKSTEP FAIL after a MISMATCH line.
LOCKSTEP_PREVIOUS ?= d80af6d
LOCKSTEP_CASE_COMMIT ?= ac4d0cf
LOCKSTEP_SEEDS ?= 1 2 3
LOCKSTEP_CYCLES ?= 3500000
LOCKSTEP_DIR = $(BUILD)/lockstep
LOCKSTEP_FLAGS = --binary --timing -j 4 --top-module lockstep_tb --timescale 1ps/1ps \
  --x-assign 0 --x-initial 0 --no-sched-zero-delay -Wno-fatal -Werror-PINMISSING -CFLAGS -O2 $(if $(NCOEF),-GNCOEF=$(NCOEF))

.PHONY: lockstep lockstep-case lockstep-levels lockstep-levels-case

# Extract rtl/ of commit $(1) into $(LOCKSTEP_DIR)/$(2), rename its modules and build both releases there
define lockstep_build
	@rm -rf $(LOCKSTEP_DIR)/$(2)
	@mkdir -p $(LOCKSTEP_DIR)/$(2)
	git archive $(1) rtl | tar -x -C $(LOCKSTEP_DIR)/$(2)
	python3 tests/lockstep/rename_modules.py $(LOCKSTEP_DIR)/$(2)/rtl $(LOCKSTEP_DIR)/$(2)/renamed \
	  --prefix prev_ --reference rtl --list $(LOCKSTEP_DIR)/$(2)/renamed.f
	@echo "building the lockstep of rtl/ against $(1) in $(LOCKSTEP_DIR)/$(2)/obj"
	@verilator $(LOCKSTEP_FLAGS) -Mdir $(LOCKSTEP_DIR)/$(2)/obj -o lockstep $(SIM_MODELS) $(RTL_FILES) \
	  -f $(LOCKSTEP_DIR)/$(2)/renamed.f tests/lockstep/lockstep_tb.sv > $(LOCKSTEP_DIR)/$(2)/build.log 2>&1 \
	  || { tail -n 30 $(LOCKSTEP_DIR)/$(2)/build.log; echo "the lockstep build failed"; exit 1; }
endef

# Run every seed of $(LOCKSTEP_DIR)/$(2) into its own log, against commit $(1).
# The simulator's own notice of $$finish is left out, so that the verdict is the last line.
define lockstep_runs
	@for seed in $(LOCKSTEP_SEEDS); do \
	  echo "lockstep against $(1), seed $$seed"; \
	  $(LOCKSTEP_DIR)/$(2)/obj/lockstep +seed=$$seed +cycles=$(LOCKSTEP_CYCLES) +previous=$(1) \
	    +verilator+quiet 2>&1 | sed '/^- .*: Verilog \$$finish$$/d' > $(LOCKSTEP_DIR)/$(2)/seed$$seed.log; \
	  grep '^LOCKSTEP MISMATCH' $(LOCKSTEP_DIR)/$(2)/seed$$seed.log | head -n 3; \
	  tail -n 10 $(LOCKSTEP_DIR)/$(2)/seed$$seed.log; \
	done
endef

lockstep:
	$(call lockstep_build,$(LOCKSTEP_PREVIOUS),previous)
	$(call lockstep_runs,$(LOCKSTEP_PREVIOUS),previous)
	@failed=""; for seed in $(LOCKSTEP_SEEDS); do \
	  tail -n 1 $(LOCKSTEP_DIR)/previous/seed$$seed.log | grep -q '^LOCKSTEP PASS' || failed="$$failed $$seed"; \
	done; \
	if [ -n "$$failed" ]; then echo "lockstep against $(LOCKSTEP_PREVIOUS) failed for seeds$$failed"; exit 1; fi; \
	echo "lockstep against $(LOCKSTEP_PREVIOUS) passed for seeds $(LOCKSTEP_SEEDS)"

# The comparison must find the rounding change in every seed
lockstep-case:
	$(call lockstep_build,$(LOCKSTEP_CASE_COMMIT),case)
	$(call lockstep_runs,$(LOCKSTEP_CASE_COMMIT),case)
	@passed=""; for seed in $(LOCKSTEP_SEEDS); do \
	  log=$(LOCKSTEP_DIR)/case/seed$$seed.log; \
	  { tail -n 1 $$log | grep -q '^LOCKSTEP FAIL' && grep -q '^LOCKSTEP MISMATCH' $$log; } || passed="$$passed $$seed"; \
	done; \
	if [ -n "$$passed" ]; then echo "lockstep against $(LOCKSTEP_CASE_COMMIT) found no mismatch for seeds$$passed"; exit 1; fi; \
	echo "lockstep against $(LOCKSTEP_CASE_COMMIT) failed for every seed, as it must"

# Sources of both levels, each file once, and the derivative's own
lockstep_level_files = $(shell python3 -c "import json; \
  first = json.load(open('design.json'))['files']; \
  second = json.load(open('design_w256.json'))['files']; \
  print(' '.join($(1)))")
LOCKSTEP_LEVEL_SOURCES = $(call lockstep_level_files,first + [name for name in second if name not in first])
LOCKSTEP_DERIVATIVE_SOURCES = $(call lockstep_level_files,[name for name in second if name not in first])

LOCKSTEP_FAULT_FILE ?= rtl/window_w256.sv
LOCKSTEP_FAULT ?= "assign pick = phase + 3'd6;" "assign pick = phase + 3'd6 + 3'(phase == 3'd4);"

# Build sfg beside sfg_w256 in $(LOCKSTEP_DIR)/$(1) from the sources $(2)
define lockstep_levels_build
	@echo "building the lockstep of sfg against sfg_w256 in $(LOCKSTEP_DIR)/$(1)/obj"
	@verilator $(LOCKSTEP_FLAGS) +define+LOCKSTEP_LEVELS -Mdir $(LOCKSTEP_DIR)/$(1)/obj -o lockstep $(SIM_MODELS) $(2) \
	  tests/lockstep/lockstep_tb.sv > $(LOCKSTEP_DIR)/$(1)/build.log 2>&1 \
	  || { tail -n 30 $(LOCKSTEP_DIR)/$(1)/build.log; echo "the lockstep build failed"; exit 1; }
endef

lockstep-levels:
	@rm -rf $(LOCKSTEP_DIR)/levels
	@mkdir -p $(LOCKSTEP_DIR)/levels
	$(call lockstep_levels_build,levels,$(LOCKSTEP_LEVEL_SOURCES))
	$(call lockstep_runs,sfg_w256,levels)
	@failed=""; for seed in $(LOCKSTEP_SEEDS); do \
	  tail -n 1 $(LOCKSTEP_DIR)/levels/seed$$seed.log | grep -q '^LOCKSTEP PASS' || failed="$$failed $$seed"; \
	done; \
	if [ -n "$$failed" ]; then echo "lockstep of sfg against sfg_w256 failed for seeds$$failed"; exit 1; fi; \
	echo "lockstep of sfg against sfg_w256 passed for seeds $(LOCKSTEP_SEEDS)"

# Copy the derivative's own sources, plant the fault in one of them and build from the copies
lockstep-levels-case:
	@rm -rf $(LOCKSTEP_DIR)/levels-case
	@mkdir -p $(LOCKSTEP_DIR)/levels-case/rtl
	cp $(LOCKSTEP_DERIVATIVE_SOURCES) $(LOCKSTEP_DIR)/levels-case/rtl/
	python3 tests/lockstep/plant_fault.py $(LOCKSTEP_FAULT_FILE) \
	  $(LOCKSTEP_DIR)/levels-case/rtl/$(notdir $(LOCKSTEP_FAULT_FILE)) --replace $(LOCKSTEP_FAULT)
	$(call lockstep_levels_build,levels-case,$(filter-out $(LOCKSTEP_DERIVATIVE_SOURCES),$(LOCKSTEP_LEVEL_SOURCES)) \
	  $(patsubst rtl/%,$(LOCKSTEP_DIR)/levels-case/rtl/%,$(LOCKSTEP_DERIVATIVE_SOURCES)))
	$(call lockstep_runs,sfg_w256,levels-case)
	@passed=""; for seed in $(LOCKSTEP_SEEDS); do \
	  log=$(LOCKSTEP_DIR)/levels-case/seed$$seed.log; \
	  { tail -n 1 $$log | grep -q '^LOCKSTEP FAIL' && grep -q '^LOCKSTEP MISMATCH' $$log; } || passed="$$passed $$seed"; \
	done; \
	if [ -n "$$passed" ]; then echo "lockstep against sfg_w256 with the planted fault found no mismatch for seeds$$passed"; exit 1; fi; \
	echo "lockstep against sfg_w256 with the planted fault failed for every seed, as it must"
