source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

# WHOLE BLOCK
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 10 -format end -digits 1
report_checks -path_delay max -digits 1 -fields {fanout cap slew}
report_checks -path_delay min -group_path_count 5 -format end -digits 1

# COST LOOP
# Accumulate, saturate and compare against the best cost in one cycle.
report_checks -path_delay max -digits 1 -fields {fanout cap slew} \
  -from [get_cells u_back/u_cost/accumulator*] \
  -to [get_cells {u_back/u_cost/cancel* u_back/u_cost/best*}]

# CANCEL MASK TO THE PATCH BUFFER READ ENABLES
report_checks -path_delay max -digits 1 -fields {fanout cap slew} \
  -from [get_cells u_back/u_cost/cancel*] \
  -to [get_pins u_back/u_patch_seq/u_patch_buf*/u_macro/ce_in]
