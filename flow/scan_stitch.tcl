set db [ord::get_db]
set block [ord::get_db_block]
set chain_count 8

# Order a half strip band by band, upward or downward, alternately west and east in each band.
proc scan_serpentine {cells direction band} {
  set keyed {}
  foreach cell $cells {
    lassign $cell inst x y
    set row [expr {$direction * ($y / $band)}]
    lappend keyed [list $inst $row [expr {$row % 2 ? -$x : $x}]]
  }
  set keyed [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]
  return [lmap cell $keyed {lindex $cell 0}]
}

# Keep each clock branch together, in the order in which the path first reaches it.
proc scan_group_by_clock {path} {
  set members [dict create]
  foreach inst $path {
    dict lappend members [[$inst findITerm CLK] getNet] $inst
  }
  return [concat {*}[dict values $members]]
}

proc scan_exchange {chains_name first second} {
  upvar $chains_name chains
  set value [lindex $chains {*}$first]
  lset chains {*}$first [lindex $chains {*}$second]
  lset chains {*}$second $value
}

proc scan_locate {chains inst} {
  for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set position [lsearch -exact [lindex $chains $chain] $inst]
    if {$position >= 0} {
      return [list $chain $position]
    }
  }
}

# SCAN FLIP-FLOPS
set cells {}
set first_stage NULL
set second_stage NULL
foreach inst [$block getInsts] {
  if {[regexp {^sky130_fd_sc_hd__se?df} [[$inst getMaster] getName]]} {
    lappend cells [list $inst {*}[$inst getLocation]]
    switch -glob [$inst getName] {
      reset_sync/first_q* {set first_stage $inst}
      reset_sync/second_q* {set second_stage $inst}
    }
  }
}
if {$first_stage eq "NULL" || $second_stage eq "NULL" || [llength $cells] < 2 * $chain_count} {
  utl::error FLW 912 "Scan stitch: scan flip-flops or reset synchronizer stages not found."
}

# CHAINS
# Each chain is a strip of the core, west to east, with equal counts. It runs up the west half
# of its strip and down the east half, so that both ends lie on the south edge.
set band [expr {40 * [$block getDbUnitsPerMicron]}]   ;# serpentine band height, 40 um
set cells [lsort -integer -index 1 $cells]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set strip [lrange $cells [expr {$chain * [llength $cells] / $chain_count}] \
                 [expr {($chain + 1) * [llength $cells] / $chain_count - 1}]]
  set half [expr {[llength $strip] / 2}]
  set path [concat [scan_serpentine [lrange $strip 0 [expr {$half - 1}]] 1 $band] \
                   [scan_serpentine [lrange $strip $half end] -1 $band]]
  lappend chains [scan_group_by_clock $path]
}

# The synchronizer's first stage may feed nothing but its second stage, so the second stage
# follows it in the chain and the first stage never ends one.
lassign [scan_locate $chains $first_stage] chain position
if {$position == [llength [lindex $chains $chain]] - 1} {
  scan_exchange chains [list $chain $position] [list $chain [incr position -1]]
}
scan_exchange chains [scan_locate $chains $second_stage] [list $chain [incr position]]

# STITCH
# The tree balances gated and free branches coarsely, so a chain that changes branch goes
# through a lock-up latch, open while the launching clock is low. That adds half a shift cycle
# of hold margin and no shift cycle.
set lockup_master [$db findMaster sky130_fd_sc_hd__dlxtn_1]
set buffer_master [$db findMaster sky130_fd_sc_hd__buf_2]
set core_bottom [[$block getCoreArea] yMin]
set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $chain_file "# chain position instance"
set lockups 0

for {set chain 0} {$chain < $chain_count} {incr chain} {
  # The flow buffered the ports before the chains existed, so scan_in gets its port buffer here.
  set port [$block findBTerm scan_in\[$chain\]]
  set port_net [$port getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block scan_in\[$chain\]]
    $port connect $port_net
  }
  if {[llength [$port_net getITerms]] > 0} {
    utl::error FLW 914 "Scan stitch: scan_in\[$chain\] already has loads."
  }
  set buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$chain]
  [$buffer findITerm A] connect $port_net
  set previous_net [odb::dbNet_create $block scan_in_buffer_${chain}_net]
  [$buffer findITerm X] connect $previous_net
  $buffer setLocation [[$port getBBox] xMin] $core_bottom
  $buffer setPlacementStatus PLACED
  set previous_inst NULL
  set previous_clock NULL
  set position 0

  foreach inst [lindex $chains $chain] {
    set clock [[$inst findITerm CLK] getNet]
    if {$previous_inst ne "NULL" && $clock ne $previous_clock} {
      set name scan_lockup_[incr lockups]
      set latch [odb::dbInst_create $block $lockup_master $name]
      $latch setLocation {*}[$previous_inst getLocation]
      $latch setPlacementStatus PLACED
      if {[$previous_inst getGroup] ne "NULL"} {
        [$previous_inst getGroup] addInst $latch
      }
      [$latch findITerm D] connect $previous_net
      [$latch findITerm GATE_N] connect $previous_clock
      set previous_net [odb::dbNet_create $block ${name}_q]
      [$latch findITerm Q] connect $previous_net
    }
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous_net
    puts $chain_file "$chain [incr position] [$inst getName]"
    set previous_inst $inst
    set previous_net [[$inst findITerm Q] getNet]
    set previous_clock $clock
  }

  # The RTL ties scan_out low. A buffer at the pin takes over from the tie cell.
  set port_net [[$block findBTerm scan_out\[$chain\]] getNet]
  set tie [$port_net getFirstOutput]
  if {$tie ne "NULL"} {
    if {[llength [$port_net getITerms]] != 1 || ![string match *conb* [[[$tie getInst] getMaster] getName]]} {
      utl::error FLW 913 "Scan stitch: scan_out\[$chain\] is not driven by a tie cell alone."
    }
    $tie disconnect
    if {[[[$tie getInst] findITerm HI] getNet] eq "NULL"} {
      odb::dbInst_destroy [$tie getInst]
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
  [$buffer findITerm A] connect $previous_net
  [$buffer findITerm X] connect $port_net
  $buffer setLocation [[[$block findBTerm scan_out\[$chain\]] getBBox] xMin] $core_bottom
  $buffer setPlacementStatus PLACED
}
close $chain_file
global_connect

# REPORT
set lengths [lmap chain $chains {llength $chain}]
utl::info FLW 911 "Scan stitch: $chain_count chains of [join $lengths {, }] flip-flops, $lockups lock-up latches."
