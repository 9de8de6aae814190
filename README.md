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

The picture is release 2.1's layout m5 (`make picture`, from the routed
DEF built by 3177a15), with the supply grid hidden: sample banks at the top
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
| 2.1 | 652924b | table read skip for power, three RTL mends and the BIST request's bound in the flow | SIGNOFF PASS (30 passed), own checks 10 of 10 |

## Targets and results

The figures of release 2.1 come from the whole sign-off of layout m5 with
`--record` (652924b) and from the targets named in the third column on the
same build. `make signoff` on a clean clone of 652924b with an empty HOME
gave SIGNOFF PASS (30 passed) and 10 of 10 own checks on the same routed
DEF (sha256 c1c210a39fdae99a). Release 2.0's figures are from the clean build of
9973671.

| target | required | measured by | release 2.1 (m5) | release 2.0 |
|---|---|---|---|---|
| core clock, slow corner, 5% OCV, 3% uncertainty | 7.843 ns (127.5 MHz), +0.660 ns aimed | sign-off | setup +0.680 ns (`func`, `mbist`), +4.72 ns (`shift`) | +0.736 ns, +4.42 ns |
| hold, slow and fast corners, every mode | at least 0, release 1.2's +0.068 ns aimed | sign-off | +0.079 ns fast, +0.142 ns typical, +0.226 ns slow | +0.072, +0.149, +0.261 ns |
| throughput, sustained workload | 1 pixel a cycle | testbench | 1.00 | 1.00 |
| normal and albedo after the bank read | within 36 core cycles | testbench, `check-latency-netlist` | 34 cycles, RTL and routed netlist | 34 |
| pass-through latency | exactly 2 fabric cycles | testbench, `check-latency-netlist` | 2, RTL and routed netlist | 2 |
| cell count | about 115,000 | sign-off, `cell-kinds` | 124,934 synthesized (121,260 without buffers and ties), 151,119 placed with 1,325 spares | 125,363, 151,834 |
| outline | 3:2 at 62% utilization | sign-off `goals`, floorplan check | 2923.2 x 1948.8 um, 1.954 mm2 of standard cells | the same, 1.978 mm2 |
| static IR drop at the workload's power | 1.2% (the block's share) | sign-off | 0.52% VDD, 0.52% VSS | 0.54%, 0.54% |
| static IR drop at 1.25 times peak | 1.5% | `power-ir` | 0.66% VDD, 0.65% VSS (typical) | 0.68% VDD, 0.67% VSS |
| supply wires and vias at 1.25 times peak current | 60% of the LEF's DC limit (85% of it aimed) | `check-em`, `power-em` | 72.4% VDD, 80.4% VSS (Metal1 rails), 73.8% VDD and 80.3% VSS on the own analysis | 81.1%, 81.9% |
| `clk_core` trunk, pin to first buffer tier | twice minimum width | `check-trunk` | 0.4 um on every segment | the same |
| DRC (main rules), LVS, antennas | clean | sign-off | clean | clean |
| DRC, the kit's whole deck | clean, or a rule that needs the chip listed | `drc-deck` | nine density rules left to the chip's fill, none failed | nine density rules left to the chip's fill |
| memory BIST on the routed netlist | all 22 macros pass | `check-bist-netlist` | pass, two injected stuck bits found | the same |
| scan | every flop on a chain, spares aside | `check-scan` | 16 chains, 8,714 flops, 106 spare flops off the chains | 8,701 flops |
| spare cells | fixed, whole, unused | `check-spares` | 53 groups, 18,367 um2, none used | the same |
| the same block at the chip | release 1.2's outline, pins and taps | `views-compare` | equal to release 1.2's abstract | the same |
| cells that drive nothing | none but spares | `check-unloaded` | none | none |
| power, peak workload | at most 240 mW typical (release 2.1) | sign-off, `power-reports` | 230.0 mW typical (sign-off), 187.1, 227.2 and 281.6 mW at slow, typical and fast | 252.0 mW (sign-off) |

