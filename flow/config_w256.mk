# Layout settings for sfg_w256

export PLATFORM = asap7
export DESIGN_NAME = sfg_w256
export DESIGN_NICKNAME = sfg_w256

FLOW_SCRIPTS := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(FLOW_SCRIPTS)/..)

# Netlist and constraints
export SFG_NETLIST ?= $(PROJECT_ROOT)/build/w256/synth/sfg_w256.v
export SYNTH_NETLIST_FILES = $(SFG_NETLIST)
export SFG_SDC ?= $(PROJECT_ROOT)/constraints/w256/func.sdc
export SDC_FILE = $(SFG_SDC)
export CONSTRAINTS_DIR = $(PROJECT_ROOT)/constraints

# Libraries: LVT first, so flops and clock buffers come from it
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The platform assigns DONT_USE_CELLS after this file, so override it.
# DFFHQx4 has no scan twin, and scan flops and clock gates come only from the scan script and the RTL.
override export DONT_USE_CELLS = SDF* ICG* DFFHQx4*

# The macros have no layout of their own
export GDS_ALLOW_EMPTY = fake.*

# Release 3.2's outline
export SFG_OUTLINE ?= $(FLOW_SCRIPTS)/outline_w256.mk
include $(SFG_OUTLINE)

# Floorplan. A line-store pair brings 2 x 491 signals out of its channel
# (the 2 x 16 unused write bits are tied inside it), and the vertical layers
# M3, M5 and M7 give 64.2 tracks a micron, so 24 um keeps the channel 64%
# full, near the 69% of release 3.2's 12 um channels. The gap between the
# pairs carries the clk_core trunk. At 28 um, which left clk_core where
# release 3.2 has it, the gaps drew line-store capture registers beside
# their own macros and the global route overflowed on 8 to 52 edges; 12 um
# leaves the trunk 6 um of rows, and clk_core moves into it.
export SFG_KEEPOUT = 30 30
export SFG_RAM_CHANNEL = 24
export SFG_PAIR_GAP = 12
# Rows stop 3 um from the macros on every side. The macros block M1 to M4,
# so a route that leaves the gap between the pairs over a macro must climb to
# M6 beside its edge, and with cells up to 1 um from the side edges the
# global route left five edges there one track short.
export MACRO_ROWS_HALO_X = 3
export MACRO_ROWS_HALO_Y = 3
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macros_w256.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_SCRIPTS)/pins_w256.tcl
export SFG_RELEASE_LEF = $(PROJECT_ROOT)/views/sfg.lef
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
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/after_global_place_w256.tcl
export SFG_SCAN_CHAINS = clk_core 13 clk_mir 1 clk_apb 1 clk_act 1
export SFG_SYNC_INSTANCES ?= $(PROJECT_ROOT)/build/w256/flow/sync_instances.txt

# Spare cell groups, as in release 3.2, and the reach within which every
# register must find a spare flop on its own clock. Groups stay out of the
# channels and 3 um off the macros, so a register at the far end of the
# north-east channel stands about 53 um from the nearest place for a group,
# and 55 um is the least reach that the floorplan allows. The groups are
# placed for a reach 5 um shorter, since legalization and the placement repair
# still move registers after the groups are placed.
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
export SFG_SPARE_REACH = 55
export SFG_SPARE_REACH_MARGIN = 5
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/place_repair_w256.tcl

# Reports and power analysis
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/layer_rc.tcl

# Runs
export NUM_CORES = 8
export OR_SEED = 1

# Clock tree, routing and finishing, each stage in a file of its own
include $(FLOW_SCRIPTS)/cts_w256.mk
include $(FLOW_SCRIPTS)/route.mk
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/global_route_layers_w256.tcl
include $(FLOW_SCRIPTS)/finish.mk
