source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables route
load_design ../$::env(ECO_BASE_VARIANT)/6_final.odb 5_1_grt.sdc
source flow/padding.tcl
source flow/plan.tcl
source eco/route.tcl
set_propagated_clock [all_clocks]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set eco_dir $::env(OBJECTS_DIR)/eco
file mkdir $eco_dir

set core [$block getCoreArea]
lassign $control_region x0 y0 x1 y1
set control_box [list [expr {[$core xMin] + round($x0 * $dbu)}] [expr {[$core yMin] + round($y0 * $dbu)}] \
                      [expr {[$core xMin] + round($x1 * $dbu)}] [expr {[$core yMin] + round($y1 * $dbu)}]]

# BASE CELLS
# eco/report.tcl compares the final layout with this list.
set out [open $eco_dir/base_cells.txt w]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
  puts $out [join [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] \t]
}
close $out
remove_fillers

# NETLIST OF THE ROUTED DATABASE
set out [open $eco_dir/database_netlist.txt w]
puts $out "R\t[join $control_box \t]\t$dbu"
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial]} continue
  puts $out "P\t[$bterm getName]\t[$bterm getIoType]\t[$net getName]"
}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} { puts $out "C\t[$net getName]" }
}
foreach inst [$block getInsts] {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    lappend pins "[[$iterm getMTerm] getName] [$iterm getIoType] [$net getName]"
  }
  if {![llength $pins]} continue
  puts $out [join [list I [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] {*}$pins] \t]
}
close $out

# PATCH
# eco/netlist_patch.py compares the routed netlist with the revised revision's synthesized one and
# lists the cells, nets and connections that make them agree.
set cell_libraries [lsearch -all -inline $::env(LIB_FILES) *sky130_fd_sc_hd__*]
set macro_libraries [lsearch -all -inline -not $::env(LIB_FILES) *sky130_fd_sc_hd__*]
puts [exec python3 eco/netlist_patch.py --database $eco_dir/database_netlist.txt \
  --revised $::env(RESULTS_DIR)/1_2_yosys.v --liberty [lindex $cell_libraries 0] \
  --macro-liberty {*}$macro_libraries --patch $eco_dir/patch.txt]

global_route -start_incremental
set touched [dict create]
set added {}
set new_flops [dict create]
set removed 0

proc eco_find {kind name} {
  set object [[ord::get_db_block] find$kind $name]
  if {$object eq "NULL"} {
    utl::error FLW 981 "ECO layout: the patch names $kind $name, which the database lacks."
  }
  return $object
}

set in [open $eco_dir/patch.txt]
while {[gets $in line] >= 0} {
  set fields [split $line \t]
  switch [lindex $fields 0] {
    changed {
      utl::info FLW 980 "ECO layout: [lindex $fields 1] takes a new function."
    }
    net {
      odb::dbNet_create $block [lindex $fields 1]
    }
    cell - flop {
      set master [$db findMaster [lindex $fields 2]]
      set inst [odb::dbInst_create $block $master [lindex $fields 1]]
      lappend added $inst
      if {[lindex $fields 0] eq "flop"} {
        dict set new_flops $inst [lrange $fields 3 end]
      }
    }
    connect {
      lassign $fields - name pin net_name
      set iterm [[eco_find Inst $name] findITerm $pin]
      if {[$iterm getNet] ne "NULL"} {
        dict set touched [[$iterm getNet] getName] 1
        $iterm disconnect
      }
      $iterm connect [eco_find Net $net_name]
      dict set touched $net_name 1
    }
    remove {
      set inst [eco_find Inst [lindex $fields 1]]
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
          dict set touched [[$iterm getNet] getName] 1
        }
      }
      odb::dbInst_destroy $inst
      incr removed
    }
  }
}
close $in
global_connect

# INITIAL PLACES
# Each new cell starts at the mean of one point for each of its nets: the driver of a net that it
# reads, or the centre of the loads of a net that it drives. A few passes let cells that only meet
# other new cells follow them. Clock, reset and scan pins are left out, and every start lies
# inside the control region.
proc eco_pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} { lassign [[$iterm getInst] getLocation] x y }
  return [list $x $y]
}

proc eco_centre {inst} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[[$iterm getMTerm] getName] in {CLK RESET_B SET_B SCD SCE}} continue
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
    set xs {}
    set ys {}
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || ![$other_inst isPlaced]} continue
      if {[$iterm getIoType] eq "INPUT" && [$other getIoType] ne "OUTPUT"} continue
      lassign [eco_pin_xy $other] x y
      lappend xs $x
      lappend ys $y
    }
    if {[llength $xs]} {
      lappend points [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    }
  }
  if {![llength $points]} { return {} }
  set xs [lmap {x y} $points {set x}]
  set ys [lmap {x y} $points {set y}]
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

