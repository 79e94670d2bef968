# DETAILED ROUTING TAKEN UP FROM A SNAPSHOT
#
# The route stage's router writes its database after every iteration
# (flow/route_reports.tcl). When a route stopped with its session, the stage
# takes it up from the newest snapshot of the same route inputs
# (scripts/route_snapshot.sh) instead of starting again from the global
# routes.
#
# Given a wired database, the router's own schedule runs its first three
# iterations in its incremental mode, which routes only nets without wires
# but builds and checks every worker over the whole die, so that each takes
# as long as a first iteration (run P20: about an hour each on its machine).
# This script drives the router one iteration at a time instead (its
# single-step mode, detailed_route -single_step_dr with drt::step_dr and
# drt::step_end): one incremental pass, which routes any net left without
# wires and finds the snapshot's violations again (a wired database carries
# no violation markers, and the router skips its repair iterations without
# them), then the router's own schedule from the iteration after the
# snapshot's, to no violation or to the schedule's end. The schedule below
# is the router's strategy table (FlexDR.cpp, strategy(); costs in units of
# ROUTESHAPECOST 8 and MARKERCOST 32; rip-up mode 0 DRC, 1 ALL, 2 NEARDRC,
# 3 INCR). The router's own widening of a worker after a congested
# iteration is not reproduced, and no snapshot is written while a route is
# taken up, since the router writes its database only at its end in this
# mode. The rest follows the platform's routing step: the antenna check, the
# check that every net is routed, and 5_2_route.odb.
#
# Reads the snapshot named by SDU_ROUTE_SNAPSHOT (relative to the results
# folder; its iteration from its name, drt_iter<N>.odb) and 5_1_grt.sdc;
# touches SDU_ROUTE_LOADED once the snapshot has loaded, so that the stage
# can tell a snapshot that does not load from a route that failed.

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
if {[info exists ::env(SDU_ROUTE_UNWIRE)] && [file exists $::env(SDU_ROUTE_UNWIRE)]} {
  set block [ord::get_db_block]
  set unwired 0
  set f [open $::env(SDU_ROUTE_UNWIRE)]
  foreach pin [split [read $f] "\n"] {
    if {$pin eq ""} continue
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL"} { error "route_resume: pin $pin is not in the database" }
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr unwired
    }
  }
  close $f
  puts "route_resume: wires of $unwired nets removed for pins without access"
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

