# The kit's whole DRC deck, main and extra rules and the density rules, on
# the same layout as the whole sign-off: make drc-deck runs the drc check
# alone from this file.
include = "signoff/tarnow_pse.base.toml"
name = "tarnow_pse-deck"
design = "design.json"

[files]
synth = "$build/synth/tarnow_pse.v"
def = "$build/layout/final.def"
gds = "$build/layout/final.gds"

[decks]
extra_rules = true
density = true
