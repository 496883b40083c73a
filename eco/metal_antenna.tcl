source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables route
load_design 5_3_eco2.odb 5_1_grt.sdc
source flow/padding.tcl
source eco/route.tcl
source eco/held_route.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set eco_dir $::env(OBJECTS_DIR)/eco

# DIODES
# A net that check_antennas reports over the rule is routed again. If it still breaks the rule,
# a net whose pins are those of the base revision gets its base wire back, which met the rule in
# the base revision's sign-off; any other net's gate gets the nearest free spare diode (one still
# on its tie net) within 150 um, and both nets are routed again. No cell is added or moved. Nets
# that reach an SRAM input are reported and left as the base revision has them, as in the placed
# ECO.
#
# From the second round on, the held session gives the routed nets global routes on met3 and met4
# only (the detailed router still reaches the pins below). On metal83 the first round's held route
# ran two of the three nets left over the rule as long met2 wires into the gate, with the hop to
# met3 and met4 next to the driver, so that at met2 the gate saw 500 um of wire without the
# driver's diffusion (partial side-area ratios of 629 and 1,214 against 400). With the long runs
# on met3 and met4 the hop lies at each pin. (The third net, a base net that the held route had
# freed beside a patched cell, kept its long met2 run however it was routed: met2 was the only way
# along its channel, and its base wire met the rule because it joined the driver on met2.)
proc metal_base_pins {names} {
  set pins [dict create]
  set channel [open $::env(ECO_BASE_DEF)]
  set in_nets 0
  set name ""
  while {[gets $channel line] >= 0} {
    if {!$in_nets} {
      if {[regexp {^NETS } $line]} { set in_nets 1 }
      continue
    }
    if {[regexp {^END NETS} $line]} break
    if {[regexp {^\s*- (\S+)(.*)$} $line -> net rest]} {
      set name [expr {[dict exists $names $net] ? $net : ""}]
      if {$name ne ""} { dict set pins $name {} }
      set line $rest
    }
    if {$name eq ""} continue
    set header [lindex [split $line +\;] 0]
    foreach {- inst pin -} [regexp -all -inline {\S+} $header] {
      dict lappend pins $name [expr {$inst eq "PIN" ? "PIN/$pin" : "$inst/$pin"}]
    }
    if {[regexp {[+;]} $line]} { set name "" }
  }
  close $channel
  dict for {net list} $pins { dict set pins $net [lsort $list] }
  return $pins
}

proc metal_pins {net} {
  set list {}
  foreach iterm [$net getITerms] { lappend list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
  foreach bterm [$net getBTerms] { lappend list "PIN/[$bterm getName]" }
  return [lsort $list]
}

proc metal_macro_input {net} {
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock] && [$iterm getIoType] eq "INPUT"} { return 1 }
  }
  return 0
}

# The pins that check_antennas reports over the rule, as sorted pairs of net name and pin, without
# the nets that reach an SRAM input.
proc metal_violations {label report} {
  set block [ord::get_db_block]
  if {[check_antennas -report_file $report] == 0} { return {} }
  set pins {}
  set net ""
  set in [open $report]
  while {[gets $in line] >= 0} {
    if {[regexp {^Net: (.*)$} $line -> name]} {
      set net [$block findNet [string trim $name]]
      set pin ""
      if {$net ne "NULL" && [metal_macro_input $net]} {
        utl::warn FLW 941 "Metal ECO antenna $label: [$net getName] reaches an SRAM input and gets no diode."
        set net ""
      }
    } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
    } elseif {$net eq ""} {
    } elseif {[string match *(VIOLATED)* $line]} {
      if {$net eq "NULL" || $pin eq ""} {
        utl::error FLW 942 "Metal ECO antenna $label: violation without a net or pin in $report."
      }
      lappend pins [list [$net getName] $pin]
    }
  }
  close $in
  # Pins are sorted by net name, because their order decides which of them takes a free diode
  # first. A handle's text holds its address, which changes from run to run (metal-3 and metal-4
  # listed round 1's nets in other orders from the same database).
  return [lsort -unique $pins]
}

# The nearest spare diode still on its tie net, as a list of distance and instance, or an empty list.
proc metal_free_diode {x y} {
  set best {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_diode_* [$inst getName]]} continue
    set tie [[$inst findITerm DIODE] getNet]
    if {$tie ne "NULL" && ![string match spare_tie_* [$tie getName]]} continue
    lassign [$inst getLocation] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {![llength $best] || $distance < [lindex $best 0]} { set best [list $distance $inst] }
  }
  return $best
}

# The diode leaves its tie net for the net; returns the tie net, whose wire must go too.
proc metal_join_diode {diode net pin distance x y label} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $diode setDoNotTouch 0
  set pin_of_diode [$diode findITerm DIODE]
  set tie [$pin_of_diode getNet]
  if {$tie ne "NULL"} {
    $tie setDoNotTouch 0
    $pin_of_diode disconnect
    $tie setDoNotTouch 1
  }
  $pin_of_diode connect $net
  $diode setDoNotTouch 1
  lappend ::metal_joined [list [$diode getName] [[$diode getMaster] getName] $pin $distance $x $y]
  utl::info FLW 944 "Metal ECO antenna $label: [$diode getName] joins [$net getName] at $pin, [format %.1f [expr {$distance / double($dbu)}]] um away."
  return $tie
}

