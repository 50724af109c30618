# ============================================================
# grt_layers.tcl
# Global routing layer capacities
# ============================================================

# The stock 0.25 on every layer left M2 at 41% of its tracks and M5 to M7
# under 9%, and the crowded M2 slows detailed routing. Less M2 and M3
# capacity moves long wires up, where they are also faster.
set_global_routing_layer_adjustment M2    0.55
set_global_routing_layer_adjustment M3    0.45
set_global_routing_layer_adjustment M4    0.30
set_global_routing_layer_adjustment M5-M7 0.15
