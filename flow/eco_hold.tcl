# HOLD ECO ON THE ROUTED DATABASE, BY THRESHOLD SWAPS
#
# The repairs before routing judge hold on estimated or global-route
# parasitics, and the extraction of the routed wires reads short paths up to
# 16 ps lower than the global routes did: an input port's path to its first
# register and a scan hop into an SI pin. This step repairs hold on the
# routed database, timed on its own extraction of the routed wires, one mode
# a run (SDU_HOLD_MODE: func or shift, with that mode's constraints as
# sign-off reads them) and both corners loaded.
#
# The repair changes no wire. Each data-path cell of a path below the target
# is swapped to its RVT twin, whose footprint and pin shapes equal those of
# the LVT or SLVT cell (the script compares them and refuses any other), so
# every wire stays as routed and the swap only slows the cell. A cell is
# swapped only while the worst setup slack through its output stays above
# a guard at both corners, and a swap that takes that slack below the
# setup margin is undone. The cells nearest the endpoint go first, since
# they share the fewest other paths. A path whose cells are all swapped or
# guarded is left and listed.
#
# Margins: ECO_HOLD_MARGIN (ps) is the hold target; ECO_SETUP_MARGIN (ps)
# the setup slack that a swap must leave. Times are in the SDC's unit, ps.
#
# Reads SDU_HOLD_INPUT.odb and the extraction in SDU_HOLD_SPEF, which
# flow/eco_extract.tcl writes from the routed database in a run of its own,
# since the extraction encodes every net's wires anew in the database it
# extracts. Writes SDU_HOLD_OUTPUT.odb and
# reports/5_5_hold_<mode>.txt, and stops with an error if the wires it
# writes differ from those it read (the wire fingerprint of
# flow/eco_common.tcl).

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [file normalize [info script]]] eco_common.tcl]

set mode $::env(SDU_HOLD_MODE)
set input $::env(SDU_HOLD_INPUT)
set output $::env(SDU_HOLD_OUTPUT)
set spef $::env(SDU_HOLD_SPEF)
set target $::env(ECO_HOLD_MARGIN)
set setup_margin $::env(ECO_SETUP_MARGIN)
# A cell is tried only where the setup slack through its output is above
# this guard, which covers the slowdown of one swap at SS with room to spare.
set setup_guard [expr {$setup_margin + 25.0}]
set max_rounds 8

read_db $::env(RESULTS_DIR)/$input.odb
set db [ord::get_db]
set block [ord::get_db_block]
set wires_read [sdu_wire_print $block]

set report [open $::env(REPORTS_DIR)/5_5_hold_$mode.txt w]
proc note {text} {
  global report
  puts "eco_hold: $text"
  puts $report $text
  flush $report
}
note "mode $mode, input $input.odb, hold target $target ps, setup margin $setup_margin ps"

# RVT CELLS
# The RVT masters come from the platform's RVT cell LEF, read into the
# database once; their Liberty views come with the corners' library lists.
set rvt_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
if {[$db findMaster BUFx2_ASAP7_75t_R] eq "NULL"} {
  read_lef -library $rvt_lef
}
if {[$db findMaster BUFx2_ASAP7_75t_R] eq "NULL"} {
  error "eco_hold: no RVT masters after reading $rvt_lef"
}
if {![llength [get_lib_cells -quiet */BUFx2_ASAP7_75t_R]]} {
  error "eco_hold: no RVT Liberty cells loaded"
}

# Names that would read as hierarchy in the SPEF are renamed as in the
# extraction's run, and given back before the database is written.
set renames [sdu_flatten_names $block]
note "[expr {[llength [lindex $renames 0]] / 2}] cells and [expr {[llength [lindex $renames 1]] / 2}] nets renamed for the timing"

# EXTRACTION
if {![file exists $spef]} { error "eco_hold: no extraction at $spef" }
note "extraction read from $spef"
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

# CONSTRAINTS
# The mode's constraints as sign-off reads them: the tree is built, and the
# functional mode holds scan_en low by case analysis.
set ::clock_tree_built 1
source $::env(SDU_HOLD_SDC)
set_propagated_clock [all_clocks]

proc summary {label} {
  set hold_paths [find_timing_paths -path_delay min -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0]
  set tns 0.0
  foreach p $hold_paths { set tns [expr {$tns + [get_property $p slack]}] }
  note "$label: setup worst [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps, hold worst [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps, [llength $hold_paths] hold endpoints below zero, hold TNS [format %.2f $tns] ps"
}

proc hold_ends {limit} {
  return [find_timing_paths -path_delay min -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max $limit]
}

