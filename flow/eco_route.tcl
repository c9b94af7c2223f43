# Procedures that revision A's ECO (flow/eco.tcl, flow/eco_detail.tcl) and
# revision B's detailed route (flow/eco_revb_route.tcl) share.

# Parasitics and constraints of an ECO
# Sign-off's extraction is read again after the constraints, because a
# set_load after read_spef is timed wrongly until the file is read again. The
# kit has one extraction rule set, so SS.spef and FF.spef hold the same
# extraction, and each is still read for its own corner. The flow's SDC
# leaves scan_en and test_mode free and gives scan_en the shift SDC's budget,
# so one repair covers the functional and shift modes. Port budgets count from the mean clock arrival, which is
# measured again on the extracted wires.
proc eco_read_extracted {} {
  foreach {corner name} {slow SS fast FF} {
    read_spef -corner $corner [file join $::env(ICB_PARASITICS) $name.spef]
  }
}

proc eco_read_timing {} {
  uplevel #0 { source $::env(LAYER_PARASITICS_FILE) }
  eco_read_extracted
  set ::clock_tree_built 1
  uplevel #0 { source $::env(ICB_SDC) }
  set_propagated_clock [all_clocks]
  eco_read_extracted
}

proc report_slack {label} {
  puts [format "eco: %-7s setup WNS %7.1f ps TNS %9.1f ps (slow), hold WNS %7.1f ps TNS %9.1f ps (fast)" $label \
    [worst_slack -corner slow -max] [total_negative_slack -corner slow -max] \
    [worst_slack -corner fast -min] [total_negative_slack -corner fast -min]]
}

# Detailed routing of an ECO
# DRT-1231 (a pin with no access point) can stop the router on nets that the
# ECO did not touch. The wires of the nets on the pins that it names are then
# removed as well and the route starts again from the same database, in a new
# process: a second detailed_route in the same process kept the first one's
# partial routes and their 171 markers through 64 iterations (release run at
# d6500e3). The Tcl error of detailed_route carries only the message's code,
# so the router's log is copied into a string while it runs
# (utl::teeStringBegin) and the pins are read from its DRT-1231 lines.
#
# nets_file lists, a name a line, the nets that earlier attempts found;
# eco_remove_found_nets removes their wires before the route. On DRT-1231 the
# nets found are added to the file and eco_detailed_route stops the process
# with FLW-992; the Makefile runs the route again while the file grows.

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

# Removes the wires of the nets in nets_file, before any rule is taken off
# the nets that keep their wires
proc eco_remove_found_nets {nets_file} {
  if {![file exists $nets_file]} {
    return
  }
  set block [ord::get_db_block]
  set removed 0
  set channel [open $nets_file]
  foreach name [split [string trim [read $channel]] \n] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 989 "eco_route: net $name of $nets_file is not in the design"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr removed
    }
  }
  close $channel
  utl::info FLW 988 "ECO: wires of $removed nets removed after DRT-1231 in an earlier attempt"
}

proc eco_detailed_route {nets_file args} {
  set block [ord::get_db_block]
  utl::teeStringBegin
  set failed [catch { detailed_route {*}$args } message]
  set text [utl::teeStringEnd]
  if {!$failed} {
    return
  }
  if {![string match *DRT-1231* $message]} {
    error $message
  }
  set nets [drt1231_nets $block $text]
  if {![llength $nets]} {
    error "eco_route: DRT-1231 named no pin with a net"
  }
  set channel [open $nets_file a]
  foreach net $nets {
    puts $channel [$net getName]
  }
  close $channel
  utl::error FLW 992 "DRT-1231 on [llength $nets] nets ([join [lmap net $nets {$net getName}] {, }]),\
    added to $nets_file; the route is to run again from its start database"
}
