# Nzara-DIL with the kit's extra DRC rules, for one run of the drc check
include = ["signoff/nzara_dil.limits.toml", "signoff/nzara_dil.common.toml"]
name = "nzara_dil"
design = "design.json"

# The layout to judge; a run on a kept copy names it with -D layout=FOLDER
[vars]
layout = "build/flow/final"
synthesis = "build/flow/synth"

[decks]
extra_rules = true
