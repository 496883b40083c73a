# SPARE CELLS (flow variant spares)
# Runs after global placement, on the legal placement that the global placement hook leaves
# (control region, scan chains, SRAM pin buffers, repair), and writes the database that the
# rest of the flow reads as 3_3_place_gp.odb. Made any earlier, spares would be lost: the
# floorplan removes logic that drives nothing, and timing-driven global placement removes
# buffers.
#
# Two sets:
# - Near the change. The revised revision's patch is found on this database with the ECO's own
#   patch finder (eco/netlist_patch.py against the revised netlist), and each new cell's place
#   with the ECO's rule. Every cell kind that the revised revision's ECO added in release 1.0
#   (run eco-5) is provided at least twice as often as it was added there, beside the places of
#   the patch's cells of that kind; a buffer stands beside the driver of every net that the patch
#   reads, so that a long net (head_data[1] in eco-4) can hand the patch's loads to it; and
#   multiplexers, XOR gates, inverters, buffers, tie cells and diodes are added for other fixes.
# - A sprinkle over the rest of the standard-cell area for a later fix elsewhere: clusters of a
#   general mix beside logic cells on a grid over the core, and scan flip-flops with reset and
#   with set in every chain, so that the chains also stay balanced to within one register.
#
# Gate inputs and diodes are tied to the low output of a tie cell of their 20 um bin; a spare flip-flop's
# reset or set goes to the high output, its data to the low one, its clock to the net of the
# register that it follows in its chain (the revised revision's register clock near the change)
# and its scan pins into that chain. Outputs stay open. Spare gates, their tie cells and tie nets
# are dont_touch, so that no repair uses or removes them; the flip-flops are left free, since a
# dont_touch flip-flop stops the clock tree builder.
source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables place
load_design 3_3_place_base.odb 2_floorplan.sdc
source flow/plan.tcl
source eco/dump_netlist.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spare_dir $::env(OBJECTS_DIR)/spares
file mkdir $spare_dir
set control_box [eco_control_box]

# THE CHANGE
eco_dump_netlist $spare_dir/database_netlist.txt $control_box
eco_find_patch $spare_dir/database_netlist.txt $::env(HUNINGUE_REVISED_NETLIST) $spare_dir/patch.txt
set patch [eco_read_patch $spare_dir/patch.txt]
set places [eco_patch_places $patch $control_box]
set patch_masters [dict get $patch cells]
dict for {name flop} [dict get $patch flops] { dict set patch_masters $name [lindex $flop 0] }
dict for {name master} $patch_masters {
  if {![dict exists $places $name]} {
    utl::error FLW 960 "Spares: the patch's cell $name has no place."
  }
}
utl::info FLW 961 "Spares: the patch has [dict size [dict get $patch cells]] cells and [dict size [dict get $patch flops]] registers."

# Cells that the revised revision's ECO added in release 1.0 (run eco-5, its cell report), by
# kind: the patch's gates and registers, the repair's sizes and buffers, and its antenna diodes.
# Its two lock-up latches are left out: they joined the new registers to chains on another clock
# branch, and the spare flip-flops here are in their chains already.
set eco_added {
  nand2_1 44  inv_1 17  nor2_1 16  nand3_1 13  a21oi_2 5  o21ai_0 4  nand4_1 4  a21oi_1 4
  diode_2 3  sdfrtp_1 2  nor2_2 2  nand2_2 2  inv_2 2  xor2_1 1  sdfstp_1 1  or2_2 1
  o31ai_2 1  o31ai_1 1  o21bai_4 1  o21bai_2 1  o211ai_1 1  nor3_4 1  nor3_2 1  nor2_8 1
  nand3b_1 1  inv_4 1  clkbuf_8 1  clkbuf_4 1  buf_6 1  buf_2 1  a31oi_1 1  a22oi_1 1
}
# Other kinds near the change, for a fix that the revised revision's ECO did not need
set near_extra {
  mux2_1 4  mux2i_1 2  xnor2_1 2  and2_1 2  or2_1 2  a21o_1 2  o21a_1 2  buf_8 2  inv_8 2
  buf_2 4  diode_2 6  conb_1 4
}
# One sprinkle cluster: a general mix for a later fix elsewhere
set cluster_mix {
  inv_1 inv_2 buf_2 buf_6 nand2_1 nor2_1 nand3_1 a21oi_1 o21ai_0 a22oi_1 xor2_1 mux2_1 diode_2
}
set read_buffer sky130_fd_sc_hd__buf_4
set spare_fraction 0.01
set bin [expr {20 * $dbu}]

