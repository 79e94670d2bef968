# DETAILED ROUTING TAKEN UP FROM A SNAPSHOT
#
# The route stage's router writes its database after every iteration
# (flow/route_reports.tcl). When a route stopped with its session, the stage
# takes it up from the newest snapshot of the same route inputs
# (scripts/route_snapshot.sh) instead of starting again from the global
# routes. Given a wired database, the router's own schedule would run its
# first three iterations in its incremental mode, each as long as a first
# iteration on this design (run P20: about an hour each on its machine), so
# the router is driven one iteration at a time instead (flow/drt_steps.tcl):
# one incremental pass, which routes any net left without wires and finds
# the snapshot's violations again, then the router's own schedule from the
# iteration after the snapshot's, to no violation or to the schedule's end.
# The rest follows the platform's routing step: the antenna check, the
# check that every net is routed, and 5_2_route.odb.
#
# Reads the snapshot named by SDU_ROUTE_SNAPSHOT (relative to the results
# folder; its iteration from its name, drt_iter<N>.odb) and 5_1_grt.sdc;
# touches SDU_ROUTE_LOADED once the snapshot has loaded, so that the stage
# can tell a snapshot that does not load from a route that failed; removes
# the wires of the nets of the pins listed in SDU_ROUTE_UNWIRE.

source [file join [file dirname [file normalize [info script]]] drt_steps.tcl]
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(SDU_ROUTE_SNAPSHOT) 5_1_grt.sdc
set loaded [open $::env(SDU_ROUTE_LOADED) w]
puts $loaded $::env(SDU_ROUTE_SNAPSHOT)
close $loaded
puts "route_resume: taken up from $::env(SDU_ROUTE_SNAPSHOT)"

# PINS THE ROUTER FOUND WITHOUT ACCESS
# On a wired database the router can stop in its first iteration with
# DRT-1231 (a pin that has no access point inside the worker that holds
# its net's wires). The stage then lists those pins in SDU_ROUTE_UNWIRE and
# takes the route up again from the same snapshot; the wires of each listed
# pin's net are removed here, so that the router routes that net again from
# its global route.
if {[info exists ::env(SDU_ROUTE_UNWIRE)]} {
  sdu_unwire_pins route_resume $::env(SDU_ROUTE_UNWIRE)
}

erase_non_stage_variables route
set_propagated_clock [all_clocks]

set_debug_level DRT report 1
file mkdir $::env(SDU_ROUTE_SNAPSHOT_DIR)
cd $::env(SDU_ROUTE_SNAPSHOT_DIR)

if {![regexp {drt_iter([0-9]+)\.odb$} $::env(SDU_ROUTE_SNAPSHOT) -> snap_iter]} {
  error "route_resume: cannot read the iteration from $::env(SDU_ROUTE_SNAPSHOT)"
}

set additional_args ""
append_env_var additional_args dbProcessNode -db_process_node 1
append_env_var additional_args OR_SEED -or_seed 1
append_env_var additional_args OR_K -or_k 1
append_env_var additional_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var additional_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var additional_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var additional_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append additional_args " -verbose 1"
if { [env_var_exists_and_non_empty DETAILED_ROUTE_ARGS] } {
  set arguments $::env(DETAILED_ROUTE_ARGS)
} else {
  set arguments [concat $additional_args {-drc_report_iter_step 5}]
}
set all_args [concat [list \
  -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log] $arguments]

log_cmd detailed_route {*}$all_args -single_step_dr
sdu_route_steps route_resume [expr {$snap_iter + 1}] 64
drt::step_end

if { !$::env(SKIP_ANTENNA_REPAIR_POST_DRT)
     && [env_var_exists_and_non_empty MAX_REPAIR_ANTENNAS_ITER_DRT] } {
  set iters 1
  if { [repair_antennas] } {
    detailed_route {*}$all_args
  }
  while { [check_antennas] && $iters < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) } {
    repair_antennas
    detailed_route {*}$all_args
    incr iters
  }
}

source_step_tcl POST DETAIL_ROUTE
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
if { ![design_is_routed] } {
  error "route_resume: nets are left unrouted"
}
report_design_area
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
