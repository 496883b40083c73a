# Diodes per net and slew at the SRAM pins, for the run records. Reads REPORT_ODB and, when
# REPORT_SPEF is set, that SPEF for the slow corner (else parasitics from placement).
read_lef $::env(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
read_db $::env(REPORT_ODB)
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach lib [glob build/views/*.lib] {
  read_liberty $lib
}
read_sdc $::env(REPORT_SDC)
if {[info exists ::env(REPORT_SPEF)]} {
  read_spef $::env(REPORT_SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

# DIODES PER NET
set block [ord::get_db_block]
set diodes [dict create]
set total 0
foreach inst [$block getInsts] {
  if {![string match *diode* [[$inst getMaster] getName]]} continue
  incr total
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} { dict incr diodes [[$iterm getNet] getName] }
  }
}
set counts [lsort -integer -decreasing [dict values $diodes]]
set over4 [llength [lmap count $counts { if {$count > 4} { set count } else continue }]]
puts [format "diodes: %d on %d nets, most on one net %s, nets with more than 4: %d" $total [dict size $diodes] \
  [expr {[llength $counts] ? [lindex $counts 0] : 0}] $over4]

# SRAM PINS
set worst 0.0
set over 0
set pins 0
foreach pin [get_pins -of_objects [get_cells -hierarchical *sram_macro]] {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || [get_property $pin direction] ne "input" || [string match clk* [get_property $pin lib_pin_name]]} continue
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew eq "INF"} continue
  incr pins
  set worst [expr {max($worst, $slew)}]
  if {$slew > 1.0} { incr over }
}
puts [format "SRAM inputs: %d pins, worst slew %.3f ns, over 1.0 ns: %d" $pins $worst $over]
