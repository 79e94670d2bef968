# DETAILED ROUTING AFTER THE REPAIR ECO
#
# Not part of the build: the current layout needs no routing after its hold
# ECO (flow/eco_hold.tcl). This script runs as `make eco` at commit ad0ae93,
# whose detailed routing of the edited database did not converge (run P25).
#
# Routes the nets that flow/eco_repair.tcl left without wires, along the guides
# of its incremental global routing, and repairs the violations that this
# leaves, with the router driven one iteration at a time (flow/drt_steps.tcl):
# one incremental pass, which routes the unwired nets and checks every
# worker, then the router's own schedule from its fourth iteration (the
# first that repairs violations), to no violation or to the schedule's end,
# or to ECO_ROUTE_END_ITERATION where that is set. The router's own schedule
# would start with three incremental passes, each as long as a first
# iteration on this design (run P20). The router needs about 45 GB here as
# in the first routing, although few nets changed.
#
# Where the router stops on a pin without an access point (DRT-1231), the
# stage lists the pin in SDU_ROUTE_UNWIRE and runs this script again; the
# wires of each listed pin's net are removed before routing.
#
# Reads 5_5_eco_edit.odb; writes 5_5_eco.odb and reports/5_5_eco_drc.rpt.

source [file join [file dirname [file normalize [info script]]] drt_steps.tcl]
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_5_eco_edit.odb 5_route.sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(SDU_ROUTE_UNWIRE)]} {
  sdu_unwire_pins eco_route $::env(SDU_ROUTE_UNWIRE)
}

set_thread_count $::env(NUM_CORES)
set last 64
if {[info exists ::env(ECO_ROUTE_END_ITERATION)] && $::env(ECO_ROUTE_END_ITERATION) ne ""} {
  set last $::env(ECO_ROUTE_END_ITERATION)
}
detailed_route -output_drc $::env(REPORTS_DIR)/5_5_eco_drc.rpt -verbose 1 -single_step_dr
sdu_route_steps eco_route 3 $last
drt::step_end
check_antennas -report_file $::env(REPORTS_DIR)/5_5_eco_antennas.log
if {![design_is_routed]} {
  error "eco_route: nets are left unrouted"
}

write_db $::env(RESULTS_DIR)/5_5_eco.odb
