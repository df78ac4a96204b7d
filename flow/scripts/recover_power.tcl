# Power recovery after the global-route repairs

# The flow's own recovery step reports power without naming a corner, which
# stops a run with two corners loaded, so it runs here instead.
global_route -start_incremental
repair_timing -recover_power $::env(POWER_RECOVERY_PERCENT) -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose
global_route -end_incremental
estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide
