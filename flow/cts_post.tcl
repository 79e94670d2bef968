# AFTER THE TREE: SRAM CLOCK TAPS, PORT BUDGETS, REPAIR
#
# The SDC is sourced again with ::clock_tree_built set, so that clocks are
# propagated and every port budget counts from the registers' mean clock
# arrival.
#
# The ten SRAM clock pins, taken off by flow/cts_pre.tcl, are then tapped
# off the free-running register tree, ahead of the registers. Each macro
# gets a short chain of its own: BUFx4 buffers ending in a BUFx12 beside
# the macro, or for the two macros behind the hypothesis 1 clock gate in a
# copy of that gate (as an ICGx5) with the same enables. Tap and chain
# length are chosen so that the macro's clock arrives 40 to 55 ps ahead
# of the registers' mean arrival at the fast corner, the advance of the
# plan's section on the SRAM clock advance. Setup and hold are then repaired at both corners.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The tree as built, for a restart of this script.
orfs_write_db $::env(RESULTS_DIR)/4_1_cts_tree.odb
if {![info exists ::sram_clock_pins]} {
  set list_file [open $::env(RESULTS_DIR)/4_0_sram_clocks.txt]
  set ::sram_clock_pins [split [string trim [read $list_file]] "\n"]
  close $list_file
}

# LEAF BUFFERS
# The tree builder left some leaf buffers far from the registers they
# clock: in run P18 14 of the 16 leaves of the hypothesis 1 gate stood near
# the gate, up to 69 um from their registers, whose clock pins then saw up to
# 88.5 ps of slew at TT on the global routes (31 of them over 60 ps), against
# the sign-off's 60 ps at TT. A leaf buffer (a clkbuf_ whose loads are register
# clock pins and the tree builder's clkload dummies alone) more than 20 um
# from the centre of its registers' clock pins is moved there, with its
# dummies beside it, so that its long wire is on its input, which one pin
# loads, instead of among its registers. This comes before the gated
# subtrees are spread (below), which then offsets stacked leaves as it
# offsets the rest of their subtrees.
proc sdu_place_leaves {limit_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set moved 0
  set far 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set out [$inst findITerm Y]
    if {$out eq "NULL" || [$out getNet] eq "NULL"} continue
    set sx 0
    set sy 0
    set sinks 0
    set dummies {}
    set other 0
    foreach iterm [[$out getNet] getITerms] {
      if {[$iterm isOutputSignal]} continue
      set load [$iterm getInst]
      if {[string match clkload* [$load getName]]} { lappend dummies $load; continue }
      if {[[$iterm getMTerm] getName] ne "CLK" || [string match ICG* [[$load getMaster] getName]]} { incr other; continue }
      lassign [$iterm getAvgXY] ok x y
      if {!$ok} { incr other; continue }
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
      incr sinks
    }
    if {!$sinks || $other} continue
    lassign [$out getAvgXY] ok bx by
    set cx [expr {$sx / $sinks}]
    set cy [expr {$sy / $sinks}]
    set d [expr {abs($cx - $bx) + abs($cy - $by)}]
    if {$d <= $limit_um * $dbu} continue
    incr far
    set width [[$inst getMaster] getWidth]
    $inst setLocation [expr {round($cx - $width / 2)}] [expr {round($cy)}]
    $inst setPlacementStatus PLACED
    foreach dummy $dummies {
      $dummy setLocation [expr {round($cx + $width)}] [expr {round($cy)}]
      $dummy setPlacementStatus PLACED
    }
    incr moved [expr {1 + [llength $dummies]}]
    puts [format "cts_post: leaf %s moved %.1f um to its %d registers" [$inst getName] [expr {double($d) / $dbu}] $sinks]
  }
  return [list $far $moved]
}
lassign [sdu_place_leaves 20.0] leaves cells
puts "cts_post: $leaves leaf buffers more than 20 um from their registers moved to them, $cells cells in all"

# Gates that the tree builder stacked on one spot, with their subtrees,
# each get an offset of their own (flow/gated_trees.tcl).
source $::env(SDU_GATED_TREES_TCL)
lassign [spread_gated_trees] gates cells
puts "cts_post: $gates clock gates offset with their subtrees, $cells cells moved"
detailed_placement

set ::scan_en_free 1
set ::clock_tree_built 1
if {![info exists ::env(SDU_FUNC_SDC)]} { error "cts_post: SDU_FUNC_SDC is not set" }
source $::env(SDU_FUNC_SDC)
estimate_parasitics -placement

