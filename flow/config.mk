# Layout settings for sfg

export PLATFORM = asap7
export DESIGN_NAME = sfg
export DESIGN_NICKNAME = sfg

FLOW_SCRIPTS := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(FLOW_SCRIPTS)/..)

# Netlist and constraints
export SFG_NETLIST ?= $(PROJECT_ROOT)/build/synth/sfg.v
export SYNTH_NETLIST_FILES = $(SFG_NETLIST)
export SFG_SDC ?= $(if $(wildcard $(PROJECT_ROOT)/constraints/func.sdc),$(PROJECT_ROOT)/constraints/func.sdc,$(PROJECT_ROOT)/build/flow/clocks.sdc)
export SDC_FILE = $(SFG_SDC)
export CONSTRAINTS_DIR = $(PROJECT_ROOT)/constraints

# Libraries: LVT first, so flops and clock buffers come from it
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The platform assigns DONT_USE_CELLS after this file, so override it. The
# full cell set is used, fractional drives included (runs/power_area.rst).
# DFFHQx4 has no scan twin, and scan flops and clock gates come only from the scan script and the RTL.
override export DONT_USE_CELLS = SDF* ICG* DFFHQx4*

# The macros have no layout of their own
export GDS_ALLOW_EMPTY = fake.*

# Outline from the synthesized area
export SFG_OUTLINE ?= $(FLOW_SCRIPTS)/outline.mk
include $(SFG_OUTLINE)

# Floorplan
export SFG_KEEPOUT = 30 30
export SFG_RAM_CHANNEL = 12
# Rows stop 3 um above and below the macro rows. The macros block the
# horizontal layers M2 and M4, so the tracks along their edges are scarce,
# and with cells up to 1 um away the global route overflowed there.
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 3
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_SCRIPTS)/pins.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)/write_floorplan.tcl

# Routing layers: signals on M2 to M7, since M1 holds the cell pins and rails
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4

# Placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/after_global_place.tcl
export SFG_SCAN_CHAINS = clk_core 13 clk_mir 1 clk_apb 1 clk_act 1
export SFG_SYNC_INSTANCES ?= $(PROJECT_ROOT)/build/flow/sync_instances.txt

# Spare cell groups for metal-only changes (doc/plan.rst, Spare cells):
# groups by unit, the gates of each group, its flop and tie cells, the
# clearance from macros, core edge and keep-out, and the bin in which the
# group seeks the least dense spot
export SFG_SPARE_GROUPS = u_apb 8 u_packer 6 u_filter 7 u_readout 7 u_lsw 5 u_timing 5 u_window 4 \
                          u_ls0 2 u_ls1 2 u_ls2 2 u_ls3 2
export SFG_SPARE_KINDS = inv INVx1_ASAP7_75t_R 2 nand2 NAND2xp5_ASAP7_75t_R 2 nor2 NOR2xp33_ASAP7_75t_R 2 \
                         aoi21 AOI21xp5_ASAP7_75t_R 1 oai21 OAI21xp5_ASAP7_75t_R 1 aoi22 AOI22xp5_ASAP7_75t_R 1 \
                         xnor2 XNOR2xp5_ASAP7_75t_R 1 buf BUFx2_ASAP7_75t_R 1
export SFG_SPARE_FLOP = SDFHx1_ASAP7_75t_L
export SFG_SPARE_TIE_LOW = TIELOx1_ASAP7_75t_R
export SFG_SPARE_TIE_HIGH = TIEHIx1_ASAP7_75t_R
export SFG_SPARE_CLEARANCE = 3
export SFG_SPARE_BIN = 5
export SFG_SPARE_SEEK = 10
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/report_place.tcl

# Reports and power analysis
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/layer_rc.tcl

# Runs
export NUM_CORES = 8
export OR_SEED = 1

# Clock tree, routing and finishing, each stage in a file of its own
include $(FLOW_SCRIPTS)/cts.mk
include $(FLOW_SCRIPTS)/route.mk
include $(FLOW_SCRIPTS)/finish.mk
