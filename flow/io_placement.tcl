# Pins by interface and edge

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set core [$block getCoreArea]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# Bus bits in order, bit 0 first
proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        regexp {^([^\[]+)(?:\[(\d+)\])?$} $name -> base bit
        lappend names [list $base [expr {$bit eq "" ? 0 : $bit}] $name]
        break
      }
    }
  }
  return [lmap entry [lsort -index 0 [lsort -index 1 -integer $names]] { lindex $entry 2 }]
}

proc on_track {layer_name axis position} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
  if {$axis eq "x"} {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  set index [expr {round(($position * $dbu - $origin) / double($step))}]
  return [expr {($origin + $index * $step) / double($dbu)}]
}

# Spreads the pins evenly from 'from' to 'to' (um along the edge, west to east
# or south to north), alternating between the two layers.
proc place_span {names edge layers from to} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die_width [expr {double([[$block getDieArea] xMax]) / $dbu}]
  set die_height [expr {double([[$block getDieArea] yMax]) / $dbu}]
  set count [llength $names]
  set step [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0.0}]
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % 2}]]
    set along [expr {$from + $index * $step}]
    set width [expr {double([[[ord::get_db_tech] findLayer $layer] getWidth]) / $dbu}]
    switch $edge {
      north { set location [list [on_track $layer x $along] $die_height] }
      south { set location [list [on_track $layer x $along] 0] }
      west { set location [list 0 [on_track $layer y $along]] }
      east { set location [list $die_width [on_track $layer y $along]] }
    }

    # A pin is the layer's width across its track and 0.192 um deep.
    if {$edge eq "north" || $edge eq "south"} {
      set size [list $width 0.192]
    } else {
      set size [list 0.192 $width]
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

set vertical {M5 M7}
set horizontal {M4 M6}
set centre [expr {$die_width / 2}]
set pitch 0.23

# North: AXI master west, events and the core clock and reset at the centre,
# AXI slave east, each at an average pitch of 0.23 um
set names [ports_matching {m_axi_*}]
set low [expr {$centre - 3.7 - [llength $names] * $pitch}]
place_span $names north $vertical $low [expr {$centre - 3.7}]
place_span [ports_matching {evt_tx_*}] north $vertical [expr {$centre - 3.5}] [expr {$centre - 1.2}]
place_span [ports_matching {core_clk core_rst_n}] north $vertical [expr {$centre - 0.7}] [expr {$centre + 0.7}]
place_span [ports_matching {evt_rx_* evt_irq*}] north $vertical [expr {$centre + 1.2}] [expr {$centre + 5.1}]
set names [ports_matching {s_axi_*}]
place_span $names north $vertical [expr {$centre + 5.3}] [expr {$centre + 5.3 + [llength $names] * $pitch}]

# West, at the north end: the register ring, its clock and reset
set names [ports_matching {ring_clk ring_rst_n ring_in_* ring_out_*}]
place_span $names west $horizontal [expr {$die_height - 0.5 - [llength $names] * $pitch}] [expr {$die_height - 0.5}]

# South: the lanes in the middle, receive west of transmit
set names [ports_matching {lnk_rx_*}]
place_span $names south $vertical [expr {$centre - 0.1 - [llength $names] * $pitch}] [expr {$centre - 0.1}]
set names [ports_matching {lnk_tx_*}]
place_span $names south $vertical [expr {$centre + 0.1}] [expr {$centre + 0.1 + [llength $names] * $pitch}]

# West and east: the pass-through in the middle of the mid band, 0.192 um apart
# on each of M4 and M6 and staggered, so that pt_in[i] and pt_out[i] sit at
# the same height. Scan pins just below the mid band.
set band_low [expr {$core_bottom + $::env(ICB_LOWER_BAND)}]
set band_high [expr {$core_top - $::env(ICB_UPPER_BAND)}]
set band_middle [expr {($band_low + $band_high) / 2}]
set names [ports_matching {pt_in*}]
set half_span [expr {([llength $names] - 1) * 0.096 / 2}]
place_span $names west $horizontal [expr {$band_middle - $half_span}] [expr {$band_middle + $half_span}]
place_span [ports_matching {pt_out*}] east $horizontal [expr {$band_middle - $half_span}] [expr {$band_middle + $half_span}]
place_span [ports_matching {scan_en test_mode scan_in*}] west $horizontal [expr {$band_low - 4.0}] [expr {$band_low - 1.0}]
place_span [ports_matching {scan_out*}] east $horizontal [expr {$band_low - 4.0}] [expr {$band_low - 1.0}]

# Every port must have found its place above.
set loose [lmap bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] ne "NONE"} continue
  $bterm getName
}]
if {[llength $loose]} {
  utl::error FLW 901 "Ports without a place: [lrange $loose 0 9]"
}
