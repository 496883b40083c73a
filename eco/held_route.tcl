# DETAILED ROUTING WITH EVERY OTHER WIRE HELD
# The router rips up and moves wires of nets near the ones it routes, though their type is FIXED
# and they are dont_touch. A metal-only ECO must leave those wires as they are: a moved wire can
# break the antenna rule (run metal-1: 22 nets, none of them changed by the patch). So the nets
# without a wire are routed in a session of their own (eco/held_scratch.tcl), from this
# database's DEF, in which every other net is held fixed but those whose wires lie on the cells
# to be routed. Their wires are then copied back from that session's DEF, by the same steps as
# the DEF reader takes. Returns the number of violations that the router left.
proc eco_held_route {route_args work} {
  set block [ord::get_db_block]
  file mkdir $work
  set routed {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { lappend routed [$net getName] }
  }
  set channel [open $work/routed.txt w]
  foreach name $routed { puts $channel $name }
  close $channel
  write_def $work/patched.def
  utl::info FLW 936 "ECO route: [llength $routed] nets without a wire to route in a held session ($work)."

  set ::env(HELD_DEF_IN) $work/patched.def
  set ::env(HELD_ROUTED) $work/routed.txt
  set ::env(HELD_DEF_OUT) $work/routed.def
  set ::env(HELD_COPY) $work/copy.txt
  set ::env(HELD_DRC) $work/drc.rpt
  set ::env(HELD_ROUTE_ARGS) $route_args
  if {![info exists ::env(HELD_MARGIN_UM)]} { set ::env(HELD_MARGIN_UM) 0.5 }
  if {![info exists ::env(HELD_ITERATIONS)]} { set ::env(HELD_ITERATIONS) 8 }
  file delete $work/routed.def $work/copy.txt
  if {[catch {exec openroad -exit -no_init -no_splash -threads $::env(NUM_CORES) \
                -log $work/scratch.log eco/held_scratch.tcl >@ stdout 2>@ stderr} message]} {
    utl::error FLW 937 "ECO route: the held session failed ($message); see $work/scratch.log."
  }
  if {![file exists $work/routed.def] || ![file exists $work/copy.txt]} {
    utl::error FLW 933 "ECO route: the held session wrote no routed DEF; see $work/scratch.log."
  }
  set copy [dict create]
  set channel [open $work/copy.txt]
  while {[gets $channel name] >= 0} { dict set copy $name 1 }
  close $channel
  set copied [eco_def_wires $work/routed.def $copy]
  if {$copied != [dict size $copy]} {
    utl::error FLW 934 "ECO route: [dict size $copy] nets to copy back, $copied found in $work/routed.def."
  }
  set violations 0
  if {[file exists $work/drc.rpt]} {
    set channel [open $work/drc.rpt]
    set violations [regexp -all -line {^violation type:} [read $channel]]
    close $channel
  }
  utl::info FLW 932 "ECO route: $copied nets copied back ([expr {$copied - [llength $routed]}] of them free beside the routed cells); the router left $violations violations."
  return $violations
}

# The wires of the named nets in a DEF, into this database: each NEW or ROUTED path starts a path
# on its layer, each point is added (a star repeats the previous coordinate, a third number is
# the extension), a via name adds that via and a RECT a patch at the last point.
proc eco_def_wires {def_file names} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set channel [open $def_file]
  set in_nets 0
  set net ""
  set count 0
  while {[gets $channel line] >= 0} {
    if {!$in_nets} {
      if {[regexp {^NETS } $line]} { set in_nets 1 }
      continue
    }
    if {[regexp {^END NETS} $line]} break
    if {[regexp {^\s*- (\S+)} $line -> name]} {
      set net ""
      if {[dict exists $names $name]} {
        set net [$block findNet $name]
        if {$net eq "NULL"} { error "$def_file: net $name is not in the database" }
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        set encoder ""
        set wiring 0
        incr count
      }
      continue
    }
    if {$net eq ""} continue
    set tokens [regexp -all -inline {\S+} $line]
    set i 0
    set n [llength $tokens]
    while {$i < $n} {
      set token [lindex $tokens $i]
      if {$token in {ROUTED NEW}} {
        if {$encoder eq ""} {
          set encoder [odb::new_dbWireEncoder]
          $encoder begin [odb::dbWire_create $net]
        }
        set layer [$tech findLayer [lindex $tokens [incr i]]]
        $encoder newPath $layer ROUTED
        set wiring 1
        incr i
      } elseif {$token eq "("} {
        set close [lsearch -start $i $tokens ")"]
        set values [lrange $tokens $i+1 $close-1]
        if {$close < 0} { error "$def_file: a parenthesis of [$net getName] is not closed on its line" }
        if {!$wiring} {
        } elseif {[lindex $tokens $i-1] eq "RECT"} {
          $encoder addRect {*}$values
        } else {
          lassign $values x y ext
          if {$x ne "*"} { set px $x }
          if {$y ne "*"} { set py $y }
          if {$ext eq ""} {
            $encoder addPoint $px $py
          } else {
            $encoder addPoint $px $py $ext
          }
        }
        set i [expr {$close + 1}]
      } elseif {$token eq "RECT"} {
        incr i
      } elseif {$token eq ";"} {
        if {$encoder ne ""} {
          $encoder end
          odb::delete_dbWireEncoder $encoder
          set encoder ""
        }
        set net ""
        break
      } elseif {$wiring && $token ne "+"} {
        set via [$tech findVia $token]
        if {$via ne "NULL"} {
          $encoder addTechVia $via
        } else {
          set via [$block findVia $token]
          if {$via eq "NULL"} { error "$def_file: $token in the wiring of [$net getName] is no via" }
          $encoder addVia $via
        }
        incr i
      } else {
        if {$wiring} { error "$def_file: $token in the wiring of [$net getName] cannot be read" }
        incr i
      }
    }
  }
  close $channel
  return $count
}

# END OF AN INCREMENTAL GLOBAL ROUTE
# global_route -end_incremental routes the changed nets again, and may rip up and route again the
# global routes of nets nearby, whose detailed wires it then destroys: 191 nets beside the 250 that
# the patch changed, SRAM input nets among them, in the first trial of the held route. A copy of
# every wire is therefore made before that step, and a net that lost its wire in it gets the copy
# back, so that only the nets whose wires the ECO removed itself are left without one. (Taking the
# wires off their nets for the step instead made the global router place every cell again and stop
# on congestion, GRT-0232.)
proc eco_global_route_end {} {
  set block [ord::get_db_block]
  set copies {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set copy [odb::dbWire_create $block]
    $copy append $wire
    lappend copies $net $copy
  }
  global_route -end_incremental
  set restored 0
  foreach {net copy} $copies {
    if {[$net getWire] eq "NULL"} {
      $copy attach $net
      incr restored
    } else {
      odb::dbWire_destroy $copy
    }
  }
  utl::info FLW 935 "ECO: global routing removed the wires of $restored nets that the ECO did not change; their wires are put back."
}
