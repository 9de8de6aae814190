Release notes
=============

``tarnow_pse`` has five releases. A release is a commit whose clean clone
passed ``make signoff``, and its figures are those of that run or of the
runs named beside them on the same build. The repository builds release
2.1.

RTL freeze
----------

The RTL was frozen at 71c8d7a, before release 1.0. Each later change to the
function's RTL has its reason and commit here.

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - reason
   * - 0788b4c
     - STATUS[6] LINE_ERROR, a patch built in metal on release 1.1 (release
       1.2), folded into ``rtl/`` at 2a67160 (release 2.0)
     - firmware needs to tell whether a run met a bad line
   * - 03904c2
     - the table word registered once for each group of table macros, and
       each light entry's write merged with its own value (release 2.0)
     - the setup path classes of release 1.2 (run record "Setup path
       classes of release 1.2")
   * - 960d6b1
     - table copy 0 makes no read where the row at its pins is the one that
       the pixel needs (release 2.1)
     - the power report of release 2.0 (``make power-reports`` on the clean
       build of 9973671, power chapter), in which the twelve table macros
       are the largest single item and every one is read on every valid
       pixel

   * - 677d32c, b1887e0, 21d536b
     - each ready of the AXI4-Lite slave gated by ``link_ready``, ``ct_sol``
       loaded with the beat's valid on every edge, and ``A_BIST_EN`` cleared
       at the first core edge of a core reset (release 2.1)
     - a ready rising while the core was in reset, ``ct_sol`` high with
       ``ct_valid`` low after a BIST flush, and ``A_BIST_EN`` changing next
       to a BIST access at a core reset, each against the interface
       chapter or the SRAM datasheets (run record "Release 2.1 repairs")

The first four change no function at the ports, and the locked testbench
passes on each. The last three mend the ports' behaviour where it broke the
documents, and the testbench has a case for each.

Release 2.1
-----------

Release 2.1 lowers the peak workload's power with a table read skip at
release 2.0's outline, pins, taps, supply grid, clock trunk and margins,
and mends three faults of its RTL and one of its implementation
constraints. Release 2.1 is commit 652924b. Its layout m5, built from the mended RTL, passed
the whole sign-off with ``--record`` (652924b, SIGNOFF PASS, 30 passed) at
setup +0.680 ns, fast hold +0.079 ns and 230.0 mW. ``make signoff`` on a
clean clone of 652924b with an empty HOME gave ``SIGNOFF PASS`` (30
passed) and 10 of 10 own checks on the same routed DEF (sha256
c1c210a39fdae99a). ``make views views-check`` passed, ``views-compare``
found the abstract equal to release 1.2's, and ``make power-reports`` gave
187.1, 227.2 and 281.6 mW at slow, typical and fast. The own grid analysis
at 1.25 times the typical power read 0.656% drop at VDD and 0.646% at VSS,
and 73.8% (VDD) and 80.3% (VSS) of the derated current limit. ``check-em``
on sign-off's currents read 72.4% and 80.4%, under the 85% aimed. The kit's whole deck (``make drc-deck``) failed no
rule and left the nine density rules that the chip's fill meets (run records "Release 2.1 layouts" and "Release 2.1 repairs").

- Mends: each ready of the AXI4-Lite slave is gated by ``link_ready``, a
  core register that takes the core reset only at core edges that
  ``clk_axi`` shares (677d32c); ``ct_sol`` is loaded with the beat's valid
  on every edge (b1887e0); ``A_BIST_EN`` clears at the first core edge of a
  core reset (21d536b); the flow bounds the BIST request at 4.0 ns as
  ``func`` does (5973577). The ready ports' paths from ``clk_core`` have two
  core periods in ``func`` and ``mbist`` (:doc:`constraints`). Each RTL
  mend has a testbench case and a planted fault (:doc:`verification`).
- Layout: the clock tree is built of buffers and the BIST request's port
  buffer is kept (696318d), and one buffer (fbb4b28) and six flops
  (3177a15) leave the VDD rail at 1217.16 um beside the east column's
  channel. Layout r3 of the unmended RTL and its ten rail moves
  (544bebd) are at 8242c8f, where they still build.
- Baseline: accesses, counted macro power, power by unit and kind and the
  table copies' enable slack of release 2.0 (run record "Power baseline of
  release 2.0"). The timer's macro power is low by about 36 mW in releases
  1.0 to 2.0 (:doc:`power`).
- RTL: table copy 0 skips a read whose row is already at its pins (960d6b1);
  copies 1 and 2 keep reading every pixel, since their enables cannot hold
  the setup margin. Nine planted faults of the skip, two assertions and
  ``check-table-reads`` (:doc:`verification`).
- Implementation changes tried: routed power recovery, a clock tree of
  smaller buffers, launch buffers on rows of their own, a lower placement
  density, and cells moved off hot rails before and after the routed
  repair. Only the last was kept for r3 (544bebd), where ten cells left two
  Metal1 rails that ran over the current limit. The step now holds m5's
  list of seven cells. A Metal5 strap across a channel and rail stacks of
  one or four cuts were tried on copies of m4's routed DEF and not kept.

Release 2.0
-----------

Release 2.0 is commit 9973671, a base-layer respin of release 1.2 from the
RTL with more setup margin and more supply current margin. It has release
1.2's function, outline, pins and supply taps. The LINE_ERROR change is
held in ``rtl/`` and built with the locked testbench and model, folded in
at 2a67160, the commit that switches the build to release 2.0. Since then
release 1.2's metal-only build (``eco/``, its own sign-off configuration
and make targets) stands at 0757f8d, where it still builds.

