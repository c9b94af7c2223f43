# Scan chains in clock order, once the tree is built
#
# flow/scan_stitch.tcl stitches the chains by location after global
# placement, before any clock tree exists. A shift path from one flop's QN to
# the next flop's SI then misses hold wherever the next flop's clock arrives
# later than the first one's, or comes from another leaf of the tree (less
# of the path is common, so less pessimism is removed), as between
# neighbours behind different clock gates. Each chain keeps its flops and is
# stitched again in a new order: from the current unit, the next is chosen
# among the first ::scan_window units of the old order not yet taken, by
# distance in um, plus ::scan_um_per_ps for every ps by which the next clock
# arrives more than ::scan_margin_ps after the current one, plus
# ::scan_leaf_um when the two are on different leaf nets. A unit that falls
# 2 * ::scan_window places behind is taken next. A unit is a flop, or a flop
# with the only flop that its QN feeds, through buffers and inverters, so a
# synchronizer's two stages stay together and in order and no chain ends on
# a first stage. Clock arrivals are the fast corner's, with placement
# parasitics. Sourced by flow/post_cts.tcl when SCAN_REORDER is 1, ahead of
# hold repair; it writes the chain list again.
#
# The weights were chosen on the tree of run 27983b6, with the hold repair's
# delay cells on the shift paths taken out, by the fast-corner hold slack at
# the SI pins (5 ps is the flow's hold margin):
#
#   order                                  SI pins under 5 ps  sum below  chain 0
#   by location, as stitched                     5,247         -73.8 ns   4,342 um
#   margin 15 ps, 1 um/ps, no leaf weight        4,848         -52.1 ns   3,986 um
#   margin -5 ps, 2 um/ps, leaf 10 um            2,847         -38.0 ns   7,792 um
#   margin 0 ps, 1 um/ps, leaf 3 um              2,471         -25.0 ns   5,676 um
#   margin 0 ps, 2 um/ps, leaf 5 um              2,215         -23.5 ns   6,179 um
#   margin 0 ps, 1 um/ps, leaf 5 um (chosen)     2,251         -23.5 ns   6,005 um

foreach {name value} {scan_window 32 scan_margin_ps 0.0 scan_um_per_ps 1.0 scan_leaf_um 5.0} {
  if {![info exists ::$name]} {
    set ::$name $value
  }
}

proc scan_is_buffer {inst} {
  set master [[$inst getMaster] getName]
  expr {[string match BUF* $master] || [string match HB* $master]}
}

# Input pins reached from a net through buffers: {iterm ...}. An SI behind
# an inverter is not followed, so such a chain stops short of its scan_out
# and is reported.
proc scan_sinks {net {through_inverters 0}} {
  set sinks {}
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[scan_is_buffer $inst] || ($through_inverters && [string match INV* [[$inst getMaster] getName]])} {
        set output [[$inst getFirstOutput] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      } else {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

# Whether a net reaches an input pin, through buffers
proc scan_reaches {net target} {
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {![$iterm isInputSignal]} continue
      if {$iterm eq $target} {
        return 1
      }
      set inst [$iterm getInst]
      if {[scan_is_buffer $inst]} {
        set output [[$inst getFirstOutput] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      }
    }
  }
  return 0
}

# The SI pin among a net's sinks, or "" at the chain's end
proc scan_next_si {net} {
  set found ""
  foreach iterm [scan_sinks $net] {
    if {[[$iterm getMTerm] getName] ne "SI"} continue
    if {$found ne ""} {
      utl::error FLW 990 "Net [$net getName] reaches two SI pins"
    }
    set found $iterm
  }
  return $found
}

proc scan_centre_um {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Earliest clock arrival at each register's CLK pin, in ps, by instance name
proc scan_arrivals {} {
  # Arrivals are found only once timing has been updated
  report_worst_slack -min -digits 1
  set arrivals {}
  foreach cell [all_registers -edge_triggered -cells] {
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin lib_pin_name] ne "CLK"} continue
      set path [sta::vertex_worst_arrival_path [lindex [$pin vertices] 0] min]
      if {$path ne "NULL"} {
        dict set arrivals [[sta::sta_to_db_inst $cell] getName] [expr {[$path arrival] * 1e12}]
      }
    }
  }
  return $arrivals
}

proc scan_arrival_ps {inst} {
  if {![dict exists $::scan_arrival [$inst getName]]} {
    utl::error FLW 991 "No clock arrival at [$inst getName]/CLK"
  }
  dict get $::scan_arrival [$inst getName]
}

# Cost of a shift hop from unit a to unit b; units are
# {x y arrival_in arrival_out flops clock_net_in clock_net_out}
proc scan_hop_cost {a b} {
  lassign $a ax ay - aout - - aleaf
  lassign $b bx by bin - - bleaf
  set late [expr {$bin - $aout - $::scan_margin_ps}]
  expr {abs($ax - $bx) + abs($ay - $by) + ($late > 0 ? $::scan_um_per_ps * $late : 0)
    + ($aleaf eq $bleaf ? 0 : $::scan_leaf_um)}
}

# Hops that break the margin, their excess in ps, and the length in um
proc scan_chain_figures {units} {
  set misses 0
  set excess 0.0
  set length 0.0
  for {set i 1} {$i < [llength $units]} {incr i} {
    lassign [lindex $units [expr {$i - 1}]] ax ay - aout
    lassign [lindex $units $i] bx by bin
    set late [expr {$bin - $aout - $::scan_margin_ps}]
    if {$late > 0} {
      incr misses
      set excess [expr {$excess + $late}]
    }
    set length [expr {$length + abs($ax - $bx) + abs($ay - $by)}]
  }
  list $misses [format %.0f $excess] [format %.0f $length]
}

