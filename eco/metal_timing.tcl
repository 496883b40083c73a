# TIMING PASS OF THE METAL-ONLY ECO
# Runs twice (mk/eco_flow.mk), each time on parasitics extracted from its input in a session of
# their own: METAL_TIMING_INPUT and METAL_TIMING_OUTPUT name the databases without their suffix,
# and each pass reads the records that the step before it wrote under its input's name and writes
# its own under its output's name (patch_cells_NAME.txt, spares_used_NAME.txt), so that a pass
# run again starts from its own input. The second pass routes nothing when the first has left no
# net of the patch over its limits.
source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables route
set timing_input $::env(METAL_TIMING_INPUT)
set timing_output $::env(METAL_TIMING_OUTPUT)
load_design $timing_input.odb 5_1_grt.sdc
source flow/padding.tcl
source eco/repair.tcl
source eco/route.tcl
source eco/held_route.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set eco_dir $::env(OBJECTS_DIR)/eco

# PARASITICS
foreach corner {slow fast} {
  read_spef -corner $corner $eco_dir/${timing_input}_$corner.spef
}

proc metal_timing_report {label} {
  utl::info FLW 956 [format "Metal ECO timing %s: setup WNS %.3f ns at slow, %.3f ns at fast; hold WNS %.3f ns at slow, %.3f ns at fast; slew %d and capacitance %d pins over their limits." \
    $label [sta::worst_slack -corner slow -max] [sta::worst_slack -corner fast -max] \
    [sta::worst_slack -corner slow -min] [sta::worst_slack -corner fast -min] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# PATCHED PATHS
set patched {}
set in [open $eco_dir/patch_cells_$timing_input.txt]
while {[gets $in name] >= 0} {
  lappend patched [$block findInst $name]
}
close $in
set patched_pins {}
foreach inst $patched {
  lappend patched_pins {*}[get_pins -of_objects [get_cells [$inst getName]]]
}
report_checks -through $patched_pins -path_delay max -corner slow -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3
report_checks -through $patched_pins -path_delay min -corner fast -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3
metal_timing_report "after routing"

# SPARES USED
set rows {}
set served [dict create]
set in [open $eco_dir/spares_used_$timing_input.txt]
while {[gets $in line] >= 0} {
  if {[string match #* $line]} continue
  set row [regexp -all -inline {\S+} $line]
  lappend rows $row
  dict set served [lindex $row 2] [lindex $row 0]
}
close $in

# A load pin moves to another net. Spare cells in use are dont_touch, which forbids the move, so
# the marks of the cell and of the pin's old net are lifted for it and put back.
proc metal_move_load {iterm net} {
  set inst [$iterm getInst]
  set old [$iterm getNet]
  set held [$inst isDoNotTouch]
  set old_held [$old isDoNotTouch]
  $inst setDoNotTouch 0
  $old setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $held
  $old setDoNotTouch $old_held
}

# READ NETS OVER THEIR LIMITS
# A net that the patch reads and that misses its slew or capacitance limit hands the patch's loads
# to the spare buffer that stands beside its driver. Nothing is sized and no cell is added.
set patch_cells [dict create]
foreach inst $patched { dict set patch_cells $inst 1 }
set handed 0
set touched [dict create]
global_route -start_incremental
foreach net [dict keys [patch_violating_nets]] {
  if {[$net getSigType] eq "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [dict exists $patch_cells [$driver getInst]]} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [dict exists $patch_cells [$iterm getInst]]} { lappend loads $iterm }
  }
  if {![llength $loads]} continue
  lassign [$driver getAvgXY] found dx dy
  set best {}
  foreach inst [$block getInsts] {
    if {![string match spare_buf_* [$inst getName]] || [[$inst findITerm X] getNet] ne "NULL"} continue
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $dx) + abs($y - $dy)}]
    if {![llength $best] || $distance < [lindex $best 0]} { set best [list $distance $inst] }
  }
  if {![llength $best]} {
    utl::error FLW 957 "Metal ECO timing: no free spare buffer for [$net getName]."
  }
  lassign $best distance buffer
  $buffer setDoNotTouch 0
  set input [$buffer findITerm A]
  if {[$input getNet] ne "NULL"} {
    [$input getNet] setDoNotTouch 0
    dict set touched [[$input getNet] getName] 1
    $input disconnect
  }
  set net_held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $input connect $net
  $net setDoNotTouch $net_held
  set output [odb::dbNet_create $block [$buffer getName]_x]
  [$buffer findITerm X] connect $output
  foreach iterm $loads { metal_move_load $iterm $output }
  $buffer setDoNotTouch 1
  dict set touched [$net getName] 1
  dict set touched [$output getName] 1
  dict set patch_cells $buffer 1
  incr handed
  # The buffer gets a row for each patch cell whose input it took.
  set cells [dict create]
  foreach iterm $loads { dict set cells [dict get $served [[$iterm getInst] getName]] 1 }
  foreach cell [dict keys $cells] {
    lappend rows [list $cell read_buffer [$buffer getName] [[$buffer getMaster] getName] \
      [format %.1f [expr {$distance / double($dbu)}]] [format %.3f [expr {$dx / double($dbu)}]] \
      [format %.3f [expr {$dy / double($dbu)}]]]
  }
  utl::info FLW 958 "Metal ECO timing: [$net getName] misses its limit; [llength $loads] patch loads moved behind [$buffer getName], [format %.1f [expr {$distance / double($dbu)}]] um from the driver."
}
# PATCH NETS OVER THEIR LIMITS
# A patch cell whose own output net misses its slew or capacitance limit changes places with the
# nearest free spare of its family and a larger drive within 40 um: the two exchange every
# connection, so the smaller one goes back onto the tie nets of the larger.
proc metal_drive {inst} {
  regexp {_([0-9]+)$} [[$inst getMaster] getName] -> drive
  return $drive
}
proc metal_family {inst} {
  regsub {_[0-9]+$} [[$inst getMaster] getName] {} family
  return $family
}
# Where the family has no larger free spare within 40 um, every load of the net goes behind the
# free spare buffer nearest to the driver within 150 um, one of drive 4 or more where there is one
# in reach, and that buffer joins the patch. A net that no free buffer reaches is reported and
# left to the sign-off, which fails on it.
proc metal_load_buffer {net small} {
  global block dbu patch_cells served rows touched buffered
  lassign [[$net getFirstOutput] getAvgXY] found dx dy
  set near {}
  set strong {}
  foreach inst [$block getInsts] {
    if {![string match spare_buf_* [$inst getName]] || [[$inst findITerm X] getNet] ne "NULL"} continue
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $dx) + abs($y - $dy)}]
    if {$distance > 150 * $dbu} continue
    if {![llength $near] || $distance < [lindex $near 0]} { set near [list $distance $inst] }
    if {[metal_drive $inst] >= 4 && (![llength $strong] || $distance < [lindex $strong 0])} {
      set strong [list $distance $inst]
    }
  }
  set best [expr {[llength $strong] ? $strong : $near}]
  if {![llength $best]} {
    utl::warn FLW 948 "Metal ECO timing: [$net getName] misses its limit; [$small getName] has no larger free spare within 40 um and no free spare buffer is within 150 um."
    return
  }
  lassign $best distance buffer
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} { lappend loads $iterm }
  }
  $buffer setDoNotTouch 0
  set input [$buffer findITerm A]
  if {[$input getNet] ne "NULL"} {
    [$input getNet] setDoNotTouch 0
    dict set touched [[$input getNet] getName] 1
    $input disconnect
  }
  set net_held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $input connect $net
  $net setDoNotTouch $net_held
  set output [odb::dbNet_create $block [$buffer getName]_x]
  [$buffer findITerm X] connect $output
  foreach iterm $loads { metal_move_load $iterm $output }
  $buffer setDoNotTouch 1
  dict set touched [$net getName] 1
  dict set touched [$output getName] 1
  dict set patch_cells $buffer 1
  incr buffered
  # The buffer gets a row for each cell whose input it took: the patch cell that a spare serves, or
  # a cell of the base revision by its own name.
  set cells [dict create]
  foreach iterm $loads {
    set name [[$iterm getInst] getName]
    dict set cells [expr {[dict exists $served $name] ? [dict get $served $name] : $name}] 1
  }
  foreach cell [dict keys $cells] {
    lappend rows [list $cell load_buffer [$buffer getName] [[$buffer getMaster] getName] \
      [format %.1f [expr {$distance / double($dbu)}]] [format %.3f [expr {$dx / double($dbu)}]] \
      [format %.3f [expr {$dy / double($dbu)}]]]
  }
  utl::info FLW 916 "Metal ECO timing: [$net getName] misses its limit and [$small getName] has no larger free spare within 40 um; its [llength $loads] loads move behind [$buffer getName] ([[$buffer getMaster] getName]), [format %.1f [expr {$distance / double($dbu)}]] um from the driver."
}
set buffered 0
set swapped 0
foreach net [dict keys [patch_violating_nets]] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![dict exists $patch_cells [$driver getInst]]} continue
  set small [$driver getInst]
  lassign [$small getLocation] sx sy
  set best {}
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || [metal_family $inst] ne [metal_family $small]} continue
    if {[metal_drive $inst] <= [metal_drive $small] || [dict exists $patch_cells $inst]} continue
    set output_used 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} { set output_used 1 }
    }
    if {$output_used} continue
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $sx) + abs($y - $sy)}]
    if {$distance > 40 * $dbu} continue
    if {![llength $best] || $distance < [lindex $best 0]} { set best [list $distance $inst] }
  }
  if {![llength $best]} {
    metal_load_buffer $net $small
    continue
  }
  lassign $best distance large
  $small setDoNotTouch 0
  $large setDoNotTouch 0
  foreach iterm [$small getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set other [$large findITerm $pin]
    set small_net [$iterm getNet]
    set large_net [$other getNet]
    foreach item [list $iterm $other] {
      if {[$item getNet] ne "NULL"} {
        [$item getNet] setDoNotTouch 0
        dict set touched [[$item getNet] getName] 1
        $item disconnect
      }
    }
    if {$large_net ne "NULL"} { $iterm connect $large_net }
    if {$small_net ne "NULL"} { $other connect $small_net }
  }
  $small setDoNotTouch 1
  $large setDoNotTouch 1
  dict unset patch_cells $small
  dict set patch_cells $large 1
  lassign [$large getLocation] lx ly
  set rows [lmap row $rows {
    if {[lindex $row 2] eq [$small getName]} {
      lassign $row cell kind - - - x y
      set moved [expr {abs($lx / double($dbu) - $x) + abs($ly / double($dbu) - $y)}]
      set row [list $cell $kind [$large getName] [[$large getMaster] getName] [format %.1f $moved] $x $y]
    }
    set row
  }]
  dict set served [$large getName] [dict get $served [$small getName]]
  dict unset served [$small getName]
  incr swapped
  utl::info FLW 947 "Metal ECO timing: [$net getName] misses its limit; [$small getName] hands its connections to [$large getName], [format %.1f [expr {$distance / double($dbu)}]] um away."
}
set out [open $eco_dir/patch_cells_$timing_output.txt w]
foreach inst [dict keys $patch_cells] { puts $out [$inst getName] }
close $out
set out [open $eco_dir/spares_used_$timing_output.txt w]
puts $out "# new_cell kind spare spare_kind distance_um x_um y_um"
foreach row $rows { puts $out [join $row " "] }
close $out

if {$handed || $swapped || $buffered} {
  set rerouted [patch_unroute $touched]
  eco_global_route_end
  eco_held_route [list -or_seed $::env(OR_SEED) -verbose 1] $eco_dir/held_$timing_output
  if {![design_is_routed -verbose]} {
    utl::error FLW 959 "Metal ECO timing: the design has unrouted nets after detailed routing."
  }
} else {
  eco_global_route_end
  utl::info FLW 949 "Metal ECO timing: no net that the patch reads or drives misses its limits."
}
orfs_write_db $::env(RESULTS_DIR)/$timing_output.odb
