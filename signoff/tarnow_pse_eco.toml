# Sign-off of a metal-only change on the routed database of a release. The
# edited layout is judged with -D build=FOLDER, and the release it starts
# from with -D release=FOLDER.
include = "signoff/tarnow_pse.base.toml"

[vars]
release = "build"

[frozen]
start = "$release/layout/final.def"
keep = ["base_layers"]
reason = "a metal-only change reuses every mask below the metal of the release, so no cell, fill cell included, may be added, removed, resized or moved"

# as in the whole sign-off of the release
[decks]
extra_rules = false
