# Electrical repair once more after the global route's timing repair

# Timing repair sizes drivers down where a path has slack to spare, and may leave one too weak for its wire,
# as it did with a 1.3 mm MBIST data net on sg13g2_buf_1. A second pass with the same margins restores them.
estimate_parasitics -global_routing
repair_design -cap_margin $::env(CAP_MARGIN) -slew_margin $::env(SLEW_MARGIN)

global_route -start_incremental
detailed_placement
global_route -end_incremental
