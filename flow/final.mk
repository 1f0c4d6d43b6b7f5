# FINAL REPORT
export PRE_FINAL_REPORT_TCL  = $(FLOW_DIR)/final.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/finished.tcl
