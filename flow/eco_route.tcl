# Detailed routing of an ECO. DRT-1231 (a pin with no access point) can stop
# the router on nets that the ECO did not touch. Their wires are removed as
# well and the router runs again, twice at most.
proc eco_detailed_route {args} {
  set block [ord::get_db_block]
  for {set attempt 1} {1} {incr attempt} {
    if {![catch { detailed_route {*}$args } message]} {
      break
    }
    if {$attempt >= 3 || ![string match *DRT-1231* $message]} {
      error $message
    }
    set nets {}
    foreach {match pin_name} [regexp -all -inline {[Pp]in (\S+)} $message] {
      set iterm [$block findITerm [string trim $pin_name "."]]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
    foreach {match net_name} [regexp -all -inline {net (\S+)} $message] {
      set net [$block findNet [string trim $net_name "."]]
      if {$net ne "NULL"} {
        lappend nets $net
      }
    }
    if {![llength $nets]} {
      error $message
    }
    foreach net $nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    utl::warn FLW 992 "DRT-1231 on [llength $nets] nets; their wires are removed and routing runs again"
  }
}
