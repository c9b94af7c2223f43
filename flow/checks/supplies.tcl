# Supplies: every supply pin on its net, and each net one connected grid
#
# Standard cells are not legalized yet when this runs, so the grid check
# leaves their rail contacts to the final report.

global_connect

set unconnected {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $unconnected]} {
  utl::error FLW 960 "[llength $unconnected] supply pins unconnected: [lrange $unconnected 0 9]"
}

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
utl::info FLW 961 "Supply pins connected and grids whole"
