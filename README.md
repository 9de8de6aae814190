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

The picture is the routed layout of release 2.0 (`make picture`, from the
routed DEF of 9973671), with the supply grid hidden: sample banks at the top
of both macro columns, then the table copies, and the two gradient banks in
the south of the datapath.

## Releases

| release | commit | what it adds |
|---|---|---|
| 1.0 | ceca43f | the signed-off block, hand-off views and power reports |
| 1.1 | 0ab18c3 | spare cells for metal-only fixes, the kit's whole DRC deck, no cell that drives nothing |
| 1.2 | 0757f8d | STATUS[6] LINE_ERROR, made in metal alone on release 1.1's routed database (layout as cut at aff130f) |
| 2.0 | 9973671 | a base-layer respin of release 1.2 from the RTL, with more setup margin and more supply current margin |

Release 2.0 is commit 9973671. It has release 1.2's function, outline,
pins and supply taps, and is built from the RTL, with the LINE_ERROR change
in `rtl/` and the locked testbench and model. `make signoff` on a clean
clone of it, with no lock folder beside it, rebuilt the block from the RTL
and gave `SIGNOFF PASS` (30 passed, `record` and `faults` among them;
`lock`, `frozen`, `rebuilt` and `levels` not applicable), and the project's
own checks gave 9 passed, 0 failed, in 45 minutes. Its routed DEF is byte
for byte that of the recorded run. No other whole sign-off ran beside it;
the kit's whole deck ran beside it for 21 minutes and was stopped when
memory ran low. On the same build,
`signoff run signoff/tarnow_pse.toml --release` gave `SIGNOFF PASS` (30
passed, the same four not applicable) in 29 minutes, `make views
views-check` built and read back every hand-off view (6 passed, 0 failed),
the abstract equal to release 1.2's in size, all 627 signal pins with their
shapes and order, the twenty taps and the obstructions, and `make
power-reports` passed (drop 0.68% and 0.67% at 1.25 times peak, worst wire
81.9%). `make drc-deck` on the same build (51 minutes) found every main and
extra rule clean, with the nine density rules that only the chip's metal
fill can meet left to it. `make eco-trial` on the same build joined
a spare flop's input to a spare gate of its group with 0 router
violations, which sign-off's frozen check passed, and failed the check on
the variant that moves one spare cell by one site. The commits after
9973671 change documents, run records and a report target of the Makefile
only (run record "Release 2.0").

Release 2.0 changes the following against release 1.2:

- RTL (03904c2): the table word register is copied once for each group of
  table macros, and each light entry merges a write with its own value.
- Repair: to 0.3 ns of setup margin after the clock tree and 0.4 ns after
  routing, with 15% slew and capacitance margins, and to 0.07 ns of hold
  margin after routing; the registers behind the data inputs get 0.05 ns
  more hold margin.
- Synthesis keeps the three synchronized reset nets, so that no logic
  behind a synchronizer's output is fed from the port reset.
- Supply grid: Metal4 feeds beside the datapath trunks, two Metal5 straps
  in the top rows, and a second Metal5 strap pair in each of the top seven
  strap periods. Taps, tap patches and trunks are release 1.2's.
- The clock trunk's widened stubs keep the layer's spacing to every other
  net.

Release 1.2 is commit 0757f8d. `make signoff` on a clean clone of it, with
no lock folder beside it, rebuilt release 1.1 from the RTL, applied the
metal-only change and gave `SIGNOFF PASS` (31 passed, `record` and `faults`
among them; `lock`, `rebuilt` and `levels` not applicable), and the
project's own checks gave 9 passed, 0 failed. It took 66 minutes with
`make views` after it on the same build. No other whole sign-off ran beside
it, but it shared the machine with more than one other run (a CI run, layout
runs and timing sessions), where one other run was the aim; memory stayed
above 4 GB free. That build's LEF abstract is the reference view
`views/reference/tarnow_pse_1_2.lef`. The layout is the one cut at aff130f,
whose own clean run is described next; the later commits up to 0757f8d add
the record of its exception figures and documents only. Since 2a67160 the
repository builds release 2.0, and release 1.2's metal-only build (`eco/`,
its own sign-off configuration and make targets) stands at 0757f8d, where
it still builds.

