# THE ROUTER ONE ITERATION AT A TIME
#
# The detailed router's single-step mode (detailed_route -single_step_dr,
# then drt::step_dr per iteration and drt::step_end) on a database that is
# already wired: one incremental pass, then the router's own schedule from a
# given iteration. Used where the router's own schedule would start with
# three incremental passes, each as long as a first iteration on this design
# (run P20): a route taken up from a snapshot (flow/route_resume.tcl) and the
# routing after the repair ECO (flow/eco_route.tcl, outside the build).
#
# The incremental pass routes every net without wires along its guides,
# keeps the wired nets, and checks every worker, so that the violations of
# the wired database are known (a database carries no violation markers,
# and the router skips its repair iterations without them). The schedule is
# the router's strategy table (FlexDR.cpp, strategy()): size, offset, maze
# iterations, DRC cost, marker cost, fixed-shape cost, marker decay, rip-up
# mode (0 DRC, 1 ALL, 2 NEARDRC, 3 INCR) and whether to follow the guides,
# one row per iteration 0 to 64, with costs in units of the router's
# ROUTESHAPECOST (8) and MARKERCOST (32). The router's own widening of a
# worker after a congested iteration is not reproduced, and the router
# writes its database only at drt::step_end in this mode, so no snapshot is
# written on the way.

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
if {[llength $schedule] != 65} { error "drt_steps: schedule has [llength $schedule] rows" }

# sdu_route_steps TAG FIRST LAST: the incremental pass, then the schedule's
# rows FIRST to LAST while violations are left. Prints each count.
proc sdu_route_steps {tag first last} {
  global schedule
  puts "$tag: incremental pass"
  drt::step_dr {*}[lreplace [lindex $schedule 0] 7 7 3]
  set drvs [drt::detailed_route_num_drvs]
  puts "$tag: $drvs violations after the incremental pass"
  for {set iter $first} {$drvs > 0 && $iter <= $last && $iter < [llength $schedule]} {incr iter} {
    puts "$tag: the router's iteration $iter: [lindex $schedule $iter]"
    drt::step_dr {*}[lindex $schedule $iter]
    set drvs [drt::detailed_route_num_drvs]
    puts "$tag: $drvs violations after the router's iteration $iter"
  }
  return $drvs
}

# sdu_unwire_pins TAG FILE: removes the wires of the net of each pin listed
# in FILE (one instance/pin name a line), so that the router routes those
# nets again from their guides. Pins that the router found without an access
# point on a wired database (DRT-1231) are listed so.
proc sdu_unwire_pins {tag file} {
  if {![file exists $file]} { return }
  set block [ord::get_db_block]
  set unwired 0
  set f [open $file]
  foreach pin [split [read $f] "\n"] {
    if {$pin eq ""} continue
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL"} { error "$tag: pin $pin is not in the database" }
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr unwired
    }
  }
  close $f
  puts "$tag: wires of $unwired nets removed for pins without access"
}
