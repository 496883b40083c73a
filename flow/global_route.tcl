source flow/padding.tcl

# LAYER ADJUSTMENTS
# Cell pins crowd met1 and met2, and met3 and met4 are free but for the clock and the SRAM
# channels. Set here, so that the placer's routability model keeps the stock figure. The
# control region's buses run east and west, so met1 keeps more of its tracks than met2.
set_global_routing_layer_adjustment met1 0.3
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
