# Layout tools for flow/flow.mk

# The stock flow runs on laypnr, which takes OpenROAD's command line and scripts.
# Its databases are its own, so pictures and checks read DEF.
export OPENROAD_EXE ?= $(or $(PNR_EXE),/usr/local/bin/laypnr)
LAYOUT_VIEWER ?= openroad

# After detailed routing, repair timing on extracted parasitics with the
# router's own command (repair_routed_timing), which reroutes as it goes
export POST_DETAIL_ROUTE_TCL ?= $(abspath tools/route_repair.tcl)
