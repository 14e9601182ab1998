# Metal2 and Metal3 keep the stock reserve for pin access; Metal4 and Metal5 hold no cell pins and need
# room only for vias, so they keep less, which the crossings between the halves of the band take up
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer share} $::env(ICE_LAYER_ADJUSTMENTS) { set_global_routing_layer_adjustment $layer $share }
