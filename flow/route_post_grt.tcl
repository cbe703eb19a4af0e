# SLEW AFTER TIMING REPAIR
# Timing repair after global routing removes buffers without regard to slew,
# and once took away the one that split a 141-load net, which then read 440 ps
# at sign-off against 320 ps. So the design is repaired once more, with a
# margin for the growth from global to detailed routing (385 to 440 ps on that
# net), and the touched nets are routed again.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 10 -verbose
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_slew_repair.rpt
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -violators
