# Power grid: core straps up to an M8 and M9 mesh, and a grid of each macro's own

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cells
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 2.16
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 21.6 -offset 5.4

# M8 alternates VSS and VDD every 3 um, in step with the upper band so that
# each 6 um tag-context macro has one strap of each net over it.
add_pdn_stripe -grid core -layer M8 -width 1.2 -spacing 1.8 -pitch 6.0 -offset 2.82

# M9 pairs in 24 equal steps from the west core edge to the east one, so
# that the corner macros lie under the block's supply pins
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_width [expr {double([[$block getCoreArea] dx]) / $dbu}]
set m9_pitch [expr {round(($core_width - 4.8) / 24 * 1000) / 1000.0}]
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch $m9_pitch -offset 0.8

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default V6 arrays stand 34 nm apart where the deck wants 45.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
# Default V8 arrays break the GDS wire rules.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Macro halos
#
# Masters that stand in stacks get no halo above or below, because a macro
# grid drops its straps inside a neighbour's halo, and that cut VSS off the
# upper tag-context macro. The others keep 2.16 um all round. At 2 um the
# core's M7 straps under the upper band ended 30 nm inside a VSS M8 strap, and
# the via in that sliver broke V7.AUX.1.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
# Macros count as stacked when they stand less than 0.2 um apart (the tag-context
# pair is 96 nm apart, see macro_placement.tcl).
set stack_gap [expr {round(0.2 * $dbu)}]
set stacked {}
foreach inst $macros {
  set box [$inst getBBox]
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$other_box xMax] <= [$box xMin] || [$other_box xMin] >= [$box xMax]} continue
    if {abs([$other_box yMax] - [$box yMin]) < $stack_gap || abs([$other_box yMin] - [$box yMax]) < $stack_gap} {
      lappend stacked [[$inst getMaster] getName]
    }
  }
}
set stacked [lsort -unique $stacked]
set single {}
foreach inst $macros {
  set master [[$inst getMaster] getName]
  if {$master ni $stacked && $master ni $single} { lappend single $master }
}

# Macros: M5 straps across their M4 supply rails, M6 every 2.16 um and M7
# every 4.32 um, so that the rails reach M8 within a few um
foreach {grid masters halo} [list macros $single {2.16 2.16 2.16 2.16} stacked_macros $stacked {2.16 0.0 2.16 0.0}] {
  if {![llength $masters]} continue
  define_pdn_grid -name $grid -voltage_domains CORE -macro -cells $masters -halo $halo
  add_pdn_stripe -grid $grid -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.54
  add_pdn_stripe -grid $grid -layer M6 -width 0.288 -spacing 0.096 -pitch 2.16 -offset 0.54
  add_pdn_stripe -grid $grid -layer M7 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.08
  add_pdn_connect -grid $grid -layers {M4 M5}
  add_pdn_connect -grid $grid -layers {M5 M6}
  add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch {0.34 0.08}
  add_pdn_connect -grid $grid -layers {M7 M8}
}