# SPARE INSTANCES
# A start inside a macro or its halo moves to the nearest point outside, and every start lies
# inside the core: the detailed placer crashed on spares that started inside an SRAM (at the
# origin of an SRAM that drives a read net).
set spares {}
set spare_count 0
set keepouts {}
set keep_margin [expr {round($halo * $dbu) + 2 * $dbu}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend keepouts [list [expr {[$box xMin] - $keep_margin}] [expr {[$box yMin] - $keep_margin}] \
                         [expr {[$box xMax] + $keep_margin}] [expr {[$box yMax] + $keep_margin}]]
}
proc spare_start {x y} {
  global keepouts block dbu
  set core [$block getCoreArea]
  set x [expr {min(max(round($x), [$core xMin] + 2 * $dbu), [$core xMax] - 20 * $dbu)}]
  set y [expr {min(max(round($y), [$core yMin] + 2 * $dbu), [$core yMax] - 5 * $dbu)}]
  foreach box $keepouts {
    lassign $box x0 y0 x1 y1
    if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} continue
    set moves [list [list [expr {$x - $x0}] [expr {$x0 - 20 * $dbu}] $y] [list [expr {$x1 - $x}] $x1 $y] \
                    [list [expr {$y - $y0}] $x [expr {$y0 - 5 * $dbu}]] [list [expr {$y1 - $y}] $x $y1]]
    lassign [lindex [lsort -integer -index 0 $moves] 0] - x y
  }
  return [list $x $y]
}
proc spare_create {kind x y} {
  global db block spares spare_count
  set master [$db findMaster sky130_fd_sc_hd__$kind]
  if {$master eq "NULL"} {
    utl::error FLW 962 "Spares: no cell sky130_fd_sc_hd__$kind."
  }
  set inst [odb::dbInst_create $block $master spare_${kind}_[incr spare_count]]
  $inst setLocation {*}[spare_start $x $y]
  $inst setPlacementStatus PLACED
  lappend spares $inst
  return $inst
}

# Places of the patch's cells by kind and family (the kind without its drive strength)
set kind_places [dict create]
set family_places [dict create]
set all_places {}
dict for {name master} $patch_masters {
  regsub {^sky130_fd_sc_hd__} $master {} kind
  regsub {_[0-9]+$} $kind {} family
  dict lappend kind_places $kind [dict get $places $name]
  dict lappend family_places $family [dict get $places $name]
  lappend all_places [dict get $places $name]
}
set all_places [lsort -index 0 -integer [lsort -index 1 -integer $all_places]]

# Spares of one kind near the change: two beside each patch cell of that kind, at least twice
# the count that eco-5 added, the rest beside patch cells of the same family, else spread over
# all patch places. Successive spares at one place step 3 um apart.
set offsets [dict create]
proc spare_near {kind count} {
  global kind_places family_places all_places offsets dbu
  regsub {_[0-9]+$} $kind {} family
  set sites [expr {[dict exists $kind_places $kind] ? [dict get $kind_places $kind] : {}}]
  set count [expr {max($count, 2 * [llength $sites])}]
  if {[llength $sites] * 2 < $count && [dict exists $family_places $family]} {
    lappend sites {*}[dict get $family_places $family]
  }
  if {[llength $sites] * 2 < $count} {
    set step [expr {max(1, [llength $all_places] / $count)}]
    for {set index 0} {$index < [llength $all_places]} {incr index $step} {
      lappend sites [lindex $all_places $index]
    }
  }
  set made {}
  for {set index 0} {[llength $made] < $count} {incr index} {
    set site [lindex $sites [expr {$index % [llength $sites]}]]
    set key [join $site ,]
    dict incr offsets $key
    set offset [dict get $offsets $key]
    lassign $site x y
    set x [expr {$x + 3 * $dbu * (($offset % 3) - 1)}]
    set y [expr {$y + 3 * $dbu * (($offset / 3) % 3 - 1)}]
    lappend made [spare_create $kind $x $y]
  }
  return $made
}

set near_flops {}
foreach {kind count} $eco_added {
  set made [spare_near $kind [expr {2 * $count}]]
  if {[string match sdf* $kind]} { lappend near_flops {*}$made }
}
foreach {kind count} $near_extra {
  spare_near $kind $count
}