proc sdu_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} { error "cts_post: no cell $name" }
  return $master
}

# Arrivals are read from the search, which a new parasitics estimate clears,
# so each read asks for the worst slack first to bring it up to date.
proc sdu_arrival {pin_name corner} {
  sta::worst_slack_cmd max
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL"} { error "cts_post: no pin $pin_name" }
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $times clk $corner]} { error "cts_post: no clk arrival at $pin_name ($corner)" }
  return [dict get $times clk $corner]
}

proc sdu_pin_xy {iterm} {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} { error "cts_post: no shape for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
  return [list $x $y]
}

# FREE-RUNNING TREE
# Tree buffers reached from the clk pin through buffers only, so that no
# tap is behind a clock gate. Port and delay buffers near the root are no
# taps, since they are far from every macro.
set ::taps {}
sta::worst_slack_cmd max
set pending [list [$block findNet clk]]
while {[llength $pending]} {
  set pending [lassign $pending net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set out [$inst findITerm Y]
    if {[$out getNet] eq "NULL"} continue
    lappend pending [$out getNet]
    if {![string match clkbuf_* [$inst getName]]} continue
    set times [::clock_arrival::at_vertex [lindex [[sta::find_pin [$inst getName]/Y] vertices] 0] rise]
    if {![dict exists $times clk fast]} {
      puts "cts_post: [$inst getName] on the clk net carries no clock, skipped"
      continue
    }
    lassign [sdu_pin_xy $out] x y
    lappend ::taps [list [$inst getName] [$out getNet] $x $y [dict get $times clk fast]]
  }
}
puts "cts_post: [llength $::taps] tree buffers on the free-running clk tree"

# The clk port is a tap too, the earliest of all, and the only one that
# several chains may share: a macro that no tree buffer reaches early
# enough gets a chain from the pin, padded at the macro to its due time.
# Those chains hang on a buffer of their own at the pin, since on the port's
# net each new chain slowed the whole tree's root: in run P11 the registers'
# mean arrival moved by 30 ps from one round to the next, and the chains
# chased it for all eight rounds.
set clk_bterm [$block findBTerm clk]
set clk_box [lindex [[lindex [$clk_bterm getBPins] 0] getBoxes] 0]
set root_buffer [odb::dbInst_create $block [sdu_master BUFx4_ASAP7_75t_L] sram_clk_root]
$root_buffer setLocation [$clk_box xMin] [expr {[$clk_box yMax] + round(1.08 * $dbu)}]
$root_buffer setPlacementStatus PLACED
set root_net [odb::dbNet_create $block sram_clk_root]
$root_net setSigType CLOCK
[$root_buffer findITerm A] connect [$block findNet clk]
[$root_buffer findITerm Y] connect $root_net
estimate_parasitics -placement
set ::port_tap [list sram_clk_root $root_net \
  [expr {([$clk_box xMin] + [$clk_box xMax]) / 2}] [expr {([$clk_box yMin] + [$clk_box yMax]) / 2}] \
  [sdu_arrival sram_clk_root/Y fast]]
lappend ::taps $::port_tap

lassign [::clock_arrival::measure clk] - - means
set ::mean_fast [dict get $means fast]
set ::advance_min 40e-12
set ::advance_max 55e-12
set ::per_buffer 16e-12

# CHAINS
# Each chain ends beside its macro in a strong driver: the SRAM clock pin
# loads 25 fF, on which the gate copy as ICGx1 gave 155 ps of slew at TT,
# and a BUFx4 40 um away 108 ps (run P18, global routes), against the
# sign-off's 60 ps at TT. An ICGx5 or a BUFx12 gives about 44 or 25 ps
# into 26 fF at TT in the kit's tables.
set ::chain_buffer [sdu_master BUFx4_ASAP7_75t_L]
set ::chain_driver [sdu_master BUFx12_ASAP7_75t_L]
set ::chain_gate [sdu_master ICGx5_ASAP7_75t_L]
set ::chains {}
foreach entry $::sram_clock_pins {
  lassign $entry name old_net
  set gate NULL
  if {$old_net ne "clk"} {
    set net [$block findNet $old_net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set gate [$iterm getInst] }
    }
    if {$gate eq "NULL" || ![string match ICG* [[$gate getMaster] getName]]} {
      error "cts_post: $name was clocked by $old_net, which no clock gate drives"
    }
  }
  dict set ::chains $name [dict create gate $gate tap {} extra 0 made {}]
}

