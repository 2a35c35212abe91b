# Nzara-DIL sign-off configuration, the implementation's part
include = ["signoff/nzara_dil.limits.toml", "signoff/nzara_dil.common.toml"]
design = "design.json"

# The layout to judge; a run on a kept copy names it with -D layout=FOLDER
[vars]
layout = "build/flow/final"
synthesis = "build/flow/synth"

# The kit's extra DRC rules run on one core for over an hour at this size.
# A release over 10,000 cells leaves them out too; signoff/nzara_dil_drc.toml
# runs them once on the release layout.
[decks]
extra_rules = false

# The lane rework's own target: at least one sample per spot per quarter
# cycle at the implemented spot count, 16
[[goal]]
figure = "bench_samples_per_quarter"
min = 16

# The committed pin map against the map written from the final layout
[[rebuilt]]
committed = "flow/pin_map.csv"
built = "$layout/pin_map.csv"
