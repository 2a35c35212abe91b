# Nzara-DIL with the kit's extra DRC rules, for one run of the drc check
include = ["signoff/nzara_dil.limits.toml", "signoff/nzara_dil.common.toml"]
name = "nzara_dil"

[decks]
extra_rules = true
