# SCAN CHAINS
# Core flops fill chains 0 to 6 and ring_clk flops chain 7. The core flops are
# cut into seven strips of equal count by x. Each chain runs up the west half
# of its strip and down the east half in bands of 3.24 um, so that it starts
# and ends near the south edge, where the scan pins are.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::scan_band [expr {round(3.24 * $dbu)}]

proc band_order {flops upward} {
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set row [expr {$y / $::scan_band}]
    set along [expr {$row % 2 == 0 ? $x : -$x}]
    lappend keyed [list [expr {$upward ? $row : -$row}] $along $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

proc strip_order {flops} {
  set by_x [lsort -integer -index 1 $flops]
  set half [expr {[llength $by_x] / 2}]
  return [concat [band_order [lrange $by_x 0 [expr {$half - 1}]] 1] \
    [band_order [lrange $by_x $half end] 0]]
}

set ring_flops {}
foreach inst [all_registers -clock ring_clk -cells] {
  dict set ring_flops [[sta::sta_to_db_inst $inst] getName] 1
}

set core {}
set ring {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  set flop [list $inst $x $y]
  if {[dict exists $ring_flops [$inst getName]]} {
    lappend ring $flop
  } else {
    lappend core $flop
  }
}

set chains {}
set core [lsort -integer -index 1 $core]
set count [llength $core]
for {set chain 0} {$chain < 7} {incr chain} {
  set first [expr {$chain * $count / 7}]
  set last [expr {($chain + 1) * $count / 7 - 1}]
  lappend chains [strip_order [lrange $core $first $last]]
}
lappend chains [strip_order $ring]

# SYNCHRONIZERS
# A synchronizer's first stage may feed its own second stage and nothing
# else, so the second stage follows it on the chain, and no chain ends on it.
proc data_follower {inst} {
  set nets [list [[$inst findITerm QN] getNet]]
  for {set index 0} {$index < [llength $nets] && $index < 4} {incr index} {
    set net [lindex $nets $index]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "D" && [string match SDF* [[$load getMaster] getName]]} {
        return $load
      }
      if {[regexp {^(INV|BUF|HB)} [[$load getMaster] getName]] && [$iterm isInputSignal]} {
        foreach output [$load getITerms] {
          if {[$output isOutputSignal]} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return NULL
}

set followers {}
foreach flop [concat $core $ring] {
  set inst [lindex $flop 0]
  if {![string match *first_stage* [$inst getName]]} continue
  set second [data_follower $inst]
  if {$second ne "NULL"} {
    dict set followers [$inst getName] $second
  }
}
set followed {}
foreach second [dict values $followers] {
  dict set followed [$second getName] 1
}

set tied_cells {}
for {set chain 0} {$chain < 8} {incr chain} {
  set order {}
  foreach inst [lindex $chains $chain] {
    if {[dict exists $followed [$inst getName]]} continue
    lappend order $inst
    if {[dict exists $followers [$inst getName]]} {
      lappend order [dict get $followers [$inst getName]]
    }
  }
  set length [llength $order]
  if {$length == 0} {
    utl::error FLW 911 "scan_stitch: chain $chain is empty"
  }
  for {set last [expr {$length - 1}]} {$last > 0} {incr last -1} {
    if {![string match *first_stage* [[lindex $order $last] getName]]} break
  }
  if {$last != $length - 1} {
    set moved [lrange $order [expr {$last + 1}] end]
    set order [concat [lrange $order 0 [expr {$last - 1}]] $moved [list [lindex $order $last]]]
  }
  if {[string match *first_stage* [[lindex $order end] getName]]} {
    utl::error FLW 912 "scan_stitch: chain $chain can only end on a synchronizer"
  }

  # scan_in to the first flop
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $port connect $net
  }
  set previous $net

  foreach inst $order {
    set scan_in [$inst findITerm SI]
    $scan_in disconnect
    $scan_in connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_out"]
      $output connect $previous
    }
  }

  # last flop to scan_out, through the port's buffer
  set port [$block findBTerm "scan_out\[$chain\]"]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_out\[$chain\]"]
    $port connect $net
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set buffer_input [[$driver getInst] findITerm A]
    set old [$buffer_input getNet]
    $buffer_input disconnect
    if {$old ne "NULL"} {
      foreach iterm [$old getITerms] {
        lappend tied_cells [$iterm getInst]
      }
    }
  } else {
    if {$driver ne "NULL"} {
      $driver disconnect
      lappend tied_cells [$driver getInst]
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_$chain"]
    $buffer setLocation [[$port getBBox] xMin] [[$port getBBox] yMin]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm Y] connect $net
    set buffer_input [$buffer findITerm A]
  }
  $buffer_input connect $previous
  puts "scan_stitch: chain $chain has [llength $order] flops"
}

# TIE CELLS LEFT WITHOUT LOADS
foreach inst [lsort -unique $tied_cells] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set used 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
      set used 1
    }
  }
  if {!$used} {
    odb::dbInst_destroy $inst
  }
}
