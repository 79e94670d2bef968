# SRAM CLOCK PINS, BEFORE THE TREE
# The tree builder would put the ten fakeram clock pins on a macro tree of
# their own with its own delay. They are taken off their clock nets here and
# tapped ahead of the register tree after it is built (flow/cts_post.tcl),
# as derived in the plan's section on the SRAM clock advance.
set block [ord::get_db_block]
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set pin [$inst findITerm clk]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    error "cts_pre: macro [$inst getName] has no connected clk pin"
  }
  lappend ::sram_clock_pins [list [$inst getName] [[$pin getNet] getName]]
  $pin disconnect
}
if {[llength $::sram_clock_pins] != 10} {
  error "cts_pre: expected 10 SRAM clock pins, found [llength $::sram_clock_pins]"
}
set list_file [open $::env(RESULTS_DIR)/4_0_sram_clocks.txt w]
foreach entry $::sram_clock_pins {
  puts "cts_pre: [lindex $entry 0]/clk taken off [lindex $entry 1]"
  puts $list_file $entry
}
close $list_file

# CLOCK GATES ON ONE SPOT
# The 64 neighbor-entry gates each clock 62 registers spread over the whole
# bit-sliced store, so placement puts all of them on one spot, and their 64
# subtree roots then overflowed global routing there by more than ten times
# the capacity. Gates that share a 10 um spot with seven or more others are
# spread on a grid over the area of their registers before the tree is
# built.
set spot [expr {round(10.0 * [$block getDbUnitsPerMicron])}]
set crowds {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  dict lappend crowds "[expr {$x / $spot}],[expr {$y / $spot}]" $inst
}
dict for {key gates} $crowds {
  if {[llength $gates] < 8} continue
  set x0 Inf; set y0 Inf; set x1 -Inf; set y1 -Inf
  foreach gate $gates {
    foreach sink [[[$gate findITerm GCLK] getNet] getITerms] {
      if {![$sink isInputSignal]} continue
      lassign [[$sink getInst] getLocation] x y
      set x0 [expr {min($x0, $x)}]; set x1 [expr {max($x1, $x)}]
      set y0 [expr {min($y0, $y)}]; set y1 [expr {max($y1, $y)}]
    }
  }
  set columns [expr {int(ceil(sqrt([llength $gates])))}]
  set rows [expr {int(ceil([llength $gates] / double($columns)))}]
  set k 0
  foreach gate [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates] {
    set column [expr {$k % $columns}]
    set row [expr {$k / $columns}]
    $gate setLocation [expr {round($x0 + ($column + 0.5) * ($x1 - $x0) / $columns)}] \
      [expr {round($y0 + ($row + 0.5) * ($y1 - $y0) / $rows)}]
    incr k
  }
  puts "cts_pre: [llength $gates] clock gates spread over [expr {($x1 - $x0) / 1000.0}] x [expr {($y1 - $y0) / 1000.0}] um"
}
detailed_placement
