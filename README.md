# Tarnow-PSE

Tarnow-PSE is the photometric stereo surface engine of an inline inspection
camera controller, hardened as one IHP SG13G2 block, `tarnow_pse`. For each
surface line it takes eight strobed lines of 1,024 pixels, one per light,
fits the surface normal and albedo of every pixel with two refit passes that
reject a shadowed or specular sample, and forms curvature and texture from
the last three lines. It runs at 127.5 MHz at the slow corner, one pixel per
cycle, with 22 SRAM macros. The chip places two copies, one for each half of
the sensor.

<img src="doc/images/layout.png" alt="routed layout" width="480">

The picture is the routed layout of commit 6c27b5d (`make picture`),
with the supply grid hidden: sample banks at the top of both macro columns,
then the table copies, and the two gradient banks in the south of the
datapath.

## Targets and results

Figures from the whole sign-off run on the layout of commit 6c27b5d
(`runs/012_whole_signoff.rst`, recorded in `runs/signoff.csv`), unless the
row names another run.

| target | required | measured | run |
|---|---|---|---|
| core clock at the slow corner, 5% OCV, 3% uncertainty | 7.843 ns (127.5 MHz) | setup slack +0.530 ns, every mode | whole sign-off, 6c27b5d |
| hold, slow and fast corners, every mode | slack >= 0 | +0.048 ns (fast corner) | whole sign-off, 6c27b5d |
| throughput, sustained workload | 1 pixel a cycle | 1.00 | testbench, whole sign-off |
| normal and albedo after the bank read | within 36 core cycles | 34 cycles (RTL and routed netlist) | testbench, `check-latency-netlist` |
| pass-through latency | exactly 2 fabric cycles | 2 | testbench, `check-latency-netlist` |
| cell count | about 115,000 | 124,491 synthesized, 142,163 placed | whole sign-off, 6c27b5d |
| outline | 3:2, 62% utilization | 2923.2 x 1948.8 um, 61.4% | `scripts/check_floorplan.py`, 6c27b5d |
| static IR drop at the workload's power | 1.6% (2% at 1.25 x peak) | 0.74% | whole sign-off, 6c27b5d |
| supply wires and vias, 1.25 x peak current | 60% of the LEF's DC limit | 101.2% on two Metal1 segments (miss) | `check-em`, 6c27b5d |
| clk_core trunk, pin to first buffer tier | twice minimum width | 0.4 um throughout after d43a22a; six 0.2 um router tapers before | `check-trunk` |
| DRC (kit's main rules) and LVS | clean | clean | whole sign-off, 6c27b5d |
| power, peak workload, typical corner | - | 246 mW | whole sign-off, 6c27b5d |
| memory BIST on the routed netlist | all 22 macros pass | pass, and two stuck bits found | `check-bist-netlist` |


The block is one level, so no flat timing across a hierarchy applies: every
check times the whole block as it is.

## RTL freeze

The RTL is frozen at 71c8d7a. Later RTL changes need a reason from a
report, a review or a failing test. At freeze the placed standard-cell area
is 1.823 mm2 (scan flops, ties and port buffers, no filler), and the 3:2
outline that 62% utilization gives, in the steps of the floorplan chapter,
is 2923.2 x 1948.8 um, die_area_um2 = 5,696,732, at 61.4%.


## What is closed and what is open

Closed: the whole sign-off run on the layout of 6c27b5d gives
`SIGNOFF PASS` (29 checks passed, 5 not applicable). CI (`make ci`) runs the
flow at full size to the merged GDS, the router and slack check, `signoff
run --early` on the placed design, and the equivalence proof of the routed
netlist against the RTL, and it passed on a clean clone of 6c27b5d in 11
minutes. The project's own checks pass on that layout except the two below.

Open, each listed in `signoff/pending`:

- `supply_em`: the current-density check reads 101.2% of the derated limit
  on two Metal1 segments of a VSS rail beside the VSS trunk east of the
  middle (99.0% on VDD). The block is not signed off until it passes.
- `clock_trunk`: on 6c27b5d the router left six tapered stubs of 0.2 um on
  the clk_core trunk at the port and at the first-tier buffers. The flow
  now writes them again on the trunk rule (d43a22a).
- `limit_cells` and `limit_ir_drop`: two locked limits that do not state
  the requirements (the cell limit is twice the block's size, and the IR
  limit leaves the chip's grid no share of the 2%).

Not built yet: the hand-off views other than the GDS (LEF abstract,
Liberty by corner, SPEF and the write-out netlist) and their make targets.
The whole sign-off leaves out the kit's extra DRC rules, as a release of
this size does.


## Using the repository

The test command, which CI runs, is `make ci`. It runs the sign-off command
on the design, testbench, mutants and coverage, the flow at full size from
synthesis to the merged GDS, `signoff run --early` on the placed design, the
router and slack check of the flow's result, the equivalence proof of the
flow's last netlist against the RTL, the tool-message scan of the flow logs,
the floorplan check and the failing cases of the project's own checks.

`make signoff` rebuilds everything from a clean checkout to the GDS, then
runs the whole sign-off and the project's own checks (`make checks`) on it.
`make picture` draws the layout picture. `build/` is the build folder, and
results never go into the repository. A saved layout can be judged with
`signoff run signoff/tarnow_pse.toml -D build=FOLDER`, where FOLDER holds its
`synth/` and `layout/` folders.

The project needs the `signoff` command, which judges what the project
builds, OpenROAD-flow-scripts in `$FLOW_HOME` with the IHP SG13G2 platform,
the PDK in `$PDK_ROOT`, OpenROAD for the layout picture, and the synthesis,
layout, simulation and equivalence tools described in
[tools/README.rst](tools/README.rst).

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module a file |
| `model/`, `tb/` | the reference model and the testbench |
| `constraints/` | SDC by mode, and the implementation SDC |
| `flow/` | flow configuration and layout scripts |
| `scripts/` | the project's own checks and the layout picture |
| `tests/` | simulation harnesses of the own checks, and their failing cases |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification and reference manual (reStructuredText) |
| `runs/` | the run table, the records of runs, and the sign-off record |
| `tools/` | the tool include, synthesis script, hooks and tool notes |