Release 1.2 was cut at aff130f. It adds STATUS[6] LINE_ERROR, which every
short line and extra beat sets and which holds until the core reset or the
CTRL write that sets RUN from 0, so that firmware can tell whether a run
met a bad line (interface chapter). It is built in metal alone: `make`
rebuilds release 1.1 from its committed files, checks the routed DEF
against release 1.1's by its hash, and joins five spare cells of group 32
(the flop `spare_g32_flop0`, two NAND2, an AOI21 and the MUX2) on a copy
of its routed database (`eco/line_error.tcl`). The flop goes on scan chain
7 in metal. No cell is added, removed, moved or resized, and the change
needs new masks for Metal1 to Metal4 and Via1 to Via3 only; Via4 to
TopMetal2 and every layer below Metal1 are release 1.1's. The RTL and bench
changes are patches in `eco/` that make applies to copies, so the RTL of
release 1.1 stays frozen; this is the RTL freeze's first exception. Run
record "Line error flag in metal" gives the spares, wires, slack and
proofs.

`make signoff` on a clean clone of aff130f built release 1.1 from its
committed files, checked its routed DEF by its hash, applied the change
and ran the whole sign-off of release 1.2 and the project's own checks. The
first attempt's sign-off was stopped by the machine's out-of-memory killer
while two other sign-off runs were going; `make signoff` was run again in
the same clone, from the same build, alone, in 40 minutes. Every check
passed but `record` (30 passed, 3 not applicable), and the own checks gave
9 passed, 0 failed. `record` failed on one figure: 2,176 endpoints under a
timing exception against 2,174 recorded for release 1.1; which two
endpoints the change added under an exception was not traced. The figures were then
recorded with `--record` in a commit of their own (ef49a8c), and
`signoff run signoff/tarnow_pse_eco.toml --release` on the same build then
gave `SIGNOFF PASS` (31 passed, `record` and `faults` among them; `lock`,
`rebuilt` and `levels` not applicable). On the same build `make views
views-check` passed 5 of 5, with the abstract's pins, obstructions and size
the same as release 1.1's, and `make power-reports` passed. `make drc-deck` on the same edited routed DEF passed with
the same nine density rules left to the chip's metal fill. Frozen check:
0 cells added, removed, resized or moved, 18 nets routed again.

