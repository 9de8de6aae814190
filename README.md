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

The picture is the routed layout of commit 0ae6725 (`make picture`), with the
supply grid hidden: sample banks at the top of both macro columns, then the
table copies, and the two gradient banks in the south of the datapath.

## Targets and results

Figures from the whole sign-off run on the layout of commit 0ae6725 (run record
"Whole sign-off runs" in `runs/`, figures in `runs/signoff.csv`) and from
the project's own checks on the same layout.

| target | required | measured | from |
|---|---|---|---|
| core clock at the slow corner, 5% OCV, 3% uncertainty | 7.843 ns (127.5 MHz) | setup slack +0.503 ns, every mode | sign-off |
| hold, slow and fast corners, every mode | slack at least 0 | +0.0006 ns (fast corner) | sign-off |
| throughput, sustained workload | 1 pixel a cycle | 1.00 | testbench in sign-off |
| normal and albedo after the bank read | within 36 core cycles | 34 cycles, RTL and routed netlist | testbench, `check-latency-netlist` |
| pass-through latency | exactly 2 fabric cycles | 2, RTL and routed netlist | testbench, `check-latency-netlist` |
| cell count | about 115,000 | 124,491 synthesized, 145,868 placed | sign-off |
| outline | 3:2 at 62% utilization | 2923.2 x 1948.8 um at 61.7% | `scripts/check_floorplan.py` |
| static IR drop | 1.2% at the workload's power (the block's share of 2% at 1.25 times peak) | 0.64% | sign-off |
| supply wires and vias at 1.25 times peak current | 60% of the LEF's DC limit | 93.8% at worst (a VSS Metal1 rail) | `check-em` |
| clk_core trunk, pin to first buffer tier | twice minimum width | 0.4 um except eight router tapers of 0.2 um at the pins (miss) | `check-trunk` |
| DRC (kit's main rules), LVS, antennas | clean | clean | sign-off |
| memory BIST on the routed netlist | all 22 macros pass | pass, and two injected stuck bits found | `check-bist-netlist` |
| power, peak workload, typical corner | none | 248 mW | sign-off |

The block is one level, so no flat timing across a hierarchy applies: every
check times the whole block as it is.

## RTL freeze

The RTL is frozen at 71c8d7a. Later RTL changes need a reason from a
report, a review or a failing test. The placed standard-cell area is 1.823
mm2 on the first layout of the frozen RTL (6c27b5d) and 1.830 mm2 on the
layout of 0ae6725 (scan flops, ties and port buffers, no filler). The 3:2
outline that 62% utilization gives, in the steps of the floorplan chapter,
is 2923.2 x 1948.8 um, die_area_um2 = 5,696,732, at 61.4% and 61.7%.

## What is closed and what is open

Closed: the whole sign-off run on the layout of 0ae6725 gives `SIGNOFF
PASS` (29 checks passed, 5 not applicable). Hold passes by only 0.6 ps, on
a sample-bank data input at the fast corner. CI (`make ci`) passed on a
clean clone of 0ae6725 in about 15 minutes, and its flow rebuilt the same
routed netlist as the one signed off. The whole run with `--record` was made
on a saved copy of the layout that `make gds` built from that commit.
`make signoff` was then run on a clean clone of 0ae6725: it rebuilt the
same layout, and every sign-off check passed, or was not applicable
there (`lock`), but `record`, which compared
the cell area (1.915 mm2) with the figure committed before that layout
(1.871 mm2, from 6c27b5d). The figures of 0ae6725 were recorded after it,
in e7d17ab. Its own checks gave 6 passed and 1 failed (`check-trunk`),
so the block is not yet signed off in full.

Open, each listed in `signoff/pending`:

- `clock_trunk`: eight of the 26 routed segments of the clk_core trunk
  are router tapers of 0.2 um at the pins (the port and the first-tier
  buffers), against the 0.4 um that the trunk must have. Widening them
  after routing broke Metal5 spacing at the port, so the step was taken
  out again.

Not built yet: the hand-off views other than the GDS (LEF abstract,
Liberty by corner, SPEF and the write-out netlist) and their make targets.
The whole sign-off leaves out the kit's extra DRC rules, as a release of
this size does (`[decks] extra_rules = false`).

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
