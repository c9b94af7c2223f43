# Macro legality: placed and fixed, inside the core, on the manufacturing
# grid with their M4 pins on M4 tracks, and clear of each other

set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
lassign [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridPatternY 0] track_origin track_count track_step
set macros [lmap inst [$block getInsts] { if {![[$inst getMaster] isBlock]} continue; set inst }]
set faults {}

foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
    lappend faults "$name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "$name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend faults "$name is off the manufacturing grid at $x $y"
  }
  set height [[$inst getMaster] getHeight]
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    set pin [$mterm getBBox]
    set centre [expr {([$pin yMin] + [$pin yMax]) / 2}]
    if {[$inst getOrient] in {MX R180}} {
      set centre [expr {$height - $centre}]
    }
    if {([$box yMin] + $centre - $track_origin) % $track_step} {
      lappend faults "$name has pin [$mterm getName] off the M4 tracks"
      break
    }
  }
}

foreach first $macros {
  set a [$first getBBox]
  foreach second $macros {
    if {[$second getName] <= [$first getName]} continue
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend faults "[$first getName] overlaps [$second getName]"
    }
  }
}

foreach fault $faults {
  utl::warn FLW 950 $fault
}
if {[llength $faults]} {
  utl::error FLW 951 "[llength $faults] faults in the macro placement"
}
utl::info FLW 952 "[llength $macros] macros legal"
