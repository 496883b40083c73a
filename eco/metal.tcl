# METAL-ONLY ECO (flow variant metal)
# The revised revision on the spares variant's final database without adding, moving, removing or
# resizing a cell. The patch is found as for the placed ECO (eco/netlist_patch.py), and each new
# gate and register then takes a free spare of its function: each family (nand2, sdfrtp, ...) is
# matched by least total distance from the places that the placed ECO would give the new cells.
# Cells that the revised netlist no longer uses stay where they are with all their nets, so
# their outputs drive only other unused cells or nothing. Only the changed nets are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables route
load_design ../$::env(ECO_BASE_VARIANT)/6_final.odb 5_1_grt.sdc
source flow/padding.tcl
source flow/plan.tcl
source eco/dump_netlist.tcl
source eco/route.tcl
source eco/held_route.tcl
source eco/repair.tcl
set_propagated_clock [all_clocks]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set eco_dir $::env(OBJECTS_DIR)/eco
file mkdir $eco_dir
set control_box [eco_control_box]

# BASE CELLS
set out [open $eco_dir/base_cells.txt w]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
  puts $out [join [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] \t]
}
close $out

# PATCH
eco_dump_netlist $eco_dir/database_netlist.txt $control_box
eco_find_patch $eco_dir/database_netlist.txt $::env(RESULTS_DIR)/1_2_yosys.v $eco_dir/patch.txt
set patch [eco_read_patch $eco_dir/patch.txt]
set places [eco_patch_places $patch $control_box]
set patch_masters [dict get $patch cells]
dict for {name flop} [dict get $patch flops] { dict set patch_masters $name [lindex $flop 0] }

# FREE SPARES
# A spare is free while none of its outputs has a net.
proc metal_family {master} {
  regsub {^sky130_fd_sc_hd__} $master {} kind
  regsub {_[0-9]+$} $kind {} family
  return $family
}
# A spare gate is free while its output has no net, a spare flip-flop while its data input is
# still on a tie net.
set free [dict create]
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || [string match spare_tie_* [$inst getName]]} continue
  set family [metal_family [[$inst getMaster] getName]]
  if {[string match sdf* $family]} {
    set data [[$inst findITerm D] getNet]
    set used [expr {$data eq "NULL" || ![string match spare_tie_* [$data getName]]}]
  } else {
    set used 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} { set used 1 }
    }
  }
  if {!$used} { dict lappend free $family $inst }
}

# New registers take spare flip-flops on the clock of the registers that the revised netlist
# clocks like them.
set register_clocks [dict create]
dict for {name flop} [dict get $patch flops] {
  foreach peer [lindex $flop 1] {
    set inst [$block findInst $peer]
    if {$inst ne "NULL"} { dict set register_clocks [[$inst findITerm CLK] getNet] 1 }
  }
}

# MATCHING
# Within each family, the pairs of new cell and free spare are taken by increasing distance.
set families [dict create]
dict for {name master} $patch_masters {
  dict lappend families [metal_family $master] $name
}
set chosen [dict create]
dict for {family names} $families {
  set candidates [expr {[dict exists $free $family] ? [dict get $free $family] : {}}]
  if {[string match sdf* $family]} {
    set clocked {}
    foreach inst $candidates {
      if {[dict exists $register_clocks [[$inst findITerm CLK] getNet]]} { lappend clocked $inst }
    }
    set candidates $clocked
  }
  if {[llength $candidates] < [llength $names]} {
    utl::error FLW 950 "Metal ECO: [llength $names] new $family cells and only [llength $candidates] free spares."
  }
  set pairs {}
  foreach name $names {
    lassign [dict get $places $name] x y
    foreach inst $candidates {
      lassign [$inst getLocation] sx sy
      lappend pairs [list [expr {abs($sx - $x) + abs($sy - $y)}] $name $inst]
    }
  }
  set taken [dict create]
  foreach pair [lsort -integer -index 0 $pairs] {
    lassign $pair distance name inst
    if {[dict exists $chosen $name] || [dict exists $taken $inst]} continue
    dict set chosen $name $inst
    dict set taken $inst 1
  }
}

