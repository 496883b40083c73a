set corner $::env(CLOCK_CORNER)
set mode $::env(CLOCK_MODE)
set limit $::env(CLOCK_LIMIT_NS)
set work $::env(CLOCK_REPORT_DIR)

# LIBRARIES AND DATABASE
# One corner per session. With several corners loaded, OpenSTA mixes their latencies.
foreach liberty $::env(CLOCK_LIBERTY) {
  read_liberty $liberty
}
read_db $::env(CLOCK_DESIGN)
set_cmd_units -time ns

foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] && ![llength [get_lib_cells -quiet */$master]]} {
    error "clock_report: no Liberty view for macro $master"
  }
}

# CONSTRAINTS
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)

# PARASITICS
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
  set parasitics spef
} else {
  source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
  if {[grt::have_routes]} {
    estimate_parasitics -global_routing
    set parasitics global_route
  } else {
    estimate_parasitics -placement
    set parasitics placement
  }
}

# CLOCK TREE
# The tree is every pin that clk reaches through wires and combinational arcs (buffers, inverters,
# clock gates), from the port to the register and SRAM clock pins.
set clock [get_clocks clk]
if {![get_property $clock is_propagated]} {
  error "clock_report: clk is not propagated, so the constraints did not see clock_tree_built"
}
set root [sta::get_port_pin [get_ports clk]]
set tree [list $root]
set in_tree($root) 1
for {set index 0} {$index < [llength $tree]} {incr index} {
  foreach vertex [[lindex $tree $index] vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] ni {wire combinational}} continue
      if {[$edge role] eq "wire"} { set drives([lindex $tree $index]) 1 }
      set next [$edge to_pin]
      if {[info exists in_tree($next)]} continue
      set in_tree($next) 1
      lappend tree $next
    }
    $edges finish
  }
}

set buffers 0
foreach pin $tree {
  if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
  set inst [get_cells -of_objects $pin]
  if {[get_property $inst is_buffer] || [get_property $inst is_inverter]} { incr buffers }
}
if {!$buffers} {
  error "clock_report: clk has no buffer or inverter, so the database holds no clock tree"
}

# Dangling outputs (such as the tree's dummy loads) have no parasitics and are let pass.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ (partially )?unannotated drivers\.$} $line] || $line eq ""} continue
  if {![regexp {^ (\S+)$} $line -> name]} {
    error "clock_report: parasitic annotation report not understood: $line"
  }
  dict set unannotated $name 1
}
foreach pin [array names drives] {
  if {[dict exists $unannotated [get_full_name $pin]]} {
    error "clock_report: the clock net driven by [get_full_name $pin] has no parasitics"
  }
}

# SINKS
# Latency is the late arrival of the rising edge, with the constraints' derates. Every register is
# clocked on the rising edge, so a sink behind an inverting branch would read half a period late.
set sinks {}
set counts [dict create register 0 gate 0 sram 0]
foreach pin $tree {
  if {[get_property $pin is_port] || [get_property $pin direction] ne "input"} continue
  set inst [get_cells -of_objects $pin]
  if {[get_property $inst is_clock_gate] && [get_property $pin is_clock]} {
    set kind gate
  } elseif {[get_property $inst is_memory] || [get_property $inst is_macro]} {
    if {![get_property $pin is_clock]} continue
    set kind sram
  } elseif {[get_property $pin is_register_clock]} {
    set kind register
  } else {
    continue
  }
  set latency [get_property $pin arrival_max_rise]
  if {![string is double -strict $latency]} {
    error "clock_report: no arrival of clk at [get_full_name $pin]"
  }
  dict incr counts $kind
  lappend sinks [list $latency $kind [get_full_name $pin]]
}
if {![llength $sinks]} {
  error "clock_report: clk reaches no register, clock gate or SRAM"
}

set unreached {}
foreach pin [all_registers -clock_pins] {
  if {![info exists in_tree($pin)]} { lappend unreached [get_full_name $pin] }
}
if {[llength $unreached]} {
  error "clock_report: [llength $unreached] register clock pins are not on the tree of clk, first [lindex $unreached 0]"
}

set stream [open $work/${corner}_$mode.sinks w]
foreach sink [lsort -real -decreasing -index 0 $sinks] {
  puts $stream [format "%.3f %-8s %s" {*}$sink]
}
close $stream

