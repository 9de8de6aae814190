# Frozen check of the metal-only trial on copies of the routed database. The
# edited layout is judged with -D build=FOLDER, and the release it starts
# from with -D release=FOLDER.
include = "signoff/tarnow_pse.base.toml"
name = "tarnow_pse-trial"
design = "design.json"

[vars]
release = "build"

[files]
synth = "$build/synth/tarnow_pse.v"
def = "$build/layout/final.def"
gds = "$build/layout/final.gds"

[frozen]
start = "$release/layout/final.def"
keep = ["base_layers"]
reason = "a metal-only change reuses every mask below the metal of the release, so no cell, fill cell included, may be added, removed, resized or moved"

# as in the whole sign-off of the release
[decks]
extra_rules = false
