# Pass-through stages placed by script next to their pins, after the taps
#
# Each bit's cells (its flop and any inverter between flop and pin) go on the
# free row nearest its pin, from the outer edge of its fence inward, and stay
# fixed. Global placement diverged (GPL-0307) when it had to place these few
# hundred cells in fences of 8% density, and with fixed cells alone in a fence
# it failed at once (GPL-0304). So the fence areas are blocked during global
# placement, and the fences themselves come after it (fences.tcl).

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set fence_width [expr {round($::env(ICB_FENCE_WIDTH) * $dbu)}]
set band_low [expr {[$core yMin] + round($::env(ICB_LOWER_BAND) * $dbu)}]
set band_high [expr {[$core yMax] - round($::env(ICB_UPPER_BAND) * $dbu)}]

proc is_flop {inst} {
  expr {[$inst findITerm CLK] ne "NULL"}
}

# Cells from a pass-through pin up to and including its flop, pin side first
proc stage_cells {bterm} {
  set cells {}
  set net [$bterm getNet]
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  while {$net ne "NULL"} {
    if {$input} {
      set inst [lindex [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; $iterm getInst }] 0]
    } else {
      set inst [[$net getFirstOutput] getInst]
    }
    lappend cells $inst
    if {[is_flop $inst]} {
      return $cells
    }
    set net [[expr {$input ? [$inst getFirstOutput] : [$inst getFirstInput]}] getNet]
  }
  utl::error FLW 935 "[$bterm getName] reaches no flop"
}

foreach side {west east} pattern {pt_in* pt_out*} x_low [list [$core xMin] [expr {[$core xMax] - $fence_width}]] {
  set fence_low $x_low
  set fence_high [expr {$x_low + $fence_width}]

  # Free stretches of each row inside the fence, between the taps
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $band_low || [$box yMax] > $band_high} continue
    dict set rows [$box yMin] [list $row $fence_low $fence_high {}]
  }
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE"} continue
    set box [$inst getBBox]
    if {[$box xMax] <= $fence_low || [$box xMin] >= $fence_high} continue
    if {[dict exists $rows [$box yMin]]} {
      set entry [dict get $rows [$box yMin]]
      lset entry 3 [concat [lindex $entry 3] [list [list [$box xMin] [$box xMax]]]]
      dict set rows [$box yMin] $entry
    }
  }

  # Bits in pin order, each on the nearest row with room, outer edge first
  set fill {}
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]]} continue
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set cells [stage_cells $bterm]
    set width [tcl::mathop::+ {*}[lmap inst $cells { [$inst getMaster] getWidth }]]
    set order [lsort -integer -command [list apply {{target a b} {
      expr {abs($a - $target) - abs($b - $target)}
    }} [expr {$pin_y - 135}]] [dict keys $rows]]
    set placed 0
    foreach y $order {
      lassign [dict get $rows $y] row low high taken
      set site [[$row getSite] getWidth]
      set row_x [lindex [$row getOrigin] 0]
      set used [expr {[dict exists $fill $y] ? [dict get $fill $y] : 0}]
      # Cells run from the outer edge inward, skipping the taps.
      set start [expr {$side eq "west" ? $low + $used : $high - $used - $width}]
      set taken [lsort -integer -index 0 $taken]
      if {$side eq "east"} {
        set taken [lreverse $taken]
      }
      foreach stretch $taken {
        lassign $stretch tap_low tap_high
        if {$start < $tap_high && $start + $width > $tap_low} {
          set start [expr {$side eq "west" ? $tap_high : $tap_low - $width}]
        }
      }
      if {$side eq "west"} {
        set start [expr {$row_x + (($start - $row_x + $site - 1) / $site) * $site}]
      } else {
        set start [expr {$row_x + (($start - $row_x) / $site) * $site}]
      }
      if {$start < $low || $start + $width > $high} continue
      set x [expr {$side eq "west" ? $start : $start + $width}]
      foreach inst $cells {
        set cell_width [[$inst getMaster] getWidth]
        if {$side eq "east"} {
          set x [expr {$x - $cell_width}]
        }
        $inst setOrient [$row getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        if {$side eq "west"} {
          set x [expr {$x + $cell_width}]
        }
      }
      # One site of space per bit for the port buffer that placement adds
      set edge [expr {$side eq "west" ? $start + $width - $low : $high - $start}]
      dict set fill $y [expr {$edge + 2 * $site}]
      set placed 1
      break
    }
    if {!$placed} {
      utl::error FLW 936 "No room in the $side fence for [$bterm getName]"
    }
  }
  odb::dbBlockage_create $block $fence_low $band_low $fence_high $band_high
  utl::info FLW 937 "Pass-through $side: [dict size $fill] rows used, fence area blocked"
}
