include = "signoff/teesta_sdu.limits.toml"
design = "design.json"

# About 190,000 cells after the tree: every tool gets four times its time-out.
patience = 4

# A run on another build or stage: -D results=FOLDER -D stage=NAME
[vars]
results = "build/teesta_sdu/results"
stage = "6_final"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/$stage.odb"
gds = "$results/$stage.gds"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

# SCAN

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after the floorplan; the RTL drives scan_out low"

# CROSSINGS

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous resets at the pins, each through its own two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_settings.pull_req", "u_settings.applied_valid", "u_ring_node.pull_ack"]
reason = "settings pull handshake levels, each through a two-flop sdu_sync in the receiving domain"

[[crossing]]
scheme = "qualified"
from = ["u_settings.pull_tag"]
to = ["u_ring_node.request_tag_q"]
reason = "held while the request is high and taken on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_settings.applied_tag"]
to = ["u_ring_node.applied_tag_q"]
reason = "changes only as the request falls and is taken while the synchronized request is low; a core reset that clears it can leave one sample unsettled, which the next ring_clk edge replaces"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.pull_answer", "u_ring_node.pull_match"]
to = ["u_settings.answer_q", "u_settings.answer_match_q"]
reason = "held while the acknowledge is high and taken on the synchronized acknowledge"

# COVERAGE

[[coverage.exclude]]
module = "sdu_patch_seq"
text = ["cur_buf0 <= early_found ? early_buf0 : found_buf0;", "cur_buf1 <= early_found ? early_buf1 : found_buf1;"]
reason = "a tile moves on only after early row 6 or 7 has been read, and the first such read sets early_found, so the else arm is never taken"

# FAULTS
# Each own check is seen to fail once on a damaged copy of the placed design
# or the flow settings.

[[fault]]
patch = "tests/faults/cancel_ungated_read.patch"
fails = "bench"

[[fault]]
name = "edited_case"
build = "sed -i '1s/^./f/' tests/cases/cancel/dec.hex"
command = "make model-check"
says = "differs: cancel/dec.hex"

[[fault]]
name = "thin_floorplan"
build = "openroad -python -exit scripts/damage_layout.py build/teesta_sdu/results/2_floorplan.odb thin-utilization"
command = "openroad -python -exit scripts/check_utilization.py build/teesta_sdu/results/2_floorplan.odb"
says = "is not within 1.0 of 53.0%"
needs = ["build/teesta_sdu/results/2_floorplan.odb"]

[[fault]]
name = "slvt_heavy"
build = "openroad -python -exit scripts/damage_layout.py build/teesta_sdu/results/3_place.odb slvt-heavy"
command = "openroad -python -exit scripts/check_vt.py build/teesta_sdu/results/3_place.odb"
says = "is above 28.0%"
needs = ["build/teesta_sdu/results/3_place.odb"]

[[fault]]
name = "pin_off_edge"
build = "openroad -python -exit scripts/damage_layout.py build/teesta_sdu/results/3_place.odb pin-off-edge"
command = "openroad -python -exit scripts/check_pins.py build/teesta_sdu/results/3_place.odb"
says = "ref_rsp0_data[0] is on the south edge"
needs = ["build/teesta_sdu/results/3_place.odb"]

[[fault]]
name = "turned_macro"
build = "openroad -python -exit scripts/damage_layout.py build/teesta_sdu/results/3_place.odb turned-macro"
command = "openroad -python -exit scripts/check_macros.py build/teesta_sdu/results/3_place.odb"
says = "u_patch_buf01 is turned to R90"
needs = ["build/teesta_sdu/results/3_place.odb"]

[[fault]]
name = "cell_in_keepout"
build = "openroad -python -exit scripts/damage_layout.py build/teesta_sdu/results/3_place.odb cell-in-keepout"
command = "openroad -python -exit scripts/check_macros.py build/teesta_sdu/results/3_place.odb"
says = "keep-out of u_patch_buf10"
needs = ["build/teesta_sdu/results/3_place.odb"]

[[fault]]
name = "broken_chain"
build = "openroad -python -exit scripts/damage_layout.py build/teesta_sdu/results/3_place.odb broken-chain"
command = "openroad -python -exit scripts/check_scan.py build/teesta_sdu/results/3_place.odb"
says = "the chain splits or stops"
needs = ["build/teesta_sdu/results/3_place.odb"]

[[fault]]
patch = "tests/faults/signals_on_m8.patch"
name = "signals_on_m8"
command = "openroad -python -exit scripts/check_layers.py flow/config.mk build/teesta_sdu/results/3_place.odb"
says = "routing layers: 1 failure(s)"
needs = ["build/teesta_sdu/results/3_place.odb"]

[[fault]]
name = "scan_enable_off"
build = "python3 scripts/damage_netlist.py build/teesta_sdu/results/6_final.v build/teesta_sdu/results/6_final.v scan-enable-off"
command = "python3 scripts/scan_shift_sim.py build/teesta_sdu/results/6_final.v --work build/fault_scan_sim --jobs 4"
says = "SCAN SHIFT FAIL"
needs = ["build/teesta_sdu/results/6_final.v"]

[[fault]]
name = "ring_reset_off"
build = "python3 scripts/damage_netlist.py build/teesta_sdu/results/6_final.v build/teesta_sdu/results/6_final.v ring-reset-off"
command = "python3 scripts/reset_sim.py build/teesta_sdu/results/6_final.v --work build/fault_reset_sim"
says = "RESET SIM FAIL"
needs = ["build/teesta_sdu/results/6_final.v"]
