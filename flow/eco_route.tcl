# DETAILED ROUTING AFTER THE HOLD ECO
#
# Routes the nets that flow/eco_hold.tcl left without wires, along the guides
# of its incremental global routing, and rechecks the violations that the
# first routing left. The router needs about 45 GB here as in the first
# routing, although few nets changed.
#
# Reads 5_5_eco_edit.odb; writes 5_5_eco.odb and reports/5_5_eco_drc.rpt.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_5_eco_edit.odb 5_route.sdc
set_propagated_clock [all_clocks]

set_thread_count $::env(NUM_CORES)
set bound {}
if {[info exists ::env(ECO_ROUTE_END_ITERATION)] && $::env(ECO_ROUTE_END_ITERATION) ne ""} {
  set bound [list -droute_end_iter $::env(ECO_ROUTE_END_ITERATION)]
}
detailed_route -output_drc $::env(REPORTS_DIR)/5_5_eco_drc.rpt {*}$bound -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/5_5_eco_antennas.log
if {![design_is_routed]} {
  error "eco_route: nets are left unrouted"
}

write_db $::env(RESULTS_DIR)/5_5_eco.odb
