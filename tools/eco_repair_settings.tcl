# Router repair settings for the ECO

# Let the ECO's repairs pay more area for slack than the flow does
# At the flow's rate, and still at 30, the router left near misses of a few picoseconds as not worth their
# cells, and an ECO touches few cells.
set_opt_config -area_per_period 100
