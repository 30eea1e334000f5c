# After global routing: a second sizing pass

# The stage's repair splits nets of more than 48 loads with BUFx2 buffers
# and does not size them again, so 13 of them drove their loads at up to
# 455 ps of slew at SS in sign-off's extraction, against Liberty's 320 ps
# (run r24). Here repair_design runs once more on the global routes. On
# the pins that global routes put over 200 ps, sign-off's extraction read up
# to 26% more slew, and the loads of two of these buffers went from 288 ps to
# 343 ps (run r25), so the margin is 25%.
repair_design -slew_margin 25 -cap_margin 10 -verbose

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
