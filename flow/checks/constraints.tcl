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
check_setup -unconstrained_endpoints
set messages [utl::redirectStringEnd]
puts -nonewline $messages
if {[regexp {There (are|is) (\d+) unconstrained endpoint} $messages -> verb count]} {
  report_checks -unconstrained -group_path_count 10 -format end
  utl::error FLW 981 "$count unconstrained endpoints under [file tail $::env(ICB_CHECK_SDC)]"
}
utl::info FLW 982 "[file tail $::env(ICB_CHECK_SDC)]: every name matches, every endpoint is constrained"
