# DETAILED ROUTING OF THE ECO
# The router can stop with DRT-1231 (a pin without an access point) on a net that the ECO did not
# touch, whose wires it rips up near the changed ones: on route-3's database, on the RESET_B pin of
# act_store/row_step[26], whose cell neither moved nor changed, both in the base revision's repair
# round and in this ECO. The pins named in such errors lose their nets' wires, so that the router
# routes those nets whole from their guides, and the route is tried again, at most three times.
# Any other error stops the stage. The base revision's repair round (flow/eco.tcl) does the same.
proc eco_detailed_route {route_args} {
  set block [ord::get_db_block]
  for {set attempt 1} {$attempt <= 3} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$route_args} message]
    set text [utl::teeStringEnd]
    if {!$failed} { return }
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
    if {![llength $pins] || $attempt == 3} {
      utl::error FLW 945 "ECO: detailed routing failed ($message) in attempt $attempt."
    }
    foreach {match pin} $pins {
      # The name is the database's own, with its escapes.
      set iterm [$block findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        utl::error FLW 946 "ECO: DRT-1231 names $pin, which is no connected instance pin."
      }
      set net [$iterm getNet]
      set wire [$net getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
      utl::warn FLW 947 "ECO: DRT-1231 on $pin in attempt $attempt; the wires of [$net getName] are removed and the route is tried again."
    }
  }
}
