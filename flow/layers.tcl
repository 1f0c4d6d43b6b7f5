# ROUTING LAYERS
# Signals stay on M2 to M7, and M8 and M9 carry only the supply mesh. The flow would otherwise
# keep whatever the floorplan stored.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