lassign $control_box box_x0 box_y0 box_x1 box_y1
set margin [expr {5 * $dbu}]
for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $added {
    set centre [eco_centre $inst]
    if {![llength $centre]} continue
    lassign $centre x y
    set master [$inst getMaster]
    set x [expr {min(max(round($x), $box_x0 + $margin), $box_x1 - $margin - [$master getWidth])}]
    set y [expr {min(max(round($y), $box_y0 + $margin), $box_y1 - $margin - [$master getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
}
foreach inst $added {
  if {![$inst isPlaced]} {
    utl::error FLW 982 "ECO layout: [$inst getName] connects to nothing placed."
  }
}

# SCAN CHAINS AND CLOCK LEAVES
# Each new flip-flop joins one of the shortest chains, so that the chains stay balanced to within
# one register, after the nearest register of that chain, and the order of the existing registers
# is kept. Registers that the revised netlist clocks from the same net as the new one (its peers)
# come first, and the new flip-flop then takes that register's clock leaf and scan enable, so it
# joins an existing branch of the same kind, gated or free. Where no shortest chain holds a peer,
# it takes the leaf of its nearest peer, and a lock-up latch is added wherever the chain passes
# from one clock branch to another, as flow/scan_stitch.tcl does. Leaves of one branch need none:
# the tree was built after stitching, and the chains already pass between them.
set base_dir [file dirname $::env(RESULTS_DIR)]/$::env(ECO_BASE_VARIANT)
set chains [dict create]
set in [open $base_dir/scan_chains.txt]
while {[gets $in line] >= 0} {
  if {[string match #* $line]} continue
  # Split, not lassign: the names keep the database's escaped brackets.
  lassign [split $line " "] chain position name
  dict lappend chains $chain [$block findInst $name]
}
close $in

set peers [dict create]
dict for {flop names} $new_flops {
  foreach name $names {
    set peer [$block findInst $name]
    if {$peer ne "NULL"} { dict set peers $flop $peer 1 }
  }
  if {![dict exists $peers $flop]} {
    utl::error FLW 983 "ECO layout: no register shares the clock of [$flop getName]."
  }
}

proc eco_distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# The nearest place for a flip-flop in the chains that the lengths allow: distance, chain,
# position of the register that it follows.
proc eco_chain_place {flop lengths} {
  global chains peers
  set shortest [tcl::mathfunc::min {*}[dict values $lengths]]
  foreach same_clock {1 0} {
    set best {}
    dict for {chain members} $chains {
      if {[dict get $lengths $chain] != $shortest} continue
      set position 0
      foreach inst $members {
        if {!$same_clock || [dict exists $peers $flop $inst]} {
          set distance [eco_distance $flop $inst]
          if {![llength $best] || $distance < [lindex $best 0]} {
            set best [list $distance $chain $position]
          }
        }
        incr position
      }
    }
    if {[llength $best]} { return $best }
  }
}

# Every order of the new flip-flops is tried, each taking its nearest place in turn, and the
# order with the least total distance is kept.
proc eco_orders {items} {
  if {[llength $items] <= 1} { return [list $items] }
  set orders {}
  foreach item $items {
    foreach rest [eco_orders [lsearch -all -inline -not -exact $items $item]] {
      lappend orders [list $item {*}$rest]
    }
  }
  return $orders
}

set initial_lengths [dict create]
dict for {chain members} $chains {
  dict set initial_lengths $chain [llength $members]
}
set best_total {}
foreach order [eco_orders [dict keys $new_flops]] {
  set lengths $initial_lengths
  set total 0
  set places {}
  foreach flop $order {
    set place [eco_chain_place $flop $lengths]
    dict incr lengths [lindex $place 1]
    incr total [lindex $place 0]
    lappend places $flop $place
  }
  if {![llength $best_total] || $total < $best_total} {
    set best_total $total
    set best_places $places
  }
}

# The pin that carries a register's scan output on towards the next element (or the scan_out
# port), through buffers and lock-up latches, and whether a latch lies on the way.
proc eco_scan_successor {net target} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    if {$inst eq $target && [[$iterm getMTerm] getName] eq "SCD"} {
      return [list $iterm 0]
    }
    set master [[$inst getMaster] getName]
    if {![regexp {__(buf|clkbuf|dlygate|clkdlybuf|dlymetal|dlxtn)} $master]} continue
    set output [$inst findITerm [expr {[string match *dlxtn* $master] ? "Q" : "X"}]]
    if {[$output getNet] eq "NULL"} continue
    set found [eco_scan_successor [$output getNet] $target]
    if {[llength $found]} {
      return [list $iterm [expr {[lindex $found 1] || [string match *dlxtn* $master]}]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $target} { return [list $bterm 0] }
  }
  return {}
}

set lockup_master [$db findMaster sky130_fd_sc_hd__dlxtn_1]
set lockups 0
proc eco_lockup {data gate location} {
  global block lockup_master lockups added
  set name patch_lockup_[incr lockups]
  set latch [odb::dbInst_create $block $lockup_master $name]
  $latch setLocation {*}$location
  $latch setPlacementStatus PLACED
  [$latch findITerm D] connect $data
  [$latch findITerm GATE_N] connect $gate
  set output [odb::dbNet_create $block ${name}_net]
  [$latch findITerm Q] connect $output
  lappend added $latch
  return $output
}

foreach {flop place} $best_places {
  lassign $place distance chain position
  set members [dict get $chains $chain]
  set previous [lindex $members $position]
  set next [expr {$position + 1 < [llength $members] ? [lindex $members $position+1] : "scan_out\[$chain\]"}]

  # Clock leaf and scan enable
  set source $previous
  if {![dict exists $peers $flop $previous]} {
    foreach peer [dict keys [dict get $peers $flop]] {
      if {![dict exists $peers $flop $source] || [eco_distance $flop $peer] < [eco_distance $flop $source]} {
        set source $peer
      }
    }
  }
  set flop_clock [[$source findITerm CLK] getNet]
  [$flop findITerm CLK] connect $flop_clock
  [$flop findITerm SCE] connect [[$source findITerm SCE] getNet]

  # Scan link
  set previous_q [[$previous findITerm Q] getNet]
  lassign [eco_scan_successor $previous_q $next] successor latched
  if {$successor eq ""} {
    utl::error FLW 986 "ECO layout: chain $chain does not pass on from [$previous getName]."
  }
  set scan_data $previous_q
  if {![dict exists $peers $flop $previous]} {
    set scan_data [eco_lockup $previous_q [[$previous findITerm CLK] getNet] [$previous getLocation]]
  }
  [$flop findITerm SCD] connect $scan_data
  set flop_q [[$flop findITerm Q] getNet]
  if {!$latched && ![string match scan_out* $next] && ![dict exists $peers $flop $next]} {
    set flop_q [eco_lockup $flop_q $flop_clock [$flop getLocation]]
  }
  $successor disconnect
  $successor connect $flop_q
  dict set touched [$previous_q getName] 1
  dict set chains $chain [linsert $members $position+1 $flop]
  utl::info FLW 987 "ECO layout: [$flop getName] joins chain $chain after [$previous getName], [format %.1f [expr {$distance / double($dbu)}]] um away, clocked from [$flop_clock getName]."
}
utl::info FLW 984 "ECO layout: $lockups lock-up latches added."

set out [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $out "# chain position instance"
dict for {chain members} $chains {
  set position 0
  foreach inst $members {
    puts $out "$chain [incr position] [$inst getName]"
  }
}
close $out

# LEGALISATION AND REPAIR
# The patch is legalised, then sized and buffered on parasitics estimated from the placement,
# and legalised again. eco/timing.tcl judges it once more on extracted parasitics.
source eco/repair.tcl
patch_legalise $added touched
estimate_parasitics -placement
set repaired [patch_repair $added]
lappend added {*}$repaired
patch_legalise $added touched

set out [open $eco_dir/patch_cells.txt w]
foreach inst $added {
  puts $out [$inst getName]
}
close $out

# ROUTING
set rerouted [patch_unroute $touched]
global_route -end_incremental
utl::info FLW 989 "ECO layout: [llength $added] cells added ([dict size $new_flops] flip-flops, $lockups lock-up latches, [llength $repaired] by repair), $removed removed, $rerouted nets to route again."

eco_detailed_route [list -output_drc $::env(REPORTS_DIR)/5_3_eco_layout_drc.rpt -or_seed $::env(OR_SEED) -verbose 1]
if {![design_is_routed -verbose]} {
  utl::error FLW 990 "ECO layout: the design has unrouted nets after detailed routing."
}
orfs_write_db $::env(RESULTS_DIR)/5_3_eco.odb
