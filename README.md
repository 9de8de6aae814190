# Tarnow-PSE

Tarnow-PSE is the photometric stereo surface engine of an inline inspection
camera controller, hardened as one IHP SG13G2 block, `tarnow_pse`. For each
surface line it takes eight strobed lines of 1,024 pixels, one per light,
fits the surface normal and albedo of every pixel with two refit passes that
reject a shadowed or specular sample, and forms curvature and texture from
the last three lines. It takes one pixel per cycle on `clk_core` at 127.5
MHz at the slow corner. `clk_axi` is `clk_core` divided by two, and
`clk_fab` runs at 100 MHz, asynchronous to both. The lines and gradients are
held in ten 512x64 SRAM macros and the three table copies in twelve 256x64
macros, 22 in all. The chip places two copies, one for each half of the
sensor.

Samples enter on the north edge as a 96-bit valid-only stream (`smp_*`).
Normal and albedo leave on a 48-bit stream (`na_*`) and curvature and
texture on a 32-bit stream (`ct_*`), both on the south edge. Tables, light
vectors and thresholds are loaded over the AXI4-Lite slave on the east edge
(`s_axil_*`). The chip's 144-bit pass-through bus crosses from west to east
with two `clk_fab` cycles of latency. The ports and registers are specified
in `doc/interface.rst`.

<img src="doc/images/layout.png" alt="routed layout" width="480">

The picture is release 2.1's layout r3 (`make picture`, from the routed
DEF of 3139baa), with the supply grid hidden: sample banks at the top
of both macro columns, then the table copies, and the two gradient banks in
the south of the datapath.

## Releases

Each release passed `make signoff` on a clean clone of its commit. What
each one changed and its runs are given in the release notes chapter,
`doc/release_notes.rst`.

| release | commit | change | clean `make signoff` |
|---|---|---|---|
| 1.0 | ceca43f | the signed-off block, hand-off views and power reports | SIGNOFF PASS, own checks 7 of 7 |
| 1.1 | 0ab18c3 | spare cells, the kit's whole DRC deck, no cell that drives nothing | SIGNOFF PASS (29 passed), own checks 9 of 9 |
| 1.2 | 0757f8d | STATUS[6] LINE_ERROR in metal alone on release 1.1 (layout cut at aff130f) | SIGNOFF PASS (31 passed), own checks 9 of 9 |
| 2.0 | 9973671 | base-layer respin from the RTL with more setup and supply current margin | SIGNOFF PASS (30 passed), own checks 9 of 9 |

## Targets and results

The figures come from `make signoff` on a clean clone of 9973671 (the
whole sign-off run and the project's own checks) and from the targets named
in the third column on the same build.

| target | required | measured by | release 2.0 |
|---|---|---|---|
| core clock, slow corner, 5% OCV, 3% uncertainty | 7.843 ns (127.5 MHz) | sign-off | setup +0.736 ns (`func`, `mbist`), +4.42 ns (`shift`) |
| hold, slow and fast corners, every mode | at least 0 (+20 ps aimed) | sign-off | +0.072 ns fast, +0.149 ns typical, +0.261 ns slow |
| throughput, sustained workload | 1 pixel a cycle | testbench | 1.00 |
| normal and albedo after the bank read | within 36 core cycles | testbench, `check-latency-netlist` | 34 cycles, RTL and routed netlist |
| pass-through latency | exactly 2 fabric cycles | testbench, `check-latency-netlist` | 2, RTL and routed netlist |
| cell count | about 115,000 | sign-off, `cell-kinds` | 125,363 synthesized (122,762 without buffers and ties), 151,834 placed with 1,325 spares |
| outline | 3:2 at 62% utilization | sign-off `goals`, floorplan check | 2923.2 x 1948.8 um, 62.5% placed with the spares |
| static IR drop at the workload's power | 1.2% (the block's share) | sign-off | 0.54% VDD, 0.54% VSS |
| static IR drop at 1.25 times peak | 1.5% | `power-ir` | 0.68% VDD, 0.67% VSS (typical) |
| supply wires and vias at 1.25 times peak current | 60% of the LEF's DC limit (85% of it aimed) | `check-em`, `power-em` | 81.1% (Metal1 rails), 81.9% on the own analysis |
| `clk_core` trunk, pin to first buffer tier | twice minimum width | `check-trunk` | 0.4 um on all 18 segments |
| DRC (main rules), LVS, antennas | clean | sign-off | clean |
| DRC, the kit's whole deck | clean, or a rule that needs the chip listed | `drc-deck` | main and extra rules clean, nine density rules left to the chip's fill |
| memory BIST on the routed netlist | all 22 macros pass | `check-bist-netlist` | pass, two injected stuck bits found |
| scan | every flop on a chain, spares aside | `check-scan` | 16 chains, 8,701 flops, 106 spare flops off the chains |
| spare cells | fixed, whole, unused | `check-spares` | 53 groups, 18,367 um2, none used |
| the same block at the chip | release 1.2's outline, pins and taps | `views-compare` | equal to release 1.2's abstract |
| cells that drive nothing | none but spares | `check-unloaded` | none |
| power, peak workload | at most 254 mW typical | sign-off, `power-reports` | 252.0 mW typical (sign-off), 205.8, 249.2 and 310.0 mW at slow, typical and fast |

