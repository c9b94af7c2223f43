# Scan flops in place of the plain ones
#
# DFFHQNxN becomes SDFHxN of the same threshold voltage, keeping its name,
# place and nets, with SE on scan_en. SI stays open until the chains are
# stitched after global placement. The reset synchronizers' flops have an
# asynchronous clear, which no scan flop has, so they stay as they are.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set replaced 0

foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x\d)_(ASAP7_75t_\w+)$} $master_name -> drive suffix]} {
    continue
  }
  set scan_master [$db findMaster SDFH${drive}_$suffix]
  if {$scan_master eq "NULL"} {
    utl::error FLW 920 "No scan flop for $master_name"
  }

  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set origin [$inst getOrigin]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]

  $inst rename ${name}_plain
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  $scan_inst setOrient $orient
  $scan_inst setOrigin {*}$origin
  $scan_inst setPlacementStatus $status
  odb::dbInst_destroy $inst
  incr replaced
}

utl::info FLW 921 "Replaced $replaced flops by scan flops"
