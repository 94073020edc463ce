# ROUTING LAYERS
# Signals route on M2 to M7, with pin access on M1, and clock nets above the leaves from M4 up.
# M8 and M9 carry only the power mesh.
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $clock_layer_bottom-$signal_layer_top

# The lower layers lose more capacity to pin access and the rails, so they are derated harder.
# Placement, routing and the ECO read the same values, so that the placer makes room for the
# routes that the router will find.
set_global_routing_layer_adjustment M2 0.30
set_global_routing_layer_adjustment M3 0.20
set_global_routing_layer_adjustment M4-$signal_layer_top 0.10
