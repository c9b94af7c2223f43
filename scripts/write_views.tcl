# Hand-off views of the final database, one corner or one mode per session:
#   ICB_VIEW=lib  Liberty and SPEF of the functional mode at the corner that CORNERS names
#   ICB_VIEW=sdc  SDC of the mode ICB_MODE, with port budgets resolved on the built tree
#   ICB_VIEW=timing  setup and hold report of the mode ICB_MODE at the corner that
#                    CORNERS names, on the SPEF that the lib view wrote
#   ICB_VIEW=lef  abstract LEF
# Run through the flow's environment by 'make views'.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ICB_DATABASE)

set views $::env(ICB_VIEWS)
set view $::env(ICB_VIEW)

if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $views/icb.lef
  exit
}

# Timing report of one mode at one corner
if {$view eq "timing"} {
  set corner $::env(CORNERS)
  set mode $::env(ICB_MODE)
  set spef $views/icb_$corner.spef
  read_spef $spef
  set ::clock_tree_built 1
  source flow/sdc/icb_$mode.sdc
  read_spef $spef
  set report $views/timing/${mode}_$corner.rpt
  set channel [open $report w]
  puts $channel "# icb, mode $mode, corner $corner, parasitics [file tail $spef] (written by scripts/write_views.tcl)"
  puts $channel [format "setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
  close $channel
  report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 >> $report
  report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  exit
}

# Parasitics: one set of extraction rules serves every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef [file join [pwd] build/views_$view.spef]
if {$view eq "lib"} {
  # With several corners loaded, a timing model takes the slow corner's
  # delays at the fast one too, so each corner gets a session of its own.
  if {[llength $::env(CORNERS)] != 1} {
    error "write_views.tcl: CORNERS must name one corner, not '$::env(CORNERS)'"
  }
  set corner $::env(CORNERS)
  set spef $views/icb_$corner.spef
}
write_spef $spef
read_spef $spef

# The model would add the port driver's delay to every arc, clocks
# included, so the Liberty is written without set_driving_cell.
if {$view eq "lib"} {
  rename set_driving_cell set_driving_cell_kept
  proc set_driving_cell {args} {}
  set mode func
} else {
  set mode $::env(ICB_MODE)
}
set ::clock_tree_built 1
source flow/sdc/icb_$mode.sdc

# The SDC's loads are timed only once the parasitics are read again.
read_spef $spef

if {$view eq "sdc"} {
  write_sdc -no_timestamp $views/icb_$mode.sdc
  file delete $spef
  exit
}

# Clock source latency belongs to the top, not to the model.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name icb_$corner -cell_name icb $views/icb_$corner.lib
