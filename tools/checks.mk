# Tool command lines of the project's own checks, which scripts/checks.mk
# includes: the simulator runs and the two layout database dumps.

POPPY ?= /usr/local/bin/poppy
LAYPNR ?= /usr/local/bin/laypnr

# Four-state simulation with the cell models' timing off, from a fixed seed.
# $(1): sources, $(2): top, $(3): defines and plusargs
CHECKS_SIMULATE = $(POPPY) sim -nospecify --timescale 1ns/1ps -DFUNCTIONAL -Itests \
  --seed 1 --threads $(CHECKS_THREADS) --top $(2) $(3) $(1)

# Verilog netlist of a layout database. $(1): database, $(2): netlist
CHECKS_WRITE_NETLIST = env CHECKS_DB=$(1) CHECKS_NETLIST=$(2) \
  $(LAYPNR) -threads $(CHECKS_THREADS) -no_splash -exit scripts/write_netlist.tcl

# Supply shapes of a DEF. $(1): DEF, $(2): shape list
CHECKS_SUPPLY_SHAPES = env CHECKS_DEF=$(1) CHECKS_LEFS="$(CHECKS_LEFS)" CHECKS_SHAPES=$(2) \
  $(LAYPNR) -threads $(CHECKS_THREADS) -no_splash -exit scripts/supply_shapes.tcl

# start states of the netlist's flops other than unknown
CHECKS_START_ONES = -initreg 1
CHECKS_START_RANDOM = -initreg random:1

# Nets of a DEF with four wire ends and a via at one point. $(1): DEF
CHECKS_CROSSED_WIRES = env CHECKS_DEF=$(1) CHECKS_LEFS="$(CHECKS_LEFS)" \
  $(LAYPNR) -threads 1 -no_splash -exit scripts/crossed_wires.tcl
