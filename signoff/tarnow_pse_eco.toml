# Sign-off of release 1.2, the LINE_ERROR flag made in metal alone on the
# routed database of release 1.1. make signoff judges the edited layout with
# -D build=build/eco/line_error and release 1.1 with -D release=build. It is
# the level tarnow_pse, so its figures are recorded under that name.
include = "signoff/tarnow_pse.base.toml"
name = "tarnow_pse"
design = "$build/design.json"

[vars]
release = "build"

[files]
synth = "$build/synth/tarnow_pse.v"
def = "$build/layout/final.def"
gds = "$build/layout/final.gds"

[frozen]
start = "$release/layout/final.def"
keep = ["base_layers", "ports", "pins", "outline"]
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "the change reuses every mask of release 1.1 below Metal1, so no cell, fill cell included, may be added, removed, resized or moved; its wires stay on Metal1 to Metal4 and the vias between them"

# the change adds no cell and moves none
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# Single-bit faults of the new logic, each a patch on the copy of the
# changed RTL, which the bench must catch.
[[fault]]
name = "line_error_clear_bist_inverted"
build = "patch -p1 -s -d $build/src < tests/faults/line_error_clear_bist_inverted.patch"
fails = "bench"

[[fault]]
name = "line_error_clear_bist_stuck_1"
build = "patch -p1 -s -d $build/src < tests/faults/line_error_clear_bist_stuck_1.patch"
fails = "bench"

[[fault]]
name = "line_error_clear_data_inverted"
build = "patch -p1 -s -d $build/src < tests/faults/line_error_clear_data_inverted.patch"
fails = "bench"

[[fault]]
name = "line_error_clear_data_stuck_1"
build = "patch -p1 -s -d $build/src < tests/faults/line_error_clear_data_stuck_1.patch"
fails = "bench"

[[fault]]
name = "line_error_clear_run_inverted"
build = "patch -p1 -s -d $build/src < tests/faults/line_error_clear_run_inverted.patch"
fails = "bench"

[[fault]]
name = "line_error_clear_run_stuck_1"
build = "patch -p1 -s -d $build/src < tests/faults/line_error_clear_run_stuck_1.patch"
fails = "bench"

[[fault]]
name = "line_error_clear_stuck_0"
build = "patch -p1 -s -d $build/src < tests/faults/line_error_clear_stuck_0.patch"
fails = "bench"

[[fault]]
name = "line_error_clear_stuck_1"
build = "patch -p1 -s -d $build/src < tests/faults/line_error_clear_stuck_1.patch"
fails = "bench"

[[fault]]
name = "line_error_clear_write_stuck_1"
build = "patch -p1 -s -d $build/src < tests/faults/line_error_clear_write_stuck_1.patch"
fails = "bench"

[[fault]]
name = "line_error_hold_inverted"
build = "patch -p1 -s -d $build/src < tests/faults/line_error_hold_inverted.patch"
fails = "bench"

[[fault]]
name = "line_error_hold_lost"
build = "patch -p1 -s -d $build/src < tests/faults/line_error_hold_lost.patch"
fails = "bench"

[[fault]]
name = "line_error_read_inverted"
build = "patch -p1 -s -d $build/src < tests/faults/line_error_read_inverted.patch"
fails = "bench"

[[fault]]
name = "line_error_read_stuck_0"
build = "patch -p1 -s -d $build/src < tests/faults/line_error_read_stuck_0.patch"
fails = "bench"

[[fault]]
name = "line_error_read_stuck_1"
build = "patch -p1 -s -d $build/src < tests/faults/line_error_read_stuck_1.patch"
fails = "bench"

[[fault]]
name = "line_error_reset_lost"
build = "patch -p1 -s -d $build/src < tests/faults/line_error_reset_lost.patch"
fails = "bench"

[[fault]]
name = "line_error_reset_value"
build = "patch -p1 -s -d $build/src < tests/faults/line_error_reset_value.patch"
fails = "bench"

[[fault]]
name = "line_error_set_and"
build = "patch -p1 -s -d $build/src < tests/faults/line_error_set_and.patch"
fails = "bench"

[[fault]]
name = "line_error_set_condition_inverted"
build = "patch -p1 -s -d $build/src < tests/faults/line_error_set_condition_inverted.patch"
fails = "bench"

[[fault]]
name = "line_error_set_inverted"
build = "patch -p1 -s -d $build/src < tests/faults/line_error_set_inverted.patch"
fails = "bench"

[[fault]]
name = "line_error_set_no_extra"
build = "patch -p1 -s -d $build/src < tests/faults/line_error_set_no_extra.patch"
fails = "bench"

[[fault]]
name = "line_error_set_no_short"
build = "patch -p1 -s -d $build/src < tests/faults/line_error_set_no_short.patch"
fails = "bench"

[[fault]]
name = "line_error_set_stuck_0"
build = "patch -p1 -s -d $build/src < tests/faults/line_error_set_stuck_0.patch"
fails = "bench"

[[fault]]
name = "line_error_set_stuck_1"
build = "patch -p1 -s -d $build/src < tests/faults/line_error_set_stuck_1.patch"
fails = "bench"

[[fault]]
name = "line_error_set_value_inverted"
build = "patch -p1 -s -d $build/src < tests/faults/line_error_set_value_inverted.patch"
fails = "bench"

# as in the whole sign-off of release 1.1
[decks]
extra_rules = false
