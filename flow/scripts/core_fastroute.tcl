# ============================================================================
# core_fastroute.tcl : global routing capacity of the switch core
# ============================================================================

# The platform keeps a quarter of every layer back for detailed routing.
# M2 and M3 hold the cells' pin access and keep that share. M4 and M6 carry
# the crossbar's sideways wires and no cell pins, and in the first routed
# layout they were filled to 100% of their tracks in 1.08 um bands with no
# violation, so neither keeps any back. At 833.3 ps the repairs' buffers in
# the arbitration fabric left the final global route one track over on M2
# and M4 at four to eleven gcell edges in the middle of the core while M4
# kept a twentieth back, and at none without it.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4    0
set_global_routing_layer_adjustment M5    0.25
set_global_routing_layer_adjustment M6    0

set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
