# SCAN FLOPS
# Synthesis has no scan flops to map to, so each DFFHQN (DFFLQN) is replaced
# here by the SDFH (SDFL) of the same drive, under the same name and on the
# same nets. SE goes to scan_en now, SI is wired by the stitch after placement.
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 901 "scan_swap: no scan_en net"
}

set swapped 0
set left {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QN(x[0-9]+)_(ASAP7_.*)$} $master_name -> edge drive suffix]} {
    if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![string match SDF* $master_name] && ![string match ICG* $master_name]} {
      lappend left "[$inst getName] ($master_name)"
    }
    continue
  }
  set twin [[ord::get_db] findMaster "SDF${edge}${drive}_$suffix"]
  set name [$inst getName]
  set scan_inst [odb::dbInst_create $block $twin "${name}_scan"]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  incr swapped
}

# CLOCK GATE TEST ENABLES
set gates 0
set gates_moved 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  incr gates
  set test_enable [$inst findITerm SE]
  if {[$test_enable getNet] ne $scan_enable} {
    $test_enable disconnect
    $test_enable connect $scan_enable
    incr gates_moved
  }
}

puts "scan_swap: $swapped flops swapped to scan flops, $gates clock gates on scan_en ($gates_moved rewired)"
foreach name $left {
  puts "scan_swap: left out, no scan twin: $name"
}