Release 1.1 is commit 0ab18c3. `make signoff` on a clean clone of that
commit rebuilt the layout from the RTL in 49 minutes and gave `SIGNOFF
PASS` (29 checks passed, `record` among them, and 5 not applicable, `lock`
because a clone has no lock folder beside it), and the project's own checks
gave 9 passed, 0 failed. On the same build, `signoff run
signoff/tarnow_pse.toml --release` gave `SIGNOFF PASS` (29 passed, the same 5 not applicable),
`make views views-check` built and read back every hand-off view (5
passed, 0 failed), and `make power-reports` passed. `make drc-deck` ran the
kit's whole deck on a clean clone of 5017ecc, whose routed DEF is byte for
byte the same, and passed with nine density rules left to the chip's metal
fill (run records "Clean build of release 1.1" and "The kit's whole DRC
deck"). A first cut of release 1.1 at 6618e47 failed `check-em` on one
SRAM strap, which the full-width supply tap patches of 5017ecc closed (run
records "First cut of release 1.1" and "Supply tap patches over the whole
trunk").

Release 1.0 (ceca43f) stays buildable at its commit: `make signoff` on a
clean clone of it gave `SIGNOFF PASS` and 7 of 7 own checks (run record
"Clean build of release 1.0").

The layout carries 53 groups of spare cells (two reset scan flops on the
`clk_core` tree, NAND2, NOR2, AOI, OAI, MUX2, XOR, inverters, a buffer and
their own tie cells), fixed before global placement on a grid that is
denser near the control logic, with their map in `doc/spare_map.csv`
(floorplan chapter, "Spare cells"). `make eco-trial` shows a metal-only edit
of them passing sign-off's frozen check with `base_layers` (run record
"Metal-only ECO trial on the spare cells").

## Release 2.0

Repair trace. The two cuts of release 1.1 (6618e47 and 5017ecc) part at
the improvement pass of detailed placement, whose routing-room estimate
counts the deeper TopMetal1 tap patches; global placement is the same cell
for cell, and every later stage follows the new placement. This is the
ordinary sensitivity of placement and repair, not a flaw of the flow: five
draws of the layout spread sign-off setup from +0.394 to +0.496 ns and
fast hold from +0.022 to +0.068 ns, and the patches drawn after placement
keep +0.496 ns (run record "Trace of the tree-stage repair between the two
cuts of release 1.1").

Path classes. Every setup endpoint under +0.8 ns is grouped by the units
that launch and capture it (`make path-classes`). In release 1.2 the worst
classes were the table word's west register, placed 3.1 mm from table copy
2, and the light read multiplexer on the write path to 288 flops. The
table word is now registered once for each group of table macros and each
light entry merges a write with its own value (03904c2); the next classes
all had size-1 drivers on 180 to 300 fF that no repair step saw under its
margin, so repair now works to 0.3 ns after the clock tree and 0.4 ns after
routing (run records "Setup path classes of release 1.2" and "Setup margin
of release 2.0").

Grid change. `check-em` judges a Metal1 rail and the cell supply pins on
it as one conductor. Release 1.2 reads 94.7% of the derated limit on VDD
and 72.1% on VSS that way. Metal4 feeds halfway along the 84 um rail runs
beside the datapath trunks and two Metal5 straps in the top rows brought
release 1.2's placement to 84.99%, but release 2.0's own draws read up to
108.6% in the top 490 um of the die, beside a trunk. Placement density
limits at the hot spots moved the peak elsewhere, and a rail stack every
20 um did not route. The current file then showed why the peak stays near
the north taps: the fine straps reach the trunks through the Metal5 straps
alone, which carry up to 1.2 mA there against 0.25 mA at mid-height, so
the rails beside a trunk carried the datapath's current sideways. A second
Metal5 strap pair in each of the top seven strap periods takes both rails
to 81.1% (run record "Rail and pin current density", fourth attempt).

Hold and the trunk. The new straps gave another placement draw, whose fast
hold read +0.066 ns on a scan hop; the routed repair now works to a hold
margin of 0.07 ns, which added 17 hold buffers and gives +0.072 ns. The
trunk step's widened stubs are now measured against the other nets first,
since one Metal5 stub of an earlier layout ended 0.165 um from a VSS stack
(M5.b wants 0.21 um) where the router's own check had passed (run record
"Release 2.0").

Cells. Synthesis gives 125,363 cells (release 1.2: 124,496 with the
change's five), 0.7% more, from the table word's copies and the light
merge. The placed layout has 151,834 cells and 1.978 mm2 against 146,879
and 1.928 mm2, 3.4% and 2.6% more. The growth is repair against the wider
margins: 6,696 more setup repair cells (rebuffers and remapped cones,
+61,697 um2) and 987 more hold buffers (+9,468 um2), while slew and
capacitance repair took 1,292 fewer (`make cell-kinds` on both layouts,
run record "Release 2.0").

## Targets and results

Figures of release 2.0 from the whole sign-off run of `make signoff` on a
clean clone of 9973671, the project's own checks of the same run, and the
runs named in the last column on the same build. Release 1.2's figures are
those of its clean run (aff130f and 0757f8d).

| target | required | release 2.0 | release 1.2 | from |
|---|---|---|---|---|
| core clock at the slow corner, 5% OCV, 3% uncertainty | 7.843 ns (127.5 MHz) | setup slack +0.736 ns (`func`, `mbist`), +4.42 ns (`shift`) | +0.394 ns, +4.22 ns | sign-off |
| hold, slow and fast corners, every mode | slack at least 0 (+20 ps aimed) | +0.072 ns (fast), +0.149 ns (typical), +0.261 ns (slow) | +0.068, +0.131, +0.219 ns | sign-off |
| throughput, sustained workload | 1 pixel a cycle | 1.00 | 1.00 | testbench in sign-off |
| normal and albedo after the bank read | within 36 core cycles | 34 cycles, RTL and routed netlist | 34 | testbench, `check-latency-netlist` |
| pass-through latency | exactly 2 fabric cycles | 2, RTL and routed netlist | 2 | testbench, `check-latency-netlist` |
| cell count | about 115,000 | 125,363 in `files.synth` (122,762 without buffers and ties), 151,834 placed with 1,325 spare cells | 124,496 and 146,879 | sign-off, `cell-kinds` |
| outline | 3:2 at 62% utilization | 2923.2 x 1948.8 um, die_area_um2 5,696,732; 62.5% placed with the spares | the same outline, 62.1% | sign-off `goals`, floorplan check |
| static IR drop | 1.2% at the workload's power (the block's share of 2% at 1.25 times peak) | 0.54% VDD, 0.54% VSS | 0.60% VDD, 0.58% VSS | sign-off |
| static IR drop at 1.25 times peak, own grid analysis | 1.5% | 0.68% VDD, 0.67% VSS (typical) | 0.75% VDD, 0.73% VSS | `power-ir` |
| supply wires and vias at 1.25 times peak current | 60% of the LEF's DC limit (85% of it aimed in release 2.0) | 81.1% at worst on sign-off's currents (a VDD and a VSS Metal1 rail), 81.9% on the own analysis | 94.7% (VDD Metal1) | `check-em`, `power-em` |
| clk_core trunk, pin to first buffer tier | twice minimum width | 0.4 um on all 18 segments | 0.4 um on 22 | `check-trunk` |
| DRC (kit's main rules), LVS, antennas | clean | clean | clean | sign-off |
| DRC, the kit's whole deck (main, extra and density rules) | clean, or a rule that needs the chip listed | every main and extra rule clean; nine density rules need the chip's metal fill (below) | nine density rules left to the chip's fill | `drc-deck` |
| memory BIST on the routed netlist | all 22 macros pass | pass, and two injected stuck bits found | the same | `check-bist-netlist` |
| scan | every flop on a chain, spare flops aside | 16 chains, 8,701 flops, shifted on the netlist; 106 spare flops off the chains | 8,642 flops | `check-scan` |
| spare cells | fixed, whole, unused | 53 groups, 18,367 um2 (0.94% of the other cells); largest distance to a group 392 um; none used | 5 used by the metal change | `check-spares` |
| the same block at the chip | release 1.2's outline, pins and taps | outline, 627 signal pins with their shapes and order, 20 taps and the obstructions equal to release 1.2's abstract | (the reference) | `views-compare` |
| cells that drive nothing | none but spares | none | none | `check-unloaded` |
| power, peak workload | at most 254 mW typical in release 2.0 | 252.0 mW typical (sign-off); 205.8, 249.2 and 310.0 mW at slow, typical and fast | 249.4 mW; 203.7, 246.7, 307.0 mW | sign-off, `power-reports` |

The block is one level, so no flat timing across a hierarchy applies: every
check times the whole block as it is.

## RTL freeze

The RTL was frozen at 71c8d7a. The first exception is release 1.2's
STATUS[6] LINE_ERROR (0788b4c), which firmware needed to tell whether a run
met a bad line; it was a patch of three files applied to a copy and built
in metal on release 1.1's layout, and release 2.0 folds the same change into
`rtl/` (2a67160, the commit that switches the build to release 2.0). The
second is release 2.0's 03904c2, which registers the table word once for
each group of table macros and merges each light entry's write with its own
value, from the path classes of release 1.2 (run record "Setup path classes
of release 1.2"); the function at the ports is unchanged, and the locked
testbench passes on it. The 3:2 outline that 62% utilization gives, in the
steps of the floorplan chapter, is 2923.2 x 1948.8 um, die_area_um2 =
5,696,732, which the locked limits hold as a goal. The routed
standard-cell area is 1.978 mm2 in release 2.0 and 1.928 mm2 in release
1.1 and 1.2, spare cells included.

## What is closed and what is open

Closed in release 2.0:

- The build is release 2.0's, from the RTL, with the locked testbench and
  model (`signoff lock` passes), and the whole sign-off of a clean clone
  passes with the figures recorded in `runs/signoff.csv`. `make ci` on a
  clean clone of 05673a8 passed all 8 steps in 11 minutes; the later
  commits change documents only.
- Setup at least +0.660 ns in `func` and `mbist` (+0.736 ns), fast hold
  at least release 1.2's +0.068 ns (+0.072 ns) and power at most 254 mW
  (252.0 mW).
- Every judged supply wire and via at 1.25 times peak current is at most
  85% of the derated limit (81.1%), with taps, tap patches and trunks
  unchanged; `check-em` judges a rail and the cell supply pins on it as
  one conductor, and fails on a case where each is under the limit and
  both are over it (`tests/cases/em_rail_pin`).
- The repair trace between the two cuts of release 1.1, and the path
  classes of release 1.2, each with its run record.
- The same block at the chip: the LEF abstract equals release 1.2's in
  size, signal pins, taps and obstructions (`make views-compare`). The
  spare groups are unused and whole (`check-spares` with no list), and a
  metal-only edit of them passes the frozen check (`make eco-trial`).
- The endpoints under each timing exception are listed for release 2.0 in
  the constraints chapter (`make exception-endpoints`), with what changed
  against release 1.2.
- Release 1.2 is named at 0757f8d, whose clean `make signoff` passed, and
  its LEF abstract is the reference view that `make views-compare` holds
  release 2.0 to; the comparison fails on a moved pin and a moved tap.
- `eco_equiv` left the pending list: sign-off's `equiv` proves release
  2.0's layout equal to the synthesis of the RTL with the change, and CI's
  equivalence proof of the routed netlist against the RTL passes.

Open, each listed in `signoff/pending`:

- `parasitics_cross_point` (tool): sign-off's extractor splits a routed net
  where four wire ends of one layer and a via meet at one point, although
  the router, DRC and LVS find the net whole. Sign-off 1.6d still does so on
  a copy of the release 1.0 layout with one such point, in three runs, the
  last on release 1.0 built again for release 2.0. Two copies of a release 2.0
  layout with a point of a similar form, the drop not listed first, passed
  its parasitics check, so the failing form was not reproduced there. The
  flow routes such nets again and stops if one is left, so the sign-off run
  passes. Whether the extractor splits nets at other points is not known.

Weaknesses found and not mended:

- The supply current margin rests on one draw of the placement. The worst
  rails of release 2.0 lie between the datapath's west trunk pair and its
  first fine straps, 3.9 points under the 85% aim. The layouts before the top strap
  pairs read 108.6% there, and a later draw can crowd registers beside a
  trunk again. The figures rest on one grid solver, the one sign-off runs,
  whose per-cell links make the rails stiffer than the metal.
- Fast hold moves by about 0.02 ns between draws; release 2.0's +0.072 ns
  is 4 ps over release 1.2's. Power moves by up to 4 mW between draws, and
  252.0 mW is 2 mW under the 254 mW cap.
- The SRAMs see the clock edge 1.17 to 1.28 ns ahead of the flops' mean at
  the slow corner, past the 1.0 ns that the plan allows (clocking chapter).
  Sign-off's setup and hold checks at every SRAM pin pass with it.
- Two mutants survive the mutant check, which still passes: a table copy's
  read enable and the configuration table read enable held high change
  only an SRAM output register that is loaded again before any use, so no
  test at the ports can see them ("Mutants and coverage" in the
  verification chapter).
- A fix that uses spare cells near the farthest standard cells (392 um
  from a group) adds up to about 0.65 ns to a path, which only paths with
  that much slack can take; release 2.0's worst setup slack is +0.736 ns.
- At the fast corner's currents (-40 C) the worst Metal1 rail read 90.2% of
  the derated limit in release 1.0; release 2.0's fast-corner currents were
  not judged. The limit is derated for 125 C, so the typical corner is the
  one judged.
- The SRAM power and the drop near the macro columns rest on the macros'
  Liberty energies and LEF abstracts, and are estimates.
- The whole sign-off leaves out the kit's extra DRC rules, as a release of
  this size does (`[decks] extra_rules = false`); `make drc-deck` runs them.

Closed in release 1.2:

- STATUS[6] LINE_ERROR is specified (interface chapter, with the two new
  rows of the table of requests that meet), modelled and tested in five
  runs. The changed bench fails on release 1.1's RTL and on its
  synthesized and routed netlists (`make eco-tests-old`) and passes on the
  changed RTL and on the edited routed netlist, and the 24 planted faults
  of the new logic all fail the bench in sign-off's faults check.
- The change is made in metal alone on release 1.1's routed database,
  which make rebuilds from committed files and checks by its hash. The
  frozen check against release 1.1 passes with `base_layers`, `ports`,
  `pins`, `outline` and Via4 to TopMetal2 unchanged, and the goals hold
  no cell added, removed, resized or moved. The flop is on scan chain 7
  (591 flops), and `check-scan` lists the 105 spare flops still off the
  chains. `check-spares` reads the five used spares from
  `eco/line_error_spares`, and fails on a case with an unlisted one.
- Every path through the changed nets keeps at least 1.87 ns of setup and
  0.175 ns of hold slack in every mode at the slow and fast corners
  (`make eco-paths`).
- The integration notes give the chip's metal fill over the block: the
  nine density rules with their windows and densities, fill over the GDS,
  and the setup and hold margin left for the fill's coupling.

Closed in release 1.1:

- The whole sign-off passes on a clean build, `record` included, and all
  nine own checks pass.
- Supply current density. The first cut of release 1.1 (6618e47) read
  101.6% of the derated limit on the Metal5 strap of one SRAM beside the
  first VDD trunk, because the grid analysis drew the south tap's current
  through that strap. A TopMetal1 patch over the whole trunk, 29 um in
  from the die edge at every tap, brought it to 65.1%, and the worst wire
  is now a VDD Metal1 rail at 94.7% (run record "Supply tap patches over
  the whole trunk").
- Spare cells for a metal-only fix, with the mix, the grid, the clocking of
  the spare flops and the reach of a fix wire against the setup margin in
  the floorplan chapter, and a scripted metal-only trial that the frozen
  check passes, and fails once a cell moves.
- The kit's whole DRC deck. The extra rules found the ten 40 um TopMetal1
  supply trunks of release 1.0 too wide without a slit (Slt.c.TM1), and
  each is now two 18 um straps with a 4 um slit, joined by a 29 um deep
  patch at each end. The density rules that only
  the chip's metal fill can meet are listed below (run record "The kit's
  whole DRC deck").
- No cell but a spare drives nothing. Such cells were repeaters of the scan
  flops' own scan input, left by the stitch, and a stage at the end of the
  clock tree step now takes them out (run record "Cells that drive
  nothing"). The seven named in release 1.0's notes were in the layout of
  0ae6725, from which the hand-off views were first built, and not in the
  release 1.0 layout, which had none.

Rules of the kit's deck that the block cannot meet without its chip, each
listed in `signoff/chip_fill_rules` with its reason, from `make drc-deck` on
the release 2.0 build of 9973671:

| rule | markers | requirement | reason |
|---|---|---|---|
| M2.j, M3.j, M4.j, M5.j | 1 each | global density of Metal2 to Metal5 at least 35% | metal fill, which the chip adds over the whole die |
| M2Fil.h | 16 | Metal2 and its fill over 25% of every 800 x 800 um window | chip-level metal fill |
| M3Fil.h | 7 | the same for Metal3 | chip-level metal fill |
| M4Fil.h | 5 | the same for Metal4 | chip-level metal fill |
| M5Fil.h | 22 | the same for Metal5 | chip-level metal fill |
| TM2.c | 1 | global TopMetal2 density at least 25% | the block draws nothing on TopMetal2, which is the chip's |

Metal1, TopMetal1, Activ and GatPoly pass their density rules without fill.

Weaknesses of release 1.2's metal change, which release 2.0's RTL keeps
in function:

- No test can catch a swap of which wins when a line error meets the
  write that starts a run, since the two cannot meet from the ports; an
  RTL assertion checks in every run that they never meet. The counts'
  saturation is not reached in any run, so a flag that stopped being set
  at saturation would not be caught.
- Release 1.2 needed new masks for Metal1 to Metal4 and Via1 to Via3,
  because the router routed the old nets that gained a pin again, some on
  Metal4; only Via4 and above were held.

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
a view with one fault. `make views-compare` (part of `views-check`)
compares the abstract with release 1.2's, `views/reference/tarnow_pse_1_2.lef`:
the size, every signal pin with its shapes and order, the twenty taps and
the obstructions. The run records "Hand-off views" and, for release 2.0,
"Release 2.0" give the figures
and what is not checked, and the integration notes say what the chip must
do with them.

`make power-reports` builds the peak workload's activity from a gate-level
run of the routed netlist, the power at three corners, the static drop of
each rail at 1.25 times peak power with its drop map, and the current
density with the ten worst wires and vias of each rail (power chapter).

## Using the repository

The test command, which CI runs, is `make ci`. It runs the sign-off
command on the design, testbench, mutants and coverage, the flow at full
size from synthesis to the merged GDS, `signoff run --early` on the placed
design, the router and slack check of the flow's result, the equivalence
proof of the flow's last netlist against the RTL, the tool-message scan of
the flow logs, the floorplan check and the failing cases of the project's
own checks.

`make signoff` rebuilds the block from a clean checkout to the GDS and runs
the whole sign-off (`signoff/tarnow_pse.toml`) and the project's own checks
(`make checks`) on the same layout. `make views` and `make power-reports`
then build the hand-off views and the power reports from the same build.
`make drc-deck` runs the kit's whole DRC deck on the layout (about an
hour), `make eco-trial` the metal-only trial on copies of the routed
database, `make spare-map` writes the spare-cell map and its picture, and
`make cell-kinds` counts the placed cells by the step that made them.
`make picture` draws the layout picture. `build/` is the build folder, and
results never go into the repository. A saved layout can be judged with
`signoff run signoff/tarnow_pse.toml -D build=FOLDER`, where FOLDER holds
its `synth/` and `layout/` folders.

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
| `tests/` | simulation harnesses of the own checks, their failing cases, and the planted faults of the LINE_ERROR logic |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification and reference manual (reStructuredText) |
| `runs/` | the run table, the records of runs, and the sign-off record |
| `tools/` | the tool include, synthesis script, hooks and tool notes |
