source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source [file join [file dirname [info script]] eco_route.tcl]

set block [ord::get_db_block]
knot_eco_open

# BUFFERS
# Ten register inputs, scan and data, across four units, each get a buffer ahead of the pin.
set load_pins {
  {u_scorer0\/tag_pipe\[2\]\[7\]$_DFF_P_} SI
  {u_scorer0\/tag_pipe\[3\]\[9\]$_DFF_P_} SI
  {u_scorer0\/tag_pipe\[6\]\[3\]$_DFF_P_} SI
  {u_scorer0\/tag_pipe\[4\]\[13\]$_DFF_P_} SI
  {u_scorer0\/tag_pipe\[2\]\[8\]$_DFF_P_} SI
  {u_repair0\/valid_pipe\[3\]$_SDFF_PP0_} SI
  {u_repair0\/valid_pipe\[5\]$_SDFF_PP0_} D
  {u_labeler\/out_valid$_SDFF_PP0_} D
  {u_out\/out_valid$_SDFFE_PP0P_} D
  {u_scorer0\/tag_pipe\[1\]\[12\]$_DFF_P_} D
}
set index 0
foreach {inst pin} $load_pins {
  if {[$block findInst $inst] eq "NULL"} {
    utl::error FLW 969 "no instance $inst"
  }
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [sta::find_pin $inst/$pin] \
    -buffer_name eco_buffer_$index -net_name eco_buffer_net_$index
  incr index
}

knot_eco_route eco_buffers
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_buffers.odb
