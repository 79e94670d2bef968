# REPAIR ECO ON THE ROUTED DATABASE
#
# Not part of the build: the current layout needs no routing after its hold
# ECO (flow/eco_hold.tcl). This script runs as `make eco` at commit ad0ae93,
# whose detailed routing of the edited database did not converge (run P25).
#
# The flow's repairs before routing judge slew, setup and hold on estimated
# or global-route parasitics, and the extraction of the routed wires finds a
# few misses of each (run P24: 190 slew pins on 44 nets, setup -17.1 ps at 11
# endpoints, hold -1.75 ps at two input ports). This step repairs them on the
# routed database, timed on its own extraction of the routed wires:
#
#   1. slew and capacitance by repair_design, which buffers or sizes the
#      drivers of the nets over Liberty's limits;
#   2. setup by repair_timing, with sizing and threshold swaps only, since a
#      new net has no extracted wire and a buffer on a long path would be
#      timed as if it had none;
#   3. hold by one delay cell in front of each endpoint pin below the target
#      (insert_buffer -load_pins, placed at the pin), as long as that pin's
#      setup slack keeps a guard, repeated up to a fixed round count;
#   4. the new and changed cells are legalized with every other cell locked,
#      the wires of each net whose pins changed or moved are removed, and only
#      those nets are routed again by incremental global routing;
#      flow/eco_route.tcl then routes them in detail. A cell that only
#      changed its threshold flavor keeps its footprint and pin shapes, so
#      its nets keep their wires.
#
# Margins are ECO_SETUP_MARGIN and ECO_HOLD_MARGIN (ps) on top of the SDC's
# uncertainty. ECO_STOP_BEFORE_ROUTE=1 ends after the edits, for a look at
# the counts without routing; SDU_ECO_INPUT names another input database
# (for a trial of the edits on an earlier stage).
#
# Reads 5_route.odb and 5_route.sdc; writes 5_5_eco_edit.odb, with the
# changed nets unrouted, and reports/5_5_eco_repair.txt.

source $::env(SCRIPTS_DIR)/load.tcl
set input 5_route
if {[info exists ::env(SDU_ECO_INPUT)] && $::env(SDU_ECO_INPUT) ne ""} {
  set input $::env(SDU_ECO_INPUT)
}
load_design $input.odb 5_route.sdc
set_propagated_clock [all_clocks]

set report_file $::env(REPORTS_DIR)/5_5_eco_repair.txt
set report [open $report_file w]
proc note {text} {
  global report
  puts "eco_repair: $text"
  puts $report $text
  flush $report
}

set block [ord::get_db_block]
# Delay cells: the hold buffer HB4xp67 (36 ps at FF on a scan input in
# sign-off's hold report of run P6) where the pin's setup slack allows it,
# the plain BUFx2, shorter, where it allows only that. New cells go into the
# module of the pin that they drive, so their names carry its path.
set delay_cell HB4xp67_ASAP7_75t_L
set small_cell BUFx2_ASAP7_75t_L
# Times are in the SDC's unit, ps.
set target $::env(ECO_HOLD_MARGIN)
# A cell is put in front of a pin only if that pin's setup slack at both
# corners is above its guard, which is meant to cover the cell's delay at SS
# with room to spare; setup after the ECO is reported at the end.
set setup_guard 100
set small_guard 50
set max_rounds 6

# Fill cells are taken out so that the new cells find free sites; the final
# step fills again.
remove_fillers

# NAMES THAT READ AS HIERARCHY
# The SRAM clock taps of the tree stage and their nets are named after their
# macro, with the macro's slashes (sram_clk_u_col_store/u_col_win1/u_macro_0).
# The database keeps the synthesized hierarchy, so such a name reads as a
# path through a module that does not exist: the extracted parasitics of the
# tap nets were not found on reading (STA-1648, STA-1650), which left the
# taps without wires and the SRAM clocks early. Cells and nets whose name
# has an unescaped slash after no module instance of the top get underscores
# for those slashes; only names change.
set modules [dict create]
foreach child [[$block getTopModule] getChildren] {
  dict set modules [$child getName] 1
}
proc flat_name {name} {
  global modules
  if {![regexp {^((?:[^/\\]|\\.)*)/} $name -> first]} { return "" }
  if {[dict exists $modules $first]} { return "" }
  return [regsub -all {((?:^|[^\\])(?:\\\\)*)/} $name {\1_}]
}
set renamed 0
foreach inst [$block getInsts] {
  set new [flat_name [$inst getName]]
  if {$new eq ""} continue
  if {[$block findInst $new] ne "NULL"} { error "eco_repair: cell $new exists already" }
  $inst rename $new
  incr renamed
}
foreach net [$block getNets] {
  set new [flat_name [$net getName]]
  if {$new eq ""} continue
  if {[$block findNet $new] ne "NULL"} { error "eco_repair: net $new exists already" }
  $net rename $new
  incr renamed
}
puts "eco_repair: $renamed cells and nets renamed"

# EXTRACTION
# A trial on a database without detailed routes times the placement's
# estimated wires instead.
set block_wires 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} { incr block_wires; break }
}
if {$block_wires} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/5_5_eco.spef
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
} else {
  puts "eco_repair: no routed wires in $input, timing on placement estimates"
  estimate_parasitics -placement
}

