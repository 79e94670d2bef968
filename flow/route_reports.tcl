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