Changes
~~~~~~~

Release 2.0 changes the following against release 1.2:

- In the RTL (03904c2) the table word register is copied once for each
  group of table macros, and each light entry merges a write with its own
  value.
- Repair works to 0.3 ns of setup margin after the clock tree and 0.4 ns
  after routing, with 15% slew and capacitance margins, and to 0.07 ns of
  hold margin after routing. The registers behind the data inputs get
  0.05 ns more hold margin.
- Synthesis keeps the three synchronized reset nets, so that no logic
  behind a synchronizer's output is fed from the port reset.
- The supply grid gains Metal4 feeds beside the datapath trunks, two
  Metal5 straps in the top rows, and a second Metal5 strap pair in each of
  the top seven strap periods. Taps, tap patches and trunks are release
  1.2's.
- The clock trunk's widened stubs keep the layer's spacing to every other
  net.

The RTL change of 03904c2 is the second exception to the RTL freeze. It
came from the path classes of release 1.2 (run record "Setup path classes
of release 1.2"). The function at the ports is unchanged, and the locked
testbench passes on it.

Repair trace
~~~~~~~~~~~~

The two cuts of release 1.1 (6618e47 and 5017ecc) part at the improvement
pass of detailed placement, whose routing-room estimate counts the deeper
TopMetal1 tap patches. Global placement is the same cell for cell, and
every later stage follows the new placement. This is the ordinary
sensitivity of placement and repair, not a flaw of the flow. Five draws of
the layout spread sign-off setup from +0.394 to +0.496 ns and fast hold
from +0.022 to +0.068 ns, and the patches drawn after placement keep
+0.496 ns (run record "Trace of the tree-stage repair between the two cuts
of release 1.1").

Path classes
~~~~~~~~~~~~

Every setup endpoint under +0.8 ns is grouped by the units that launch and
capture it (``make path-classes``). In release 1.2 the worst classes were
the table word's west register, placed 3.1 mm from table copy 2, and the
light read multiplexer on the write path to 288 flops. 03904c2 answers
them with the table word's copies and the light entries' own merge. The
next classes all had size-1 drivers on 180 to 300
fF that no repair step saw under its margin, which is why repair now works
to 0.3 ns after the clock tree and 0.4 ns after routing (run records
"Setup path classes of release 1.2" and "Setup margin of release 2.0").

Supply grid
~~~~~~~~~~~

``check-em`` judges a Metal1 rail and the cell supply pins on it as one
conductor. Judged that way, release 1.2 reads 94.7% of the derated limit
on VDD and 72.1% on VSS. Metal4 feeds halfway along the 84 um rail runs
beside the datapath trunks and two Metal5 straps in the top rows brought
release 1.2's placement to 84.99%, but release 2.0's own draws read up to
108.6% in the top 490 um of the die, beside a trunk. Placement density
limits at the hot spots moved the peak elsewhere, and a rail stack every
20 um did not route.

The current file then showed why the peak stays near the north taps. The
fine straps reach the trunks through the Metal5 straps alone, which carry
up to 1.2 mA there against 0.25 mA at mid-height, so the rails beside a
trunk carried the datapath's current sideways. A second Metal5 strap pair
in each of the top seven strap periods takes both rails to 81.1% (run
record "Rail and pin current density", fourth attempt).

Hold and the clock trunk
~~~~~~~~~~~~~~~~~~~~~~~~

The new straps gave another placement draw, whose fast hold read
+0.066 ns on a scan hop. The routed repair now works to a hold margin of
0.07 ns, which added 17 hold buffers and gives +0.072 ns. The trunk step's
widened stubs are now measured against the other nets first, because one
Metal5 stub of an earlier layout ended 0.165 um from a VSS stack (M5.b
wants 0.21 um) where the router's own check had passed (run record
"Release 2.0").

Cells
~~~~~

Synthesis gives 125,363 cells (release 1.2: 124,496 with the change's
five), 0.7% more, from the table word's copies and the light merge. The
placed layout has 151,834 cells and 1.978 mm2 against 146,879 and
1.928 mm2, 3.4% and 2.6% more. The growth is repair against the wider
margins: 6,696 more setup repair cells (rebuffers and remapped cones,
+61,697 um2) and 987 more hold buffers (+9,468 um2), while slew and
capacitance repair took 1,292 fewer (``make cell-kinds`` on both layouts,
run record "Release 2.0"). Both areas are routed standard-cell area with
the spare cells included, and release 1.1's is that of release 1.2.

Clean build
~~~~~~~~~~~

``make signoff`` on a clean clone of 9973671, with no lock folder beside
it, rebuilt the block from the RTL in 45 minutes. The whole sign-off gave
``SIGNOFF PASS`` with 30 checks passed, ``record`` and ``faults`` among
them, and ``lock``, ``frozen``, ``rebuilt`` and ``levels`` not applicable.
The project's own checks gave 9 passed and 0 failed. The routed DEF is
byte for byte that of the recorded run. No other whole sign-off ran
beside it. The kit's whole deck ran beside it for 21 minutes and was
stopped when memory ran low.

These ran on the same build:

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``signoff run signoff/tarnow_pse.toml --release``
     - ``SIGNOFF PASS`` in 29 minutes, 30 passed, the same four not
       applicable
   * - ``make views views-check``
     - every hand-off view built and read back, 6 passed and 0 failed. The
       abstract equals release 1.2's in size, all 627 signal pins with
       their shapes and order, the twenty taps and the obstructions.
   * - ``make power-reports``
     - passed, with a drop of 0.68% (VDD) and 0.67% (VSS) at 1.25 times
       peak and the worst wire at 81.9%
   * - ``make drc-deck``
     - every main and extra rule clean in 51 minutes, with the nine density
       rules that only the chip's metal fill can meet left to it
   * - ``make eco-trial``
     - a spare flop's input joined to a spare gate of its group with 0
       router violations, which sign-off's frozen check passed. The variant
       that moves one spare cell by one site failed the check.

The commits after 9973671 change documents, run records and a report
target of the Makefile only (run record "Release 2.0").

Figures against release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.0's figures are from the whole sign-off run of ``make signoff``
on a clean clone of 9973671, the project's own checks of the same run, and
the runs named in the last column on the same build. Release 1.2's are
those of its clean run (aff130f and 0757f8d).

.. list-table::
   :header-rows: 1

   * - target
     - required
     - release 2.0
     - release 1.2
     - from
   * - core clock at the slow corner, 5% OCV, 3% uncertainty
     - 7.843 ns (127.5 MHz)
     - setup slack +0.736 ns (``func``, ``mbist``), +4.42 ns (``shift``)
     - +0.394 ns, +4.22 ns
     - sign-off
   * - hold, slow and fast corners, every mode
     - slack at least 0 (+20 ps aimed)
     - +0.072 ns (fast), +0.149 ns (typical), +0.261 ns (slow)
     - +0.068, +0.131, +0.219 ns
     - sign-off
   * - throughput, sustained workload
     - 1 pixel a cycle
     - 1.00
     - 1.00
     - testbench in sign-off
   * - normal and albedo after the bank read
     - within 36 core cycles
     - 34 cycles, RTL and routed netlist
     - 34
     - testbench, ``check-latency-netlist``
   * - pass-through latency
     - exactly 2 fabric cycles
     - 2, RTL and routed netlist
     - 2
     - testbench, ``check-latency-netlist``
   * - cell count
     - about 115,000
     - 125,363 in ``files.synth`` (122,762 without buffers and ties),
       151,834 placed with 1,325 spare cells
     - 124,496 and 146,879
     - sign-off, ``cell-kinds``
   * - outline
     - 3:2 at 62% utilization
     - 2923.2 x 1948.8 um, die_area_um2 5,696,732, 62.5% placed with the
       spares
     - the same outline, 62.1%
     - sign-off ``goals``, floorplan check
   * - static IR drop at the workload's power
     - 1.2%, the block's share of 2% at 1.25 times peak
     - 0.54% VDD, 0.54% VSS
     - 0.60% VDD, 0.58% VSS
     - sign-off
   * - static IR drop at 1.25 times peak, own grid analysis
     - 1.5%
     - 0.68% VDD, 0.67% VSS (typical)
     - 0.75% VDD, 0.73% VSS
     - ``power-ir``
   * - supply wires and vias at 1.25 times peak current
     - 60% of the LEF's DC limit (85% of it aimed in release 2.0)
     - 81.1% at worst on sign-off's currents (a VDD and a VSS Metal1 rail),
       81.9% on the own analysis
     - 94.7% (VDD Metal1)
     - ``check-em``, ``power-em``
   * - ``clk_core`` trunk, pin to first buffer tier
     - twice minimum width
     - 0.4 um on all 18 segments
     - 0.4 um on 22
     - ``check-trunk``
   * - DRC (kit's main rules), LVS, antennas
     - clean
     - clean
     - clean
     - sign-off
   * - DRC, the kit's whole deck (main, extra and density rules)
     - clean, or a rule that needs the chip listed
     - every main and extra rule clean, nine density rules need the chip's
       metal fill
     - nine density rules left to the chip's fill
     - ``drc-deck``
   * - memory BIST on the routed netlist
     - all 22 macros pass
     - pass, and two injected stuck bits found
     - the same
     - ``check-bist-netlist``
   * - scan
     - every flop on a chain, spare flops aside
     - 16 chains, 8,701 flops, shifted on the netlist, 106 spare flops off
       the chains
     - 8,642 flops
     - ``check-scan``
   * - spare cells
     - fixed, whole, unused
     - 53 groups, 18,367 um2 (0.94% of the other cells), largest distance
       to a group 392 um, none used
     - 5 used by the metal change
     - ``check-spares``
   * - the same block at the chip
     - release 1.2's outline, pins and taps
     - outline, 627 signal pins with their shapes and order, 20 taps and
       the obstructions equal to release 1.2's abstract
     - (the reference)
     - ``views-compare``
   * - cells that drive nothing
     - none but spares
     - none
     - none
     - ``check-unloaded``
   * - power, peak workload
     - at most 254 mW typical in release 2.0
     - 252.0 mW typical (sign-off), 205.8, 249.2 and 310.0 mW at slow,
       typical and fast
     - 249.4 mW, and 203.7, 246.7 and 307.0 mW
     - sign-off, ``power-reports``

The outline is the 3:2 rectangle that 62% utilization gives in the steps of
:doc:`floorplan`, and the locked limits hold its die area as a goal.

Density rules left to the chip
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These rules of the kit's deck cannot be met without the chip. Each is
listed in ``signoff/chip_fill_rules`` with its reason, and the markers are
those of ``make drc-deck`` on the release 2.0 build of 9973671.

.. list-table::
   :header-rows: 1

   * - rule
     - markers
     - requirement
     - reason
   * - M2.j, M3.j, M4.j, M5.j
     - 1 each
     - global density of Metal2 to Metal5 at least 35%
     - metal fill, which the chip adds over the whole die
   * - M2Fil.h
     - 16
     - Metal2 and its fill over 25% of every 800 x 800 um window
     - chip-level metal fill
   * - M3Fil.h
     - 7
     - the same for Metal3
     - chip-level metal fill
   * - M4Fil.h
     - 5
     - the same for Metal4
     - chip-level metal fill
   * - M5Fil.h
     - 22
     - the same for Metal5
     - chip-level metal fill
   * - TM2.c
     - 1
     - global TopMetal2 density at least 25%
     - the block draws nothing on TopMetal2, which is the chip's

Metal1, TopMetal1, Activ and GatPoly pass their density rules without fill.

Closed
~~~~~~

- The build is release 2.0's, from the RTL, with the locked testbench and
  model (``signoff lock`` passes), and the whole sign-off of a clean clone
  passes with the figures recorded in ``runs/signoff.csv``. ``make ci`` on
  a clean clone of 05673a8 passed all 8 steps in 11 minutes, and the later
  commits change documents only.
- Setup is at least +0.660 ns in ``func`` and ``mbist`` (+0.736 ns), fast
  hold at least release 1.2's +0.068 ns (+0.072 ns) and power at most
  254 mW (252.0 mW).
- Every judged supply wire and via at 1.25 times peak current is at most
  85% of the derated limit (81.1%), with taps, tap patches and trunks
  unchanged. ``check-em`` judges a rail and the cell supply pins on it as
  one conductor, and fails on a case where each is under the limit and
  both together are over it (``tests/cases/em_rail_pin``).
- The repair trace between the two cuts of release 1.1 and the path
  classes of release 1.2 each have their run record.
- The chip sees the same block. The LEF abstract equals release 1.2's in
  size, signal pins, taps and obstructions (``make views-compare``). The
  spare groups are unused and whole (``check-spares`` with no list), and a
  metal-only edit of them passes the frozen check (``make eco-trial``).
- The endpoints under each timing exception are listed for release 2.0 in
  :doc:`constraints` (``make exception-endpoints``), with what changed
  against release 1.2.
- Release 1.2 is named at 0757f8d, whose clean ``make signoff`` passed, and
  its LEF abstract is the reference view that ``make views-compare`` holds
  release 2.0 to. The comparison fails on a moved pin and a moved tap.
- ``eco_equiv`` left the pending list. Sign-off's ``equiv`` proves release
  2.0's layout equal to the synthesis of the RTL with the change, and CI's
  equivalence proof of the routed netlist against the RTL passes.

Open
~~~~

The one item in ``signoff/pending`` is ``parasitics_cross_point``, a
fault of the tool. Sign-off's extractor splits a routed net where
four wire ends of one layer and a via meet at one point, although the
router, DRC and LVS find the net whole. Sign-off 1.6d still does so on a
copy of the release 1.0 layout with one such point, in three runs, the
last on release 1.0 built again for release 2.0. Two copies of a release
2.0 layout with a point of a similar form, the drop not listed first,
passed its parasitics check, so the failing form was not reproduced there.
A copy of release 2.1's m4 with the failing form, the drop listed first,
split the net at every corner with sign-off 1.6d. The flow routes such nets again and stops if one is left, so the sign-off
run passes. Whether the extractor splits nets at other points is not
known.

Weaknesses found and not mended:

- The supply current margin rests on one draw of the placement. The worst
  rails of release 2.0 lie between the datapath's west trunk pair and its
  first fine straps, 3.9 points under the 85% aim. The layouts before the
  top strap pairs read 108.6% there, and a later draw can crowd registers
  beside a trunk again. The figures rest on one grid solver, the one
  sign-off runs, whose per-cell links make the rails stiffer than the
  metal.
- Fast hold moves by about 0.02 ns between draws, and release 2.0's
  +0.072 ns is 4 ps over release 1.2's. Power moves by up to 4 mW between
  draws, and 252.0 mW is 2 mW under the 254 mW cap.
- The SRAMs see the clock edge 1.17 to 1.28 ns ahead of the flops' mean at
  the slow corner, past the 1.0 ns that the plan allows (:doc:`clocking`).
  Sign-off's setup and hold checks at every SRAM pin pass with it.
- Two mutants survive the mutant check, which still passes. A table
  copy's read enable and the configuration table read enable held high
  change only an SRAM output register that is loaded again before any use,
  so no test at the ports can see them (:doc:`verification`, "Mutants and
  coverage").
- A fix that uses spare cells near the farthest standard cells (392 um
  from a group) adds up to about 0.65 ns to a path, which only paths with
  that much slack can take. Release 2.0's worst setup slack is +0.736 ns.
- At the fast corner's currents (-40 C) the worst Metal1 rail read 90.2% of
  the derated limit in release 1.0, and release 2.0's fast-corner currents
  were not judged. The limit is derated for 125 C, so the typical corner is
  the one judged.
- The SRAM power and the drop near the macro columns rest on the macros'
  Liberty energies and LEF abstracts, and are estimates.
- The whole sign-off leaves out the kit's extra DRC rules, as a release of
  this size does (``[decks] extra_rules = false``). ``make drc-deck`` runs
  them.

Release 1.2
-----------

Release 1.2 was cut at aff130f and is named at 0757f8d. It adds STATUS[6]
LINE_ERROR, which every short line and extra beat sets and which holds
until the core reset or the CTRL write that sets RUN from 0, so that
firmware can tell whether a run met a bad line (:doc:`interface`).

Change in metal
~~~~~~~~~~~~~~~

The change is built in metal alone. ``make`` rebuilds release 1.1 from its
committed files, checks the routed DEF against release 1.1's by its hash,
and joins five spare cells of group 32 (the flop ``spare_g32_flop0``, two
NAND2, an AOI21 and the MUX2) on a copy of its routed database
(``eco/line_error.tcl``). The flop goes on scan chain 7 in metal. No cell
is added, removed, moved or resized, and the change needs new masks for
Metal1 to Metal4 and Via1 to Via3 only. Via4 to TopMetal2 and every layer
below Metal1 are release 1.1's. The run record "Line error flag in metal"
gives the spares, wires, slack and proofs.

The RTL and bench changes are patches in ``eco/`` that make applies to
copies, so the RTL of release 1.1 stays frozen. This is the first
exception to the RTL freeze (0788b4c), a patch of three files, which
firmware needed to tell whether a run met a bad line. Release 2.0 folds
the same change into ``rtl/``.

Clean builds
~~~~~~~~~~~~

``make signoff`` on a clean clone of aff130f built release 1.1 from its
committed files, checked its routed DEF by its hash, applied the change
and ran the whole sign-off of release 1.2 and the project's own checks.
The first attempt's sign-off was stopped by the machine's out-of-memory
killer while two other sign-off runs were going. ``make signoff`` was run
again in the same clone, from the same build, alone, in 40 minutes. Every
check passed but ``record`` (30 passed, 3 not applicable), and the own
checks gave 9 passed and 0 failed. ``record`` failed on one figure, 2,176
endpoints under a timing exception against 2,174 recorded for release 1.1.
Which two endpoints the change added under an exception was not traced.

The figures were then recorded with ``--record`` in a commit of their own
(ef49a8c). On the same build, ``signoff run signoff/tarnow_pse_eco.toml
--release`` then gave ``SIGNOFF PASS`` (31 passed, ``record`` and
``faults`` among them, and ``lock``, ``rebuilt`` and ``levels`` not
applicable). ``make views views-check`` passed 5 of 5, with the abstract's
pins, obstructions and size the same as release 1.1's, and ``make
power-reports`` passed. ``make drc-deck`` on the same edited routed DEF
passed with the same nine density rules left to the chip's metal fill. The
frozen check found 0 cells added, removed, resized or moved and 18 nets
routed again.

Release 1.2 is named at 0757f8d. ``make signoff`` on a clean clone of it,
with no lock folder beside it, rebuilt release 1.1 from the RTL, applied
the metal-only change and gave ``SIGNOFF PASS`` (31 passed, ``record`` and
``faults`` among them, and ``lock``, ``rebuilt`` and ``levels`` not
applicable). The project's own checks gave 9 passed and 0 failed. It took
66 minutes with ``make views`` after it on the same build. No other whole
sign-off ran beside it, but it shared the machine with more than one other
run (a CI run, layout runs and timing sessions), where one other run was
the aim. Memory stayed above 4 GB free. That build's LEF abstract is the
reference view ``views/reference/tarnow_pse_1_2.lef``. The layout is the
one cut at aff130f, and the later commits up to 0757f8d add the record of
its exception figures and documents only.

Closed
~~~~~~

- STATUS[6] LINE_ERROR is specified (:doc:`interface`, with the two new
  rows of the table of requests that meet), modelled and tested in five
  runs. The changed bench fails on release 1.1's RTL and on its
  synthesized and routed netlists (``make eco-tests-old``) and passes on
  the changed RTL and on the edited routed netlist, and the 24 planted
  faults of the new logic all fail the bench in sign-off's faults check.
- The change is made in metal alone on release 1.1's routed database,
  which make rebuilds from committed files and checks by its hash. The
  frozen check against release 1.1 passes with ``base_layers``,
  ``ports``, ``pins``, ``outline`` and Via4 to TopMetal2 unchanged, and
  the goals hold no cell added, removed, resized or moved. The flop is on
  scan chain 7 (591 flops), and ``check-scan`` lists the 105 spare flops
  still off the chains. ``check-spares`` reads the five used spares from
  ``eco/line_error_spares``, and fails on a case with an unlisted one.
- Every path through the changed nets keeps at least 1.87 ns of setup and
  0.175 ns of hold slack in every mode at the slow and fast corners
  (``make eco-paths``).
- :doc:`integration` gives the chip's metal fill over the block: the nine
  density rules with their windows and densities, fill over the GDS, and
  the setup and hold margin left for the fill's coupling.

Weaknesses
~~~~~~~~~~

These are weaknesses of the metal change, whose function release 2.0's
RTL keeps:

- No test can catch a swap of which wins when a line error meets the
  write that starts a run, since the two cannot meet from the ports. An
  RTL assertion checks in every run that they never meet. The counts'
  saturation is not reached in any run, so a flag that stopped being set
  at saturation would not be caught.
- Release 1.2 needed new masks for Metal1 to Metal4 and Via1 to Via3,
  because the router routed the old nets that gained a pin again, some on
  Metal4. Only Via4 and above were held.

Release 1.1
-----------

Release 1.1 is commit 0ab18c3. It adds spare cells for metal-only fixes,
the kit's whole DRC deck and a layout with no cell that drives nothing.

Spare cells
~~~~~~~~~~~

The layout carries 53 groups of spare cells (two reset scan flops on the
``clk_core`` tree, NAND2, NOR2, AOI, OAI, MUX2, XOR, inverters, a buffer
and their own tie cells), fixed before global placement on a grid that is
denser near the control logic. Their map is ``doc/spare_map.csv``
(:doc:`floorplan`, "Spare cells"). ``make eco-trial`` shows a metal-only
edit of them passing sign-off's frozen check with ``base_layers`` (run
record "Metal-only ECO trial on the spare cells").

Clean builds
~~~~~~~~~~~~

A first cut of release 1.1 at 6618e47 failed ``check-em`` on one SRAM
strap, which the full-width supply tap patches of 5017ecc closed (run
records "First cut of release 1.1" and "Supply tap patches over the whole
trunk").

``make signoff`` on a clean clone of 0ab18c3 rebuilt the layout from the
RTL in 49 minutes and gave ``SIGNOFF PASS`` (29 checks passed, ``record``
among them, and 5 not applicable, ``lock`` because a clone has no lock
folder beside it). The project's own checks gave 9 passed and 0 failed. On
the same build, ``signoff run signoff/tarnow_pse.toml --release`` gave
``SIGNOFF PASS`` (29 passed, the same 5 not applicable), ``make views
views-check`` built and read back every hand-off view (5 passed, 0
failed), and ``make power-reports`` passed. ``make drc-deck`` ran the
kit's whole deck on a clean clone of 5017ecc, whose routed DEF is byte for
byte the same, and passed with nine density rules left to the chip's metal
fill (run records "Clean build of release 1.1" and "The kit's whole DRC
deck").

Closed
~~~~~~

- The whole sign-off passes on a clean build, ``record`` included, and all
  nine own checks pass.
- Supply current density. The first cut of release 1.1 (6618e47) read
  101.6% of the derated limit on the Metal5 strap of one SRAM beside the
  first VDD trunk, because the grid analysis drew the south tap's current
  through that strap. A TopMetal1 patch over the whole trunk, 29 um in
  from the die edge at every tap, brought it to 65.1%, and the worst wire
  became a VDD Metal1 rail at 94.7% (run record "Supply tap patches over
  the whole trunk").
- Spare cells for a metal-only fix, with the mix, the grid, the clocking
  of the spare flops and the reach of a fix wire against the setup margin
  in :doc:`floorplan`, and a scripted metal-only trial that the frozen
  check passes, and fails once a cell moves.
- The kit's whole DRC deck. The extra rules found the ten 40 um TopMetal1
  supply trunks of release 1.0 too wide without a slit (Slt.c.TM1), and
  each is now two 18 um straps with a 4 um slit, joined by a 29 um deep
  patch at each end. The density rules that only the chip's metal fill can
  meet are listed in ``signoff/chip_fill_rules`` (run record "The kit's
  whole DRC deck").
- No cell but a spare drives nothing. Such cells were repeaters of the
  scan flops' own scan input, left by the stitch, and a stage at the end of
  the clock tree step now takes them out (run record "Cells that drive
  nothing"). The seven named in release 1.0's notes were in the layout of
  0ae6725, from which the hand-off views were first built, and not in the
  release 1.0 layout, which had none.

Release 1.0
-----------

Release 1.0 (ceca43f) is the signed-off block with its hand-off views and
power reports. The RTL was frozen before it, at 71c8d7a. It stays
buildable at its commit, and ``make signoff`` on a clean clone of it gave
``SIGNOFF PASS`` and 7 of 7 own checks (run record "Clean build of release
1.0").