# A buffer beside the driver of every net that the patch reads
set read_nets [dict create]
dict for {name pins} [dict get $patch pins] {
  set master [$db findMaster [dict get $patch_masters $name]]
  dict for {pin net} $pins {
    if {$pin in {CLK RESET_B SET_B SCD SCE}} continue
    if {[[$master findMTerm $pin] getIoType] ne "INPUT" || $net in [dict get $patch nets]} continue
    dict set read_nets $net 1
  }
}
set read_spares [dict create]
foreach net [dict keys $read_nets] {
  set driver [[$block findNet $net] getFirstOutput]
  if {$driver eq "NULL"} continue
  lassign [eco_driver_xy [$block findNet $net]] x y
  set spare [spare_create buf_4 $x $y]
  dict set read_spares $spare $driver
}
utl::info FLW 963 "Spares: [dict size $read_spares] buffers beside the drivers of the [dict size $read_nets] nets that the patch reads."
set near_spares $spares

# SPRINKLE
# Cluster sites: a grid over the core, each point moved to the nearest logic cell outside the
# control region (buffers, inverters, tie cells and taps stand in the SRAM channels; logic
# cells never do), and a site dropped within 150 um of one already taken.
set std_count 0
set logic_cells {}
set index 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  regsub {^sky130_fd_sc_hd__} [$master getName] {} kind
  if {[string match tapvpwrvgnd* $kind] || [string match fill* $kind] || [string match decap* $kind]} continue
  incr std_count
  if {[regexp {^(buf|clkbuf|inv|clkinv|conb|dly|clkdly|diode|dlygate|dlymetal|sdf|df|dlx|sdlclkp|dlclkp)} $kind]} continue
  if {[incr index] % 8} continue
  lassign [$inst getLocation] x y
  lassign $control_box cx0 cy0 cx1 cy1
  if {$x >= $cx0 && $x <= $cx1 && $y >= $cy0 && $y <= $cy1} continue
  lappend logic_cells [list $x $y]
}
set target [expr {round($spare_fraction * $std_count)}]
set core [$block getCoreArea]
set sites {}
set columns 7
set rows 5
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set gx [expr {[$core xMin] + ($column + 0.5) * [$core dx] / $columns}]
    set gy [expr {[$core yMin] + ($row + 0.5) * [$core dy] / $rows}]
    set best {}
    foreach xy $logic_cells {
      set distance [expr {abs([lindex $xy 0] - $gx) + abs([lindex $xy 1] - $gy)}]
      if {![llength $best] || $distance < [lindex $best 0]} { set best [list $distance {*}$xy] }
    }
    lassign $best - x y
    set near 0
    foreach site $sites {
      if {abs([lindex $site 0] - $x) + abs([lindex $site 1] - $y) < 150 * $dbu} { set near 1 }
    }
    if {!$near} { lappend sites [list $x $y] }
  }
}
set flop_budget 40
set cluster_count [expr {max(1, min([llength $sites], ($target - [llength $spares] - $flop_budget) / [llength $cluster_mix]))}]
set step [expr {double([llength $sites]) / $cluster_count}]
for {set cluster 0} {$cluster < $cluster_count} {incr cluster} {
  lassign [lindex $sites [expr {int($cluster * $step)}]] x y
  set offset 0
  foreach kind $cluster_mix {
    spare_create $kind [expr {$x + 4 * $dbu * ($offset % 4)}] [expr {$y + 3 * $dbu * ($offset / 4)}]
    incr offset
  }
}
utl::info FLW 964 "Spares: $cluster_count sprinkle clusters of [llength $cluster_mix] cells on [llength $sites] sites."

