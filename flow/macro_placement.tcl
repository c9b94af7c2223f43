# Macros by data flow, in the upper and lower bands
#
# Every macro stands upright in a column against the north or south core
# edge. Its pins are on one long side (west in R0, east in MY), and each is
# turned so that they face a channel of its own unit's logic.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_west [expr {double([$core xMin]) / $dbu}]
set core_east [expr {double([$core xMax]) / $dbu}]

# Macros of one unit, found by master and instance name, in name order
proc unit_macros {master_name patterns count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend found $inst
        break
      }
    }
  }
  if {[llength $found] != $count} {
    utl::error FLW 940 "Expected $count $master_name in $patterns, found [llength $found]"
  }
  return [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $found]
}

# Lays out a row west to east from x (um). Each item is a gap in um, a list
# {side macros orientations} of macros side by side, or a list {stack macros
# orientation ?gap?} of macros stacked from the core edge inward, gap um
# apart (0 if not given).
proc place_row {band x items} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set core [[ord::get_db_block] getCoreArea]
  foreach item $items {
    if {[llength $item] == 1} {
      set x [expr {$x + $item}]
      continue
    }
    lassign $item kind macros orients stack_gap
    if {$stack_gap eq ""} {
      set stack_gap 0.0
    }
    set offset 0.0
    set right $x
    foreach inst $macros {
      if {$kind eq "stack"} {
        set orient $orients
      } else {
        set orients [lassign $orients orient]
      }
      set master [$inst getMaster]
      set width [expr {double([$master getWidth]) / $dbu}]
      set height [expr {double([$master getHeight]) / $dbu}]
      if {$band eq "upper"} {
        set y [expr {double([$core yMax]) / $dbu - $offset - $height}]
      } else {
        set y [expr {double([$core yMin]) / $dbu + $offset}]
      }
      $inst setOrient $orient
      $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      $inst setPlacementStatus FIRM
      if {$kind eq "stack"} {
        set offset [expr {$offset + $height + $stack_gap}]
        set right [expr {max($right, $x + $width)}]
      } else {
        set x [expr {$x + $width}]
        set right $x
      }
    }
    set x $right
  }
}

proc row_width {items} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set width 0.0
  foreach item $items {
    if {[llength $item] == 1} {
      set width [expr {$width + $item}]
      continue
    }
    lassign $item kind macros
    set widths [lmap inst $macros { expr {double([[$inst getMaster] getWidth]) / $dbu} }]
    if {$kind eq "stack"} {
      set width [expr {$width + [tcl::mathfunc::max {*}$widths]}]
    } else {
      set width [expr {$width + [tcl::mathop::+ {*}$widths]}]
    }
  }
  return $width
}

set reorder [unit_macros fakeregfile_128x64 {u_reorder.*} 4]
set combiner_data [unit_macros fakeregfile_128x64 {u_write_combiner.*} 2]
set combiner_valid [unit_macros fakeregfile_32x46 {u_write_combiner.*} 2]
set tag_context [unit_macros fakeram7_64x28 {u_read_tags.*} 2]
set receive_buffer [unit_macros fakeregfile_128x64 {u_rx_buffer.*} 2]
set completion_queue [unit_macros fakeregfile_128x64 {u_completion_queue.*} 2]
set replay [unit_macros fakeram_256x64 {u_replay.*} 4]

# Upper band. The reorder buffer stands in the centre as two back-to-back
# pairs. East of the AXI slave's logic come the combiner's data pair, its
# valids and the tag context, the last two in stacks of two, the tag context
# flush with the east edge. The tag-context macro has a pin 48 nm from its
# south edge (rd_out[0]), and its north neighbour's M4 blockage is wide metal,
# which wants 72 nm: abutted, the pin could not be reached without a spacing
# error, and run 4f1cc07's router left that one marker. The pair stands two M4
# tracks (96 nm) apart, which keeps the pins on their tracks. The valid
# macros' pins are 96 nm or more from their edges, and they abut.
set centre [expr {($core_west + $core_east) / 2}]
set reorder_row [list [list side [lrange $reorder 0 1] {R0 MY}] 10.0 [list side [lrange $reorder 2 3] {R0 MY}]]
place_row upper [expr {$centre - [row_width $reorder_row] / 2}] $reorder_row
set upper_east [list \
  [list side $combiner_data {R0 MY}] 10.0 \
  [list stack $combiner_valid R0] 10.0 \
  [list stack $tag_context R0 0.096]]
place_row upper [expr {$core_east - [row_width $upper_east]}] $upper_east

# Lower band. The middle of the south edge belongs to the lane pins and their
# registers. West of them the receive buffer, against the west edge, and the
# completion queue, pins east. East of them the replay copies, whose pins
# share two channels, the last copy flush with the east edge.
set lower_west [list \
  [list side [lrange $receive_buffer 0 0] {MY}] 10.0 \
  [list side [lrange $receive_buffer 1 1] {MY}] 10.0 \
  [list side [lrange $completion_queue 0 0] {MY}] 10.0 \
  [list side [lrange $completion_queue 1 1] {MY}]]
place_row lower $core_west $lower_west
set lower_east [list \
  [list side [lrange $replay 0 0] {MY}] 6.0 \
  [list side [lrange $replay 1 2] {R0 MY}] 6.0 \
  [list side [lrange $replay 3 3] {R0}]]
place_row lower [expr {$core_east - [row_width $lower_east]}] $lower_east
