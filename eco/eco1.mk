# Functional ECO 1: the filter rounds half to even
#
# The patch applies to a copy of the release's sources under build/eco1/src.
# Its RTL is synthesized for the sign-off's comparison, while the layout
# starts from the release's routed database and takes only the gates of the
# change, which eco/eco1.tcl adds in the ECO stage. The release's own build
# stays as it is.

ECO1 := build/eco1
ECO1_NAME := $(TOP)-eco1
ECO1_PATCH := eco/rounding.patch
ECO1_LAYOUT_TCL := eco/eco1.tcl
ECO1_SRC := $(ECO1)/src
ECO1_COPIED := rtl model models doc tb tests design.json
ECO1_RTL := $(addprefix $(ECO1_SRC)/,$(RTL_FILES))
ECO1_FLOW := $(ECO1)/flow
ECO1_RESULTS := $(ECO1_FLOW)/results/asap7/$(TOP)/base
ECO1_SIGNOFF := build/signoff/$(ECO1_NAME)

# Repair only the hold ends that fail. At a margin of 0 the hold repair also
# pads ends that pass narrowly, and flow run 24 put such a buffer on a line
# store's input, far from the change.
ECO1_HOLD_MARGIN := -0.01

# The level's own folders for every step that the release runs
ECO1_MAKE = $(MAKE) --no-print-directory ECO1_LEVEL=1 BUILD=$(ECO1) SYNTH_RTL_FILES='$(ECO1_RTL)' SIM_RTL_FILES='$(ECO1_RTL)' \
  ECO_PATCH_TCL=$(ECO1_LAYOUT_TCL) ECO_HOLD_MARGIN=$(ECO1_HOLD_MARGIN) ECO_SIGNOFF_DIR=$(ECO1_SIGNOFF) \
  SIGNOFF_PARASITICS=$(ECO1_SIGNOFF)/parasitics PATHS_SIGNOFF=$(ECO1_SIGNOFF) -o $(ECO1_FLOW)/route.def

ifndef ECO1_LEVEL

.PHONY: eco1-src eco1-synth eco1 eco1-handoff eco1-equiv eco1-equiv-case eco1-pd-checks eco1-signoff eco1-refresh-views

# Patched copy of the sources, with its design description pointing into it
eco1-src: $(ECO1_SRC)/design.json

$(ECO1)/src.sha256: FORCE
	$(call content_stamp,$(ECO1_PATCH) eco/relocate_design.py $(shell find $(ECO1_COPIED) -type f | sort),$(ECO1_COPIED))

$(ECO1_SRC)/design.json: $(ECO1)/src.sha256
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r $(ECO1_COPIED) $(ECO1_SRC)/
	patch -p1 --no-backup-if-mismatch -d $(ECO1_SRC) < $(ECO1_PATCH)
	python3 eco/relocate_design.py $(ECO1_SRC)

# Synthesis of the patched RTL, which the sign-off compares the layout with
eco1-synth: $(ECO1_SRC)/design.json
	$(ECO1_MAKE) synth

# The release's routed database starts the level's layout
$(ECO1_FLOW)/route.def: $(FLOW_DIR)/route.def
	rm -rf $(ECO1_FLOW)
	mkdir -p $(ECO1_RESULTS) $(ECO1_FLOW)/logs/asap7/$(TOP)/base $(ECO1_FLOW)/reports/asap7/$(TOP)/base
	cp $(FLOW_RESULTS)/2_floorplan.def $(FLOW_RESULTS)/5_3_fillcell.odb $(FLOW_RESULTS)/5_route.sdc $(ECO1_RESULTS)/
	cp -r $(FLOW_DIR)/objects $(ECO1_FLOW)/
	rm -f $(ECO1_FLOW)/objects/asap7/$(TOP)/base/5_4_eco_*
	cp $< $@

# ECO stage with the patch, then finish and GDS
eco1: eco1-synth $(ECO1_FLOW)/route.def
	$(ECO1_MAKE) finish

eco1-handoff: eco1
	$(ECO1_MAKE) handoff

# Views of both levels
handoff: eco1-handoff

# The layout's netlist against the patched RTL
eco1-equiv: eco1
	$(ECO1_MAKE) $(ECO1)/equiv/final/pass

# The same proof on the release's netlist, which rounds half up, must fail
eco1-equiv-case: eco1
	@! $(ECO1_MAKE) $(ECO1)/equiv/release/pass ECO1_EQUIV_DIR=$(ECO1)/equiv/release \
	  ECO1_EQUIV_NETLIST=$(FLOW_RESULTS)/6_final.v || { echo "eco1-equiv-case: the release's netlist passed"; exit 1; }
	@echo "eco1-equiv-case: the release's netlist is not equal to the patched RTL, as it must be"

eco1-pd-checks: eco1-handoff
	$(ECO1_MAKE) pd-checks

# Sign-off of the level, after its layout and views
eco1-signoff: eco1-handoff
	@status=0; \
	signoff run signoff/$(TOP)_eco1.toml --record || status=1; \
	$(ECO1_MAKE) pd-checks || status=1; \
	$(MAKE) --no-print-directory eco1-equiv || status=1; \
	exit $$status

# Copy the level's built views into views/eco1/ before a commit
eco1-refresh-views: eco1-handoff
	@mkdir -p views/eco1
	cp $(addprefix $(ECO1)/handoff/,$(VIEWS)) views/eco1/

endif

# Rules that run inside the level

# Redo the ECO stage when the level's settings change
ECO_INPUTS += eco/eco1.mk
ECO1_EQUIV_DIR ?= $(ECO1)/equiv/final
ECO1_EQUIV_NETLIST ?= $(FLOW_RESULTS)/6_final.v

$(ECO1_EQUIV_DIR)/pass: $(ECO1_EQUIV_DIR)/inputs.sha256
	$(call run_equivalence,$(ECO1_EQUIV_DIR),$(ECO1_EQUIV_NETLIST),$(SYNTH_DIR)/stages)

$(ECO1_EQUIV_DIR)/inputs.sha256: FORCE
	$(call content_stamp,$(SYNTH_RTL_FILES) $(ECO1_EQUIV_NETLIST) $(SYNTH_NETLIST) tools/equivalence_job.py,$(EQUIV_SETTINGS))