# The router's schedule: size offset maze-iterations DRC-cost marker-cost
# fixed-shape-cost marker-decay rip-up-mode follow-guides, one row per
# iteration 0 to 64.
set S 8
set M 32
set schedule {}
foreach row {
  {7  0  3  1 0   1 0.950 1 1} {7 -2  3  1 1   1 0.950 1 1} {7 -5  3  1 1   1 0.950 1 1}
  {7  0  8  1 1   2 0.950 0 0} {7 -1  8  1 1   2 0.950 0 0} {7 -2  8  1 1   2 0.950 0 0}
  {7 -3  8  1 1   2 0.950 0 0} {7 -4  8  1 1   2 0.950 0 0} {7 -5  8  1 1   2 0.950 0 0}
  {7 -6  8  1 1   2 0.950 0 0} {7  0  8  2 1   3 0.950 0 0} {7 -1  8  2 1   3 0.950 0 0}
  {7 -2  8  2 1   3 0.950 0 0} {7 -3  8  2 1   3 0.950 0 0} {7 -4  8  2 1   3 0.950 0 0}
  {7 -5  8  2 1   4 0.950 0 0} {7 -6  8  2 1   4 0.950 0 0} {7 -3  8  1 1   4 0.950 1 0}
  {7  0  8  4 1   4 0.950 0 0} {7 -1  8  4 1   4 0.950 0 0} {7 -2  8  4 1  10 0.950 0 0}
  {7 -3  8  4 1  10 0.950 0 0} {7 -4  8  4 1  10 0.950 0 0} {7 -5  8  1 1  10 0.950 2 0}
  {7 -6  8  4 1  10 0.950 0 0} {5 -2  8  1 1  10 0.950 1 0} {7  0  8  8 2  10 0.950 0 0}
  {7 -1  8  8 2  10 0.950 0 0} {7 -2  8  8 2  10 0.950 0 0} {7 -3  8  8 2  10 0.950 0 0}
  {7 -4  8  1 1  50 0.950 2 0} {7 -5  8  8 2  50 0.950 0 0} {7 -6  8  8 2  50 0.950 0 0}
  {3 -1  8  1 1  50 0.950 1 0} {7  0  8 16 4  50 0.950 0 0} {7 -1  8 16 4  50 0.950 0 0}
  {7 -2  8 16 4  50 0.950 0 0} {7 -3  8  1 1  50 0.950 2 0} {7 -4  8 16 4  50 0.950 0 0}
  {7 -5  8 16 4  50 0.950 0 0} {7 -6  8 16 4 100 0.990 0 0} {3 -2  8  1 1 100 0.990 1 0}
  {7  0 16 16 4 100 0.990 0 0} {7 -1 16 16 4 100 0.990 0 0} {7 -2 16  1 1 100 0.990 2 0}
  {7 -3 16 16 4 100 0.990 0 0} {7 -4 16 16 4 100 0.990 0 0} {7 -5 16 16 4 100 0.990 0 0}
  {7 -6 16 16 4 100 0.990 0 0} {3  0  8  1 1 100 0.990 1 0} {7  0 32 32 8 100 0.999 0 0}
  {7 -1 32  1 1 100 0.999 2 0} {7 -2 32 32 8 100 0.999 0 0} {7 -3 32 32 8 100 0.999 0 0}
  {7 -4 32 32 8 100 0.999 0 0} {7 -5 32 32 8 100 0.999 0 0} {7 -6 32 32 8 100 0.999 0 0}
  {3 -1  8  1 1 100 0.999 1 0} {7  0 64  1 1 100 0.999 2 0} {7 -1 64 64 16 100 0.999 0 0}
  {7 -2 64 64 16 100 0.999 0 0} {7 -3 64 64 16 100 0.999 0 0} {7 -4 64 64 16 100 0.999 0 0}
  {7 -5 64 64 16 100 0.999 0 0} {7 -6 64 64 16 100 0.999 0 0}
} {
  lassign $row size offset maze drc marker fixed decay ripup guide
  # Iteration 0 has no marker cost; every other cost is a multiple of S
  # (DRC and fixed-shape costs) or of M (marker cost), except where the
  # router uses S for the marker cost (iterations 1 and 2).
  set marker_cost [expr {[llength $schedule] == 0 ? 0 : ([llength $schedule] <= 2 ? $S : $marker * $M)}]
  lappend schedule [list $size $offset $maze [expr {$drc * $S}] $marker_cost \
    [expr {$fixed * $S}] $decay $ripup $guide]
}
if {[llength $schedule] != 65} { error "route_resume: schedule has [llength $schedule] rows" }

log_cmd detailed_route {*}$all_args -single_step_dr

# One incremental pass: nets without wires are routed, wired nets kept, and
# every worker checked, so that the snapshot's violations are known again.
set first [lindex $schedule 0]
puts "route_resume: incremental pass on the snapshot of iteration $snap_iter"
drt::step_dr {*}[lreplace $first 7 7 3]
set drvs [drt::detailed_route_num_drvs]
puts "route_resume: $drvs violations after the incremental pass"
set iter [expr {$snap_iter + 1}]
while {$drvs > 0 && $iter < [llength $schedule]} {
  puts "route_resume: the router's iteration $iter: [lindex $schedule $iter]"
  drt::step_dr {*}[lindex $schedule $iter]
  set drvs [drt::detailed_route_num_drvs]
  puts "route_resume: $drvs violations after the router's iteration $iter"
  incr iter
}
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
