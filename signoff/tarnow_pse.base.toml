# Settings shared by the whole sign-off (tarnow_pse.toml), the run of the
# kit's whole DRC deck (tarnow_pse_deck.toml) and the frozen check of the
# metal-only trial (tarnow_pse_trial.toml), which set their own design, files
# and [decks].
include = "signoff/tarnow_pse.limits.toml"

# the whole run has many long steps at this size
patience = 2

# clk_axi is clk_core divided by two in the chip, with rising edges aligned
related_clocks = [["clk_core", "clk_axi"]]

# a saved layout is judged with -D build=FOLDER
[vars]
build = "build"

[[mode]]
name = "func"
sdc = ["constraints/tarnow_pse_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tarnow_pse_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/tarnow_pse_mbist.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# electrical environment of the ports
[[timing.port]]
name = "clk_*"
driver = "sg13g2_buf_8"

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# The port budgets hold in scan shift as well, against the 40 ns clocks.
[[timing.port]]
name = "smp_*"
modes = ["shift"]
input_ns = [0.0, 3.5]

[[timing.port]]
name = "na_*"
modes = ["shift"]
output_ns = [0.0, 3.1]

[[timing.port]]
name = "ct_*"
modes = ["shift"]
output_ns = [0.0, 3.1]

[[timing.port]]
name = "s_axil_*"
modes = ["shift"]
input_ns = [0.0, 7.8]
output_ns = [0.0, 7.8]

[[timing.port]]
name = "pt_in*"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "pt_out*"
modes = ["shift"]
output_ns = [0.0, 4.5]

# test ports
[[timing.port]]
name = "test_mbist_*"
output_ns = [0.0, 3.1]

[[timing.port]]
name = "test_si*"
input_pct = [0.0, 40.0]

[[timing.port]]
name = "test_so*"
output_pct = [0.0, 40.0]

[[inserted]]
hold = { test_se = 0, test_mode = 0 }
ports = ["test_si*", "test_so*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by location after global placement"

# resets and the BIST enable
[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_axi_n", "rst_fab_n"]
modes = ["shift"]
reason = "in scan (test_mode high) the port resets go round their synchronizers, so that the tester drives every reset directly"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_axi_n", "rst_fab_n"]
modes = ["func", "mbist"]
reason = "each port reset is asserted asynchronously and released through a two-flop synchronizer on its own clock"

[[crossing]]
scheme = "synchroniser"
from = ["test_mbist_en"]
modes = ["func"]
reason = "the BIST enable comes from the tester and is synchronized into clk_core by two flops; the mbist mode holds it at 1"

# ports that the register map leaves unused
[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the slave answers OKAY or SLVERR only, so bit 0 of each response is always 0"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "registers are 32-bit words, so the byte offset is not decoded"

[[allow]]
what = "unread_input"
names = ["s_axil_wdata[30]", "s_axil_wdata[31]"]
reason = "no register has a writable field in bits 31:30"

# power from the peak workload's streaming window, which the run prints
[power]
workload = "test=workload"
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"
