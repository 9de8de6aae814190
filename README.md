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

The picture is the routed layout of release 1.0, commit ceca43f (`make
picture`), with the supply grid hidden: sample banks at the top of both
macro columns, then the table copies, and the two gradient banks in the
south of the datapath.

## Release 1.0

Release 1.0 is commit ceca43f. `make signoff` on a clean clone of that
commit rebuilt the layout from the RTL and gave `SIGNOFF PASS` (29 checks
passed, `record` among them, and 5 not applicable, `lock` because a clone
has no lock folder beside it), and the project's own checks gave 7 passed,
0 failed (run record "Clean build of release 1.0"). On the same build,
`signoff run signoff/tarnow_pse.toml --release` gave `SIGNOFF PASS` (29
passed, the same 5 not applicable).
`make views views-check` built and read back every hand-off view
(5 passed, 0 failed), and `make power-reports` passed. Later commits change only
documents, the testbench's BIST run (one more STATUS check) and make
targets outside the flow; they do not change the layout.

## Targets and results

Figures of release 1.0 from the whole sign-off run of `make signoff` on a
clean clone of ceca43f, the project's own checks of the same run, and
`make power-reports` on the same build.

| target | required | measured | from |
|---|---|---|---|
| core clock at the slow corner, 5% OCV, 3% uncertainty | 7.843 ns (127.5 MHz) | setup slack +0.660 ns, every mode | sign-off |
| hold, slow and fast corners, every mode | slack at least 0 (+20 ps aimed) | +0.067 ns (fast), +0.222 ns (slow) | sign-off |
| throughput, sustained workload | 1 pixel a cycle | 1.00 | testbench in sign-off |
| normal and albedo after the bank read | within 36 core cycles | 34 cycles, RTL and routed netlist | testbench, `check-latency-netlist` |
| pass-through latency | exactly 2 fabric cycles | 2, RTL and routed netlist | testbench, `check-latency-netlist` |
| cell count | about 115,000 | 124,491 synthesized (121,922 without buffers and ties), 144,216 placed | sign-off |
| outline | 3:2 at 62% utilization | 2923.2 x 1948.8 um, die_area_um2 5,696,732 | sign-off `goals` |
| static IR drop | 1.2% at the workload's power (the block's share of 2% at 1.25 times peak) | 0.61% VDD, 0.60% VSS | sign-off |
| static IR drop at 1.25 times peak, own grid analysis | 1.5% | 0.77% VDD, 0.75% VSS (typical); 0.76%, 0.74% (fast) | `power-ir` |
| supply wires and vias at 1.25 times peak current | 60% of the LEF's DC limit | 84.4% at worst (VSS Metal1) on sign-off's currents; 85.8% on the own analysis | `check-em`, `power-em` |
| clk_core trunk, pin to first buffer tier | twice minimum width | 0.4 um on all 32 segments | `check-trunk` |
| DRC (kit's main rules), LVS, antennas | clean | clean | sign-off |
| memory BIST on the routed netlist | all 22 macros pass | pass, and two injected stuck bits found | `check-bist-netlist` |
| scan | every flop on a chain | 16 chains, 8,641 flops, shifted on the netlist | `check-scan` |
| power, peak workload | none | 244 mW typical (sign-off); 199.5, 241.2 and 300.1 mW at slow, typical and fast | sign-off, `power-reports` |

The block is one level, so no flat timing across a hierarchy applies: every
check times the whole block as it is.

## RTL freeze

The RTL is frozen at 71c8d7a and has not changed since. The 3:2 outline that
62% utilization gives, in the steps of the floorplan chapter, is 2923.2 x
1948.8 um, die_area_um2 = 5,696,732, which the locked limits now hold as a
goal. The placed standard-cell area is 1.877 mm2 in release 1.0.

## What is closed and what is open

Closed in release 1.0:

- The whole sign-off passes on a clean build, `record` included, and every
  own check passes.
- The clk_core trunk is twice the minimum width from the pin to the first
  buffer tier. The router still narrows the wire at its pins, and a step
  after routing writes those segments again on the trunk rule, with room
  kept for them at the pin and at the buffers (run record "Clock trunk at
  twice the minimum width").
- Hold has at least +67 ps in every mode and corner. The flow now extracts
  with the technology LEF's cut resistances, as sign-off does, and repairs
  hold into the SRAMs with 0.1 ns more margin (run record "Hold margin into
  the SRAMs").
- No flow step names a synthesized net or instance. The nets whose wire
  sign-off's extractor splits are found by their geometry and routed again
  (run record "Wires that sign-off's extraction splits").
- The hand-off views, the power, drop and current-density reports at the
  peak workload's activity, the integration notes and the interface
  document with every point where two requests meet.

Open, each listed in `signoff/pending`:

- `parasitics_cross_point` (tool): sign-off's extractor splits a routed net
  where four wire ends of one layer and a via meet at one point, although
  the router, DRC and LVS find the net whole. The flow routes such nets
  again and stops if one is left, so the sign-off run passes. Whether the
  extractor splits nets at other points is not known.

Weaknesses found and not mended:

- In release 1.0 three mutants survive the mutant check, which still
  passes (96.7% caught, 90% in control logic). A later commit adds a
  STATUS read at T1 of a BIST entry that catches the third (the surface
  unit's early bank read during a flush). The other two (a table copy's
  read enable and the configuration table read enable held high) change
  only an SRAM output register that is loaded again before any use, so no
  test at the ports can see them ("Mutants and coverage" in the
  verification chapter).
- Seven cells in the layout drive nothing, left by timing repair (run
  record "Hand-off views").
- At the fast corner's currents (-40 C) the worst Metal1 rail reads 90.2%
  of the derated limit. The limit is derated for 125 C, so the typical
  corner is the one judged.
- The SRAM power and the drop near the macro columns rest on the macros'
  Liberty energies and LEF abstracts, and are estimates.
- The whole sign-off leaves out the kit's extra DRC rules, as a release of
  this size does (`[decks] extra_rules = false`).

## Hand-off views

`make views` builds the hand-off views from the routed database that
sign-off judged (`VIEWS_RESULTS`, default `build/flow/results`, with the
DEF and GDS of `build/layout`) into `build/views`: the GDS, a LEF abstract
with the twenty TopMetal1 supply taps as its only supply pins and Metal1
to TopMetal1 obstructed, the routed netlist with and without supply pins,
SPEF and Liberty at the slow (1.08 V, 125 C), typical and fast (1.32 V,
-40 C) corners, each Liberty written in a session with only its corner,
and a self-contained SDC for each of the `func`, `shift` and `mbist`
modes. The Liberty models carry no clock uncertainty and leave
clock-to-output nominal, so the chip applies its own uncertainty and
derates. `make views-check` reads each view back: the abstract against the
GDS, the netlists' cell counts against the DEF, the SPEF and SDC in sta,
and each Liberty's port arcs against the block timed with sign-off's
parasitics, within 20 ps. `make views-cases` shows each check failing on
a view with one fault. The run record "Hand-off views" gives the figures
and what is not checked, and the integration notes say what the chip must
do with them.

`make power-reports` builds the peak workload's activity from a gate-level
run of the routed netlist, the power at three corners, the static drop of
each rail at 1.25 times peak power with its drop map, and the current
density with the ten worst wires and vias of each rail (power chapter).

## Using the repository

The test command, which CI runs, is `make ci`. It runs the sign-off command
on the design, testbench, mutants and coverage, the flow at full size from
synthesis to the merged GDS, `signoff run --early` on the placed design, the
router and slack check of the flow's result, the equivalence proof of the
flow's last netlist against the RTL, the tool-message scan of the flow logs,
the floorplan check and the failing cases of the project's own checks.

`make signoff` rebuilds everything from a clean checkout to the GDS, then
runs the whole sign-off and the project's own checks (`make checks`) on it.
`make views` and `make power-reports` then build the hand-off views and the
power reports from the same build. `make picture` draws the layout
picture. `build/` is the build folder, and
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
| `scripts/` | the project's own checks, the hand-off views, the power reports and the layout picture |
| `tests/` | simulation harnesses of the own checks, and their failing cases |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification and reference manual (reStructuredText) |
| `runs/` | the run table, the records of runs, and the sign-off record |
| `tools/` | the tool include, synthesis script, hooks and tool notes |
