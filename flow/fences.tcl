# Pass-through fences: stage 1 within the fence width of the west edge and
# stage 2 of the east edge
#
# Built after global placement, in place of the blockages that kept the fence
# areas clear. Each fence holds the stage cells placed there and the buffers
# that placement added at the pins, for detailed placement to legalize.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set fence_width [expr {round($::env(ICB_FENCE_WIDTH) * $dbu)}]
set band_low [expr {[$core yMin] + round($::env(ICB_LOWER_BAND) * $dbu)}]
set band_high [expr {[$core yMax] - round($::env(ICB_UPPER_BAND) * $dbu)}]

foreach side {west east} pattern {pt_in* pt_out*} x_low [list [$core xMin] [expr {[$core xMax] - $fence_width}]] {
  set x_high [expr {$x_low + $fence_width}]
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] == $x_low && [$box xMax] == $x_high && [$box yMin] == $band_low && [$box yMax] == $band_high} {
      odb::dbBlockage_destroy $blockage
    }
  }

  set name pass_through_$side
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $x_low $band_low $x_high $band_high
  set group [odb::dbGroup_create $region $name]

  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP" || [$inst getPlacementStatus] ne "FIRM"} continue
    if {[$box xMin] >= $x_low && [$box xMax] <= $x_high && [$box yMin] >= $band_low && [$box yMax] <= $band_high} {
      $group addInst $inst
    }
  }
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]]} continue
    foreach iterm [[$bterm getNet] getITerms] {
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]] && [$inst getGroup] eq "NULL"} {
        $group addInst $inst
      }
    }
  }
  utl::info FLW 932 "Fence $name: [llength [$group getInsts]] cells"
}
