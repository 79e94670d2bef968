# REPAIR ON GLOBAL-ROUTE PARASITICS
# The tree stage repairs on placement estimates, which missed long nets by
# up to 115 ps: in run P10 one placement buffer's net of 87 loads took
# 214 ps with global-route parasitics against 170 ps estimated, and setup
# fell from -14.1 ps after the tree to -68.4 ps here. Setup is repaired
# again on the global routes, then hold with a small margin, since the
# repair after the tree already kept 15 ps. Each repair keeps a margin
# for what the routed wires' extraction loses against the global routes
# (GRT_*_MARGIN in the flow settings).
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

repair_design -slew_margin $::env(GRT_SLEW_MARGIN) -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN) -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(GRT_HOLD_MARGIN) -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
puts "grt_repair: [sta::max_slew_violation_count] pins over the slew limit"
