# The workload run of the bench, with every flop and memory word starting at
# 0 as in the activity runs. $(1): design sources, $(2): more tops, files
# and plusargs
TABLE_READS_SIMULATE = $(POPPY) sim -nospecify --timescale 1ns/1ps -DFUNCTIONAL --seed 1 \
  --threads $(TABLE_READS_THREADS) -initreg 0 --x-initial 0 $(addprefix -I,$(TABLE_READS_BENCH_INCLUDES)) \
  --top tb_tarnow_pse +test=workload +period_ns=$(POWER_PERIOD_NS) $(2) $(1) $(POWER_BENCH)

# the probe module as a second top, dumping from $(1) to $(2) ns
TABLE_READS_PROBE = --top macro_pins_probe +macro_pins_from_ns=$(1) +macro_pins_to_ns=$(2)
