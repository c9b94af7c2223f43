# Detailed routing of an ECO. DRT-1231 (a pin with no access point) can stop
# the router on nets that the ECO did not touch. The wires of the nets on the
# pins that it names are removed as well and the router runs again, four
# times at most.
#
# The Tcl error of detailed_route carries only the message's code
# ("DRT-1231"); the pin's name is in the logged line. The router's log is
# therefore copied into a string while it runs (utl::teeStringBegin), and
# the pins are read from its DRT-1231 lines. Until run 69fb876 the names were
# looked for in the Tcl error, found nothing there, and the ECO stopped at
# its first DRT-1231.

# Nets on the pins named by the DRT-1231 lines of a router log
proc drt1231_nets {block text} {
  set nets {}
  foreach line [split $text \n] {
    if {![string match *DRT-1231* $line]} {
      continue
    }
    if {![regexp {[Pp]in (\S+) does not have access point} $line match pin_name]} {
      error "eco_route: no pin name in the line '$line'"
    }
    set iterm [$block findITerm $pin_name]
    if {$iterm eq "NULL"} {
      error "eco_route: pin $pin_name of a DRT-1231 line is not in the design"
    }
    set net [$iterm getNet]
    if {$net ne "NULL" && [lsearch -exact $nets $net] < 0} {
      lappend nets $net
    }
  }
  return $nets
}

proc eco_detailed_route {args} {
  set block [ord::get_db_block]
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch { detailed_route {*}$args } message]
    set text [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    if {$attempt >= 5 || ![string match *DRT-1231* $message]} {
      error $message
    }
    set nets [drt1231_nets $block $text]
    if {![llength $nets]} {
      error "eco_route: DRT-1231 named no pin with a net"
    }
    foreach net $nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    utl::warn FLW 992 "DRT-1231 on [llength $nets] nets ([join [lmap net $nets {$net getName}] {, }]);\
      their wires are removed and routing runs again (attempt [expr {$attempt + 1}])"
  }
}
