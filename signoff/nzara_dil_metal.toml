# Nzara-DIL metal rehearsal on release 3.2's routed layout (never handed off)
include = ["signoff/nzara_dil.limits.toml", "signoff/nzara_dil.common.toml"]
name = "nzara_dil-metal"
design = "eco/design.json"

# The rehearsal's layout, and the synthesis of the patched RTL that
# equivalence compares it with
[vars]
layout = "build/metal/final"
synthesis = "build/metal/synth"

[decks]
extra_rules = false

# Release 3.2's final layout as make layout rebuilds it (the metal stage
# checks its checksum). The grid's own TopMetal1 and its vias stay as they
# are, and TopMetal2, which the chip owns, stays empty.
[frozen]
start = "build/flow/final/nzara_dil.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

[[goal]]
figure = "bench_samples_per_quarter"
min = 16

# A metal-only change adds, removes, moves and resizes no cell, and changes
# the wiring of exactly the planned nets (eco/metal_plan.tcl): those whose
# pins move and the held nets that the plan releases
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
min = 21
max = 21