# SCAN CHAINS
set chains {}
set in [open $::env(RESULTS_DIR)/scan_chains_base.txt]
while {[gets $in line] >= 0} {
  if {[string match #* $line]} continue
  lassign [split $line " "] chain position name
  while {[llength $chains] <= $chain} { lappend chains {} }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 965 "Spares: chain register $name is not in the database."
  }
  lset chains $chain [concat [lindex $chains $chain] [list $inst]]
}
close $in

proc spare_clock {inst} { return [[$inst findITerm CLK] getNet] }

# The pin that takes a register's scan output: the next register's scan input, or the chain's
# scan_out buffer.
proc spare_successor_pin {chain position} {
  global chains block
  set members [lindex $chains $chain]
  if {$position + 1 < [llength $members]} {
    return [[lindex $members $position+1] findITerm SCD]
  }
  return [[$block findInst scan_out_buffer_$chain] findITerm A]
}

# Whether a flip-flop on clock net CLOCK may follow the register at POSITION without a lock-up
# latch: both neighbours share its clock net.
proc spare_fits {chain position clock} {
  global chains
  set members [lindex $chains $chain]
  if {[spare_clock [lindex $members $position]] ne $clock} { return 0 }
  if {$position + 1 < [llength $members] && [spare_clock [lindex $members $position+1]] ne $clock} { return 0 }
  return 1
}

set scan_enable [[$block findBTerm scan_en] getNet]
proc spare_join {flop chain position clock} {
  global chains block scan_enable
  set members [lindex $chains $chain]
  set previous [lindex $members $position]
  [$flop findITerm CLK] connect $clock
  [$flop findITerm SCE] connect $scan_enable
  set successor [spare_successor_pin $chain $position]
  set scan_net [$successor getNet]
  set q [odb::dbNet_create $block [$flop getName]_q]
  [$flop findITerm Q] connect $q
  [$flop findITerm SCD] connect $scan_net
  $successor disconnect
  $successor connect $q
  lset chains $chain [linsert $members $position+1 $flop]
  lassign [$previous getLocation] x y
  return [list $x $y]
}

# Near the change: after the nearest register that the revised netlist clocks like its new
# registers, where the chain stays on that clock.
set peer_clock NULL
dict for {name flop} [dict get $patch flops] {
  foreach peer [lindex $flop 1] {
    set inst [$block findInst $peer]
    if {$inst ne "NULL"} { set peer_clock [spare_clock $inst]; break }
  }
  if {$peer_clock ne "NULL"} break
}
if {$peer_clock eq "NULL"} {
  utl::error FLW 966 "Spares: no register shares the clock of the revised revision's new registers."
}
foreach flop $near_flops {
  lassign [$flop getLocation] fx fy
  set best {}
  for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set position 0
    foreach inst [lindex $chains $chain] {
      lassign [$inst getLocation] x y
      set distance [expr {abs($x - $fx) + abs($y - $fy)}]
      if {(![llength $best] || $distance < [lindex $best 0]) && [spare_fits $chain $position $peer_clock]} {
        set best [list $distance $chain $position]
      }
      incr position
    }
  }
  if {![llength $best]} {
    utl::error FLW 967 "Spares: no chain position on the revised registers' clock for [$flop getName]."
  }
  spare_join $flop [lindex $best 1] [lindex $best 2] $peer_clock
}

# Sprinkle flip-flops: every chain is brought to the same length, with at least two in each,
# spread along the chain; a third of them have a set, the rest a reset. Each takes the clock net
# of the register that it follows.
set lengths [lmap chain $chains {llength $chain}]
set goal [expr {max([tcl::mathfunc::max {*}$lengths], [tcl::mathfunc::min {*}$lengths] + 2)}]
set sprinkle_flops 0
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set count [expr {$goal - [llength [lindex $chains $chain]]}]
  for {set index 0} {$index < $count} {incr index} {
    set members [lindex $chains $chain]
    set want [expr {($index + 1) * [llength $members] / ($count + 1)}]
    set found -1
    for {set delta 0} {$delta < [llength $members]} {incr delta} {
      foreach position [list [expr {$want + $delta}] [expr {$want - $delta}]] {
        if {$position < 0 || $position >= [llength $members]} continue
        if {[spare_fits $chain $position [spare_clock [lindex $members $position]]]} {
          set found $position
          break
        }
      }
      if {$found >= 0} break
    }
    if {$found < 0} {
      utl::error FLW 968 "Spares: chain $chain has no place for a spare flip-flop."
    }
    set previous [lindex $members $found]
    lassign [$previous getLocation] x y
    set kind [expr {[incr sprinkle_flops] % 3 ? "sdfrtp_1" : "sdfstp_1"}]
    set flop [spare_create $kind $x $y]
    spare_join $flop $chain $found [spare_clock $previous]
  }
}
utl::info FLW 969 "Spares: [llength $near_flops] flip-flops near the change and $sprinkle_flops in the chains elsewhere; chains of [join [lmap chain $chains {llength $chain}] {, }]."

set out [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $out "# chain position instance"
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set position 0
  foreach inst [lindex $chains $chain] {
    puts $out "$chain [incr position] [$inst getName]"
  }
}
close $out