# Worst setup slack through a pin, over both corners.
proc setup_slack_through {pin} {
  set worst 1e6
  foreach path [find_timing_paths -through $pin -path_delay max -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

proc hold_slack_at {pin} {
  set worst 1e6
  foreach path [find_timing_paths -to $pin -path_delay min -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

# Geometry of a master: size and every pin shape.
proc footprint {master} {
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

# The RVT twin of a master, or "" where it has none of equal footprint.
proc rvt_twin {master_name} {
  global db
  if {![regexp {^(.*_ASAP7_75t_)(L|SL)$} $master_name -> stem flavor]} { return "" }
  set twin ${stem}R
  set twin_master [$db findMaster $twin]
  if {$twin_master eq "NULL"} { return "" }
  if {![llength [get_lib_cells -quiet */$twin]]} { return "" }
  if {[footprint [$db findMaster $master_name]] ne [footprint $twin_master]} { return "" }
  return $twin
}

# Data-path cells of a hold path, nearest the endpoint first: the cells
# that drive a pin of the path from its startpoint on, so the launch
# register last. The clock network is not on this list.
proc path_cells {path_end} {
  set cells {}
  set start [get_full_name [get_property $path_end startpoint]]
  set started 0
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set name [get_full_name $pin]
    if {!$started} {
      if {$name ne $start} continue
      set started 1
    }
    if {[get_property $pin is_port]} continue
    if {[get_property $pin direction] ne "output"} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} continue
    lappend cells [list [[$iterm getInst] getName] $name]
  }
  if {!$started} { error "eco_hold: startpoint $start not found on its own path" }
  return [lreverse $cells]
}

# An endpoint by name: a cell pin or an output port.
proc endpoint_object {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin]} { return $pin }
  return [get_ports $name]
}

summary "routed design"
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 2

# Timing objects go stale once a cell is swapped, so every path is found
# again, and read into names, before the swaps that it leads to.
proc worst_hold_path {pin} {
  return [lindex [find_timing_paths -to $pin -path_delay min -group_path_count 1] 0]
}

set swaps {}
set undone 0
set left {}
for {set round 1} {$round <= $max_rounds} {incr round} {
  set endpoints {}
  foreach path_end [hold_ends $target] {
    lappend endpoints [get_full_name [get_property $path_end endpoint]]
  }
  if {![llength $endpoints]} break
  set changed 0
  foreach endpoint_name $endpoints {
    set endpoint [endpoint_object $endpoint_name]
    set path_end [worst_hold_path $endpoint]
    if {$path_end eq "" || [get_property $path_end slack] >= $target} continue
    set cells [path_cells $path_end]
    foreach entry $cells {
      lassign $entry cell_name out_pin
      set inst [$block findInst $cell_name]
      if {$inst eq "NULL"} continue
      set old_master [[$inst getMaster] getName]
      set twin [rvt_twin $old_master]
      if {$twin eq ""} continue
      set out [get_pins $out_pin]
      set before [setup_slack_through $out]
      if {$before < $setup_guard} continue
      replace_cell [get_cells $cell_name] [lindex [get_lib_cells */$twin] 0]
      set after [setup_slack_through $out]
      if {$after < $setup_margin} {
        replace_cell [get_cells $cell_name] [lindex [get_lib_cells */$old_master] 0]
        incr undone
        continue
      }
      lappend swaps [list $cell_name $old_master $twin $endpoint_name]
      incr changed
      if {[hold_slack_at $endpoint] >= $target} break
    }
  }
  note "round $round: [llength $endpoints] endpoints below $target ps, $changed cells swapped"
  if {!$changed} break
}
foreach path_end [hold_ends $target] {
  lappend left "[get_full_name [get_property $path_end endpoint]] [format %.2f [get_property $path_end slack]] ps"
}
foreach s $swaps {
  lassign $s cell old new endpoint
  note "swapped $cell $old -> $new (for $endpoint)"
}
note "[llength $swaps] cells swapped to RVT, $undone swaps undone for setup"
foreach l $left { note "below the target after the swaps: $l" }
summary "after the swaps"
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 2
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 2
report_check_types -max_slew -max_capacitance -violators

# Names are given back before the database is written, and its wires must
# be those that were read.
sdu_restore_names $block $renames
set wires_now [sdu_wire_print $block]
note "wires: [lindex $wires_read 0] wired nets, [lindex $wires_read 1] wire entries read; [lindex $wires_now 0] and [lindex $wires_now 1] to be written"
if {$wires_now ne $wires_read} { error "eco_hold: the wires changed during the ECO" }

write_db $::env(RESULTS_DIR)/$output.odb
close $report
