# Router repair settings

# Let placement repair go on past its first estimate
# With the defaults, repair at placement judged the clock out of reach from its first steps and stopped
# with the walker 59 ps short; closing the reachable ends at a higher price on period brought it to +7 ps.
set_opt_config -area_per_period 10 -close_reachable 1