# A chain starts at its tap and is buffered every 45 um on its way to the
# macro, since an unbuffered clock wire of a few hundred um on M5 costs more
# than 100 ps. Extra buffers at the macro set the delay. The chain's
# driver comes last, beside the macro: a gated macro's copy of the clock
# gate, so that its enable is checked against a clock only slightly ahead
# of the registers, or a BUFx12.
proc sdu_build_chain {name tap extra} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set chain [dict get $::chains $name]
  foreach inst_name [dict get $chain made] { odb::dbInst_destroy [$block findInst $inst_name] }
  foreach inst_name [dict get $chain made] {
    set net [$block findNet $inst_name]
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
  }
  set macro [$block findInst $name]
  set clk_pin [$macro findITerm clk]
  lassign [sdu_pin_xy $clk_pin] x y
  set x [expr {$x + round(([$macro getOrient] eq "MY" ? 2.0 : -4.0) * $dbu)}]
  lassign $tap tap_name from tx ty
  set span [expr {abs($x - $tx) + abs($y - $ty)}]
  set hops [expr {max(1, int(ceil($span / (45.0 * $dbu))))}]
  set places {}
  for {set k 0} {$k < $hops} {incr k} {
    set along [expr {$span * $k / $hops}]
    set run_x [expr {min($along, abs($x - $tx))}]
    set run_y [expr {$along - $run_x}]
    lappend places [list [expr {$tx + ($x >= $tx ? $run_x : -$run_x)}] [expr {$ty + ($y >= $ty ? $run_y : -$run_y)}]]
  }
  set gate [dict get $chain gate]
  set tail [expr {$extra + 1}]
  for {set k 0} {$k < $tail} {incr k} {
    lappend places [list $x [expr {$y + round(0.27 * ($k + 1) * $dbu)}]]
  }
  set ::taps_used [lsearch -all -inline -not -exact $::taps_used [lindex [dict get $chain tap] 0]]
  lappend ::taps_used $tap_name
  set made {}
  set last [expr {[llength $places] - 1}]
  set i 0
  foreach place $places {
    set inst_name "sram_clk_[string map {/ _} $name]_$i"
    if {$i == $last && $gate ne "NULL"} {
      set inst [odb::dbInst_create $block $::chain_gate $inst_name]
      foreach pin_name {ENA SE} { [$inst findITerm $pin_name] connect [[$gate findITerm $pin_name] getNet] }
      set in_pin CLK
      set out_pin GCLK
    } elseif {$i == $last} {
      set inst [odb::dbInst_create $block $::chain_driver $inst_name]
      set in_pin A
      set out_pin Y
    } else {
      set inst [odb::dbInst_create $block $::chain_buffer $inst_name]
      set in_pin A
      set out_pin Y
    }
    $inst setLocation {*}$place
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block $inst_name]
    $net setSigType CLOCK
    [$inst findITerm $in_pin] connect $from
    [$inst findITerm $out_pin] connect $net
    set from $net
    lappend made $inst_name
    incr i
  }
  $clk_pin connect $from
  dict set ::chains $name [dict create gate $gate tap $tap extra $extra made $made]
}

# Chain delays are measured on the macro's own chain once built: the delay
# of a hop (a buffer and up to 45 um of wire, or the driver) and of an
# extra buffer at the macro. The first estimate of 16 ps a hop left the
# patch buffers' chains, which end in a clock gate and run far from their
# taps, 45 ps late in every later round (run P10).
set ::hop_delay [dict create]
set ::extra_delay [dict create]
set ::last_extra [dict create]
proc sdu_hop_delay {name} {
  if {[dict exists $::hop_delay $name]} { return [dict get $::hop_delay $name] }
  return $::per_buffer
}
proc sdu_extra_delay {name} {
  if {[dict exists $::extra_delay $name]} { return [dict get $::extra_delay $name] }
  return 12e-12
}

proc sdu_measure_chain {name advance} {
  set chain [dict get $::chains $name]
  set extra [dict get $chain extra]
  if {[dict exists $::last_extra $name]} {
    lassign [dict get $::last_extra $name] old_extra old_advance old_tap
    if {$old_extra != $extra && $old_tap eq [lindex [dict get $chain tap] 0]} {
      set step [expr {($old_advance - $advance) / ($extra - $old_extra)}]
      dict set ::extra_delay $name [expr {min(25e-12, max(5e-12, $step))}]
    }
  }
  dict set ::last_extra $name [list $extra $advance [lindex [dict get $chain tap] 0]]
  set hops [expr {[llength [dict get $chain made]] - $extra}]
  set delay [expr {[sdu_arrival $name/clk fast] - [lindex [dict get $chain tap] 4] - $extra * [sdu_extra_delay $name]}]
  if {$hops > 0 && $delay > 0} {
    dict set ::hop_delay $name [expr {$delay / $hops}]
  }
}

