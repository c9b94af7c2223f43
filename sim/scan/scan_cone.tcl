# Scan cone of the block: every cell from which a scan_out can be reached,
# except through a scan flop's D or a clock gate's ENA. Those pins are left
# undriven, so they read as X in the simulation and any chain that still
# depends on them fails.

if {[info exists ::env(SCAN_DATABASE)]} {
  read_db $::env(SCAN_DATABASE)
} else {
  foreach lef $::env(SCAN_LEFS) {
    read_lef $lef
  }
  read_verilog $::env(SCAN_NETLIST)
  link_design icb
}
set block [ord::get_db_block]

proc is_cut {inst pin} {
  set master [[$inst getMaster] getName]
  expr {([string match SDF* $master] && $pin eq "D") || ([string match ICG* $master] && $pin eq "ENA")}
}

# Walk back from the scan outputs, one level of nets at a time
set level {}
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    lappend level [$bterm getNet]
  }
}
set seen {}
set cone {}
while {[llength $level]} {
  set next {}
  foreach net $level {
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      set inst [$driver getInst]
      if {[dict exists $cone $inst]} continue
      dict set cone $inst 1
      foreach input [$inst getITerms] {
        if {![$input isInputSignal] || [is_cut $inst [[$input getMTerm] getName]]} continue
        set source [$input getNet]
        if {$source ne "NULL" && ![dict exists $seen $source]} {
          dict set seen $source 1
          lappend next $source
        }
      }
    }
  }
  set level $next
}

# The chain file's end flops must be scan flops of this cone
set names [open $::env(SCAN_FLOPS)]
while {[gets $names name] >= 0} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    puts "scan cone: no instance $name"
    exit 1
  }
  if {![dict exists $cone $inst]} {
    puts "scan cone: $name does not reach a scan_out"
    exit 1
  }
}
close $names

set total 0
set flops 0
foreach inst [$block getInsts] {
  incr total
  if {![dict exists $cone $inst]} {
    odb::dbInst_destroy $inst
  } elseif {[$inst findITerm SI] ne "NULL"} {
    incr flops
  }
}
puts "scan cone: [dict size $cone] of $total cells, $flops scan flops"
write_verilog $::env(SCAN_CONE)