proc scan_reorder_chain {index} {
  set block [ord::get_db_block]
  # The chain as stitched: the head net is the one that the first SI is on
  set scan_out_driver [[[$block findBTerm "scan_out\[$index\]"] getNet] getFirstOutput]
  if {$scan_out_driver eq "NULL" || ![scan_is_buffer [$scan_out_driver getInst]]} {
    utl::error FLW 992 "scan_out\[$index\] is not driven by a buffer"
  }
  set out_input [[$scan_out_driver getInst] findITerm A]
  set si [scan_next_si [[$block findBTerm "scan_in\[$index\]"] getNet]]
  if {$si eq ""} {
    utl::error FLW 993 "scan_in\[$index\] reaches no SI pin"
  }
  set head [$si getNet]
  set flops {}
  while {$si ne ""} {
    set flop [$si getInst]
    lappend flops $flop
    set qn [[$flop findITerm QN] getNet]
    set si [scan_next_si $qn]
    if {[llength $flops] > 100000} {
      utl::error FLW 995 "Chain $index does not end"
    }
  }
  set last_qn [[[lindex $flops end] findITerm QN] getNet]
  if {![scan_reaches $last_qn $out_input]} {
    utl::error FLW 996 "Chain $index stops at [[lindex $flops end] getName], [llength $flops] flops in, short of scan_out\[$index\]"
  }

  # Units: a flop with the next one in the chain when its QN feeds only that
  # flop
  set units {}
  for {set i 0} {$i < [llength $flops]} {incr i} {
    set flop [lindex $flops $i]
    set members [list $flop]
    set next [lindex $flops [expr {$i + 1}]]
    if {$next ne ""} {
      set others [lmap iterm [scan_sinks [[$flop findITerm QN] getNet] 1] {
        if {[$iterm getInst] eq $next} continue
        set iterm
      }]
      if {[llength $others] == 0} {
        lappend members $next
        incr i
      }
    }
    lassign [scan_centre_um [lindex $members 0]] x y
    lappend units [list $x $y [scan_arrival_ps [lindex $members 0]] \
      [scan_arrival_ps [lindex $members end]] $members \
      [[[lindex $members 0] findITerm CLK] getNet] \
      [[[lindex $members end] findITerm CLK] getNet]]
  }

  # Greedy order over a window of the old one
  set count [llength $units]
  set taken [lrepeat $count 0]
  set first 0
  set order [list 0]
  lset taken 0 1
  set current [lindex $units 0]
  set furthest 0
  while {[llength $order] < $count} {
    while {[lindex $taken $first]} {
      incr first
    }
    set best -1
    if {$furthest - $first > 2 * $::scan_window} {
      set best $first
    } else {
      set best_cost 0
      set seen 0
      for {set j $first} {$j < $count && $seen < $::scan_window} {incr j} {
        if {[lindex $taken $j]} continue
        incr seen
        set cost [scan_hop_cost $current [lindex $units $j]]
        if {$best < 0 || $cost < $best_cost} {
          set best $j
          set best_cost $cost
        }
      }
    }
    lappend order $best
    lset taken $best 1
    if {$best > $furthest} {
      set furthest $best
    }
    set current [lindex $units $best]
  }
  set new_units [lmap j $order { lindex $units $j }]
  set before [scan_chain_figures $units]
  set after [scan_chain_figures $new_units]

  # Stitch again: SI pins off their nets, buffers left without loads removed,
  # then each SI on the QN net of the flop before it
  foreach flop $flops {
    set si [$flop findITerm SI]
    set net [$si getNet]
    $si disconnect
    scan_remove_idle_buffers $net $head
  }
  set net [$out_input getNet]
  $out_input disconnect
  scan_remove_idle_buffers $net $head
  set net $head
  foreach unit $new_units {
    foreach flop [lindex $unit 4] {
      [$flop findITerm SI] connect $net
      set net [[$flop findITerm QN] getNet]
    }
  }
  $out_input connect $net
  utl::info FLW 997 "Chain $index: [llength $flops] flops in $count units; hops over the hold margin, their ps and length in um: $before before, $after after"
  set new_flops {}
  foreach unit $new_units {
    lappend new_flops {*}[lindex $unit 4]
  }
  return $new_flops
}

# A buffer whose output net has no load and no port goes, with its net, and
# then the net that fed it is looked at again; the chain's head net stays
proc scan_remove_idle_buffers {net head} {
  while {$net ne "NULL" && $net ne $head && [$net getBTermCount] == 0} {
    set loads [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
    if {[llength $loads]} {
      return
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![scan_is_buffer [$driver getInst]]} {
      return
    }
    set buffer [$driver getInst]
    set input [[$buffer getFirstInput] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    set net $input
  }
}

set ::scan_arrival [scan_arrivals]
set ::scan_new_chains {}
foreach index {0 1 2 3 4 5 6 7} {
  lappend ::scan_new_chains [scan_reorder_chain $index]
}
set chain_file [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $chain_file "# chain length first_flop last_flop (written by flow/scan_reorder.tcl)"
foreach flops $::scan_new_chains index {0 1 2 3 4 5 6 7} {
  puts $chain_file "$index [llength $flops] [[lindex $flops 0] getName] [[lindex $flops end] getName]"
}
close $chain_file
