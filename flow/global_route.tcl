# SRAM PIN STUBS
# flow/sram_pins.tcl marks the stubs into the SRAM pins dont-touch, which keeps their buffers
# through the repairs of placement and the clock tree. A diode cannot join such a net (ODB-0373
# in the antenna repair), so they are released here, and the repairs from here on remove no
# buffer instead.
foreach net [[ord::get_db_block] getNets] {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
  }
}
set ::env(SKIP_BUFFER_REMOVAL) 1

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
