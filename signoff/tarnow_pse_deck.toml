# The kit's whole DRC deck, main and extra rules and the density rules, on
# the same layout as the whole sign-off: make drc-deck runs the drc check
# alone from this file.
include = "signoff/tarnow_pse.base.toml"
name = "tarnow_pse-deck"

[decks]
extra_rules = true
density = true
