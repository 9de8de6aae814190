Release 2.1 layouts
===================

Release 2.1 lowers the peak workload's power with the table read skip of
copy 0 (960d6b1) and keeps release 2.0's outline, pins, taps, supply grid,
clock trunk and margins. This record gives the layouts built from that RTL
and the implementation changes tried on them, each measured on its own
layout. Every layout below was built by ``make gds`` from the flow of
release 2.0 (unchanged at 505fce1) with at most the one change named, and
judged by sign-off's ``slack``, ``electrical``, ``power`` and ``ir``
checks and by ``check-em`` on sign-off's currents. r3, r1 with ten cells
moved off two hot rails after the routed repair (544bebd), is the first
layout that meets every target.

Baseline and skip
-----------------

The baseline is run record "Power baseline of release 2.0". On release
2.1's RTL, ``make table-reads`` counts 620 reads in each macro of copy 0
over the peak window, against 5,120 for every valid pixel, and none of
them repeats the row before (``make check-table-reads`` passes). Copies 1
and 2 keep reading every pixel, because a same-cycle skip enable would end
at most +0.020 ns (copy 1) and -0.207 ns (copy 2) in setup against the
+0.660 ns margin (the bound of the baseline record).

.. code-block:: text

   group              counted  all reads   product   leakage
   table copy 0          2.53      20.89      0.27   0.00079
   table copy 1         20.89      20.89     17.27   0.00079
   table copy 2         20.89      20.89     17.27   0.00079
   all 22 macros       101.80     120.16     66.82   0.00634
   PASS: table copy 0: 0 of 620 reads of u_table0_0 (0.0%) at the address of its read before, limit 0

The whole sign-off of r1 passed 30 checks and failed only ``record``,
whose figures the skip moves (power 233.23 against 252.01 mW, excepted
endpoints 2,194 against 2,172, wire length 9.67 against 9.35 m). Its
``faults`` check caught all nine planted faults of the skip, ``mutants``
caught 30 of 30 and 19 of 20 (survivor 103, ``cfg_tab_ren`` stuck at 1, as
in release 2.0), ``coverage`` read 98.7% of lines and 98.2% of branches,
and ``equiv``, ``gatesim`` and ``rtl`` passed.

The worst setup path of r1 is now ``u_regs.cfg_tab_select`` to
``u_table0_3.u_mem/A_REN`` (+0.710 ns), the select of the configuration
multiplexer ahead of copy 0's gated strobe, against +2.47 ns at that pin in
release 2.0.

By kind, ``make power-groups`` on r1 gives 0.84 mW for table copy 0 with its
registers (release 2.0: 18.72 mW), 21.66 mW for the clock tree (21.06),
20.88 mW for the repair cells (21.65) and 75.75 mW for the flops (77.27).

Layouts
-------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - power (mW)
     - setup (ns)
     - hold (ns)
     - cells
     - area (mm2)
     - current (%)
     - drop VDD, VSS (%)
   * - release 2.0
     - (9973671)
     - 252.01
     - +0.736
     - +0.072
     - 151,834
     - 1.978
     - 81.1
     - 0.541, 0.536
   * - r1
     - RTL of 960d6b1
     - 233.23
     - +0.710
     - +0.084
     - 150,255
     - 1.955
     - 101.8
     - 0.540, 0.526
   * - e1
     - routed power recovery
     - no change
     - -
     - -
     - -
     - -
     - -
     - -
   * - e2
     - clock tree of ``buf_2`` and ``buf_4``
     - 233.08
     - +0.529
     - +0.073
     - 155,143
     - 2.019
     - not run
     - not run
   * - r2
     - launch buffers on rows of their own
     - 232.52
     - +0.717
     - +0.081
     - 149,696
     - 1.953
     - 73.5
     - 0.560, 0.531
   * - e3
     - r1 with three cells moved off hot rails
     - 233.26
     - +0.705
     - +0.084
     - 150,251
     - 1.955
     - 90.6
     - 0.545, 0.526
   * - e4
     - placement density 0.69 in place of 0.81
     - 227.70
     - +0.439
     - +0.082
     - not run
     - not run
     - not run
     - not run
   * - r3
     - r1 with ten cells moved after the routed repair
     - 233.24
     - +0.710
     - +0.084
     - 150,255
     - 1.955
     - 79.7
     - 0.540, 0.526

