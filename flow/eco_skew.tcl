# PORT-REGISTER SKEW ECO ON THE ROUTED DATABASE, BY THRESHOLD SWAPS
#
# The specification holds every register on a port path within 5% of the
# period (42.1 ps) of the mean clock arrival at the registers, at each
# corner. The tree stage balances the tree as a whole, and a port register
# at the end of a long gated branch can come out later than that. This
# step moves such a register's arrival by swapping buffers and inverters on
# its own clock path, leaf first, to their twins of another threshold
# flavour: a faster one (RVT to LVT, LVT to SLVT) for a late register, a
# slower one for an early register. A twin's footprint and pin shapes equal
# those of the cell it replaces (the script compares them and refuses any
# other), so every wire stays as routed. A swap also moves the other sinks
# below that buffer, and it stays only if:
# - the register's distance from the mean falls at every loaded corner;
# - no other port register ends up further from the mean than both the
#   target and its own distance before the swap (by more than 0.1 ps, the
#   drift of the mean that any swap brings);
# - the worst setup slack stays at or above the lesser of its value before
#   and ECO_SETUP_MARGIN;
# - the worst hold slack stays at or above the lesser of its value before
#   and zero (the hold ECO after this step repairs hold to its own margin).
#
# Arrivals are those of the SDC helper that the constraints source
# (::clock_arrival::latencies): midway between early and late, at each
# register's active clock edge. Port registers are the registers that end
# a path from an input port or start a path to an output port, in the
# functional mode's constraints as sign-off reads them.
#
# Settings: ECO_SKEW_TARGET (ps), the distance from the mean that a port
# register is brought within; ECO_SETUP_MARGIN (ps). Reads
# SDU_SKEW_INPUT.odb and the extraction in SDU_SKEW_SPEF (from
# flow/eco_extract.tcl), writes SDU_SKEW_OUTPUT.odb and reports/5_4_skew.txt,
# and stops with an error if the wires it writes differ from those it read.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [file normalize [info script]]] eco_common.tcl]

set input $::env(SDU_SKEW_INPUT)
set output $::env(SDU_SKEW_OUTPUT)
set spef $::env(SDU_SKEW_SPEF)
set target [expr {$::env(ECO_SKEW_TARGET) * 1e-12}]
set setup_margin [expr {$::env(ECO_SETUP_MARGIN) * 1e-12}]
set max_rounds 6
set drift 0.1e-12

read_db $::env(RESULTS_DIR)/$input.odb
set db [ord::get_db]
set block [ord::get_db_block]
set wires_read [sdu_wire_print $block]

set report [open $::env(REPORTS_DIR)/5_4_skew.txt w]
proc note {text} {
  global report
  puts "eco_skew: $text"
  puts $report $text
  flush $report
}
note "input $input.odb, target $::env(ECO_SKEW_TARGET) ps from the mean, setup margin $::env(ECO_SETUP_MARGIN) ps"

# All three flavours' masters: LVT and SLVT come with the platform, RVT
# from its RVT cell LEF, read once.
set rvt_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
if {[$db findMaster BUFx2_ASAP7_75t_R] eq "NULL"} {
  read_lef -library $rvt_lef
}
foreach flavour {R L SL} {
  if {[$db findMaster BUFx12_ASAP7_75t_$flavour] eq "NULL" || ![llength [get_lib_cells -quiet */BUFx12_ASAP7_75t_$flavour]]} {
    error "eco_skew: no BUFx12 of flavour $flavour in the database or the Liberty"
  }
}

set renames [sdu_flatten_names $block]
note "[expr {[llength [lindex $renames 0]] / 2}] cells and [expr {[llength [lindex $renames 1]] / 2}] nets renamed for the timing"

if {![file exists $spef]} { error "eco_skew: no extraction at $spef" }
note "extraction read from $spef"
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

set ::clock_tree_built 1
source $::env(SDU_SKEW_SDC)
set_propagated_clock [all_clocks]
if {[info commands ::clock_arrival::latencies] eq ""} {
  error "eco_skew: the constraints did not load the clock arrival helper"
}

