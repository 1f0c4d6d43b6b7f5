# GLOBAL ROUTE
# Antennas are repaired in antennas.tcl with a ratio margin, in place of the stock repair.
export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/layers.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/antennas.tcl
export SKIP_ANTENNA_REPAIR   = 1
