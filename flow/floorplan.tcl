# After floorplan: scan flops and the outline's utilization

source $::env(ICB_FLOW_DIR)/scan_replace.tcl

# The outline is sized for ICB_SIZED_CELL_AREA of scan netlist cells, and the
# utilization counts those cells and the macros over the core.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
utl::info FLW 910 [format "Core %.2f x %.2f um, sized for %s um2 of cells" \
  [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}] $::env(ICB_SIZED_CELL_AREA)]
utl::info FLW 911 [format "Scan netlist: %d cells, %.0f um2, macros %.0f um2, utilization %.1f%%" \
  [llength [$block getInsts]] $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
