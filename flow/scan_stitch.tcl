# Scan chains by location
#
# Chains 0 to 6 take the core_clk flops in seven horizontal strips of equal
# length, chain 7 the ring_clk flops. Each chain snakes through its strip in
# columns from the west pins to the east pins. The two stages of a
# synchronizer stay next to each other, first stage first, so that a first
# stage feeds only its second stage and no chain ends on it.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Hooks run inside a procedure, so the procedures below share these
# globally. Scan ports get the same buffer (A to Y) as the other ports.
set ::scan_buffer [[[[[$block findBTerm "pt_in\[0\]"] getNet] get1stITerm] getInst] getMaster]
set ::scan_column [expr {4 * $dbu}]

proc is_scan_flop {inst} {
  expr {[$inst findITerm SI] ne "NULL"}
}

proc is_flop {inst} {
  expr {[$inst findITerm CLK] ne "NULL"}
}

# Buffers and inverters pass a signal on unchanged for this purpose.
proc is_repeater {inst} {
  set master [[$inst getMaster] getName]
  expr {[string match BUF* $master] || [string match INV* $master] || [string match HB* $master]}
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The flop that drives a flop's D, through repeaters
proc source_flop {inst} {
  set net [[$inst findITerm D] getNet]
  for {set step 0} {$step < 4 && $net ne "NULL"} {incr step} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set source [$driver getInst]
    if {[is_flop $source]} {
      return $source
    }
    if {![is_repeater $source]} {
      return ""
    }
    set net [[$source getFirstInput] getNet]
  }
  return ""
}

# The only load of a flop's output, through repeaters, if that is a flop's D
proc only_flop_load {inst} {
  set net [[$inst findITerm QN] getNet]
  for {set step 0} {$step < 4 && $net ne "NULL"} {incr step} {
    set loads [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
    if {[llength $loads] != 1 || [$net getBTermCount]} {
      return ""
    }
    set load [lindex $loads 0]
    set sink [$load getInst]
    if {[is_flop $sink]} {
      return [expr {[[$load getMTerm] getName] eq "D" ? $sink : ""}]
    }
    if {![is_repeater $sink]} {
      return ""
    }
    set net [[$sink getFirstOutput] getNet]
  }
  return ""
}

# Scan flops of each clock
set domain {}
foreach clock {core_clk ring_clk} {
  foreach cell [all_registers -clock [get_clocks $clock] -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[is_scan_flop $inst]} {
      dict set domain $inst $clock
    }
  }
}

# Units: a synchronizer's two stages in order, or a single flop
set second_of {}
set seconds {}
dict for {inst clock} $domain {
  set source [source_flop $inst]
  if {![dict exists $domain $source] || [dict get $domain $source] eq $clock} continue
  set second [only_flop_load $inst]
  if {[dict exists $domain $second] && [dict get $domain $second] eq $clock} {
    dict set second_of $inst $second
    dict set seconds $second 1
  }
}
set units {core_clk {} ring_clk {}}
dict for {inst clock} $domain {
  if {[dict exists $seconds $inst]} continue
  set members [list $inst]
  if {[dict exists $second_of $inst]} {
    lappend members [dict get $second_of $inst]
  }
  dict lappend units $clock [list {*}[centre $inst] $members]
}

# Strips by height, then columns west to east, up and down in turn
proc snake {units} {
  set ordered {}
  foreach unit $units {
    lassign $unit x y members
    set column [expr {$x / $::scan_column}]
    set key [expr {$column % 2 ? -$y : $y}]
    lappend ordered [list $column $key $members]
  }
  set flops {}
  foreach unit [lsort -integer -index 0 [lsort -integer -index 1 $ordered]] {
    lappend flops {*}[lindex $unit 2]
  }
  return $flops
}

set chains {}
set core_units [lsort -integer -index 1 [dict get $units core_clk]]
set strips 7
set per_strip [expr {double([llength $core_units]) / $strips}]
for {set strip 0} {$strip < $strips} {incr strip} {
  set first [expr {round($strip * $per_strip)}]
  set last [expr {round(($strip + 1) * $per_strip) - 1}]
  lappend chains [snake [lrange $core_units $first $last]]
}
lappend chains [snake [dict get $units ring_clk]]

# A new buffer at a scan pin, just inside the core
proc new_port_buffer {bterm} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set name scan_port_[string map {[ _ ] {}} [$bterm getName]]
  set inst [odb::dbInst_create $block $::scan_buffer $name]
  set x [expr {[$pin xMin] < [$core xMin] ? [$core xMin] : [$core xMax] - [$::scan_buffer getWidth]}]
  $inst setLocation $x [$pin yMin]
  $inst setPlacementStatus PLACED
  return $inst
}

proc is_tie {inst} {
  string match TIE* [[$inst getMaster] getName]
}

# The net that a chain's first SI takes, behind the port's buffer
proc scan_input_net {bterm} {
  set port_net [$bterm getNet]
  set loads [lmap iterm [$port_net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
  if {[llength $loads] == 1 && [is_repeater [[lindex $loads 0] getInst]]} {
    return [[[[lindex $loads 0] getInst] getFirstOutput] getNet]
  }
  set buffer [new_port_buffer $bterm]
  set net [odb::dbNet_create [ord::get_db_block] [$buffer getName]_out]
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $net
  return $net
}

# Drives a scan output from a chain's last QN through a buffer, in place of
# the tie cell that held it low
proc drive_scan_output {bterm net} {
  set port_net [$bterm getNet]
  set driver [$port_net getFirstOutput]
  if {$driver ne "NULL" && [is_repeater [$driver getInst]]} {
    set buffer [$driver getInst]
    set input [$buffer findITerm A]
    set tie_net [$input getNet]
    $input disconnect
  } else {
    set tie_net $port_net
    set buffer [new_port_buffer $bterm]
    if {$driver ne "NULL" && [is_tie [$driver getInst]]} {
      $driver disconnect
      odb::dbInst_destroy [$driver getInst]
    }
    [$buffer findITerm Y] connect $port_net
  }
  if {$tie_net ne "NULL" && $tie_net ne $port_net} {
    foreach iterm [$tie_net getITerms] {
      if {[is_tie [$iterm getInst]]} {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    odb::dbNet_destroy $tie_net
  }
  [$buffer findITerm A] connect $net
}

set lengths {}
foreach flops $chains index {0 1 2 3 4 5 6 7} {
  set net [scan_input_net [$block findBTerm "scan_in\[$index\]"]]
  foreach flop $flops {
    [$flop findITerm SI] connect $net
    set output [$flop findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block [$flop getName]_scan]
    }
    set net [$output getNet]
  }
  drive_scan_output [$block findBTerm "scan_out\[$index\]"] $net
  lappend lengths [llength $flops]
}

utl::info FLW 970 "Scan chains of $lengths flops, [dict size $second_of] synchronizers in order"

# Chain list for the scan shift simulation: index, length, first and last flop
set chain_file [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $chain_file "# chain length first_flop last_flop (written by flow/scan_stitch.tcl)"
foreach flops $chains index {0 1 2 3 4 5 6 7} {
  puts $chain_file "$index [llength $flops] [[lindex $flops 0] getName] [[lindex $flops end] getName]"
}
close $chain_file