# The tap whose estimated chain ends latest before the macro's due time.
proc sdu_pick_tap {name due} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [sdu_pin_xy [[$block findInst $name] findITerm clk]] x y
  set best {}
  set earliest {}
  foreach tap $::taps {
    lassign $tap tap_name - tx ty arrival
    if {$tap_name in $::taps_used && $tap_name ne "sram_clk_root"} continue
    set hops [expr {max(1, int(ceil((abs($x - $tx) + abs($y - $ty)) / (45.0 * $dbu))))}]
    set end [expr {$arrival + ($hops + 1) * [sdu_hop_delay $name]}]
    if {![llength $earliest] || $end < [lindex $earliest 0]} { set earliest [list $end $tap] }
    if {$end > $due} continue
    if {![llength $best] || $end > [lindex $best 0]} { set best [list $end $tap] }
  }
  if {![llength $best]} {
    puts [format "cts_post: WARNING no tap for %s ends before %.1f ps, the earliest ends at %.1f ps" \
      $name [expr {$due * 1e12}] [expr {[lindex $earliest 0] * 1e12}]]
    return [lindex $earliest 1]
  }
  return [lindex $best 1]
}

set ::taps_used {}
set due [expr {$::mean_fast - 0.5 * ($::advance_min + $::advance_max)}]
dict for {name chain} $::chains {
  sdu_build_chain $name [sdu_pick_tap $name $due] 0
}

# Taps may change in the first tap_rounds rounds only; later rounds move
# extra buffers alone, so that the tree's load settles.
proc sdu_tune_chains {rounds tap_rounds} {
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
    lassign [::clock_arrival::measure clk] - - means
    set ::mean_fast [dict get $means fast]
    set changed 0
    dict for {name chain} $::chains {
      set extra [dict get $chain extra]
      set tap [dict get $chain tap]
      set advance [expr {$::mean_fast - [sdu_arrival $name/clk fast]}]
      sdu_measure_chain $name $advance
      puts [format "cts_post: round %d %s tap %s chain %d advance %.1f ps (fast)" \
        $round $name [lindex $tap 0] [llength [dict get $chain made]] [expr {$advance * 1e12}]]
      if {$advance > $::advance_max} {
        set add [expr {max(1, int(round(($advance - 0.5 * ($::advance_min + $::advance_max)) / [sdu_extra_delay $name])))}]
        sdu_build_chain $name $tap [expr {$extra + $add}]
        set changed 1
      } elseif {$advance < $::advance_min} {
        set due [expr {[sdu_arrival $name/clk fast] - ($::advance_min - $advance) - 5e-12}]
        set ::taps_used [lsearch -all -inline -not -exact $::taps_used [lindex $tap 0]]
        set earlier [sdu_pick_tap $name [expr {$due - $extra * [sdu_extra_delay $name]}]]
        lappend ::taps_used [lindex $tap 0]
        if {$round <= $tap_rounds && [lindex $earlier 0] ne [lindex $tap 0]} {
          sdu_build_chain $name $earlier $extra
          set changed 1
        } elseif {$extra > 0} {
          set drop [expr {max(1, int(round((0.5 * ($::advance_min + $::advance_max) - $advance) / [sdu_extra_delay $name])))}]
          sdu_build_chain $name $tap [expr {max(0, $extra - $drop)}]
          set changed 1
        }
      }
    }
    if {!$changed} break
  }
}
sdu_tune_chains 8 4

estimate_parasitics -placement
lassign [::clock_arrival::measure clk] - - means
puts [format "cts_post: mean register clock arrival %.1f ps (slow) %.1f ps (fast)" \
  [expr {[dict get $means slow] * 1e12}] [expr {[dict get $means fast] * 1e12}]]
dict for {name chain} $::chains {
  set fast [expr {([dict get $means fast] - [sdu_arrival $name/clk fast]) * 1e12}]
  set slow [expr {([dict get $means slow] - [sdu_arrival $name/clk slow]) * 1e12}]
  puts [format "cts_post: SRAM %s tap %s chain %d advance %.1f ps (fast) %.1f ps (slow)" \
    $name [lindex [dict get $chain tap] 0] [llength [dict get $chain made]] $fast $slow]
}

