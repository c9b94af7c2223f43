# Worst setup and hold slack of every timed endpoint under one SDC
#
# Run on its own on ICB_DATABASE with ICB_CHECK_SDC. Writes ICB_SLACK_FILE, a
# line per endpoint and check: 'max' or 'min', the slack in ps, the pin. The
# flow's constraints are compared with each mode's from these files
# (flow/checks/flow_covers_modes.py).
#
# ICB_MODE_SLACK_FILES, when set, names the files of the modes. An endpoint of
# a mode that is no endpoint here gets the worst slack of the paths through
# it instead. Such an endpoint is where a mode's case analysis stops a
# set_max_delay path inside the logic (an internal path endpoint); without
# the constant the path goes on through the pin to a later endpoint.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ICB_DATABASE)
source $::env(LAYER_PARASITICS_FILE)
read_sdc $::env(ICB_CHECK_SDC)

# More paths than the design has endpoints, one path to each
set limit [expr {10 * [llength [get_pins -hierarchical *]] + [llength [all_outputs]] + 1}]
set out [open $::env(ICB_SLACK_FILE) w]
set ends {max {} min {}}
foreach side {max min} {
  set count 0
  foreach end [find_timing_paths -path_delay $side -group_path_count $limit -endpoint_path_count 1 \
                 -unique_paths_to_endpoint -sort_by_slack] {
    set pin [get_full_name [$end pin]]
    set slack [$end slack]
    if {![string is double -strict $slack]} {
      utl::error FLW 971 "endpoint_slack: slack '$slack' of $pin is no number"
    }
    puts $out [format "%s %.4f %s" $side [expr {$slack * 1e12}] $pin]
    dict set ends $side $pin 1
    incr count
  }
  if {$count == 0} {
    utl::error FLW 972 "endpoint_slack: no $side paths under [file tail $::env(ICB_CHECK_SDC)]"
  }
  utl::info FLW 973 "[file tail $::env(ICB_CHECK_SDC)]: $count endpoints with $side paths"
}

if {[info exists ::env(ICB_MODE_SLACK_FILES)]} {
  set wanted {}
  foreach name $::env(ICB_MODE_SLACK_FILES) {
    set in [open $name]
    foreach line [split [string trimright [read $in] \n] \n] {
      if {[llength $line] != 3} {
        utl::error FLW 974 "endpoint_slack: unparsed line '$line' in $name"
      }
      lassign $line side slack pin
      if {![dict exists $ends $side $pin]} {
        dict set wanted $side $pin 1
      }
    }
    close $in
  }
  set through 0
  set asked 0
  dict for {side pins} $wanted {
    foreach pin [dict keys $pins] {
      incr asked
      set found [sta::find_pin $pin]
      if {$found eq "NULL"} {
        utl::error FLW 975 "endpoint_slack: mode endpoint $pin is not in the design"
      }
      set paths [find_timing_paths -path_delay $side -through $found -group_path_count 1 -sort_by_slack]
      if {[llength $paths]} {
        puts $out [format "%s %.4f %s" $side [expr {[[lindex $paths 0] slack] * 1e12}] $pin]
        incr through
      }
    }
  }
  utl::info FLW 976 "[file tail $::env(ICB_CHECK_SDC)]: $asked endpoints of the modes are no endpoint here, $through of them are timed through"
}
close $out
