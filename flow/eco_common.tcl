# SHARED BY THE HOLD ECO'S RUNS (flow/eco_extract.tcl, flow/eco_hold.tcl)

# sdu_wire_print BLOCK: the number of nets with wires and the number of
# entries in their wire encodings, a fingerprint that changes when any net's
# wires are encoded anew or changed.
proc sdu_wire_print {block} {
  set nets 0
  set entries 0
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    incr nets
    incr entries [$wire count]
  }
  return [list $nets $entries]
}

# NAMES THAT READ AS HIERARCHY
# The SRAM clock taps of the tree stage and their nets are named after their
# macro, with the macro's slashes, and the database keeps the synthesized
# hierarchy, so such a name read back from a SPEF is taken as a path through
# a module that does not exist. sdu_flatten_names BLOCK gives such names
# underscores for those slashes and returns the renames, which
# sdu_restore_names BLOCK RENAMES takes back. Both runs apply the same
# renames, so the SPEF that one writes names what the other reads.
proc sdu_flat_name {modules name} {
  if {![regexp {^((?:[^/\\]|\\.)*)/} $name -> first]} { return "" }
  if {[dict exists $modules $first]} { return "" }
  return [regsub -all {((?:^|[^\\])(?:\\\\)*)/} $name {\1_}]
}

proc sdu_flatten_names {block} {
  set modules [dict create]
  foreach child [[$block getTopModule] getChildren] {
    dict set modules [$child getName] 1
  }
  set insts {}
  set nets {}
  foreach inst [$block getInsts] {
    set old [$inst getName]
    set new [sdu_flat_name $modules $old]
    if {$new eq ""} continue
    if {[$block findInst $new] ne "NULL"} { error "eco: cell $new exists already" }
    $inst rename $new
    lappend insts $new $old
  }
  foreach net [$block getNets] {
    set old [$net getName]
    set new [sdu_flat_name $modules $old]
    if {$new eq ""} continue
    if {[$block findNet $new] ne "NULL"} { error "eco: net $new exists already" }
    $net rename $new
    lappend nets $new $old
  }
  return [list $insts $nets]
}

proc sdu_restore_names {block renames} {
  lassign $renames insts nets
  foreach {new old} $insts { [$block findInst $new] rename $old }
  foreach {new old} $nets { [$block findNet $new] rename $old }
}