puts "cts_post: before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Hold buffers: the platform bars every fractional-drive cell, which leaves
# BUFx2 (about 10 ps at FF) as the only hold buffer. The kit's hold buffers
# HB2xp67 to HB4xp67 give more delay for their area.
unset_dont_use [get_lib_cells {HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
repair_timing_helper
orfs_write_db $::env(RESULTS_DIR)/4_1_cts_repaired.odb

# The repair stops with endpoints left (RSZ-0064), most of them scan inputs
# between distant branches of the tree (runs P5, P6 and P9). Those still
# below the margin get delay cells of their own.
source $::env(SDU_HOLD_CELLS_TCL)
lassign [insert_hold_cells tree_hold $::env(HOLD_SLACK_MARGIN) 100 50 6] count left
puts "cts_post: $count hold cells inserted, [dict size $left] endpoints left"
dict for {name reason} $left { puts "cts_post: hold left at $name ($reason)" }

detailed_placement

# Repair and legalization move the chains' buffers and the registers'
# mean arrival (run P10: one macro fell from 52.6 to 37.4 ps), so the
# chains are checked once more on the legal placement.
sdu_tune_chains 3 0
set root_used 0
dict for {name chain} $::chains {
  if {[lindex [dict get $chain tap] 0] eq "sram_clk_root"} { set root_used 1 }
}
if {!$root_used} {
  odb::dbInst_destroy [$block findInst sram_clk_root]
  odb::dbNet_destroy [$block findNet sram_clk_root]
}
detailed_placement

# TRIM ON THE LEGAL PLACEMENT
# An extra buffer at a macro is worth 12 to 25 ps at FF, more than the
# band's 15 ps on some taps, and the legalization after the last round
# moves a chain by about 5 ps: in run P19 u_patch_buf00 could stand only at
# about 38 or 57 ps, and ended at 38.3 ps. So a chain still outside the band
# on the legal placement is trimmed by a finer step: one of its BUFx4 at a
# time, from the macro back, becomes a BUFx6f (faster, where the advance is
# short) or a BUFx2 (slower, where it is long), the placement is legalized
# and the advance measured again, up to four cells a chain.
set ::trim_fast [sdu_master BUFx6f_ASAP7_75t_L]
set ::trim_slow [sdu_master BUFx2_ASAP7_75t_L]
proc sdu_trim_chains {limit} {
  set block [ord::get_db_block]
  set trimmed [dict create]
  for {set step 1} {$step <= $limit} {incr step} {
    estimate_parasitics -placement
    lassign [::clock_arrival::measure clk] - - means
    set changed 0
    dict for {name chain} $::chains {
      set advance [expr {[dict get $means fast] - [sdu_arrival $name/clk fast]}]
      if {$advance >= $::advance_min && $advance <= $::advance_max} continue
      set master [expr {$advance < $::advance_min ? $::trim_fast : $::trim_slow}]
      set done [expr {[dict exists $trimmed $name] ? [dict get $trimmed $name] : {}}]
      set cell ""
      foreach inst_name [lreverse [dict get $chain made]] {
        set inst [$block findInst $inst_name]
        if {[[$inst getMaster] getName] eq [$::chain_buffer getName] && $inst_name ni $done} {
          set cell $inst
          break
        }
      }
      if {$cell eq ""} {
        puts [format "cts_post: trim %s advance %.1f ps (fast), no BUFx4 left to trim" $name [expr {$advance * 1e12}]]
        continue
      }
      puts [format "cts_post: trim %d %s advance %.1f ps (fast), %s becomes %s" $step $name \
        [expr {$advance * 1e12}] [$cell getName] [$master getName]]
      $cell swapMaster $master
      dict lappend trimmed $name [$cell getName]
      set changed 1
    }
    if {!$changed} break
    detailed_placement
  }
}
sdu_trim_chains 4

check_placement -verbose
global_connect
estimate_parasitics -placement
lassign [::clock_arrival::measure clk] - - means
dict for {name chain} $::chains {
  puts [format "cts_post: SRAM %s final advance %.1f ps (fast) %.1f ps (slow)" $name \
    [expr {([dict get $means fast] - [sdu_arrival $name/clk fast]) * 1e12}] \
    [expr {([dict get $means slow] - [sdu_arrival $name/clk slow]) * 1e12}]]
}

puts "cts_post: after repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_clock_skew -digits 1