# TIES
# One tie cell for each 20 um bin of spares (another after every 24 tied pins), at the bin's
# centre of its spares.
set tie_master [$db findMaster sky130_fd_sc_hd__conb_1]
set bins [dict create]
foreach inst $spares {
  lassign [$inst getLocation] x y
  dict lappend bins [list [expr {$x / $bin}] [expr {$y / $bin}]] $inst
}
set ties 0
set tied_pins 0
dict for {key members} $bins {
  set sx 0; set sy 0
  foreach inst $members { lassign [$inst getLocation] x y; incr sx $x; incr sy $y }
  set cx [expr {$sx / [llength $members]}]
  set cy [expr {$sy / [llength $members]}]
  set low NULL
  set load 99
  foreach inst $members {
    set kind [[$inst getMaster] getName]
    if {[string match *conb* $kind]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] ne "INPUT" || [$iterm getNet] ne "NULL"} continue
      set pin [[$iterm getMTerm] getName]
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      if {$load >= 24} {
        set tie [odb::dbInst_create $block $tie_master spare_tie_[incr ties]]
        $tie setLocation {*}[spare_start $cx $cy]
        $tie setPlacementStatus PLACED
        lappend spares $tie
        set low [odb::dbNet_create $block spare_tie_${ties}_lo]
        set high [odb::dbNet_create $block spare_tie_${ties}_hi]
        [$tie findITerm LO] connect $low
        [$tie findITerm HI] connect $high
        set load 0
      }
      $iterm connect [expr {$pin in {RESET_B SET_B} ? $high : $low}]
      incr load
      incr tied_pins
    }
  }
}
global_connect
utl::info FLW 970 "Spares: $ties tie cells hold $tied_pins spare inputs."

