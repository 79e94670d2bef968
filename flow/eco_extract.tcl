# EXTRACTION OF THE ROUTED WIRES FOR THE ECOS ON THE ROUTED DATABASE
#
# Extracts the routed database with the platform's extraction rules and the
# cut resistances of the platform's RC settings (setRC.tcl gives them in
# kohm, the database in ohm), and writes SDU_EXTRACT_SPEF for the skew and
# hold ECOs (flow/eco_skew.tcl, flow/eco_hold.tcl), which swap cells of
# equal footprint and leave every wire as routed, so one extraction serves
# both. The extraction encodes every net's wires anew in the database that
# it extracts, so this run writes no database: it prints the wire
# fingerprint before and after, and the ECOs read the routed database
# itself.
#
# Reads SDU_EXTRACT_INPUT.odb; writes SDU_EXTRACT_SPEF.

source [file join [file dirname [file normalize [info script]]] eco_common.tcl]

read_db $::env(RESULTS_DIR)/$::env(SDU_EXTRACT_INPUT).odb
set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set renames [sdu_flatten_names $block]
puts "eco_extract: [expr {[llength [lindex $renames 0]] / 2}] cells and [expr {[llength [lindex $renames 1]] / 2}] nets renamed for the SPEF"

set cut_ohms {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3}
dict for {name ohms} $cut_ohms {
  set layer [$tech findLayer $name]
  if {$layer eq "NULL"} { error "eco_extract: no layer $name" }
  $layer setResistance $ohms
}
set before [sdu_wire_print $block]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set after [sdu_wire_print $block]
puts "eco_extract: wires before the extraction: [lindex $before 0] nets, [lindex $before 1] entries; after: [lindex $after 0] nets, [lindex $after 1] entries"
set spef $::env(SDU_EXTRACT_SPEF)
write_spef $spef.new
file rename -force $spef.new $spef
puts "eco_extract: wrote $spef, no database written"
