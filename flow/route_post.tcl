# After global routing: a second sizing pass

# The stage's repair splits nets of more than 48 loads with BUFx2 buffers
# and does not size them again, so 13 of them drove their loads at up to
# 455 ps of slew at SS in sign-off's extraction, against Liberty's 320 ps
# (run r24). Here repair_design runs once more on the global routes. The
# 10% margin covers the few other pins that sign-off read over the limit
# where global routes read them under it.
repair_design -slew_margin 10 -cap_margin 10 -verbose

global_route -start_incremental
detailed_placement
global_route -end_incremental \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_sizing.rpt

# Setup and hold again, since the new sizes change the loads of their drivers
estimate_parasitics -global_routing
repair_timing_helper

global_route -start_incremental
detailed_placement
global_route -end_incremental \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_sizing_timing.rpt

# Slew, capacitance and fanout left on the global routes
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_slack -max
report_worst_slack -min
write_guides $::env(RESULTS_DIR)/route.guide
