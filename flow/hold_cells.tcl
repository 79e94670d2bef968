# HOLD DELAY CELLS
# In rounds, every endpoint whose hold slack at either corner is below the
# target gets one cell in front of its pin, and timing is updated before the
# next round. The cell is the hold buffer HB4xp67 (36 ps at FF on a scan
# input in run P6) where the pin's setup slack is at least setup_guard, and
# BUFx2, shorter, where it is at least small_guard; a pin with less setup
# slack is left and reported. New cells go into the module of the pin that
# they drive. Times are in the SDC's unit, ps. Returns the number of cells
# and a dictionary of the pins left, with the reason.
#
# The endpoints of a round are taken by name before the first insertion:
# a path found before a netlist change refers to timing-graph edges that the
# change may have deleted, and reading its properties afterwards crashed
# OpenROAD (an assertion in sta::Properties::getProperty, run P9). Each
# pin's setup slack is read afresh just before its cell goes in; a cell in
# front of one endpoint does not change the hold slack of another, so the
# hold slacks of the round are not read again.
proc hold_cells_slack {pin delay} {
  set slack 1000.0
  foreach path [find_timing_paths -path_delay $delay -to $pin -group_path_count 1] {
    set slack [expr {min($slack, [get_property $path slack])}]
  }
  return $slack
}

proc insert_hold_cells {prefix target setup_guard small_guard rounds} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  set left [dict create]
  for {set round 1} {$round <= $rounds} {incr round} {
    set names {}
    foreach path [find_timing_paths -path_delay min -group_path_count 100000 \
                    -endpoint_path_count 1 -slack_max $target] {
      lappend names [get_full_name [get_property $path endpoint]]
    }
    if {![llength $names]} break
    set inserted 0
    foreach name $names {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        dict set left $name "not a cell pin"
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || $iterm eq ""} {
        dict set left $name "not a cell pin"
        continue
      }
      set setup [hold_cells_slack $pin max]
      if {$setup >= $setup_guard} {
        set cell HB4xp67_ASAP7_75t_L
      } elseif {$setup >= $small_guard} {
        set cell BUFx2_ASAP7_75t_L
      } else {
        dict set left $name [format "setup slack %.1f ps" $setup]
        continue
      }
      dict unset left $name
      lassign [[$iterm getInst] getLocation] x y
      incr count
      insert_buffer -buffer_cell $cell -load_pins $pin \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name ${prefix}_$count -net_name ${prefix}_${count}_net
      incr inserted
    }
    puts "hold_cells: round $round: [llength $names] endpoints below $target ps,\
      $inserted cells inserted"
    if {!$inserted} break
  }
  return [list $count $left]
}
