include = "signoff/teesta_sdu.limits.toml"
design = "design.json"

[files]
synth = "build/teesta_sdu/results/1_synth.v"
odb = "build/teesta_sdu/results/6_final.odb"
gds = "build/teesta_sdu/results/6_final.gds"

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

# COVERAGE

[[coverage.exclude]]
module = "sdu_patch_seq"
text = ["cur_buf0 <= early_found ? early_buf0 : found_buf0;", "cur_buf1 <= early_found ? early_buf1 : found_buf1;"]
reason = "a tile moves on only after early row 6 or 7 has been read, and the first such read sets early_found, so the else arm is never taken"
