# NET NAMES THAT EQUAL INSTANCE NAMES
#
# Verilog keeps nets and instances in one name space, so a net that has the
# name of an instance makes the written netlist unreadable (Yosys: "Cannot
# add cell ... because a signal with the same name was already created").
# Each such net gets the suffix _net. The step changes names only, never
# the layout, and does nothing on a database that has no such net.
#
# Usage: openroad -exit flow/net_names.tcl, with RESULTS_DIR set; it reads
# and rewrites 5_route.odb.

set odb_file $::env(RESULTS_DIR)/5_route.odb
read_db $odb_file
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} continue
  set new "${name}_net"
  if {[$block findNet $new] ne "NULL"} { error "net_names: $new exists already" }
  $net rename $new
  incr renamed
}
puts "net_names: $renamed nets renamed"
if {$renamed} { write_db $odb_file }