Power is sign-off's typical figure, setup the worst of ``func`` and
``mbist`` at the slow corner, hold the worst of every mode and corner,
cells and area the placed standard cells without fillers and taps (``make
cell-kinds``), and current the worst judged wire or via of ``check-em`` in
percent of the derated limit. The targets are at most 240 mW, +0.660 ns,
+0.068 ns, release 2.0's cells and area, 85%, and release 2.0's drop.

Routed power recovery (e1)
--------------------------

The plan gives slack back for power on the routed, extracted database,
against a margin that holds +0.660 ns at sign-off, and leaves the cells
that feed macro pins alone. A step after the routed repair held the 6,579
cells of the macro pins' fan-in and asked for recovery at a setup margin
of 0.5 ns in the flow's reading. It changed nothing:

.. code-block:: text

   power recovery: 6579 cells in the fan-in of macro pins held
       0 |       0 |       0 |        0 |      0 |     0 |    +0.0% |    0.421 |       -8.5 |    263 | ...
   final |       0 |       0 |        0 |      0 |     0 |    +0.0% |    0.421 |        0.0 |      0 | ...
   power recovery: 0 cells resized or moved, 0 nets routed again

The router's recovery gives slack away only while the design's worst path
lies above the margin, and the routed repair leaves that path at +0.42 ns
in the flow's reading (+0.71 ns at sign-off). A margin under the worst
path would let every path fall to it, so a recovered path would end near
+0.56 to +0.63 ns at sign-off. The step was taken out.

Clock tree buffers (e2)
-----------------------

On r1 the clock tree draws 21.7 mW, most of it in 771 ``sg13g2_buf_8``
(10.5 mW) and 142 ``sg13g2_buf_16`` (4.3 mW). With ``CTS_BUF_LIST`` held
to ``sg13g2_buf_2`` and ``sg13g2_buf_4`` the tree took 2,851 buffers and
17.4 mW, but the hold buffers doubled (3,675) and setup repair grew, so
the block saved 0.15 mW, lost 0.18 ns of setup, gained 4,888 cells and
broke a capacitance limit in ``mbist``. The change was taken out.

Supply current
--------------

``check-em`` on r1 read 101.8% of the derated limit on one VSS Metal1 rail
segment and 95.9% on another, where release 2.0's layout read 81.1% at
worst on the same grid.

.. code-block:: text

   FAIL: VSS Metal1: worst 101.8% of the limit, 0.269 mA in 0.44 um along (1479.8, 1924.02)-(1480.06, 1924.02), summed over 1479.8 to 1480.06, 3 over
      2 Metal1      95.9%  0.253 mA in 0.44 um along (2022.79, 102.06)-(2023.07, 102.06), summed over 2022.79 to 2023.07

The first lies in the top rows beside the clock pin. Two of the three
``sg13g2_buf_16`` launch buffers of the SRAM clock branches, which the
legalizer placed on rows 1920.24 and 1924.02, share the VSS rail at
1924.02 um, together with a ``sg13g2_buf_8`` of the clock tree. In release
2.0 they had landed on rows that share no rail. The second is the VSS rail
at 102.06 um, which carries current along some 250 um east to the via
stacks at 2065 and 2087 um, whose stacks to the west take little; a
``sg13g2_buf_16`` of the tree (``clkbuf_5_13__f_clk_core``) and a group of
the gradient unit's registers load it.

Two fixes were tried. r2 places each launch buffer two rows below the one
before, held in place after the tree is built, so that no two share a rail.
Its placement took another course from the tree on, and its worst current
fell to 73.5%, but the static drop at VDD rose to 0.560%, over release
2.0's 0.541%, in a region of the sample delay registers and clock leaf
buffers around (1700, 1073) um. e3 keeps r1 and, after routing, moves the
two launch buffers and ``clkbuf_5_13__f_clk_core`` to rows with other
rails, lets their neighbours make room (ten cells moved, 23 nets routed
again) and then runs the routed repair. The rail at 1924.02 um left the
list, the rail at 102.06 um fell to 90.6%, and the drop at VDD rose to
0.545% after the routed repair took another course in the datapath.