# PORT REGISTERS
proc port_registers {} {
  set regs {}
  foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay max \
      -group_path_count 10000000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {![sta::Pin_is_top_level_port $pin]} { dict set regs [get_full_name [$pin instance]] 1 }
  }
  foreach path [find_timing_paths -to [all_outputs] -path_delay max \
      -group_path_count 10000000 -endpoint_path_count 1000000 -unique_paths_to_endpoint] {
    set pin [get_property $path startpoint]
    if {![sta::Pin_is_top_level_port $pin]} { dict set regs [get_full_name [$pin instance]] 1 }
  }
  return [lsort [dict keys $regs]]
}

# {clock {register {corner distance}}}: each port register's distance from
# its clock's mean arrival over all registers, in seconds, at each corner.
proc distances {} {
  global ports
  set found {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    set sums {}
    set counts {}
    set times {}
    dict for {pin corners} $pins {
      dict for {corner time} $corners {
        dict set sums $corner [expr {([dict exists $sums $corner] ? [dict get $sums $corner] : 0.0) + $time}]
        dict incr counts $corner
      }
      set reg [get_full_name [$pin instance]]
      if {[dict exists $ports $reg]} { dict set times $reg $corners }
    }
    dict for {reg corners} $times {
      dict for {corner time} $corners {
        set mean [expr {[dict get $sums $corner] / [dict get $counts $corner]}]
        dict set found $clock $reg $corner [expr {$time - $mean}]
      }
    }
  }
  return $found
}

# The largest distance of a register over its corners, signed.
proc worst_distance {corners} {
  set worst 0.0
  dict for {corner d} $corners {
    if {abs($d) > abs($worst)} { set worst $d }
  }
  return $worst
}

proc ps {seconds} { format %.2f [expr {$seconds * 1e12}] }

proc offenders {found} {
  global target
  set rows {}
  dict for {clock regs} $found {
    dict for {reg corners} $regs {
      set d [worst_distance $corners]
      if {abs($d) > $target} { lappend rows [list $clock $reg $d] }
    }
  }
  return [lsort -real -decreasing -index 2 [lmap r $rows { lset r 2 [expr {abs([lindex $r 2])}]; set r }]]
}

proc summary {label found} {
  set worst {}
  dict for {clock regs} $found {
    set max_reg ""
    set max_d 0.0
    dict for {reg corners} $regs {
      set d [worst_distance $corners]
      if {abs($d) > abs($max_d)} { set max_d $d; set max_reg $reg }
    }
    note "$label: $clock, [dict size $regs] port registers, furthest $max_reg at [ps $max_d] ps ([join [lmap {c d} [dict get $regs $max_reg] {format "%s %s" $c [ps $d]}] {, }])"
  }
  note "$label: setup worst [ps [sta::worst_slack_cmd max]] ps, hold worst [ps [sta::worst_slack_cmd min]] ps"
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

# The twin one flavour faster (direction -1) or slower (+1), or "".
proc twin {master_name direction} {
  global db
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master_name -> stem flavour]} { return "" }
  set order {R L SL}
  set next [expr {[lsearch $order $flavour] - $direction}]
  if {$next < 0 || $next >= [llength $order]} { return "" }
  set name $stem[lindex $order $next]
  set master [$db findMaster $name]
  if {$master eq "NULL" || ![llength [get_lib_cells -quiet */$name]]} { return "" }
  if {[footprint [$db findMaster $master_name]] ne [footprint $master]} { return "" }
  return $name
}

