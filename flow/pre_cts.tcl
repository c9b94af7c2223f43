# Before the clock tree: take the SRAM clock pins off their nets
#
# The tree builder puts every macro clock pin on a separate macro tree, which
# clocks the SRAMs well ahead of the registers around them. We disconnect the
# pins here and hang each one on the register tree once it is built (see
# flow/post_cts.tcl), below the net that it had, so that a gated SRAM stays
# behind its gate.

set block [ord::get_db_block]
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[lsearch -exact {clk rclk wclk} $pin] < 0 || [$iterm getNet] eq "NULL"} {
      continue
    }
    lappend ::sram_clock_pins [list [$inst getName] $pin [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
utl::info FLW 980 "Took [llength $::sram_clock_pins] SRAM clock pins off their nets for the tree"
