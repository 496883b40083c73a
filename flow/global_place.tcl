# The control region moves its members first, so that the chains are ordered by their final places.
source flow/control_region.tcl
source flow/scan_stitch.tcl
source flow/sram_pins.tcl