# CONNECTIONS
# A spare register keeps its clock, scan pins and output net, which carries the chain on, so the
# new register's output net is that net. Every other pin leaves its tie net for the patch's net.
global_route -start_incremental
set touched [dict create]
set alias [dict create]
dict for {name flop} [dict get $patch flops] {
  if {![dict exists $patch pins $name Q]} continue
  set spare [dict get $chosen $name]
  set q_net [[$spare findITerm Q] getNet]
  dict set alias [dict get $patch pins $name Q] [$q_net getName]
  dict set touched [$q_net getName] 1
}
foreach net [dict get $patch nets] {
  if {![dict exists $alias $net]} { odb::dbNet_create $block $net }
}
proc metal_net {name} {
  global alias block
  if {[dict exists $alias $name]} { set name [dict get $alias $name] }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 951 "Metal ECO: the patch names net $name, which the database lacks."
  }
  return $net
}

# The timing and antenna steps each copy this record into one of their own with their changes, so
# that a step run again starts from its own input. The antenna step writes spares_used.txt. Each
# row keeps the point that its distance is measured from (x_um, y_um), so that a later step can
# measure again when it moves a patch cell to another spare.
set out [open $eco_dir/spares_used_5_3_eco.txt w]
puts $out "# new_cell kind spare spare_kind distance_um x_um y_um"
dict for {name pins} [dict get $patch pins] {
  set spare [dict get $chosen $name]
  $spare setDoNotTouch 0
  dict for {pin net_name} $pins {
    if {[dict exists $alias $net_name] && $pin eq "Q"} continue
    set iterm [$spare findITerm $pin]
    if {$iterm eq "NULL"} {
      utl::error FLW 952 "Metal ECO: spare [$spare getName] has no pin $pin for $name."
    }
    if {[$iterm getNet] ne "NULL"} {
      set old [$iterm getNet]
      $old setDoNotTouch 0
      dict set touched [$old getName] 1
      $iterm disconnect
    }
    set net [metal_net $net_name]
    $iterm connect $net
    dict set touched [$net getName] 1
  }
  $spare setDoNotTouch [expr {![string match sdf* [metal_family [[$spare getMaster] getName]]]}]
  lassign [dict get $places $name] x y
  lassign [$spare getLocation] sx sy
  puts $out [format "%s %s %s %s %.1f %.3f %.3f" $name [dict get $patch_masters $name] [$spare getName] \
    [[$spare getMaster] getName] [expr {(abs($sx - $x) + abs($sy - $y)) / double($dbu)}] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
close $out

foreach rewired [dict get $patch rewired] {
  lassign $rewired name pin net_name
  set iterm [[$block findInst $name] findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    dict set touched [[$iterm getNet] getName] 1
    $iterm disconnect
  }
  set net [metal_net $net_name]
  $iterm connect $net
  dict set touched [$net getName] 1
}
utl::info FLW 953 "Metal ECO: [dict size $chosen] spares take the patch's cells and registers, [llength [dict get $patch rewired]] pins rewired, [llength [dict get $patch removed]] unused cells left in place."

# SCAN CHAINS
file copy -force [file dirname $::env(RESULTS_DIR)]/$::env(ECO_BASE_VARIANT)/scan_chains.txt $::env(RESULTS_DIR)/scan_chains.txt

# ROUTING
set patched [lmap name [dict keys $chosen] {dict get $chosen $name}]
set out [open $eco_dir/patch_cells_5_3_eco.txt w]
foreach inst $patched { puts $out [$inst getName] }
close $out
set rerouted [patch_unroute $touched]
eco_global_route_end
utl::info FLW 954 "Metal ECO: $rerouted nets to route again."
orfs_write_db $::env(RESULTS_DIR)/5_3_eco_patched.odb
eco_held_route [list -or_seed $::env(OR_SEED) -verbose 1] $eco_dir/held_layout
if {![design_is_routed -verbose]} {
  utl::error FLW 955 "Metal ECO: the design has unrouted nets after detailed routing."
}
orfs_write_db $::env(RESULTS_DIR)/5_3_eco.odb
