# SRAM PIN STUBS
# flow/sram_pins.tcl marks the stubs into the SRAM pins dont-touch, which keeps their buffers
# through every repair up to this stage's own. A diode cannot join such a net (ODB-0373), so the
# flow's antenna repair is moved to flow/antenna.tcl, which releases the stubs first. Released
# here instead, before the repairs, five output stubs with long global routes got chains of up to
# five wire buffers (run route-3).
set ::env(SKIP_ANTENNA_REPAIR) 1

source flow/padding.tcl

# LAYER ADJUSTMENTS
# Cell pins crowd met1 and met2, and met3 and met4 are free but for the clock and the SRAM
# channels. Set here, so that the placer's routability model keeps the stock figure. The
# control region's buses run east and west, so met1 keeps more of its tracks than met2.
set_global_routing_layer_adjustment met1 0.3
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1

# REPAIR MARGINS
# The repair after global routing works on estimated parasitics. On run route-1 the extracted
# wires gave up to 2.8 ns of slew against the 1.0 ns limit at ss on nets that the estimate passed,
# so this repair keeps a wider margin than the earlier stages.
set ::env(SLEW_MARGIN) 30
set ::env(CAP_MARGIN) 30
