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
reason = "taken on the synchronized request; after a short core reset it can change while the node still holds the old request, and the answer is then judged by its tag"

[[crossing]]
scheme = "qualified"
from = ["u_settings.applied_tag"]
to = ["u_ring_node.applied_tag_q"]
reason = "changes as the request falls and is taken while the synchronized request is low; after a short core reset it can change while the node still holds the old request, and the copy can keep the old tag, or a sample taken as it changed, until the sixth ring_clk edge after rst_n falls"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.pull_answer", "u_ring_node.pull_match"]
to = ["u_settings.answer_q", "u_settings.answer_match_q"]
reason = "held while the acknowledge is high and taken on the synchronized acknowledge"

# STRUCTURE
# Fields that the interface note marks zero: written as 0 by the sender and
# ignored by the receiver.

[[allow]]
what = "unread_input"
names = ["desc_data[53]", "desc_data[54]", "desc_data[55]", "desc_data[56]", "desc_data[57]", "desc_data[58]",
         "desc_data[59]", "desc_data[60]", "desc_data[61]", "desc_data[62]", "desc_data[63]",
         "nwb_data[62]", "nwb_data[63]"]
reason = "bits 63:53 of a CU descriptor and 63:62 of a motion entry are zero fields, ignored by the unit"

[[allow]]
what = "unread_input"
names = ["ref_rsp0_data[192]", "ref_rsp0_data[193]", "ref_rsp0_data[194]", "ref_rsp0_data[195]", "ref_rsp0_data[196]", "ref_rsp0_data[197]",
         "ref_rsp0_data[198]", "ref_rsp0_data[199]", "ref_rsp0_data[200]", "ref_rsp0_data[201]", "ref_rsp0_data[202]", "ref_rsp0_data[203]",
         "ref_rsp0_data[204]", "ref_rsp0_data[205]", "ref_rsp0_data[206]", "ref_rsp0_data[207]", "ref_rsp0_data[208]", "ref_rsp0_data[209]",
         "ref_rsp0_data[210]", "ref_rsp0_data[211]", "ref_rsp0_data[212]", "ref_rsp0_data[213]", "ref_rsp0_data[214]", "ref_rsp0_data[215]",
         "ref_rsp0_data[216]", "ref_rsp0_data[217]", "ref_rsp0_data[218]", "ref_rsp0_data[219]", "ref_rsp0_data[220]", "ref_rsp0_data[221]",
         "ref_rsp0_data[222]", "ref_rsp0_data[223]", "ref_rsp0_data[224]", "ref_rsp0_data[225]", "ref_rsp0_data[226]", "ref_rsp0_data[227]",
         "ref_rsp0_data[228]", "ref_rsp0_data[229]", "ref_rsp0_data[230]", "ref_rsp0_data[231]", "ref_rsp0_data[232]", "ref_rsp0_data[233]",
         "ref_rsp0_data[234]", "ref_rsp0_data[235]", "ref_rsp0_data[236]", "ref_rsp0_data[237]", "ref_rsp0_data[238]", "ref_rsp0_data[239]",
         "ref_rsp0_data[240]", "ref_rsp0_data[241]", "ref_rsp0_data[242]", "ref_rsp0_data[243]", "ref_rsp0_data[244]", "ref_rsp0_data[245]",
         "ref_rsp0_data[246]", "ref_rsp0_data[247]", "ref_rsp0_data[248]", "ref_rsp0_data[249]", "ref_rsp0_data[250]", "ref_rsp0_data[251]",
         "ref_rsp0_data[252]", "ref_rsp0_data[253]", "ref_rsp0_data[254]", "ref_rsp0_data[255]",
         "ref_rsp1_data[192]", "ref_rsp1_data[193]", "ref_rsp1_data[194]", "ref_rsp1_data[195]", "ref_rsp1_data[196]", "ref_rsp1_data[197]",
         "ref_rsp1_data[198]", "ref_rsp1_data[199]", "ref_rsp1_data[200]", "ref_rsp1_data[201]", "ref_rsp1_data[202]", "ref_rsp1_data[203]",
         "ref_rsp1_data[204]", "ref_rsp1_data[205]", "ref_rsp1_data[206]", "ref_rsp1_data[207]", "ref_rsp1_data[208]", "ref_rsp1_data[209]",
         "ref_rsp1_data[210]", "ref_rsp1_data[211]", "ref_rsp1_data[212]", "ref_rsp1_data[213]", "ref_rsp1_data[214]", "ref_rsp1_data[215]",
         "ref_rsp1_data[216]", "ref_rsp1_data[217]", "ref_rsp1_data[218]", "ref_rsp1_data[219]", "ref_rsp1_data[220]", "ref_rsp1_data[221]",
         "ref_rsp1_data[222]", "ref_rsp1_data[223]", "ref_rsp1_data[224]", "ref_rsp1_data[225]", "ref_rsp1_data[226]", "ref_rsp1_data[227]",
         "ref_rsp1_data[228]", "ref_rsp1_data[229]", "ref_rsp1_data[230]", "ref_rsp1_data[231]", "ref_rsp1_data[232]", "ref_rsp1_data[233]",
         "ref_rsp1_data[234]", "ref_rsp1_data[235]", "ref_rsp1_data[236]", "ref_rsp1_data[237]", "ref_rsp1_data[238]", "ref_rsp1_data[239]",
         "ref_rsp1_data[240]", "ref_rsp1_data[241]", "ref_rsp1_data[242]", "ref_rsp1_data[243]", "ref_rsp1_data[244]", "ref_rsp1_data[245]",
         "ref_rsp1_data[246]", "ref_rsp1_data[247]", "ref_rsp1_data[248]", "ref_rsp1_data[249]", "ref_rsp1_data[250]", "ref_rsp1_data[251]",
         "ref_rsp1_data[252]", "ref_rsp1_data[253]", "ref_rsp1_data[254]", "ref_rsp1_data[255]"]
