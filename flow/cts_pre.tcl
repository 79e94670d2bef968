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
