# MACRO PLAN
# Microns from the lower left corner of the core.
set activation_master sky130_sram_1kbyte_1rw1r_32x256_8
set weight_master sky130_sram_2kbyte_1rw1r_32x512_8

set bottom_channel 60.0                 ;# under the bottom activation level
set macro_channel 80.0                  ;# between macros
set activation_channel 110.0            ;# over the activation block, under the weight band
set top_channel 40.0                    ;# over the weight band
set activation_columns {40.0 600.0}     ;# even rows west, odd rows east
set weight_columns {515.0 1278.0 2041.0}
set halo 10.0

set activation_height [expr {[[[ord::get_db] findMaster $activation_master] getHeight] / 1000.0}]
set weight_height [expr {[[[ord::get_db] findMaster $weight_master] getHeight] / 1000.0}]

# Rows 0 and 1 sit on the top level, rows 4 and 5 on the bottom one.
set level_y {}
for {set level 0} {$level < 3} {incr level} {
  lappend level_y [expr {$bottom_channel + $level * ($activation_height + $macro_channel)}]
}
set weight_y [expr {[lindex $level_y end] + $activation_height + $activation_channel}]
set core_height [expr {$weight_y + $weight_height + $top_channel}]

# CONTROL REGION
set control_region {1120.0 1000.0 1350.0 1410.0}

# PIN RANGES
set refill_pin_span {1500.0 1900.0}     ;# west edge, y
set result_pin_span {250.0 750.0}       ;# east edge, y
set clock_pin_x 1500.0                  ;# south edge
set south_pin_pitch 10.0
