# Constraints: every name in the SDC matches, and no endpoint is unconstrained
#
# Sourced in the flow after global placement with the flow's SDC, and run on
# its own for each mode's SDC (ICB_CHECK_SDC, on ICB_DATABASE). In shift mode
# OpenSTA passes no clock edge through a clock gate whose SE is held at 1, so
# the registers behind the gates come out unconstrained there. That mode sets
# ICB_CHECK_ENDPOINTS to 0 and leaves its endpoints to sign-off's early run.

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

# The script also runs at top level, where a return would end openroad with
# an error, so the endpoint check sits in the else branch
if {[info exists ::env(ICB_CHECK_ENDPOINTS)] && !$::env(ICB_CHECK_ENDPOINTS)} {
  utl::info FLW 983 "[file tail $::env(ICB_CHECK_SDC)]: every name matches, endpoints not checked"
} else {
  utl::redirectStringBegin
  check_setup -verbose -unconstrained_endpoints
  set messages [utl::redirectStringEnd]
  if {[regexp {There (are|is) (\d+) unconstrained endpoint} $messages -> verb count]} {
    puts [join [lrange [split $messages "\n"] 0 10] "\n"]
    utl::error FLW 981 "$count unconstrained endpoints under [file tail $::env(ICB_CHECK_SDC)]"
  }
  utl::info FLW 982 "[file tail $::env(ICB_CHECK_SDC)]: every name matches, every endpoint is constrained"
}
