# Nzara-DIL sign-off configuration, the implementation's part
include = "signoff/nzara_dil.limits.toml"
design = "design.json"
patience = 3

# The layout to judge; a run on a kept copy names it with -D layout=FOLDER
[vars]
layout = "build/flow/final"
synthesis = "build/flow/synth"

[files]
synth = "$synthesis/nzara_dil.v"
def = "$layout/nzara_dil.def"
gds = "$layout/nzara_dil.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Ports outside the specification's budgets for a mode: the scan ports in
# functional mode, which are idle, and the functional ports while shifting,
# which reach no capture. The constraints give them these delays so that
# every port of every mode is constrained.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the sixteen scan chains are stitched by placement, after synthesis"

# Reset ports
[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n", "half_rst_n", "quarter_rst_n"]
modes = ["func"]
reason = "asynchronous reset ports, synchronized on the root clock for assertion and release"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "half_rst_n", "quarter_rst_n"]
modes = ["shift"]
reason = "in test mode the synchronized resets are held inactive, so the ports reach no register that shifts"

# The kit's extra DRC rules run on one core for over an hour at this size.
# A release over 10,000 cells leaves them out too.
[decks]
extra_rules = false

[power]
mode = "func"
workload = "test=workload,seed=1"
