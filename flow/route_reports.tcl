# SCAN ENABLE HOLD
# Shift mode times scan_en from its port with no least input delay, while
# the flow's constraints leave its paths out, so the SE pins and clock-gate
# test enables nearest the port on the earliest clock branches would miss
# hold. Their hold is repaired on the global routes before any wire is
# drawn, to the 10 ps margin of the global-route repair. Functional mode's
# hold on those paths equals shift mode's, with the same tree, input delay
# and uncertainty.
unset_path_exceptions -from [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
estimate_parasitics -global_routing
report_worst_slack -min -digits 1
repair_timing -hold -hold_margin 10 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_scan_enable_hold.rpt
estimate_parasitics -global_routing
report_worst_slack -min -digits 1

# ROUTER REPORTS
# The router writes its violations only every fifth iteration from the
# fifth on. Its report debug level writes them after every iteration, the
# first included, so that the places of the first iteration's violations
# can be read.
set_debug_level DRT report 1

# ROUTER SNAPSHOTS
# The router's snapshot debug group writes its database after every
# iteration as drt_iter<N>.odb in the working folder. The stage runs the
# router in results/route_snapshots, so that a route stopped with its
# session can be taken up from its last snapshot instead of from the global
# routes. Every path that the stage reads or writes after this is absolute.
set_debug_level DRT snapshot 1
file mkdir $::env(RESULTS_DIR)/route_snapshots
cd $::env(RESULTS_DIR)/route_snapshots
