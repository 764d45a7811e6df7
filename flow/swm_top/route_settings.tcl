# Detailed routing settings of the top, read by the route stage after the
# level's settings

# On the 400 um spine the detailed router came down from 21,049 markers to
# 2,362 in ten iterations, about 50 fewer each, most of them Metal4 shorts
# (top-route-2, stopped). With the fixes of commit bf8914d it came to 417
# after nine iterations and to 319 after fifteen, the last six taking 25
# minutes (top-route-4), so the top stops after ten and goes on with the
# markers left, which sign-off's routing and drc checks then count; one round
# of antenna repair follows, with another ten iterations.
set droute_end_iter 10
set antenna_rounds 1
set route_may_fail 1
set route_may_fail_reason "the top's detailed route does not converge (top-route-2); its markers stay open in sign-off"

# The Metal5 bands of the global route (see the grt settings) leave before
# detailed routing, which reads the grid's vias itself.
set block [ord::get_db_block]
set property [odb::dbIntProperty_find $block grt_metal5_bands]
if {$property eq "NULL"} {
  error "route settings: grt.odb records no Metal5 bands"
}
set removed 0
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "Metal5"} {
    odb::dbObstruction_destroy $obstruction
    incr removed
  }
}
if {$removed != [$property getValue]} {
  error "route settings: removed $removed Metal5 obstructions, the global route made [$property getValue]"
}
odb::dbProperty_destroy $property
puts "route settings: $removed Metal5 bands of the global route removed"

# The top's own buffer trees (reset and scan enable) keep their nets out of
# timing repair with the do-not-touch flag. Antenna repair would stop on them
# (ODB-0373, top-route-4), so the flag comes off before routing: no repair
# other than antenna diodes follows here.
set released 0
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    incr released
  }
}
puts "route settings: do-not-touch taken off $released nets"
