proc huningue_setting {name default} {
  if {[info exists ::$name]} { return [set ::$name] }
  if {[info exists ::env($name)]} { return $::env($name) }
  return $default
}

# MODE
# Sign-off names func or shift. The flow names none and times func with the test inputs free, so that
# repair also covers the paths that only shift uses.
set mode [huningue_setting SIGNOFF_MODE flow]
if {$mode ni {func shift flow}} {
  error "huningue.sdc: unknown mode $mode"
}
# The flow's own sessions take the functional period of their variant (12.0 ns at the 83.3 MHz grade).
set func_period [huningue_setting FUNC_PERIOD_NS 13.333]
set period [huningue_setting PERIOD_NS [dict get [list func $func_period shift 40.0 flow $func_period] $mode]]

# CLOCK
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.4 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# TEST MODE
# Functional operation holds scan_en and test_mode low, scan shift holds both high.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
} elseif {$mode eq "shift"} {
  set_case_analysis 1 [get_ports {scan_en test_mode}]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so their delays carry 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/sky130_sram_1kbyte_1rw1r_32x256_8 */sky130_sram_2kbyte_1rw1r_32x512_8}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/sky130_sram_1kbyte_1rw1r_32x256_8 */sky130_sram_2kbyte_1rw1r_32x512_8}]

# PORT ELECTRICAL
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# The SRAM address and mask pins state 0.04 ns, the edge of their characterisation, which no cell meets
# at ss. The flow reads a copy of the view without that limit, and this one binds them instead.
set_max_transition 1.0 [current_design]

# Clock pins switch in at most 150 ps at tt, about 250 ps at ss, so the tree is built and repaired to that.
set_max_transition -clock_path 0.25 [get_clocks clk]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set refill_inputs [get_ports {refill_valid refill_type[*] refill_last refill_data[*]}]
set_input_delay {*}$outside -max 8.7 $refill_inputs
set_input_delay {*}$outside -min 0.0 $refill_inputs
set_output_delay {*}$outside -max 8.7 [get_ports refill_ready]
set_output_delay {*}$outside -min 0.0 [get_ports refill_ready]

set_input_delay {*}$outside -max 6.0 [get_ports result_credit]
set_input_delay {*}$outside -min 0.0 [get_ports result_credit]
set_output_delay {*}$outside -max 6.0 [get_ports {result_valid result_data[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {result_valid result_data[*]}]

set test_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -max 4.0 $test_inputs
set_input_delay {*}$outside -min 0.0 $test_inputs
set_output_delay {*}$outside -max 4.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# RESET
# rst_n is asynchronous and reaches the registers through reset_sync, or directly in test mode. Its
# arrival is bounded instead of clocked, and it has no hold check because no clock launches it.
set_max_delay -ignore_clock_latency 10.0 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
