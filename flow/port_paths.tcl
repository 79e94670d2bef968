# Paths from the reference response ports on the globally routed database,
# one corner a run as the sign-off times them, for the run records: the
# mean register clock arrival, the worst hold and setup path into the
# endpoint named by SDU_PORT_ENDPOINT with the clock paths expanded, and the
# worst path to each endpoint from those ports. Run by `make timing-ports`.
source $::env(SCRIPTS_DIR)/load.tcl
if {[llength $::env(CORNERS)] != 1} {
  error "port_paths: load one corner alone, not $::env(CORNERS)"
}
load_design 5_1_grt.odb 5_1_grt.sdc
if {![grt::have_routes]} { error "port_paths: 5_1_grt.odb holds no global routes" }
estimate_parasitics -global_routing
# func mode, read as the sign-off reads it
set ::clock_tree_built 1
source $::env(SDU_FUNC_SDC)

set corner $::env(CORNERS)
set out $::env(SDU_PORT_OUT)
set endpoint [get_pins $::env(SDU_PORT_ENDPOINT)]
set ports [get_ports {ref_rsp0_valid ref_rsp0_data[*] ref_rsp1_valid ref_rsp1_data[*]}]
puts [format "port_paths: %s: mean clk arrival %.1f ps" $corner [mean_clock_arrival clk]]
foreach delay {min max} {
  report_checks -path_delay $delay -to $endpoint -format full_clock_expanded -digits 1 \
    -fields {fanout cap slew} > $out/port_${delay}_path_$corner.rpt
  report_checks -path_delay $delay -from $ports -group_path_count 400 -endpoint_path_count 1 \
    -format end -digits 1 > $out/port_${delay}_$corner.rpt
}
