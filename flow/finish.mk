# Finishing settings for sfg

export POST_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/report_final.tcl