proc metal_pin_xy {pin} {
  set block [ord::get_db_block]
  set slash [string last / $pin]
  set iterm [[$block findInst [string range $pin 0 $slash-1]] findITerm [string range $pin $slash+1 end]]
  lassign [$iterm getAvgXY] found x y
  return [list $x $y]
}

proc metal_diodes {round} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set pins [metal_violations "round $round" $::env(REPORTS_DIR)/5_3_eco_antennas_$round.log]
  if {![llength $pins]} { return 0 }

  set base_pins [dict create]
  if {$round > 1} {
    set names [dict create]
    foreach item $pins { dict set names [lindex $item 0] 1 }
    set base_pins [metal_base_pins $names]
  }
  global_route -start_incremental
  set nets [dict create]
  set restore [dict create]
  foreach item $pins {
    lassign $item name pin
    set net [$block findNet $name]
    if {[dict exists $base_pins $name] && [dict get $base_pins $name] eq [metal_pins $net]} {
      if {![dict exists $restore $name]} {
        utl::info FLW 945 "Metal ECO antenna round $round: [$net getName] has the base revision's pins and gets its base wire back ($pin)."
      }
      dict set restore $name 1
      continue
    }
    lassign [metal_pin_xy $pin] x y
    set best [metal_free_diode $x $y]
    # The first round only routes the net again: the ECO's router moves wires of nets that it did
    # not change, and a fresh route usually clears them. Later rounds take a spare diode within
    # reach and route the net again where none is.
    if {$round == 1 || ![llength $best] || [lindex $best 0] > $::diode_reach} {
      utl::info FLW 938 "Metal ECO antenna round $round: [$net getName] is routed again ($pin)."
      dict set nets [$net getName] $net
      continue
    }
    lassign $best distance diode
    set tie [metal_join_diode $diode $net $pin $distance $x $y "round $round"]
    if {$tie ne "NULL"} { dict set nets [$tie getName] $tie }
    dict set nets [$net getName] $net
  }
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  eco_global_route_end
  if {[dict size $restore]} {
    set copied [eco_def_wires $::env(ECO_BASE_DEF) $restore]
    if {$copied != [dict size $restore]} {
      utl::error FLW 946 "Metal ECO antenna round $round: [dict size $restore] base wires to put back, $copied found in $::env(ECO_BASE_DEF)."
    }
  }
  set ::metal_restored [dict size $restore]
  foreach name [dict keys $restore] { dict set ::metal_kept $name 1 }
  return [dict size $nets]
}

