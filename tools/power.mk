POPPY ?= /usr/local/bin/poppy

# The workload run of the bench on a netlist, with every flop and memory
# word starting at 0 as in the sign-off command's two-state runs, because the
# bench's own checks fail on the unknown data outputs of a four-state start.
# $(1): netlist, $(2): more options
POWER_SIMULATE = $(POPPY) sim -nospecify --timescale 1ns/1ps -DFUNCTIONAL --seed 1 \
  --threads $(POWER_THREADS) -initreg 0 --x-initial 0 --top tb_tarnow_pse \
  +test=workload +period_ns=$(POWER_PERIOD_NS) $(2) \
  $(POWER_CELL_MODELS) $(POWER_SRAM_MODELS) $(1) $(POWER_BENCH)

# Net activity of the design from time $(2) to $(3) in ps, written to $(1),
# with the way the run ended in $(4). The run stops at $(3).
POWER_ACTIVITY = --activity $(1) --activity-scope tb_tarnow_pse.dut --activity-from $(2) \
  -timeout $(3) --status $(4) --status-ended
