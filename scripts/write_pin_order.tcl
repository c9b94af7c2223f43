# Pin order file for the neighbouring blocks, from a database whose pins are
# placed. Run through the flow's environment like scripts/report_timing.tcl,
# with ICB_DATABASE naming the database and ICB_PIN_ORDER the file to write.

read_db $::env(ICB_DATABASE)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Edge of each pin, and its centre along the edge from the die's west or
# south end
set rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[llength $pins] != 1 || [llength [[lindex $pins 0] getBoxes]] != 1} {
    utl::error FLW 962 "$name has [llength $pins] pins, not one pin of one shape"
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  if {[$box yMax] == [$die yMax]} {
    set edge north
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south
  } elseif {[$box xMin] == [$die xMin]} {
    set edge west
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
  } else {
    utl::error FLW 963 "$name is on no edge of the die"
  }
  if {$edge in {north south}} {
    set along [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  } else {
    set along [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
  lappend rows [list [lsearch {north south west east} $edge] $along $edge $name \
    [string tolower [$bterm getIoType]] [[$box getTechLayer] getName]]
}

set file_name [expr {[info exists ::env(ICB_PIN_ORDER)] ? $::env(ICB_PIN_ORDER) : "$::env(ICB_FLOW_DIR)/../doc/icb_pins.csv"}]
set channel [open $file_name w]
puts $channel [format "# Written by scripts/write_pin_order.tcl from %s; die %.3f x %.3f um" \
  [file tail $::env(ICB_DATABASE)] [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
puts $channel "edge,order,port,direction,layer,position_um"
set order 0
set previous ""
foreach row [lsort -integer -index 0 [lsort -real -index 1 $rows]] {
  lassign $row -> along edge name direction layer
  set order [expr {$edge eq $previous ? $order + 1 : 1}]
  set previous $edge
  puts $channel [format "%s,%d,%s,%s,%s,%.3f" $edge $order $name $direction $layer $along]
}
close $channel
utl::info FLW 964 "Wrote [llength $rows] pins to $file_name"
