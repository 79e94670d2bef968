# Paths from scan_en in shift mode, one corner a run, for the integration
# notes: the latest arrival at an SE pin or clock-gate test enable with its
# setup slack, and the earliest with its hold slack. The parasitics are read
# from the SPEF that SDU_SCAN_SPEF names (the sign-off's extraction of the
# final database), or estimated from placement where none is given. It
# reads and reports; the sign-off's slack check judges these paths.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)

set scan_corner $::env(CORNERS)
if {[llength $scan_corner] != 1} {
  error "scan_enable_timing: load one corner alone, not $scan_corner"
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(SDU_SCAN_DB)
if {$::env(SDU_SCAN_SPEF) ne ""} {
  read_spef $::env(SDU_SCAN_SPEF)
  set parasitics $::env(SDU_SCAN_SPEF)
} else {
  source $::env(SDU_FLOW_DIR)/set_rc.tcl
  estimate_parasitics -placement
  set parasitics "placement estimate, not an extraction"
}
set ::clock_tree_built 1
source $::env(SDU_SCAN_SDC)

# ENDPOINTS
set port [get_ports scan_en]
set enables [get_pins -hierarchical -filter "direction == input" */SE]
if {![llength $enables]} {
  error "scan_enable_timing: no SE pin found"
}
puts "scan_enable_timing: $scan_corner: [llength $enables] SE and test-enable pins, parasitics: $parasitics"

# WORST PATHS
set out $::env(SDU_SCAN_OUT)
foreach {delay check} {max setup min hold} {
  set ends [find_timing_paths -from $port -path_delay $delay -group_path_count 1]
  if {![llength $ends]} {
    error "scan_enable_timing: no $check path from scan_en at $scan_corner"
  }
  set end [lindex $ends 0]
  set point [lindex [get_property $end points] end]
  set slack [get_property $end slack]
  set arrival [get_property $point arrival]
  set pin [get_full_name [get_property $end endpoint]]
  puts [format "scan_enable_timing: %s %s: slack %.1f ps, arrival %.1f ps at %s" \
    $scan_corner $check $slack $arrival $pin]
  set missing [llength [find_timing_paths -from $port -path_delay $delay -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0]]
  puts "scan_enable_timing: $scan_corner $check: $missing endpoints below zero"
  report_checks -from $port -path_delay $delay -fields {slew cap fanout} -digits 1 \
    > $out/scan_enable_${check}_$scan_corner.rpt
}
