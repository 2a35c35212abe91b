# Nzara-DIL release 2.1: the bank map ECO on release 2.0's routed database
include = ["signoff/nzara_dil.limits.toml", "signoff/nzara_dil.common.toml"]
name = "nzara_dil-eco"
design = "eco/design.json"

# The ECO's layout, and the synthesis of the patched RTL that equivalence
# compares it with
[vars]
layout = "build/eco/final"
synthesis = "build/eco/synth"

[decks]
extra_rules = false

# Release 2.0's database as make layout rebuilds it
[frozen]
start = "build/flow/final/nzara_dil.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

[[goal]]
figure = "bench_samples_per_quarter"
min = 16

# The ECO's plan: one XOR a bank select (four crossbar streams and the
# readout), each in a gap of the fill that up to four fill cells leave and up
# to three new fill cells close again. Three nets an XOR change their pins
# (the XOR's input, the y2 net and the new one), and the router may move up to
# two neighbours of each. No start cell moves or changes size.
[[goal]]
figure = "cells_added"
max = 20

[[goal]]
figure = "cells_removed"
max = 20

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 25
