# The router's own design-rule check on a routed database, without routing,
# in strips across the die: a diagnostic for the ECO's routing (which
# markers a routed database shows when the router reads it back), not a
# sign-off check. ICB_CHECK_DB is the database, ICB_CHECK_DIR the folder for
# one report a strip, ICB_CHECK_STRIP the strip's width in um (the whole die
# at once took over 40 GB; a 28 um strip about 18 GB on four threads).
# make router-markers runs it and counts the markers by type and layer.
read_db $::env(ICB_CHECK_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set width [expr {round($::env(ICB_CHECK_STRIP) * [$block getDbUnitsPerMicron])}]
set index 0
for {set x [$die xMin]} {$x < [$die xMax]} {incr x $width} {
  set x2 [expr {min($x + $width, [$die xMax])}]
  drt::check_drc -output_file [file join $::env(ICB_CHECK_DIR) strip_$index.rpt] \
    -box [list $x [$die yMin] $x2 [$die yMax]]
  incr index
}
puts "router_markers: $index strips checked"
