# Timing of a placed or routed database at each corner: worst and total
# slack, then the worst paths with the logic on them. Run through the flow's
# environment:
#   make report-timing   (ICB_DATABASE names the database)

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ICB_DATABASE)
read_sdc $::env(ICB_SDC)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

foreach name $::env(CORNERS) {
  puts [format "%-6s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps  TNS %8.1f ps" $name \
    [worst_slack -corner $name -max] [total_negative_slack -corner $name -max] \
    [worst_slack -corner $name -min] [total_negative_slack -corner $name -min]]
}

set count [expr {[info exists ::env(ICB_PATHS)] ? $::env(ICB_PATHS) : 20}]
puts "\nWorst $count setup paths at the slow corner, one per endpoint"
puts [format "%8s %6s %6s  %-50s %-50s %s" slack levels cells startpoint endpoint logic]
foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
  set pins [lreverse [[$path_end path] pins]]
  set cells {}
  foreach pin $pins {
    set inst [$pin instance]
    if {![$pin is_top_level_port] && [$pin is_driver]} {
      lappend cells [get_property [$inst cell] name]
    }
  }
  set logic [lrange $cells 1 end]
  set kinds {}
  foreach cell $logic {
    regsub {_ASAP7_75t_\w+$} $cell {} kind
    dict incr kinds $kind
  }
  set summary [join [lmap {kind number} [lsort -stride 2 -index 1 -integer -decreasing $kinds] { format "%s x%d" $kind $number }] ", "]
  puts [format "%8.1f %6d %6d  %-50s %-50s %s" [sta::time_sta_ui [$path_end slack]] [llength $logic] [llength $cells] \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]] $summary]
}

puts ""
report_checks -path_delay max -corner slow -group_path_count 3 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -corner fast -group_path_count 3 -digits 1
