read_db $::env(RESULTS_DIR)/3_place.odb
set net $::env(SDU_GRID_NET)

if {[catch {check_power_grid -net $net} message]} {
  puts "ci_check: FAIL power grid $net: $message"
  exit 1
}
puts "ci_check: power grid $net pass"