The grid analysis of the project (``scripts/power_grid.tcl`` with the
activity of r1's routed netlist) read the same two rails at 0.2162 and
0.2028 mA, against sign-off's 0.2149 and 0.2025 mA, and moving the second
launch buffer alone lowered the first to 0.1772 mA (about 84%).

Placement density (e4)
----------------------

The drop and the rail currents follow the local current density, and the
placer packs the datapath to its target density of 0.81 where the core
averages about 0.62. With ``PLACE_DENSITY_LB_ADDON`` lowered from 0.2 to
0.08 (a density of about 0.69) the datapath spread, the power fell to
227.7 mW, but the routed repair ended at +0.005 ns in the flow's reading,
sign-off read +0.439 ns of setup, and one pin broke its slew limit in every
mode. The change was taken out without a current or drop reading.

Cells moved after the routed repair (r3)
----------------------------------------

e3 showed that a move ahead of the routed repair lets the repair take
another course in the datapath, where the drop peaks. r3 moves cells after
the repair instead (``flow/rail_moves.tcl``, 544bebd), so placement, tree,
routing and repair are r1's, and the drop is r1's to the last digit. The
list holds the two launch buffers on the VSS rail at 1924.02 um, and on the
VSS rail at 102.06 um the four clock buffers (one ``sg13g2_buf_16``, three
``sg13g2_buf_8``, 0.094 mW together) and four gradient registers (0.044
mW) west of the via at 2023 um, which the grid analysis of r1 showed to
feed that rail's current east. Each goes to a row with other rails, a row
above or below, where that row exists beside the gradient banks, and the
legalizer moved 25 neighbours, by 26 um at most. 110 nets were routed
again, with no router or antenna violation.

.. code-block:: text

   PASS: VSS Metal1: worst 79.7% of the limit, 0.210 mA in 0.44 um along (793.875, 1228.12)-(794.235, 1228.5), summed over 793.875 to 793.92
   PASS: VDD Metal1: worst 79.5% of the limit, 0.210 mA in 0.44 um along (861.135, 1232.28)-(861.395, 1232.28), summed over 861.135 to 861.395
   drop/VDD 0.53992 % (at most 1.2), 6.48 mV at _129017_ (1576.04, 1172.09)
   drop/VSS 0.52642 % (at most 1.2), 6.32 mV at clkbuf_leaf_4__001466_ (1768.28, 1077)

The step checks that each listed cell sits on the row it is listed from
and stops otherwise, since the list belongs to this placement. A change
ahead of the route stage that gives another placement will need the rails
read again and a new list.

Static drop
-----------

Release 2.0's drop target is tight: its own layout read 0.541% at VDD, and
the layouts of this record read 0.540 to 0.560%. The drop peaks in the
datapath between the macro columns, far from the taps, where the skip
changes nothing: the table macros whose power it saves sit in the columns.
Layouts of the same RTL and flow differ there by about 0.02 points.

Clean build
-----------

The whole sign-off of r3 passed with ``--record`` (30 passed), and its
figures went into ``runs/signoff.csv`` at 8242c8f. ``make signoff`` on a
clean clone of 8242c8f, with no lock folder and an empty ``HOME``, then
gave:

.. code-block:: text

   SIGNOFF PASS tarnow_pse: 30 passed; not applicable: lock, frozen, rebuilt, levels
   checks: 10 passed, 0 failed

Its routed DEF is byte for byte the one of the recorded run (sha256
7fd015c8a640a83b...). Setup is +0.710 ns in ``func`` and ``mbist`` and
+4.23 ns in ``shift``. Hold is +0.084 ns fast, +0.142 ns typical and
+0.214 ns slow. Power is 233.24 mW and the drop 0.540% and 0.526%.
``check-em`` reads 79.7% (VSS) and 79.5% (VDD), ``check-scan`` traces 16
chains, and ``check-spares`` finds 53 groups whole and unused.
``check-table-reads`` passes.

On the same build, ``signoff run --release`` gave ``SIGNOFF PASS`` (30
passed, ``record`` among them). ``make views views-check views-compare``
passed: the abstract equals release 1.2's in size, 627 signal pins with
their shapes and order, 20 taps and 6 obstructions, antenna figures read
and not compared. ``make power-reports`` passed: 189.8, 230.3 and 285.2 mW
at slow, typical and fast, and 0.675% VDD drop at 1.25 times peak.

Open
----

- The kit's whole deck (``make drc-deck``) and the metal-only trial
  (``make eco-trial``) have not run on the clean build of 8242c8f, and the
  integration notes do not yet give release 2.1's deck markers, SRAM clock
  lead and power, nor the power chapter its power-report tables.
- The VDD drop of r3 is 0.00141 points under release 2.0's, which any new
  placement can undo; see "Static drop".