set diode_reach [expr {150 * [[ord::get_db_block] getDbUnitsPerMicron]}]
set route_args [list -or_seed $::env(OR_SEED) -verbose 1]
set ::env(ECO_BASE_DEF) [file dirname $::env(RESULTS_DIR)]/$::env(ECO_BASE_VARIANT)/6_final.def
if {![file exists $::env(ECO_BASE_DEF)]} {
  utl::error FLW 947 "Metal ECO antennas: the base revision's $::env(ECO_BASE_DEF) is missing."
}
# A net whose base wire is put back keeps it in every later held session (HELD_KEEP), and the
# nets beside it give way there. A round that only puts base wires back still runs a held session,
# so that those nets give way before the last free route.
set ::metal_kept [dict create]
set ::metal_joined {}
for {set round 1} {$round <= 3} {incr round} {
  set ::metal_restored 0
  set routed [metal_diodes $round]
  if {$routed == 0 && $::metal_restored == 0} break
  if {$round > 1} { set ::env(HELD_GLOBAL_BOTTOM_LAYER) met3 }
  if {[dict size $::metal_kept]} {
    set ::env(HELD_KEEP) $eco_dir/kept_$round.txt
    set channel [open $::env(HELD_KEEP) w]
    foreach name [lsort [dict keys $::metal_kept]] { puts $channel $name }
    close $channel
  }
  eco_held_route $route_args $eco_dir/held_antenna_$round
  unset -nocomplain ::env(HELD_GLOBAL_BOTTOM_LAYER) ::env(HELD_KEEP)
  if {![design_is_routed -verbose]} {
    utl::error FLW 940 "Metal ECO antenna round $round: the design has unrouted nets after detailed routing."
  }
}
# LAST ROUTE
# The held sessions can leave router violations between held and free wires: on metal-3 the
# sign-off found 3 shorts and 4 met1 spacing violations near the change. A last route with the
# router free mends them and touches only the wires near them (the trial on metal-3's routed
# database: 9 violations to 0, 12 nets with other wires, no net over the antenna rule after it).
# The antenna rule is checked again below.
eco_detailed_route [list -output_drc $::env(REPORTS_DIR)/5_3_eco_last_drc.rpt -or_seed $::env(OR_SEED) -verbose 1]
if {![design_is_routed -verbose]} {
  utl::error FLW 931 "Metal ECO: the design has unrouted nets after the last route."
}
# AFTER THE LAST ROUTE
# The last route moves wires near the router's violations, of nets that the rounds above did not
# check, and can put one of them over the rule. So the rule is checked again after it, at most
# three times: each gate over the rule takes the nearest free spare diode within the reach above,
# or, where none is, its net is only routed again, and the router, free as in the last route,
# routes the changed nets. No base wire is put back here, since only a held session could make
# room for it. Nets that still break the rule after the third check are reported and left to the
# sign-off, which fails on them.
for {set pass 1} {$pass <= 3} {incr pass} {
  set pins [metal_violations "check $pass after the last route" $::env(REPORTS_DIR)/5_3_eco_antennas_last_$pass.log]
  if {![llength $pins]} break
  global_route -start_incremental
  set nets [dict create]
  foreach item $pins {
    lassign $item name pin
    set net [[ord::get_db_block] findNet $name]
    lassign [metal_pin_xy $pin] x y
    set best [metal_free_diode $x $y]
    if {![llength $best] || [lindex $best 0] > $::diode_reach} {
      utl::info FLW 938 "Metal ECO antenna check $pass after the last route: [$net getName] is routed again ($pin)."
    } else {
      lassign $best distance diode
      set tie [metal_join_diode $diode $net $pin $distance $x $y "check $pass after the last route"]
      if {$tie ne "NULL"} { dict set nets [$tie getName] $tie }
    }
    dict set nets [$net getName] $net
  }
  if {![dict size $nets]} {
    global_route -end_incremental
    break
  }
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  eco_global_route_end
  eco_detailed_route [list -output_drc $::env(REPORTS_DIR)/5_3_eco_last_drc_$pass.rpt -or_seed $::env(OR_SEED) -verbose 1]
  if {![design_is_routed -verbose]} {
    utl::error FLW 931 "Metal ECO: the design has unrouted nets after the route $pass after the last."
  }
}
set over [check_antennas -report_file $::env(REPORTS_DIR)/5_3_eco_antennas.log]
utl::info FLW 939 "Metal ECO antennas: $over nets over the rule."
if {$over} {
  utl::warn FLW 930 "Metal ECO antennas: $over nets stay over the rule after three checks after the last route; see $::env(REPORTS_DIR)/5_3_eco_antennas.log."
}

global_connect
check_placement
source flow/net_names.tcl
orfs_write_db $::env(RESULTS_DIR)/5_3_fillcell.odb

# The database is saved, so extraction may now reorder its wires.
set ::env(EXTRACT_ODB) 5_3_fillcell.odb
source flow/extract.tcl
foreach corner {slow fast} {
  read_spef -corner $corner $eco_dir/5_3_fillcell_$corner.spef
}
set slacks [list [sta::worst_slack -corner slow -max] [sta::worst_slack -corner fast -max] \
              [sta::worst_slack -corner slow -min] [sta::worst_slack -corner fast -min]]
utl::info FLW 975 [format "ECO after routing: setup WNS %.3f ns at slow, %.3f ns at fast; hold WNS %.3f ns at slow, %.3f ns at fast; slew %d and capacitance %d pins over their limits." \
  {*}$slacks [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
report_check_types -max_slew -max_capacitance -violators -digits 3

# A layout that misses setup or hold is not passed on to the final steps.
if {[tcl::mathfunc::min {*}$slacks] < 0} {
  file delete $::env(RESULTS_DIR)/5_3_fillcell.odb
  utl::error FLW 977 "ECO after routing: setup or hold is missed."
}

# SPARES USED
# A diode's row names the patch cell whose gate it protects, or the gate's own instance where the
# gate is a cell of the base revision.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set rows {}
set served [dict create]
set in [open $eco_dir/spares_used_5_3_eco2.txt]
while {[gets $in line] >= 0} {
  if {[string match #* $line]} continue
  set row [regexp -all -inline {\S+} $line]
  lappend rows $row
  if {[lindex $row 1] ne "antenna_diode"} { dict set served [lindex $row 2] [lindex $row 0] }
}
close $in
foreach joined $::metal_joined {
  lassign $joined diode master pin distance x y
  set gate [string range $pin 0 [string last / $pin]-1]
  set cell [expr {[dict exists $served $gate] ? [dict get $served $gate] : $gate}]
  lappend rows [list $cell antenna_diode $diode $master [format %.1f [expr {$distance / double($dbu)}]] \
    [format %.3f [expr {$x / double($dbu)}]] [format %.3f [expr {$y / double($dbu)}]]]
}
set out [open $eco_dir/spares_used.txt w]
puts $out "# new_cell kind spare spare_kind distance_um x_um y_um"
foreach row $rows { puts $out [join $row " "] }
close $out