The block is one level, so no flat timing across a hierarchy applies.

## Release 2.1, in work

The repository builds release 2.1's RTL, which is not released. Table
copy 0 reads only when a pixel's row differs from the one at its pins
(960d6b1), so its reads in the peak window fall from 5,120 to 620 a macro.
Its layout r3 (run record "Release 2.1 layouts") meets every target:
233.2 mW in sign-off (target 240), 268.2 mW with counted macro accesses
(release 2.0: 288.3), setup +0.710 ns, hold +0.084 ns, 150,255 cells on
1.955 mm2, supply current 79.7%, drop 0.540%. `make signoff` on a clean
clone of 8242c8f gave SIGNOFF PASS (30 passed) and 10 of 10 own checks.
`--release`, the views with `views-compare` and the power reports also
pass there; the whole deck has not run, so release 2.1 is not cut.

## Open

The clean build of release 2.0 passes the whole sign-off and the own
checks. One fault of the sign-off tool stands in `signoff/pending`:

- `parasitics_cross_point`. Sign-off's extractor splits a routed net where
  four wire ends of one layer and a via meet at one point. The flow routes
  such nets again and stops if one is left.

Weaknesses found and not mended:

- The supply current margin rests on one placement draw and one grid
  solver: other draws read 108.6% (release 2.0) and 101.8% (release 2.1).
- Sign-off's timer charges a macro access at the product of two strobes
  that are one signal, so its power is low by about 36 mW (power chapter).
- Fast hold moves by about 0.02 ns between draws and power by up to 4 mW,
  while release 2.0 is 4 ps over release 1.2's hold and 2 mW under the
  power cap.
- The SRAMs see the clock 1.17 to 1.28 ns ahead of the flops' mean at the
  slow corner, past the plan's 1.0 ns. Sign-off passes at every SRAM pin.
- Two mutants that no test at the ports can see survive the mutant check,
  which still passes.
- A fix on the spare group farthest from its cells (392 um) adds up to
  about 0.65 ns to a path.
- The fast corner's grid currents were not judged in release 2.0.
- The SRAM power and the drop near the macros are estimates.
- No test shows a line error meeting the write that starts a run, or a
  flag lost at the error counts' saturation.
- The whole sign-off leaves out the kit's extra DRC rules, which `make
  drc-deck` runs.

The release notes give each of them in full.

## Building and checking

The test command, which CI runs, is `make ci`. `make signoff` rebuilds the
block from a clean checkout to the GDS and runs the whole sign-off and the
project's own checks on the same layout. Results go into `build/` and never
into the repository.

| target | what it does |
|---|---|
| `make ci` | sign-off's lock, design, bench, mutant and coverage checks, the flow to the GDS, `signoff run --early`, the route and slack check, equivalence, the flow log scan, the failing cases and the floorplan check |
| `make gds` | synthesis and layout to the merged GDS |
| `make signoff` | the whole sign-off (`signoff/tarnow_pse.toml`) and `make checks` on a build from scratch |
| `make checks` | the project's own checks (verification chapter) |
| `make views views-check` | the hand-off views in `build/views`, each read back, the abstract compared with release 1.2's |
| `make power-reports` | peak workload activity, power at three corners, static drop and current density (power chapter) |
| `make drc-deck` | the kit's whole DRC deck, about an hour |
| `make eco-trial` | the metal-only trial on copies of the routed database |
| `make spare-map`, `make cell-kinds`, `make picture` | the spare map, the placed cells by step, the layout picture |
| `make path-classes`, `make exception-endpoints` | setup endpoints by unit, endpoints under each timing exception |
| `make table-reads`, `make power-groups`, `make power-ir-counted` | macro accesses and counted power, power by unit and kind, the grid at the counted power |

A saved layout can be judged with `signoff run signoff/tarnow_pse.toml -D
build=FOLDER`, where FOLDER holds its `synth/` and `layout/` folders.

The sign-off tool that the project needs is the machine's `signoff`
command. The project also needs OpenROAD-flow-scripts in `$FLOW_HOME` with
the IHP SG13G2 platform, the PDK in `$PDK_ROOT`, OpenROAD for the layout
picture, and the synthesis, layout, simulation and equivalence tools
described in [tools/README.rst](tools/README.rst).

## Closed

Release 2.0 closes the following, each with its run in the release notes:

- setup of at least +0.660 ns (+0.736 ns), fast hold of at least release
  1.2's +0.068 ns (+0.072 ns) and power of at most 254 mW (252.0 mW)
- every judged supply wire and via at 1.25 times peak current at most 85%
  of the derated limit (81.1%), with taps, tap patches and trunks
  unchanged, and `check-em` judging a rail and the cell supply pins on it
  as one conductor
- the same block at the chip as release 1.2, by its LEF abstract, with the
  spare groups whole and unused
- the proof of the layout against the RTL with the LINE_ERROR change
  (`eco_equiv` left the pending list)

The figures in this file are those of the clean build of 9973671 and are
recorded in `runs/signoff.csv`, but for those of release 2.1 above.
