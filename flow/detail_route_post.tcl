# The routed database is written before the flow's own check for unrouted nets, which stops the stage
# without a database. A route that ends its iterations with violations or open nets (944 violations
# after 24 iterations in signoff-1) then still reaches fill, the final report, the GDS and sign-off,
# where its violations are counted.
write_db $::env(RESULTS_DIR)/5_2_route.odb
