# Pass-through fences: stage 1 at the west pins, stage 2 at the east pins
#
# Each fence holds its stage's flops and the buffers and inverters between
# them and the pins. Sourced again after global placement, to take in the
# port buffers that placement added.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set fence_width [expr {round($::env(ICB_FENCE_WIDTH) * $dbu)}]
set band_low [expr {[$core yMin] + round($::env(ICB_LOWER_BAND) * $dbu)}]
set band_high [expr {[$core yMax] - round($::env(ICB_UPPER_BAND) * $dbu)}]

proc is_flop {inst} {
  expr {[$inst findITerm CLK] ne "NULL"}
}

# Cells from a pass-through pin up to and including its flop
proc stage_cells {bterm} {
  set cells {}
  set net [$bterm getNet]
  while {$net ne "NULL"} {
    if {[$bterm getIoType] eq "INPUT"} {
      set sinks [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
      if {[llength $sinks] != 1} {
        utl::error FLW 930 "[$bterm getName] fans out to [llength $sinks] pins before its flop"
      }
      set inst [[lindex $sinks 0] getInst]
    } else {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set inst [$driver getInst]
    }
    lappend cells $inst
    if {[is_flop $inst]} {
      return $cells
    }
    set next [expr {[$bterm getIoType] eq "INPUT" ? [$inst getFirstOutput] : [$inst getFirstInput]}]
    set net [$next getNet]
  }
  utl::error FLW 931 "[$bterm getName] reaches no flop"
}

foreach {side pattern x_low} [list west pt_in* [$core xMin] east pt_out* [expr {[$core xMax] - $fence_width}]] {
  set name pass_through_$side
  set region [$block findRegion $name]
  if {$region eq "NULL"} {
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region $x_low $band_low [expr {$x_low + $fence_width}] $band_high
    odb::dbGroup_create $region $name
  }
  set group [$block findGroup $name]
  set added 0
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]]} continue
    foreach inst [stage_cells $bterm] {
      if {[$inst getGroup] eq "NULL"} {
        $group addInst $inst
        incr added
      }
    }
  }
  utl::info FLW 932 "Fence $name: $added cells added, [llength [$group getInsts]] in all"
}
