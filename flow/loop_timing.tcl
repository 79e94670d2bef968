# Timing of the cost loop and of the cancel's fanout, in func, one corner a
# run: setup at slow, hold at fast. The parasitics are read from the SPEF
# that SDU_LOOP_SPEF names (the sign-off's extraction of the final
# database), and the paths are written as JSON for scripts/loop_timing.py,
# which tells the slack, logic depth, wire share and clock skew of each.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)

set loop_corner $::env(SDU_LOOP_CORNER)
if {$::env(CORNERS) ne $loop_corner} {
  error "loop_timing: load the $loop_corner corner alone, not $::env(CORNERS)"
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(SDU_LOOP_DB)
if {$::env(SDU_LOOP_SPEF) ne ""} {
  read_spef $::env(SDU_LOOP_SPEF)
  puts "loop_timing: parasitics from $::env(SDU_LOOP_SPEF)"
} else {
  source $::env(SDU_FLOW_DIR)/set_rc.tcl
  estimate_parasitics -placement
  puts "loop_timing: parasitics estimated from placement (no SPEF given)"
}
# func mode: scan_en held by the mode's case analysis, clocks propagated.
set ::clock_tree_built 1
source $::env(SDU_LOOP_SDC)

set delay [expr {$loop_corner eq "slow" ? "max" : "min"}]
set out $::env(SDU_LOOP_OUT)

proc registers {patterns} {
  set cells {}
  foreach pattern $patterns {
    set found [get_cells -quiet $pattern]
    if {![llength $found]} { error "loop_timing: no cell matches $pattern" }
    lappend cells {*}$found
  }
  return $cells
}

proc pins_of {cells pin} {
  set pins {}
  foreach cell $cells {
    set found [get_pins -quiet -of_objects $cell -filter "name == $pin"]
    if {![llength $found]} { error "loop_timing: [get_full_name $cell] has no pin $pin" }
    lappend pins {*}$found
  }
  return $pins
}

# THE COST LOOP
# The accumulator and the block registers through the 20-bit add, the
# saturation and the compare with the best, into the registered cancel, the
# lanes' copy of it and the accumulator itself.
set loop_from [registers {
  u_back/u_cost/accumulator* u_back/u_cost/block_*
}]
set loop_to [registers {
  u_back/u_cost/cancel* u_back/u_cost/live_lanes* u_back/u_cost/accumulator* u_back/u_cost/best_valid*
}]
set cancel_regs [registers {u_back/u_cost/cancel* u_back/u_cost/live_lanes*}]

report_checks -path_delay $delay \
  -from [pins_of $loop_from CLK] -to $loop_to -group_path_count 200 -endpoint_path_count 1 \
  -format json -digits 2 > $out/cost_loop_$loop_corner.json
report_checks -path_delay $delay \
  -from [pins_of $cancel_regs CLK] -group_path_count 100000 -endpoint_path_count 1 \
  -format json -digits 2 > $out/cancel_fanout_$loop_corner.json

# A few lines of the reports themselves.
report_checks -path_delay $delay -from [pins_of $loop_from CLK] -to $loop_to \
  -fields {input_pin fanout capacitance slew} -digits 1 > $out/loop_$loop_corner.rpt
report_checks -path_delay $delay -from [pins_of $cancel_regs CLK] \
  -fields {input_pin fanout capacitance slew} -digits 1 > $out/cancel_$loop_corner.rpt
puts "loop_timing: wrote cost_loop_$loop_corner.json, cancel_fanout_$loop_corner.json, loop_$loop_corner.rpt and cancel_$loop_corner.rpt in $out"
