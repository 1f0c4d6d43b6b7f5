# CLOCK TREE
# clock.tcl builds the clk tree and hands the tree builder only the ring clock's nets, so these
# settings serve the ring clock alone. Its long wire repair is left out, because it also buffered
# the branch nets of the clk tree.
export CTS_ARGS = -sink_clustering_enable \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -root_buf BUFx16f_ASAP7_75t_L -sink_clustering_buffer BUFx12_ASAP7_75t_L \
  -sink_clustering_size 30 -sink_clustering_max_diameter 60
export PRE_CTS_TCL   = $(FLOW_DIR)/clock.tcl
export POST_CTS_TCL  = $(FLOW_DIR)/clocked.tcl
export CTS_SNAPSHOTS = 1

# TIMING REPAIR
# The stock repair runs before the constraints are read again on the built tree, so it is
# skipped and clocked.tcl repairs instead. The flow unsets SDC_FILE in this stage.
export SKIP_CTS_REPAIR_TIMING = 1
export KNOT_SDC               = $(PROJECT_DIR)/constraints/func.sdc
export HOLD_SLACK_MARGIN      = 10