reason = "a response beat carries 23 pixels and the tag in bits 191:0 and zero above, which the unit ignores"

[[allow]]
what = "constant_output"
names = ["ref_req_data[38]", "ref_req_data[39]", "ref_req_data[40]", "ref_req_data[41]", "ref_req_data[42]", "ref_req_data[43]",
         "ref_req_data[44]", "ref_req_data[45]", "ref_req_data[46]", "ref_req_data[47]", "ref_req_data[48]", "ref_req_data[49]",
         "ref_req_data[50]", "ref_req_data[51]", "ref_req_data[52]", "ref_req_data[53]", "ref_req_data[54]", "ref_req_data[55]",
         "ref_req_data[56]", "ref_req_data[57]", "ref_req_data[58]", "ref_req_data[59]", "ref_req_data[60]", "ref_req_data[61]",
         "ref_req_data[62]", "ref_req_data[63]"]
reason = "bits 63:38 of a reference request are a zero field, written as 0"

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
patch = "tests/faults/cancel_ungated_request.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/cancel_ungated_lanes.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/cancel_late_lane_copy.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/cancel_satd_issue.patch"
fails = "bench"

[[fault]]
name = "edited_case"
build = "sed -i '1s/^./f/' tests/cases/cancel/dec.hex"
command = "make model-check"
says = "differs: cancel/dec.hex"

[[fault]]
name = "abstract_size"
build = "sed -i 's/SIZE 421.2 BY 210.6 ;/SIZE 421.2 BY 220.6 ;/' build/teesta_sdu/views/teesta_sdu.lef"
command = "openroad -python -exit scripts/check_abstract.py build/teesta_sdu/views/teesta_sdu.lef build/teesta_sdu/results/6_final.odb"
says = "is not the die's bounding box"
needs = ["build/teesta_sdu/views/teesta_sdu.lef", "build/teesta_sdu/results/6_final.odb"]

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
