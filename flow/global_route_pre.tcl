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

# hold margin of the repair after global routing
# The first route of the stage has no overflow, and the repair's buffers are routed incrementally. With
# the tree stage's 10 ps kept in hand here as well, the repair added 2,145 hold buffers for leaves whose
# arrival moved once the clock nets were routed, and their routes left one gcell edge over its reserve
# (route-15); with 5 ps, 1,708 buffers and two edges. The repair here mends only what misses, and the
# repair of the routed database (make repair) keeps 10 ps against extraction.
set ::env(HOLD_SLACK_MARGIN) 0
