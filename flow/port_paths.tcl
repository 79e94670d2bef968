# Paths from the reference response ports, one corner a run as the
# sign-off times them, for the run records: the mean register clock
# arrival of clk and ring_clk, the clock offset of every register on a
# port path from its clock's mean, the worst hold and setup path into the
# endpoint named by SDU_PORT_ENDPOINT with the clock paths expanded, the
# worst path to each endpoint from those ports, and the slew at every
# register clock pin. SDU_PORT_STAGE names the database: 5_1_grt (the
# default) is timed on its global routes, a stage before it (4_1_cts) on
# placement parasitics. Run by `make timing-ports`, at FF, SS and TT; it
# reads and reports, it judges nothing.
source $::env(SCRIPTS_DIR)/load.tcl
if {[llength $::env(CORNERS)] != 1} {
  error "port_paths: load one corner alone, not $::env(CORNERS)"
}
set stage $::env(SDU_PORT_STAGE)
# Any of the flow's SDC files will do, since func mode is sourced below.
load_design $stage.odb [expr {[string match 5_* $stage] ? "5_1_grt.sdc" : "3_place.sdc"}]
# The parasitics, then func mode as the sign-off reads it (parasitics
# first, so that the SDC's reference pins are chosen with them), then the
# parasitics once more, since on placement parasitics a trial read the
# mean clock arrival 128 ps early at FF when they were estimated before
# the SDC alone.
namespace eval port_paths {}
proc port_paths::estimate {stage} {
  if {[string match 5_* $stage]} {
    if {![grt::have_routes]} { error "port_paths: $stage.odb holds no global routes" }
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
}
port_paths::estimate $stage
set ::clock_tree_built 1
source $::env(SDU_FUNC_SDC)
port_paths::estimate $stage

set corner $::env(CORNERS)
set out $::env(SDU_PORT_OUT)
set endpoint [get_pins $::env(SDU_PORT_ENDPOINT)]
set ports [get_ports {ref_rsp0_valid ref_rsp0_data[*] ref_rsp1_valid ref_rsp1_data[*]}]
set means [dict create]
foreach clock {clk ring_clk} {
  dict set means $clock [mean_clock_arrival $clock]
  puts [format "port_paths: %s %s: %s mean register clock arrival %.1f ps" \
    $stage $corner $clock [dict get $means $clock]]
}

# Registers on port paths: those that an input reaches through logic and
# those that reach an output, the clock and scan ports left out. Each
# one's clock arrival, midway between early and late as the mean takes it,
# is written with its offset from its clock's mean, in ps.
namespace eval port_paths {}

# {instance {clock side}}: side in, out or both; the clock of the
# register's active edge. Clock gates and macros are left out, as the mean
# arrival leaves them out.
proc port_paths::registers {} {
  set clocks {clk ring_clk}
  # The scan ports carry the shift alone: func mode holds scan_en low.
  set held [get_ports [concat $clocks {scan_en scan_in[*]}]]
  set in_ports {}
  foreach port [all_inputs] {
    if {[lsearch -exact $held $port] < 0} { lappend in_ports $port }
  }
  set scan_out [get_ports {scan_out[*]}]
  set out_ports {}
  foreach port [all_outputs] {
    if {[lsearch -exact $scan_out $port] < 0} { lappend out_ports $port }
  }
  set side [dict create]
  foreach pin [get_fanout -from $in_ports -endpoints_only -flat] {
    if {[$pin is_top_level_port]} continue
    dict set side [get_full_name [$pin instance]] in
  }
  foreach pin [get_fanin -to $out_ports -startpoints_only -flat] {
    if {[$pin is_top_level_port]} continue
    set name [get_full_name [$pin instance]]
    dict set side $name [expr {[dict exists $side $name] ? "both" : "out"}]
  }
  sta::worst_slack_cmd max
  set found [dict create]
  dict for {name where} $side {
    set clk_pin [sta::find_pin $name/CLK]
    if {$clk_pin eq "NULL"} continue
    set vertex [lindex [$clk_pin vertices] 0]
    set edge [::clock_arrival::active_edge $vertex]
    if {$edge eq ""} continue
    set times [::clock_arrival::at_vertex $vertex $edge]
    foreach clock $clocks {
      if {[dict exists $times $clock]} { dict set found $name [list $clock $where] }
    }
  }
  return $found
}

# {corner seconds}: the clock arrival of the register's active edge.
proc port_paths::register_arrival {name clock} {
  set vertex [lindex [[sta::find_pin $name/CLK] vertices] 0]
  return [dict get [::clock_arrival::at_vertex $vertex [::clock_arrival::active_edge $vertex]] $clock]
}

set rows {}
dict for {name info} [port_paths::registers] {
  lassign $info clock side
  set at [sta::time_sta_ui [lindex [dict values [port_paths::register_arrival $name $clock]] 0]]
  lappend rows [list [expr {$at - [dict get $means $clock]}] $at $clock $side $name]
}
if {![llength $rows]} { error "port_paths: no register on a port path carries a clock" }
set rows [lsort -real -index 0 $rows]
set file [open $out/port_registers_${stage}_$corner.txt w]
puts $file "# offset_ps arrival_ps clock side register ($stage, $corner, placement or global-route parasitics as the stage gives)"
foreach row $rows {
  lassign $row off at clock side name
  puts $file [format "%7.1f %7.1f %s %s %s" $off $at $clock $side $name]
}
close $file
puts [format "port_paths: %s %s: %d port registers, offsets %.1f to %.1f ps from their clock's mean" \
  $stage $corner [llength $rows] [lindex $rows 0 0] [lindex $rows end 0]]
foreach row [concat [lrange $rows 0 2] [lrange $rows end-2 end]] {
  lassign $row off at clock side name
  puts [format "port_paths: %s %s: %+.1f ps %s %s %s" $stage $corner $off $clock $side $name]
}

# Clock-pin slew at every register, the largest first, for reading against
# the sign-off's bar (ASAP7: 60 ps at the typical corner).
set slews {}
foreach pin [all_registers -clock_pins] {
  lappend slews [list [get_property $pin slew_max] [get_full_name $pin]]
}
if {![llength $slews]} { error "port_paths: no register clock pin" }
set slews [lsort -real -decreasing -index 0 $slews]
set over 0
foreach row $slews { if {[lindex $row 0] > 60.0} { incr over } }
set file [open $out/clock_pin_slew_${stage}_$corner.txt w]
puts $file "# slew_ps pin ($stage, $corner, the largest first)"
foreach row $slews { puts $file [format "%7.1f %s" {*}$row] }
close $file
puts [format "port_paths: %s %s: %d register clock pins, slew up to %.1f ps, %d over 60 ps" \
  $stage $corner [llength $slews] [lindex $slews 0 0] $over]
foreach row [lrange $slews 0 2] {
  puts [format "port_paths: %s %s: clock pin slew %.1f ps at %s" $stage $corner {*}$row]
}

foreach delay {min max} {
  report_checks -path_delay $delay -to $endpoint -format full_clock_expanded -digits 1 \
    -fields {fanout cap slew} > $out/port_${delay}_path_${stage}_$corner.rpt
  report_checks -path_delay $delay -from $ports -group_path_count 400 -endpoint_path_count 1 \
    -format end -digits 1 > $out/port_${delay}_${stage}_$corner.rpt
}