# LEGALISATION
# The spares take the nearest free sites to their starts, row by row, and no other cell moves. The
# detailed placer is not used: with the tie cells' padding set, it crashed in its padding check
# (signal 11 in checkPadding) as soon as it searched for sites for the spares. Tie cells, spare or
# not, keep one free site on each side, as the padding would. The placement is checked by the
# flow's detailed placement step that follows (check_placement in a fresh session reports every
# cell as off its site, on the flow's own global placement too). Spares are fixed, because the
# flow's detailed placement otherwise moved them up to 119 um (median 41 um) while it legalised
# the repair's buffers in the crowded control region.
set rows [$block getRows]
set row_height [[[lindex $rows 0] getSite] getHeight]
set site_width [[[lindex $rows 0] getSite] getWidth]
set row_index [dict create]
foreach row $rows {
  lassign [$row getOrigin] x y
  dict lappend row_index $y [list $x [$row getSiteCount] [$row getOrient]]
}
set row_ys [lsort -integer [dict keys $row_index]]
set row_bottom [lindex $row_ys 0]
set taken [dict create]
proc spare_take {y first last} {
  global taken
  dict lappend taken $y [list $first $last]
}
set spare_set [dict create]
foreach inst $spares { dict set spare_set $inst 1 }
# A box takes its stretch of every row that it overlaps.
proc spare_take_box {x0 y0 x1 y1} {
  global row_bottom row_height
  set first [expr {max(0, ($y0 - $row_bottom) / $row_height)}]
  set last [expr {($y1 - 1 - $row_bottom) / $row_height}]
  for {set index $first} {$index <= $last} {incr index} {
    spare_take [expr {$row_bottom + $index * $row_height}] $x0 $x1
  }
}
foreach inst [$block getInsts] {
  if {[dict exists $spare_set $inst] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    set pad [expr {round($halo * $dbu)}]
    spare_take_box [expr {[$box xMin] - $pad}] [expr {[$box yMin] - $pad}] [expr {[$box xMax] + $pad}] [expr {[$box yMax] + $pad}]
    continue
  }
  set pad [expr {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__conb_1" ? $site_width : 0}]
  spare_take_box [expr {[$box xMin] - $pad}] [$box yMin] [expr {[$box xMax] + $pad}] [$box yMax]
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  spare_take_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# The free start nearest to X in the rows at Y for a cell WIDTH wide, with PAD free on each side,
# or nothing.
proc spare_gap {y x width pad} {
  global taken row_index site_width
  set intervals [expr {[dict exists $taken $y] ? [lsort -integer -index 0 [dict get $taken $y]] : {}}]
  set best {}
  foreach segment [dict get $row_index $y] {
    lassign $segment origin count orient
    set low [expr {$origin + $pad}]
    set high [expr {$origin + $count * $site_width - $width - $pad}]
    set start $low
    foreach interval [concat $intervals [list [list [expr {$high + $width + $pad}] [expr {$high + $width + $pad}]]]] {
      lassign $interval first last
      if {$last + $pad <= $start} continue
      set stop [expr {min($first - $pad - $width, $high)}]
      if {$stop >= $start} {
        set want [expr {min(max($x, $start), $stop)}]
        set want [expr {$origin + (($want - $origin + $site_width - 1) / $site_width) * $site_width}]
        if {$want > $stop} { set want [expr {$want - $site_width}] }
        if {$want >= $start && (![llength $best] || abs($want - $x) < abs([lindex $best 0] - $x))} {
          set best [list $want $orient]
        }
      }
      set start [expr {max($start, $last + $pad)}]
      if {$start > $high} break
    }
  }
  return $best
}

set moved_most 0.0
foreach inst $spares {
  lassign [$inst getLocation] x y
  set master [$inst getMaster]
  set width [$master getWidth]
  set pad [expr {[$master getName] eq "sky130_fd_sc_hd__conb_1" ? $site_width : 0}]
  set best {}
  set nearest [expr {round(($y - $row_bottom) / double($row_height))}]
  for {set step 0} {$step < [llength $row_ys]} {incr step} {
    if {[llength $best] && $step * $row_height >= [lindex $best 0] + $row_height} break
    foreach index [lsort -unique [list [expr {$nearest - $step}] [expr {$nearest + $step}]]] {
      set row_y [expr {$row_bottom + $index * $row_height}]
      if {![dict exists $row_index $row_y]} continue
      set gap [spare_gap $row_y $x $width $pad]
      if {![llength $gap]} continue
      set cost [expr {abs([lindex $gap 0] - $x) + abs($row_y - $y)}]
      if {![llength $best] || $cost < [lindex $best 0]} { set best [list $cost {*}$gap $row_y] }
    }
  }
  if {![llength $best]} {
    utl::error FLW 972 "Spares: no free site for [$inst getName]."
  }
  lassign $best cost gap orient row_y
  $inst setOrient $orient
  $inst setLocation $gap $row_y
  $inst setPlacementStatus FIRM
  spare_take $row_y [expr {$gap - $pad}] [expr {$gap + $width + $pad}]
  set moved_most [expr {max($moved_most, $cost / double($dbu))}]
}
utl::info FLW 973 "Spares: placed on free sites, at most [format %.1f $moved_most] um from their starts."
foreach inst $spares {
  if {![string match sdf* [regsub {^sky130_fd_sc_hd__} [[$inst getMaster] getName] {}]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[string match spare_tie_* [$net getName]]} { $net setDoNotTouch 1 }
}

# REPORT
# spares.txt: each spare with its kind, place and region (near the change: inside the control
# region or beside a read net's driver; elsewhere), and each read buffer's distance from its
# driver.
lassign $control_box cx0 cy0 cx1 cy1
set out [open $::env(RESULTS_DIR)/spares.txt w]
puts $out "# instance kind x_um y_um region"
set counts [dict create]
set area 0.0
foreach inst $spares {
  regsub {^sky130_fd_sc_hd__} [[$inst getMaster] getName] {} kind
  lassign [$inst getLocation] x y
  set region [expr {$x >= $cx0 && $x <= $cx1 && $y >= $cy0 && $y <= $cy1 ? "control" : "elsewhere"}]
  if {[dict exists $read_spares $inst]} { set region read }
  if {[lsearch -exact $near_spares $inst] >= 0 && $region eq "elsewhere"} { set region near }
  puts $out [format "%s %s %.2f %.2f %s" [$inst getName] $kind [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $region]
  dict incr counts "$region $kind"
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
close $out
set worst 0.0
dict for {spare driver} $read_spares {
  lassign [$spare getLocation] x y
  lassign [$driver getAvgXY] - dx dy
  set worst [expr {max($worst, (abs($x - $dx) + abs($y - $dy)) / double($dbu))}]
}
utl::info FLW 971 "Spares: [llength $spares] cells, [format %.0f $area] um2 ([format %.2f [expr {100.0 * [llength $spares] / $std_count}]]% of $std_count placed cells); read buffers at most [format %.1f $worst] um from their drivers."
orfs_write_db $::env(RESULTS_DIR)/3_3_place_gp.odb