The block is one level, so no flat timing across a hierarchy applies.

## Release 2.1

The repository builds release 2.1, cut at 652924b. Table
copy 0 reads only when a pixel's row differs from the one at its pins
(960d6b1), so its reads in the peak window fall from 5,120 to 620 a macro.
Three faults of that RTL are mended: a ready of the AXI4-Lite slave that
rose while the core was in reset (677d32c), `ct_sol` left high after a BIST
flush (b1887e0), and `A_BIST_EN` changing next to a BIST access at a core
reset (21d536b). The flow's constraints bound the BIST request as sign-off
does (5973577). The mended RTL was laid out once more (run record "Release
2.1 repairs"). Its layout m5 passed the whole sign-off with `--record`
(SIGNOFF PASS, 30 passed) and meets every target, the supply current aim
at 72.4% against 85% after seven cells left one VDD rail (3177a15).
`make signoff` on a clean clone of 652924b gave SIGNOFF PASS (30 passed)
and 10 of 10 own checks, and the views with `views-compare` and the power
reports pass on m5. The kit's whole deck (`make drc-deck`) on m5 failed
no rule and left the nine density rules that the chip's fill meets, as in
release 2.0. CI (`make ci`) passed 8 of 8 on a clean clone of 652924b.
The rail moves of layout r3, from before the mends, are kept in `eco/rail_moves_r3.tcl` and run in the flow
at 8242c8f, where r3 still builds.

## Open

Release 2.1 meets every target. One fault of the sign-off tool stands in `signoff/pending`:

- `parasitics_cross_point`. Sign-off's extractor splits a routed net where
  four wire ends of one layer and a via meet at one point. The flow routes
  such nets again and stops if one is left. Sign-off 1.6d still split such
  a net in a copy of m4's routed DEF (run record "Wires that
  sign-off's extraction splits").

Weaknesses found and not mended:

- The supply current rests on the placement draw and one grid solver:
  draws have read 79.5% to 108.6%, and the mended RTL's draws 86.2% to
  94.8%. m5 meets the aim by moving seven cells off one rail, a list that
  belongs to this placement. The solver joins the supply pins of the cells
  on a rail, which makes a rail of decaps about nine times stiffer than its
  metal, and stronger rail stacks raise the readings (run record "Release
  2.1 repairs").
- The SRAMs' clock lead over the registers depends on the latency that the
  clock tree builder reaches, which moved by 0.4 ns between two netlists.
  The tree is now built of buffers, and m5 meets setup by 0.020 ns over
  the +0.660 ns aimed.
- Sign-off's timer charges a macro access at the product of two strobes
  that are one signal, so its power is low by about 36 mW (power chapter).
- Fast hold moves by about 0.02 ns between draws and power by up to 4 mW,
  while release 2.0 is 4 ps over release 1.2's hold and 2 mW under the
  power cap.
- The SRAMs saw the clock 1.17 to 1.28 ns ahead of the flops' mean at the
  slow corner in release 2.0, past the plan's 1.0 ns. The lead was not
  measured on m5. Sign-off passes at every SRAM pin.
- Two mutants that no test at the ports can see survive the mutant check,
  which still passes.
- A fix on the spare group farthest from its cells (392 um) adds up to
  about 0.65 ns to a path.
- The fast corner's grid currents were not judged in release 2.0 or 2.1.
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

Release 2.1's mended RTL closes a ready rising with the core in reset, a
`ct_sol` high with `ct_valid` low after a BIST flush, and `A_BIST_EN`
changing next to a BIST access at a core reset, each with a testbench case
that fails on the RTL before the mend and a planted fault that undoes it.
The flow bounds the BIST request as sign-off does. Its layout m5 meets
release 2.1's targets, with every judged supply wire and via at 1.25 times
peak current at most 85% of the derated limit (72.4% VDD, 80.4% VSS).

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

The release 2.1 figures in this file are those of the whole sign-off
recorded at 652924b (`runs/signoff.csv`). The release 2.0 figures are
those of the clean build of 9973671.
