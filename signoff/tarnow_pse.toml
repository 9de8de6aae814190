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

# Single-bit faults of the LINE_ERROR logic, which the bench must catch

[[fault]]
patch = "tests/faults/line_error_clear_bist_inverted.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/line_error_clear_bist_stuck_1.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/line_error_clear_data_inverted.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/line_error_clear_data_stuck_1.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/line_error_clear_run_inverted.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/line_error_clear_run_stuck_1.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/line_error_clear_stuck_0.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/line_error_clear_stuck_1.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/line_error_clear_write_stuck_1.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/line_error_hold_inverted.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/line_error_hold_lost.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/line_error_read_inverted.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/line_error_read_stuck_0.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/line_error_read_stuck_1.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/line_error_reset_lost.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/line_error_reset_value.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/line_error_set_and.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/line_error_set_condition_inverted.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/line_error_set_inverted.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/line_error_set_no_extra.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/line_error_set_no_short.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/line_error_set_stuck_0.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/line_error_set_stuck_1.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/line_error_set_value_inverted.patch"
fails = "bench"

# Faults of copy 0's table read skip. A clear, reset or compare that lets a
# stale row through fails the bench. A fault that only stops the skip changes
# no output, so the read count of the workload catches those two.

[[fault]]
patch = "tests/faults/table_skip_clear_stuck_0.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/table_skip_clear_inverted.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/table_skip_reset_lost.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/table_skip_reset_value.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/table_skip_compare_inverted.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/table_skip_compare_stuck_1.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/table_skip_valid_ignored.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/table_skip_clear_stuck_1.patch"
command = "make check-table-reads"
says = "FAIL: table copy 0"

[[fault]]
patch = "tests/faults/table_skip_compare_stuck_0.patch"
command = "make check-table-reads"
says = "FAIL: table copy 0"

[[fault]]
patch = "tests/faults/axi_ready_ungated.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/link_ready_every_edge.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/ct_sol_gated.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/bist_en_async_reset.patch"
fails = "bench"
