# Clock tree settings for sfg_w256

# Build the trees from large LVT buffers, and keep the tree's own skew well
# inside the 80 ps that the registers allow
export CTS_ARGS = -root_buf BUFx16f_ASAP7_75t_L -buf_list {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} -max_skew 40
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts_prepare.tcl

# Skew schedule. The line-store clocks and the ping-pong write clocks are
# joined to the built tree ahead of the register mean at the slow corner.
# The ping-pong read clocks stay on the mirror tree.
export SFG_SCHEDULED_PINS = fakeram7_256x256/clk fakeregfile_128x64/wclk
export SFG_MACRO_ADVANCE = 45
export SFG_SCHEDULE_REACH = 250

# Repair timing only once the schedule stands and the port budgets follow the tree
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_repair.tcl
export HOLD_SLACK_MARGIN = 10
