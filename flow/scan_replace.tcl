set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# SCAN TWINS
# swapMaster needs identical pins, so each flip-flop is rebuilt as its twin with the same name,
# module and nets.
set twins {dfxtp sdfxtp dfrtp sdfrtp dfstp sdfstp edfxtp sedfxtp}
set swapped {}

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sky130_fd_sc_hd__*df* $master] || [string match sky130_fd_sc_hd__s*df* $master]} {
    continue
  }
  if {![regexp {^sky130_fd_sc_hd__(e?df[xrs]tp)_([0-9]+)$} $master -> kind drive]} {
    utl::error FLW 914 "Scan replace: [$inst getName] is a $master, which has no scan twin here."
  }
  set twin_name sky130_fd_sc_hd__[dict get $twins $kind]
  set twin [$db findMaster ${twin_name}_$drive]
  if {$twin eq "NULL"} {
    set twin [$db findMaster ${twin_name}_1]
  }

  set name [$inst getName]
  set scan [odb::dbInst_create $block $twin ${name}.scan 0 [$inst getModule]]
  $scan setOrient [$inst getOrient]
  $scan setLocation {*}[$inst getLocation]
  $scan setPlacementStatus [$inst getPlacementStatus]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$scan findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }

  # Until the chains are stitched each flip-flop shifts into itself, so the netlist stays
  # functional and every new pin has a driver.
  set output [[$scan findITerm Q] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block ${name}.q]
    [$scan findITerm Q] connect $output
  }
  [$scan findITerm SCD] connect $output
  [$scan findITerm SCE] connect $scan_enable

  odb::dbInst_destroy $inst
  $scan rename $name
  dict incr swapped [$twin getName]
}

# REPORT
set total 0
dict for {master count} $swapped {
  puts [format "Scan replace: %-28s %6d" $master $count]
  incr total $count
}
utl::info FLW 910 "Scan replace: $total flip-flops swapped to scan flip-flops."
