# Constraints: every name in the SDC matches, and no endpoint is unconstrained
#
# Sourced in the flow after global placement with the flow's SDC, and run on
# its own for each mode's SDC (ICB_CHECK_SDC, on ICB_DATABASE).

if {[info exists ::env(ICB_DATABASE)]} {
  source $::env(SCRIPTS_DIR)/util.tcl
  source $::env(PLATFORM_TCL)
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $::env(ICB_DATABASE)
  source $::env(LAYER_PARASITICS_FILE)
}

utl::redirectStringBegin
read_sdc $::env(ICB_CHECK_SDC)
set messages [utl::redirectStringEnd]
puts -nonewline $messages
set unmatched [regexp -all -inline -line {^\[WARNING STA-\d+\] .* not found\.$} $messages]
if {[llength $unmatched]} {
  utl::error FLW 980 "[file tail $::env(ICB_CHECK_SDC)] names objects that do not exist"
}

utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints
set messages [utl::redirectStringEnd]
set count 0
set listed {}
set pins {}
if {[regexp {There (are|is) (\d+) unconstrained endpoint[^\n]*\n(.*)} $messages -> verb count names]} {
  foreach line [split $names "\n"] {
    if {![regexp {^\s+(\S+)\s*$} $line -> name]} break
    lappend listed $name
    lappend pins [sta::find_pin $name]
  }
}

# check_setup also lists an endpoint that no clocked path reaches but a
# set_max_delay bounds, such as u_ring_node.core_rst_q in shift mode, where
# test_mode passes the reset pin straight to its D. Such an endpoint counts as
# constrained. A name that cannot be found again stays unconstrained.
set bounded {}
set found [lsearch -all -inline -not -exact $pins NULL]
if {[llength $found]} {
  foreach end [find_timing_paths -to $found -path_delay max -group_path_count [llength $found]] {
    if {[$end is_path_delay]} {
      dict set bounded [[$end path] pin] 1
    }
  }
}
set unconstrained {}
foreach name $listed pin $pins {
  if {![dict exists $bounded $pin]} {
    lappend unconstrained $name
  }
}

if {[dict size $bounded]} {
  utl::info FLW 984 "Endpoints bounded by set_max_delay alone: [dict size $bounded]"
}
set left [expr {$count - [dict size $bounded]}]
if {$left > 0} {
  puts [join [lrange $unconstrained 0 9] "\n"]
  utl::error FLW 981 "$left unconstrained endpoints under [file tail $::env(ICB_CHECK_SDC)]"
}
utl::info FLW 982 "[file tail $::env(ICB_CHECK_SDC)]: every name matches, every endpoint is constrained"
