# Revision B: threshold-voltage swap on the routed database, timed on
# sign-off's parasitics. Cells of the ASAP7 library share one layout across
# their threshold flavours (same size, same pins), so swapping a cell from
# RVT or LVT to SLVT keeps every wire and needs only a new GDS; no cell
# moves and nothing is rerouted. Run through the flow's environment
# (make revb-vt).
#
# Why: revision B's layout of run 00e972f met setup by +28.3 ps on its
# global routes and missed it by 31.6 ps on sign-off's extraction, at
# u_ring_node.access_addr[1] to u_regs.access_rdata[19] (12 endpoints, all
# behind a string of six BUFx2 buffers of the read-data multiplexer that
# synthesis built, whose routed wires came out far longer than estimated).

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ICB_DATABASE)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set db [ord::get_db]

source $::env(LAYER_PARASITICS_FILE)
proc read_extracted {} {
  foreach {corner name} {slow SS fast FF} {
    read_spef -corner $corner [file join $::env(ICB_PARASITICS) $name.spef]
  }
}
read_extracted
set ::clock_tree_built 1
source $::env(ICB_SDC)
set_propagated_clock [all_clocks]
read_extracted

proc report_slack {label} {
  puts [format "eco_revb_vt: %-7s setup WNS %7.1f ps TNS %9.1f ps (slow), hold WNS %7.1f ps TNS %9.1f ps (fast)" \
    $label [worst_slack -corner slow -max] [total_negative_slack -corner slow -max] \
    [worst_slack -corner fast -min] [total_negative_slack -corner fast -min]]
}
report_slack before
report_checks -path_delay max -corner slow -group_path_count 3 -digits 1
set hold_before [worst_slack -corner fast -min]

# Setup target on sign-off's own parasitics: a 10 ps margin, since this
# timer read the flow's SDC and sign-off reads each mode's.
set margin 10.0
set swapped [dict create]
for {set round 1} {$round <= 10} {incr round} {
  set paths [find_timing_paths -path_delay max -corner slow -group_path_count 500 -endpoint_path_count 1 \
    -slack_max $margin]
  if {[llength $paths] == 0} {
    break
  }
  set changed 0
  foreach path $paths {
    foreach point [get_property $path points] {
      # A port on the path has no instance pin (sta_to_db_pin gives NULL)
      set db_pin [sta::sta_to_db_pin [get_property $point pin]]
      if {$db_pin eq "NULL"} continue
      set inst [$db_pin getInst]
      if {$inst eq "NULL" || [dict exists $swapped [$inst getName]]} continue
      set master [$inst getMaster]
      # Combinational cells of the data path only: flops, clock gates and
      # the clock tree keep their threshold, so hold and the tree stay as
      # signed off for revision A.
      if {[$master isSequential] || [string match ICG* [$master getName]]} continue
      # Cells that drive a clock net keep their threshold; an output
      # without a net (one of a full adder's two, say) drives nothing.
      set drives_clock 0
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
          set drives_clock 1
        }
      }
      if {$drives_clock} continue
      if {![regexp {^(.*)_ASAP7_75t_(R|L)$} [$master getName] -> base flavour]} continue
      set faster [$db findMaster ${base}_ASAP7_75t_SL]
      if {$faster eq "NULL" || [$faster getWidth] != [$master getWidth] || [$faster getHeight] != [$master getHeight]} continue
      $inst swapMaster $faster
      dict set swapped [$inst getName] [list [$master getName] [$faster getName]]
      incr changed
    }
  }
  read_extracted
  report_slack "round$round"
  if {$changed == 0} {
    break
  }
}
utl::info FLW 960 "Threshold swap: [dict size $swapped] cells to SLVT"
dict for {name change} $swapped {
  puts "eco_revb_vt: swapped $name [lindex $change 0] -> [lindex $change 1]"
}
report_slack after
report_checks -path_delay max -corner slow -group_path_count 3 -digits 1
report_checks -path_delay min -corner fast -group_path_count 3 -digits 1

if {[worst_slack -corner slow -max] < 0} {
  utl::error FLW 961 "Setup still missed after the threshold swap"
}
if {[worst_slack -corner fast -min] < min($hold_before, 0.0)} {
  utl::error FLW 962 "The threshold swap broke hold"
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(ICB_ROUTED_SDC) $::env(RESULTS_DIR)/6_1_fill.sdc
