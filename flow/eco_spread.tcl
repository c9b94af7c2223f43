# Spreading of an ECO's new cells before legalization
#
# The detailed placer puts each new cell on the nearest free site, so a patch
# of thousands of cells fills the free sites around its old logic completely
# (bins of 10 um at 95 to 101% cell area for revision B). Each new cell that
# finds its bin over the target density moves to the centre of the nearest
# bin with room. Macros, blockages and fences count as full, and the cells
# that stay where they are count against their bins.
proc spread_cells {insts target bin_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set bin [expr {round($bin_um * $dbu)}]
  set columns [expr {int(ceil(double([$core dx]) / $bin))}]
  set rows [expr {int(ceil(double([$core dy]) / $bin))}]
  set moving [dict create]
  foreach inst $insts {
    dict set moving $inst 1
  }

  # Room in each bin
  set room [dict create]
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      set x0 [expr {[$core xMin] + $column * $bin}]
      set y0 [expr {[$core yMin] + $row * $bin}]
      set x1 [expr {min($x0 + $bin, [$core xMax])}]
      set y1 [expr {min($y0 + $bin, [$core yMax])}]
      dict set room $column,$row [expr {$target * double($x1 - $x0) * ($y1 - $y0)}]
    }
  }
  proc overlap {box x0 y0 x1 y1} {
    set dx [expr {min([$box xMax], $x1) - max([$box xMin], $x0)}]
    set dy [expr {min([$box yMax], $y1) - max([$box yMin], $y0)}]
    expr {$dx > 0 && $dy > 0 ? double($dx) * $dy : 0.0}
  }
  set full {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend full [$inst getBBox]
    }
  }
  foreach blockage [$block getBlockages] {
    lappend full [$blockage getBBox]
  }
  foreach region [$block getRegions] {
    lappend full {*}[$region getBoundaries]
  }
  foreach box $full {
    set c0 [expr {max(0, ([$box xMin] - [$core xMin]) / $bin)}]
    set c1 [expr {min($columns - 1, ([$box xMax] - [$core xMin]) / $bin)}]
    set r0 [expr {max(0, ([$box yMin] - [$core yMin]) / $bin)}]
    set r1 [expr {min($rows - 1, ([$box yMax] - [$core yMin]) / $bin)}]
    for {set column $c0} {$column <= $c1} {incr column} {
      for {set row $r0} {$row <= $r1} {incr row} {
        set x0 [expr {[$core xMin] + $column * $bin}]
        set y0 [expr {[$core yMin] + $row * $bin}]
        dict set room $column,$row [expr {[dict get $room $column,$row]
          - [overlap $box $x0 $y0 [expr {$x0 + $bin}] [expr {$y0 + $bin}]]}]
      }
    }
  }
  proc bin_of {inst core bin columns rows} {
    set box [$inst getBBox]
    set column [expr {min($columns - 1, max(0, (([$box xMin] + [$box xMax]) / 2 - [$core xMin]) / $bin))}]
    set row [expr {min($rows - 1, max(0, (([$box yMin] + [$box yMax]) / 2 - [$core yMin]) / $bin))}]
    list $column $row
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [dict exists $moving $inst] || [$inst getPlacementStatus] eq "NONE"} continue
    set box [$inst getBBox]
    lassign [bin_of $inst $core $bin $columns $rows] column row
    dict set room $column,$row [expr {[dict get $room $column,$row] - double([$box getDX]) * [$box getDY]}]
  }

  # New cells, in name order so that the result repeats
  set moved 0
  foreach inst [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $insts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    lassign [bin_of $inst $core $bin $columns $rows] home_column home_row
    set found {}
    for {set ring 0} {$ring < max($columns, $rows) && $found eq ""} {incr ring} {
      set best {}
      for {set column [expr {$home_column - $ring}]} {$column <= $home_column + $ring} {incr column} {
        for {set row [expr {$home_row - $ring}]} {$row <= $home_row + $ring} {incr row} {
          if {max(abs($column - $home_column), abs($row - $home_row)) != $ring} continue
          if {![dict exists $room $column,$row] || [dict get $room $column,$row] < $area} continue
          set distance [expr {hypot($column - $home_column, $row - $home_row)}]
          if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $column $row]
          }
        }
      }
      if {$best ne ""} {
        set found [lrange $best 1 2]
      }
    }
    if {$found eq ""} continue
    lassign $found column row
    dict set room $column,$row [expr {[dict get $room $column,$row] - $area}]
    if {$column != $home_column || $row != $home_row} {
      set x [expr {[$core xMin] + $column * $bin + $bin / 2 - [$master getWidth] / 2}]
      set y [expr {[$core yMin] + $row * $bin + $bin / 2 - [$master getHeight] / 2}]
      $inst setLocation $x $y
      incr moved
    }
  }
  utl::info FLW 949 "Spread: $moved of [llength $insts] new cells moved to bins under [expr {round($target * 100)}]%"
}