# The buffers and inverters on a register's clock path, leaf first, up to
# the clock port; a clock gate is passed through but not listed.
proc clock_path_cells {reg_name} {
  global block
  set cell [get_cells -quiet $reg_name]
  if {![llength $cell]} { error "eco_skew: no cell $reg_name" }
  set inst [sta::sta_to_db_inst $cell]
  set iterm ""
  foreach it [$inst getITerms] {
    if {[[$it getMTerm] getSigType] eq "CLOCK" || [[$it getMTerm] getName] eq "CLK"} { set iterm $it; break }
  }
  if {$iterm eq ""} { error "eco_skew: $reg_name has no clock pin" }
  set cells {}
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} break
    set driver ""
    foreach it [$net getITerms] {
      if {[$it isOutputSignal]} { set driver $it; break }
    }
    if {$driver eq ""} break
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    set next ""
    foreach it [$cell getITerms] {
      if {![$it isInputSignal]} continue
      set pin [[$it getMTerm] getName]
      if {$pin in {A CLK}} { set next $it }
    }
    if {$next eq ""} break
    if {[regexp {^(BUF|INV)} $master]} { lappend cells [$cell getName] }
    set iterm $next
  }
  return $cells
}

set ports {}
foreach reg [port_registers] { dict set ports $reg 1 }
note "[dict size $ports] port registers"
set found [distances]
summary "routed design" $found

set swaps {}
set undone 0
for {set round 1} {$round <= $max_rounds} {incr round} {
  set list [offenders $found]
  if {![llength $list]} break
  set changed 0
  foreach row $list {
    lassign $row clock reg
    set before_d [dict get $found $clock $reg]
    set direction [expr {[worst_distance $before_d] > 0 ? -1 : 1}]
    foreach cell_name [clock_path_cells $reg] {
      set inst [$block findInst $cell_name]
      set old [[$inst getMaster] getName]
      set new [twin $old $direction]
      if {$new eq ""} continue
      set setup_before [sta::worst_slack_cmd max]
      set hold_before [sta::worst_slack_cmd min]
      replace_cell [get_cells $cell_name] [lindex [get_lib_cells */$new] 0]
      set now [distances]
      set setup_after [sta::worst_slack_cmd max]
      set hold_after [sta::worst_slack_cmd min]
      set why ""
      dict for {corner d} [dict get $now $clock $reg] {
        if {abs($d) >= abs([dict get $before_d $corner])} { set why "$reg does not move nearer the mean at $corner" }
      }
      dict for {c regs} $now {
        dict for {r corners} $regs {
          set d [expr {abs([worst_distance $corners])}]
          set was [expr {abs([worst_distance [dict get $found $c $r]])}]
          if {$r ne $reg && $d > $target && $d > $was + $drift} { set why "$r moves to [ps $d] ps" }
        }
      }
      if {$setup_after < min($setup_before, $setup_margin)} { set why "setup falls to [ps $setup_after] ps" }
      if {$hold_after < min($hold_before, 0.0)} { set why "hold falls to [ps $hold_after] ps" }
      if {$why ne ""} {
        replace_cell [get_cells $cell_name] [lindex [get_lib_cells */$old] 0]
        note "not kept: $cell_name $old -> $new for $reg: $why"
        incr undone
        continue
      }
      note "swapped $cell_name $old -> $new for $reg: [join [lmap {c d} [dict get $now $clock $reg] {format "%s %s" $c [ps $d]}] {, }] ps"
      lappend swaps [list $cell_name $old $new $reg]
      incr changed
      set found $now
      set before_d [dict get $found $clock $reg]
      if {abs([worst_distance $before_d]) <= $target} break
    }
  }
  note "round $round: [llength $list] port registers beyond [ps $target] ps, $changed cells swapped"
  if {!$changed} break
}

note "[llength $swaps] clock cells swapped, $undone swaps not kept"
foreach row [offenders $found] {
  lassign $row clock reg d
  note "beyond the target after the swaps: $clock $reg [ps $d] ps"
}
summary "after the swaps" $found
report_check_types -max_slew -max_capacitance -violators

sdu_restore_names $block $renames
set wires_now [sdu_wire_print $block]
note "wires: [lindex $wires_read 0] wired nets, [lindex $wires_read 1] wire entries read; [lindex $wires_now 0] and [lindex $wires_now 1] to be written"
if {$wires_now ne $wires_read} { error "eco_skew: the wires changed during the ECO" }

write_db $::env(RESULTS_DIR)/$output.odb
close $report
