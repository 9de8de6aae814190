Release 2.0
===========

Release 2.0 is the layout of r9, built from the RTL of 03904c2 with the
flow of 1cfe477. It differs from r5 (run record "Setup margin of release
2.0") in three steps, each taken on a layout that had failed a check.

Trunk stub against a supply via
-------------------------------

The whole sign-off of r5 failed ``drc`` (M5.b) and ``routing`` at one
point, (1356.83, 1448.01) um. The clock trunk's step after routing widens
the router's tapered stubs of ``clk_core`` to the trunk rule, with the
rule's end extension of 0.2 um. One Metal5 stub at a first-tier buffer
then ended 0.165 um from the Metal5 landing of a VSS stack under the
trunk, where the rule is 0.21 um. The router's check had seen the narrow
stub only, and its ``check_drc`` finds nothing on the widened one either.

The step now measures each widened stub against the other nets' wires,
vias and special wires on its layer, by the LEF spacing for the wider
shape and the run length, before it writes it. It takes the rule's
extension, else the router's extension (half the minimum width) with the
sides widened, else it leaves the stub tapered, which ``check-trunk``
fails. On 220218a it found the one stub:

.. code-block:: text

   trunk width: segment Metal5 (1357115 1448160) to (1357370 1448160) keeps the router's end extension: extension 0.2 um: Metal5 0.165 um from VSS (0.210 needed)
   trunk width: 7 of 7 tapered segments of clk_core put on rule clock_trunk, against 30 shapes of other nets near them

The whole sign-off of 220218a then passed every check (``SIGNOFF PASS``,
30 passed, with ``--record``), and the own checks gave 8 passed and 1
failed, ``check-em`` at 108.6% as on r5.

Supply straps and hold margin
-----------------------------

The fourth attempt at the supply current margin (run record "Rail and pin
current density") added a second Metal5 strap pair in each of the top
seven strap periods (7181856, r8). Both rails read 81.1% of the derated
limit, but fast hold fell to +0.066 ns on a scan hop
(``u_regs.table_strobe_q[0]`` to the ``SCD`` pin of a fit register), under
release 1.2's +0.068 ns. The routed repair had left the worst hold
endpoint at +0.057 ns in its own reading against its margin of 0.05 ns,
and sign-off read 16 endpoints under +0.08 ns, 14 of them scan hops. With a
routed hold margin of 0.07 ns (1cfe477, r9) the repair added 17 hold
buffers and ended at +0.071 ns, and placement, the clock tree and global
route are r8's (the placed DEF is the same).

.. list-table::
   :header-rows: 1

   * - figure (sign-off ``slack`` and ``ir``, ``check-em``)
     - r5 / 220218a
     - r8
     - r9
   * - setup, ``func`` and ``mbist``, slow (ns)
     - +0.890
     - +0.736
     - +0.736
   * - setup, ``shift``, slow (ns)
     - +3.93
     - +4.42
     - +4.42
   * - hold, fast / typical / slow (ns)
     - +0.069 / +0.115 / +0.162
     - +0.066 / +0.134 / +0.242
     - +0.072 / +0.149 / +0.261
   * - worst judged Metal1 rail, VDD / VSS
     - 81.5% / 108.6%
     - 81.1% / 81.1%
     - 81.1% / 81.1%
   * - static drop, VDD / VSS
     - 0.58% / 0.58%
     - 0.54% / 0.54%
     - 0.54% / 0.54%
   * - power, peak workload, typical (mW)
     - 250.8
     - 252.0
     - 252.0

The r5 and 220218a figures are the same but for the trunk stub. r8 was
judged by sign-off's ``slack``, ``electrical`` and ``ir`` checks alone, r9
by the whole sign-off.

Cells against release 1.2
-------------------------

``make cell-kinds`` sorts the placed cells of a routed DEF by the name
that the step which made them gives. Release 1.2's layout is release
1.1's, rebuilt with ``make gds`` on a clone of 0757f8d; its totals equal
the figures of its sign-off (146,879 cells, 1,927,835 um2).

.. list-table::
   :header-rows: 1

   * - kind
     - release 1.2, cells
     - release 2.0, cells
     - release 1.2, um2
     - release 2.0, um2
   * - synthesized, left as synthesis made them
     - 116,214
     - 114,709
     - 1,635,235
     - 1,627,072
   * - setup repair, rebuffers
     - 15,374
     - 18,721
     - 117,655
     - 147,233
   * - setup repair, remapped cones
     - 6,706
     - 10,055
     - 66,001
     - 98,119
   * - slew, capacitance and fanout repair
     - 3,508
     - 2,216
     - 38,447
     - 25,846
   * - hold buffers
     - 1,052
     - 2,039
     - 10,233
     - 19,701
   * - clock tree buffers
     - 1,990
     - 2,052
     - 35,860
     - 36,411
   * - port buffers
     - 614
     - 614
     - 5,514
     - 5,120
   * - antenna diodes
     - 96
     - 103
     - 523
     - 561
   * - spare cells
     - 1,325
     - 1,325
     - 18,367
     - 18,367
   * - all but fillers
     - 146,879
     - 151,834
     - 1,927,835
     - 1,978,431

The 3.4% more cells and 2.6% more area come from repair against the wider
margins of release 2.0: 6,696 more setup repair cells (+61,697 um2) and
987 more hold buffers (+9,468 um2), less 1,292 slew and capacitance repair
cells. Synthesis gives 125,363 cells against release 1.2's 124,496 (0.7%
more, the table word's copies and the light merge).

Clean build and release run
---------------------------

``make signoff`` ran on a clean clone of 9973671, with no lock folder
beside it and HOME set to an empty folder. It synthesized, laid out and
streamed the block again, ran the whole sign-off and then the project's
own checks, in 45 minutes on 8 threads. Its routed DEF is byte for byte
that of the recorded run (sha256 981cde725c90f9f5).

.. code-block:: text

   SIGNOFF PASS tarnow_pse: 30 passed; not applicable: lock, frozen, rebuilt, levels
   checks: 9 passed, 0 failed

A first clean run of 246d1be, with HOME unset rather than empty, stopped
in ``lvs`` when Magic crashed at start-up (exit -11 after its start-up
file); that commit's layout is 220218a's and was not released.

On the same build:

.. code-block:: text

   signoff run signoff/tarnow_pse.toml -j 8 --release --out build/signoff/release     (29 minutes)
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS tarnow_pse: 30 passed; not applicable: lock, frozen, rebuilt, levels

   make views views-check     (8 minutes)
   abstract: outline (0.0, 0.0, 2923.2, 1948.8), 629 pins with 647 shapes on 6 layers agree with the GDS, 2 supply pins of 10 taps, obstructions cover Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1
   slow_1p08V_125C: 1226 figures compared, largest difference 0.0040 ns, tolerance 0.02 ns, 0 failed, not compared: rst_core_n rst_axi_n rst_fab_n test_mbist_en
   typ_1p20V_25C: 1226 figures compared, largest difference 0.0035 ns, tolerance 0.02 ns, 0 failed, not compared: rst_core_n rst_axi_n rst_fab_n test_mbist_en
   fast_1p32V_m40C: 1226 figures compared, largest difference 0.0024 ns, tolerance 0.02 ns, 0 failed, not compared: rst_core_n rst_axi_n rst_fab_n test_mbist_en
   netlists: 151856 cells without supplies, 249145 with supplies; build/layout/final.def: 249145 components, 97289 of them fill and decap
   compare-abstract: build/views/tarnow_pse.lef equals views/reference/tarnow_pse_1_2.lef in size 2923.2 x 1948.8 um, 627 signal pins with 627 shapes in the same order, 2 supply pins with 20 shapes and 6 obstructions on 6 layers
   compare-abstract: antenna figures read and not compared (3788 lines built, 4316 in the reference)
   views-check: 6 passed, 0 failed

   make power-reports     (10 minutes)
   PASS: VDD: worst drop 8.14 mV, 0.678% of 1.2 V against 1.5%
   PASS: VSS: worst drop 8.07 mV, 0.673% of 1.2 V against 1.5%
   PASS: VDD Metal1: worst 81.6% of the limit, 0.215 mA in 0.44 um along (943.405, 1708.56)-(943.665, 1708.56), summed over 943.405 to 943.665
   PASS: VSS Metal1: worst 81.9% of the limit, 0.216 mA in 0.44 um along (937.79, 1719.9)-(938.025, 1719.9), summed over 937.79 to 937.92

   make eco-trial     (6 minutes)
   build/eco/pass: 0, router violations, edit and stream in 25 s
   build/eco/moved: 1, router violations, edit and stream in 27 s
   build/eco/pass: frozen pass, 0 cells moved, expected pass
   build/eco/moved: frozen fail, 1 cells moved, expected fail

The first run of ``make power-reports`` stopped before its power step,
because the power include named sign-off's SPEF through a folder that the
Makefile defined after it (7d71933 mends it); the run above is the second,
on the same build. The power reports give 205.8, 249.2 and 310.0 mW for the
peak workload at the slow, typical and fast corners (the ``Total`` lines of
``build/power/power/slow.rpt``, ``typ.rpt`` and ``fast.rpt``). The
views, the power reports and the metal-only trial ran beside the release
run on the same build; no two whole sign-offs ran at once.

The abstract differs from release 1.2's only in its antenna figures, which
the comparison reads and does not compare: the router's antenna diodes and
the gates behind each pin differ with the layout. The exception table of
release 2.0 is in the constraints chapter.

Whole DRC deck
--------------

``make drc-deck`` ran the kit's whole deck, main, extra and density rules,
on the same build's GDS after the release run, in 51 minutes, beside a CI
run and a parasitics check on other builds. A first start on main's build of the same
layout, beside the clean sign-off, was stopped at low memory and gave no
verdict.

.. code-block:: text

   PASS: gds/wires
   PASS: gds/cells
   PASS: deck
   drc-deck: 3 passed, 9 left to the chip's fill, 0 failed

The nine rules left to the chip are the density rules of
``signoff/chip_fill_rules``, with 16, 7, 5 and 22 windows under 25% on
Metal2 to Metal5 (release 1.2: 16, 8, 7 and 21) and one global marker each
for Metal2 to Metal5 and TopMetal2.

Not checked
-----------

LVS of the netlist with supplies, the views' antenna figures (read and not
compared with release 1.2's), the fast corner's grid currents, and the
metal fill's effect on timing. Fast hold rests on one draw of the
placement, which moves it by about 0.02 ns.
