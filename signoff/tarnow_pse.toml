include = "signoff/tarnow_pse.base.toml"
design = "design.json"

[files]
synth = "$build/synth/tarnow_pse.v"
def = "$build/layout/final.def"
gds = "$build/layout/final.gds"

# The kit's extra rules are left out, as a release of over 10,000 cells does,
# because on this 5.7 mm2 die they take over an hour on one core. The whole
# deck, extra rules included, runs from signoff/tarnow_pse_deck.toml
# (make drc-deck).
[decks]
extra_rules = false