proc timing_summary {label} {
  set setup_paths [find_timing_paths -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0]
  set hold_paths [find_timing_paths -path_delay min -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0]
  note "$label: setup worst [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps at [llength $setup_paths] endpoints below zero, hold worst [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps at [llength $hold_paths]"
  note "$label: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
}
timing_summary "routed design"

# Incremental global routing starts before the first edit.
global_route -start_incremental

# Every cell's master before the edits: a cell that is new or has another
# master afterwards is a changed cell, and every net on its pins is routed
# again unless only its threshold flavor changed.
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# SLEW AND CAPACITANCE
# A tenth of each limit is kept in hand for the new nets' wires.
report_check_types -max_slew -max_capacitance -violators
repair_design -slew_margin 10 -cap_margin 10
report_check_types -max_slew -max_capacitance -violators
timing_summary "after repair_design"

# SETUP
# Sizing and threshold swaps only: a buffer's new nets would be timed
# without wires until the next extraction.
set setup_margin $::env(ECO_SETUP_MARGIN)
report_checks -path_delay max -format full_clock_expanded -digits 1
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 \
  -skip_buffering -skip_gate_cloning -skip_pin_swap -skip_buffer_removal -verbose
report_checks -path_delay max -format full_clock_expanded -digits 1
timing_summary "after repair_timing -setup"

proc hold_failures {} {
  global target
  set paths [find_timing_paths -path_delay min -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max $target]
  set result {}
  foreach path $paths {
    set pin [get_property $path endpoint]
    lappend result [list $pin [get_property $path slack]]
  }
  return $result
}

proc setup_slack {pin} {
  set worst 1000.0
  foreach path [find_timing_paths -path_delay max -to $pin -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

set failures [hold_failures]
set worst_before 0.0
foreach f $failures { set worst_before [expr {min($worst_before, [lindex $f 1])}] }
note "before: [llength $failures] endpoints below the target of $target ps, worst [format %.1f $worst_before] ps"
report_checks -path_delay min -format full_clock_expanded -digits 4

set count 0
set skipped {}
for {set round 1} {$round <= $max_rounds} {incr round} {
  set failures [hold_failures]
  if {![llength $failures]} break
  set inserted 0
  foreach f $failures {
    lassign $f pin slack
    set pin_name [get_full_name $pin]
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
      lappend skipped "$pin_name (not a cell pin)"
      continue
    }
    set setup [setup_slack $pin]
    if {$setup >= $setup_guard} {
      set cell $delay_cell
    } elseif {$setup >= $small_guard} {
      set cell $small_cell
    } else {
      lappend skipped "$pin_name (setup slack [format %.1f $setup] ps)"
      continue
    }
    set inst [$iterm getInst]
    set location [$inst getLocation]
    set x [expr {[lindex $location 0] / 1000.0}]
    set y [expr {[lindex $location 1] / 1000.0}]
    incr count
    set name eco_hold_$count
    insert_buffer -buffer_cell $cell -load_pins $pin -location [list $x $y] \
      -buffer_name $name -net_name ${name}_net
    incr inserted
  }
  note "round $round: [llength $failures] endpoints below the target, $inserted delay cells inserted"
  if {!$inserted} break
}
set failures [hold_failures]
set worst_after 0.0
foreach f $failures { set worst_after [expr {min($worst_after, [lindex $f 1])}] }
note "after insertion: $count delay cells, [llength $failures] endpoints below the target, worst [format %.1f $worst_after] ps (new nets without wires)"
foreach s [lsort -unique $skipped] { note "not repaired: $s" }
timing_summary "after the hold insertion"

if {[info exists ::env(ECO_STOP_BEFORE_ROUTE)] && $::env(ECO_STOP_BEFORE_ROUTE)} {
  close $report
  exit
}

# LEGALIZATION
# Every cell but the new and resized ones is locked, so that only these move.
# A swap to another threshold flavor of the same cell keeps the footprint
# and every pin shape, so such a cell stays where it is with its wires.
proc pin_shapes {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [list [$master getWidth] [$master getHeight] [lsort $shapes]]
}
set db [ord::get_db]
set changed [dict create]
set flavor_swaps 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[dict exists $masters_before $name]} {
    set before [dict get $masters_before $name]
    if {$before eq [$master getName]} continue
    if {[pin_shapes [$db findMaster $before]] eq [pin_shapes $master]} {
      incr flavor_swaps
      continue
    }
  }
  dict set changed $name 1
}
note "[dict size $changed] cells new or resized, $flavor_swaps swapped to another threshold flavor in place"
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $changed [$inst getName]]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement

# ROUTING OF THE CHANGED NETS
# The nets on the changed cells' signal pins lose their wires, and only these
# are routed again.
set touched_nets [dict create]
foreach name [dict keys $changed] {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set touched_nets [$net getName] 1
  }
}
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
note "wires removed from [dict size $touched_nets] nets"
global_route -end_incremental

# Detailed routing runs in a session of its own (flow/eco_route.tcl), since
# it needs the machine's memory to itself; the guides of the changed nets
# are kept in the database.
write_db $::env(RESULTS_DIR)/5_5_eco_edit.odb
close $report
