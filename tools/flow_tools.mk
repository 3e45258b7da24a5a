# Layout tools for flow/flow.mk

# The stock flow runs on laypnr, which takes OpenROAD's command line and scripts.
# Its databases are its own, so pictures and checks read DEF.
export OPENROAD_EXE ?= $(or $(PNR_EXE),/usr/local/bin/laypnr)
LAYOUT_VIEWER ?= openroad
