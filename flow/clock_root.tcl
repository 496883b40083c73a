source flow/padding.tcl

# CLOCK ROOT
# The tree's root buffer stands at the clock pin, so the pin drives a few microns of wire and the
# trunk starts with a strong edge. insert_buffer left the loads on the pin's net inside the flow,
# so the buffer is connected by hand.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set port [$block findBTerm clk]
set port_net [$port getNet]
set loads [$port_net getITerms]

# The buffer and its net need names of their own, since Verilog keeps cells and signals in one space.
set root [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16] clock_root_buffer]
set root_net [odb::dbNet_create $block clock_root]
$root_net setSigType CLOCK
foreach load $loads {
  $load disconnect
  $load connect $root_net
}
[$root findITerm A] connect $port_net
[$root findITerm X] connect $root_net

set pin_box [[lindex [$port getBPins] 0] getBBox]
$root setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {[[$block getCoreArea] yMin] + 3 * $dbu}]
$root setPlacementStatus PLACED
global_connect
detailed_placement
$root setPlacementStatus FIRM

if {[llength [$port_net getITerms]] != 1 || [llength [$root_net getITerms]] != [llength $loads] + 1} {
  utl::error FLW 922 "Clock root: the pin drives [llength [$port_net getITerms]] pins and the root [llength [$root_net getITerms]]."
}
utl::info FLW 921 "Clock root buffer at [$root getLocation], driving [llength $loads] clock pins."
