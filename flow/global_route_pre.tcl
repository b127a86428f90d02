set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock M4-$::env(MAX_ROUTING_LAYER)

# layer reserves
# Each layer keeps a share of its tracks for the detailed router, the most on M2 and M3 for pin access.
# With the platform's quarter on every layer the route overflowed by about 10,000 tracks, and with a
# tenth above M3 the ends of the north bank channels, where the bank buses leave, and the middle band
# above the south channel mouths still overflowed by one track on 30 to 170 gcell edges (route-4,
# route-5). Each step below cleared some of them. A reserve is counted in whole tracks a gcell, so on M6,
# with nine, a twentieth changed nothing and a tenth costs a whole track. The reserves are set here and
# not in the platform's routing settings, which the placer also reads and would then spread the cells for.
# Once the hold buffers were fewer, the first route had no overflow, and the incremental routes of the
# repair left one or two horizontal edges in the middle band one track over (route-12 to route-15); M4
# and M5 then give up their reserve, which the detailed router still has in M2 and M3 for pin access
# (route-16: no overflow).
set_global_routing_layer_adjustment M2 0.15
set_global_routing_layer_adjustment M3 0.10
set_global_routing_layer_adjustment M4 0.0
set_global_routing_layer_adjustment M5 0.0
set_global_routing_layer_adjustment M6 0.0
set_global_routing_layer_adjustment M7 0.0

# macro row gaps
# Two macro rows stand 0.288 um apart, and global routing counted the M2 to M4 tracks between them
# (about five a gcell on M2), which the router cannot use beside the macros' obstructions. Routes that
# took them overflowed the gcells where a gap meets a channel (row-gap-1, row-gap-2). The gaps get no
# capacity on those layers in global routing alone. A region cuts only the gcells (0.57 um) that lie
# wholly inside it, so each box reaches over the macros above and below, which have no capacity on
# these layers, and ends at the macros' edges; the gcells astride a channel edge keep theirs.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set gcell 0.57
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getBBox]
  }
}
set gaps 0
foreach low $macros {
  foreach high $macros {
    set gap [expr {[$high yMin] - [$low yMax]}]
    if {$gap <= 0 || $gap > $dbu} continue
    set x0 [expr {double(max([$low xMin], [$high xMin])) / $dbu}]
    set x1 [expr {double(min([$low xMax], [$high xMax])) / $dbu}]
    if {$x1 <= $x0} continue
    set y0 [expr {double([$low yMax]) / $dbu}]
    set y1 [expr {double([$high yMin]) / $dbu}]
    set box [list [expr {$x0 + 0.01}] [expr {$y0 - 1.5 * $gcell}] [expr {$x1 - 0.01}] [expr {$y1 + 1.5 * $gcell}]]
    foreach layer {M2 M3 M4} {
      set_global_routing_region_adjustment $box -layer $layer -adjustment 1.0
    }
    incr gaps
  }
}
puts "global route: $gaps macro row gaps closed to M2 to M4"

# hold margin of the repair after global routing
# The first route of the stage has no overflow, and the repair's buffers are routed incrementally. With
# the tree stage's 10 ps kept in hand here as well, the repair added 2,145 hold buffers for leaves whose
# arrival moved once the clock nets were routed, and their routes left one gcell edge over its reserve
# (route-15); with 5 ps, 1,708 buffers and two edges. The repair here mends only what misses, and the
# repair of the routed database (make repair) keeps 10 ps against extraction.
set ::env(HOLD_SLACK_MARGIN) 0