# INSERTION DELAY
set ordered [lsort -real -index 0 $sinks]
set minimum [lindex $ordered 0 0]
lassign [lindex $ordered end] maximum worst_kind worst_sink
set total 0.0
foreach sink $sinks {
  set total [expr {$total + [lindex $sink 0]}]
}
set mean [expr {$total / [llength $sinks]}]

# SKEW
# Clock gates are left out of the spread, because a gate is clocked earlier than its registers by its
# own delay.
set arrivals {}
foreach sink $sinks {
  if {[lindex $sink 1] ne "gate"} { lappend arrivals [lindex $sink 0] }
}
set skew [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]

report_clock_latency -clocks clk -include_internal_latency

with_output_to_variable skew_text { report_clock_skew -digits 4 }
puts $skew_text
set skew_clock ""
foreach line [split $skew_text \n] {
  regexp {^Clock (\S+)$} $line -> skew_clock
  if {$skew_clock eq "clk" && [regexp {^\s*(-?\d+\.\d+) setup skew$} $line -> tool_skew]} break
}
if {![info exists tool_skew]} {
  error "clock_report: report_clock_skew gave no setup skew for clk"
}

# CLOCK PATH TRANSITION
# The text of the SDC decides whether the limit must be checked, and the constraints as read give
# its value, so a limit that the SDC states but the session lost stops the check.
set stream [open $::env(CLOCK_SDC)]
set sdc_text [read $stream]
close $stream
set declared [regexp -line {^[^#]*set_max_transition[^#]*-clock_path} $sdc_text]

write_sdc -no_timestamp $work/${corner}_$mode.as_read.sdc
set stream [open $work/${corner}_$mode.as_read.sdc]
set limits [dict create]
foreach line [split [read $stream] \n] {
  if {![regexp {^set_max_transition\M.*-clock_path} $line]} continue
  if {![regexp {^set_max_transition -clock_path (?:-(rise|fall) )?([0-9.]+) \[get_clocks \{?([^\]\}]+)\}?\]$} $line -> edge value name]} {
    error "clock_report: clock path transition limit not understood: $line"
  }
  if {$name ne "clk"} continue
  foreach direction [expr {$edge eq "" ? {rise fall} : $edge}] {
    dict set limits $direction $value
  }
}
close $stream
if {($declared || [dict size $limits]) && [dict size $limits] != 2} {
  error "clock_report: the SDC limits clock path transition, but no limit for both edges of clk was read"
}

set slew_worst 0.0
set slew_pin ""
set slew_over {}
foreach pin $tree {
  foreach direction {rise fall} {
    set slew [get_property $pin slew_max_$direction]
    if {![string is double -strict $slew]} {
      error "clock_report: no $direction slew at [get_full_name $pin]"
    }
    if {$slew > $slew_worst} {
      set slew_worst $slew
      set slew_pin [get_full_name $pin]
    }
    if {[dict exists $limits $direction] && $slew > [dict get $limits $direction]} {
      lappend slew_over [list $slew $direction [get_full_name $pin]]
    }
  }
}
set slew_limit [expr {[dict size $limits] ? [tcl::mathfunc::min {*}[dict values $limits]] : "none"}]

# RESULT
puts [format "RESULT %s %s %s sinks=%d registers=%d gates=%d srams=%d min=%.3f mean=%.3f max=%.3f skew=%.3f tool_skew=%.3f slew=%.3f slew_limit=%s worst=%s" \
  $corner $mode $parasitics [llength $sinks] [dict get $counts register] [dict get $counts gate] [dict get $counts sram] \
  $minimum $mean $maximum $skew $tool_skew $slew_worst $slew_limit $worst_sink]
puts "worst slew $slew_pin"

if {$maximum > $limit} {
  puts [format "FAIL %s %s: insertion delay %.3f ns at %s (%s) is over the %s ns limit" $corner $mode $maximum $worst_sink $worst_kind $limit]
}
if {[llength $slew_over]} {
  lassign [lindex [lsort -real -decreasing -index 0 $slew_over] 0] slew direction pin
  set pins_over [lsort -unique [lmap over $slew_over { lindex $over 2 }]]
  puts [format "FAIL %s %s: clock path transition over %s ns at %d pins, worst %.3f ns (%s) at %s" \
    $corner $mode $slew_limit [llength $pins_over] $slew $direction $pin]
}
puts "END $corner $mode"
