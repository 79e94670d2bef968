# SUPERIMPOSED GATED SUBTREES
# The 64 neighbor-entry clock gates each clock 62 registers spread over the
# whole bit-sliced store, so the tree builder gives every gate the same
# subtree: the 64 roots, and the buffers of each level, stand on the same
# few spots, and their wires then crossed single GCells 214 times against a
# capacity of 24 in global routing (runs P3 and P9). The tree builder also
# moves each gate to the centroid of its registers, which undoes the
# spreading of flow/cts_pre.tcl: after the tree the 64 gates stood within
# 12 um by 7 um. Each gate whose subtree root shares a 30 um spot with seven
# or more other gates' roots is moved, with its whole subtree, by an offset
# of its own on an 8 x 8 grid of 1.62 um by 1.35 um steps, so that the
# copies of each buffer spread over about 11 um by 9 um. A gate and its
# subtree move together, so their own wire lengths, and the skew, change by
# little. Legalization follows.
#
# spread_gated_trees returns the number of gates and of cells moved.
proc gated_tree_buffers {gate} {
  set found {}
  set queue [list [[$gate findITerm GCLK] getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![string match BUF* $master] && ![string match INV* $master] && ![string match CKINV* $master]} continue
      lappend found $inst
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal]} { lappend queue [$out getNet] }
      }
    }
  }
  return $found
}

proc spread_gated_trees {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set spot [expr {round(30.0 * $dbu)}]
  set crowds [dict create]
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set buffers [gated_tree_buffers $inst]
    if {![llength $buffers]} continue
    # The root: the first buffer on the gate's output net.
    lassign [[lindex $buffers 0] getLocation] x y
    dict lappend crowds "[expr {$x / $spot}],[expr {$y / $spot}]" [list $inst $buffers]
  }
  set trees 0
  set moved 0
  set dx_step [expr {round(1.62 * $dbu)}]
  set dy_step [expr {round(1.35 * $dbu)}]
  dict for {key members} $crowds {
    if {[llength $members] < 8} continue
    set k 0
    foreach member [lsort -index 0 -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $members] {
      lassign $member gate buffers
      set dx [expr {(($k % 8) * 2 - 7) * $dx_step / 2}]
      set dy [expr {((($k / 8) % 8) * 2 - 7) * $dy_step / 2}]
      foreach inst [concat [list $gate] $buffers] {
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
        incr moved
      }
      incr trees
      incr k
    }
    puts "gated_trees: [llength $members] gates with their subtrees near ([expr {[lindex [split $key ,] 0] * 30}], [expr {[lindex [split $key ,] 1] * 30}]) um offset"
  }
  return [list $trees $moved]
}
