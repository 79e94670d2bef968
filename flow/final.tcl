# FINAL DATABASE, DEF AND NETLIST
#
# The platform's final report deletes every routing obstruction before it
# writes the DEF, and stops on this design's outline (ODB-1111): the L-shaped
# die's notch is held by obstructions that the database itself creates and
# that cannot be deleted. This step does the rest of that report's work and
# keeps those obstructions: it fills any row gap again, connects the supply
# pins of every cell added since the last connection, writes the final
# database, the DEF for the GDS merge and the netlist without physical-only
# cells. Timing is left to sign-off, which extracts the routed design itself.
#
# Run by the Makefile through the platform flow's run target, which sets the
# environment that load.tcl reads. Reads the database that SDU_FINAL_INPUT
# names: 5_5_hold.odb after the hold ECO, or 5_route.odb.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(SDU_FINAL_INPUT).odb 5_route.sdc

set_propagated_clock [all_clocks]

filler_placement $::env(FILL_CELLS)
check_placement

# Supply pins of cells placed after the last connection, fill cells above all.
global_connect

set block [ord::get_db_block]
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      incr open_pins
    }
  }
}
puts "final: $open_pins supply pins left unconnected"
if {$open_pins} { error "final: $open_pins supply pins unconnected after global_connect" }

write_db $::env(RESULTS_DIR)/6_final.odb

# Obstructions that a flow step placed are removed for the DEF; those that
# the database reserves for the outline stay.
set kept 0
set deleted 0
foreach obstruction [$block getObstructions] {
  if {[$obstruction isSystemReserved]} {
    incr kept
  } else {
    odb::dbObstruction_destroy $obstruction
    incr deleted
  }
}
puts "final: $deleted routing obstructions deleted, $kept reserved for the outline kept"

write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]

report_cell_usage
