# Timing of the globally routed database, with the global routes'
# parasitics, for the run records. Run by `make timing-grt`.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
if {![grt::have_routes]} { error "grt_timing: 5_1_grt.odb holds no global routes" }
estimate_parasitics -global_routing

report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -group_path_count 5 -format end -digits 1
report_checks -path_delay min -group_path_count 5 -format end -digits 1
