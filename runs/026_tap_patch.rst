Supply tap patches over the whole trunk
=======================================

On the first cut of release 1.1 (6618e47) ``check-em`` failed on two 5 um
Metal5 segments of the SRAM strap of ``g_copy2.u_table2_1``, just west of
the first VDD trunk and 7 um north of its south supply tap
(:doc:`025_clean_build_1_1`).

.. code-block:: text

   FAIL: VDD Metal5: worst 101.6% of the limit, 6.094 mA in 5 um at (241.265, 28.99)-(243.34, 26.83), 2 over
   PASS: VDD Metal4: worst 79.0% of the limit, 2.664 mA in 2.81 um at (261.345, 27.55)-(262.545, 50.987)

Cause
-----

The macro is mirrored, so its VDDARRAY! strap runs along its south edge,
24.7 to 29.7 um from the die edge, under both straps of the trunk, and
each 18 um strap lands on it with a TopVia1 array of 5 x 20 cuts. The tap
at the die edge, 20 um deep, was joined to the two straps by a patch only
as wide as the tap.

Sign-off's grid currents (``ir/VDD.current.csv``) show where the tap's
17 mA went. They entered the trunk's nodes on the via arrays over that
strap, and from there the solver found almost no path north along the two
TopMetal1 straps: the node columns of the first via row meet no node of the
next row, 100 um north, and run on to the north edge (0.04 mA each). The
current went north instead through the Metal5 strap, west to the fine VDD
strap at x = 217 um (4.9 mA in the segment that failed) and east, and
through the macro's Metal4 supply pins between its two straps (2.1 mA in the
pin under the slit). In release 1.0, with one 40 um trunk, the last node
column of the first row met one of the next row and carried 17.5 mA north,
and no Metal5 wire read over 64.6%. A trial with 19 um straps and a 2 um
slit, built but not kept, read 161.4% at the same place.

Fix
---

The TopMetal1 patch at every tap (``flow/supply_taps.tcl``) now spans the
whole 40 um of the trunk, slit included, and reaches 29 um in from the die
edge, over the via arrays of an SRAM strap that lies there. The slit rule
Slt.c.TM1 passes solid TopMetal1 up to 30 um wide in one direction, so the
patch stays 1 um inside it. It was first tried on the routed DEF of
6618e47 alone, with the boxes added and nothing routed again, and sign-off's
``ir`` check then gave 65.2% on Metal5. A patch 40 um deep, which would
break the slit rule, gave 61.0%, and was not kept.

The layout of 5017ecc was built with the patch and checked with
``signoff run --only ir`` and ``--only slack,electrical`` (``-j 4``), and
``make check-em`` on those currents:

.. code-block:: text

   PASS: VDD Metal1: worst 94.7% of the limit, 0.250 mA in 0.44 um at (862.285, 1920.24)-(862.545, 1920.24)
   PASS: VDD Metal4: worst 40.3% of the limit, 1.360 mA in 2.81 um at (272.585, 27.55)-(273.785, 50.987)
   PASS: VDD Metal5: worst 65.1% of the limit, 1.954 mA in 2.5 um at (1387.24, 1917.93)-(1412.62, 1917.93)
   PASS: VDD TopMetal1: worst 11.9% of the limit, 31.188 mA in 29 um at (277.32, 14.5)-(278.78, 25.15)
   22 passed, 0 failed

The segment that failed now carries 2.13 mA and the Metal4 pin under the
slit 1.06 mA.

.. list-table::
   :header-rows: 1

   * - figure
     - 6618e47
     - 5017ecc
   * - ``check-em``, VDD Metal5 (limit 100%)
     - 101.6%
     - 65.1%
   * - ``check-em``, VDD Metal4
     - 79.0%
     - 40.3%
   * - ``check-em``, VDD and VSS Metal1
     - 98.5%, 88.6%
     - 94.7%, 72.1%
   * - static drop, VDD and VSS (limit 1.2%)
     - 0.62%, 0.58%
     - 0.60%, 0.58%
   * - setup slack, slow corner, ``func`` (ns)
     - +0.496
     - +0.394
   * - hold slack, fast corner (ns)
     - +0.068
     - +0.068

The patch changes TopMetal1 only. Every stage after the floorplan ran
again. Global placement came out the same, cell for cell, and this record
first said so of the whole placement, which was wrong: detailed
placement's improvement pass placed 89,987 cells differently, because its
routing-room estimate counts the deeper patches (run record "Trace of
the tree-stage repair between the two cuts of release 1.1"). The clock-tree stage's repair then
took another course, and the routed layout has 2,231 more cells other than
fill (6,706 ``remap`` cells against 2,933, 107 more clock buffers, 405
fewer hold buffers) for 6,078 um2 more area (+0.13%). The worst setup path
is now a register-file flop to the data input of ``g_copy2.u_table2_1`` in
the south-west corner, whose first inverter (``sg13g2_inv_1``) drives 213 fF
at a 1.25 ns slew. The next path has +0.544 ns. That path was not repaired.

The whole sign-off of the same layout (``-D build`` at a copy of it,
``-j 7``, ``--record``) then passed, and its figures are in
``runs/signoff.csv`` (0e1cd93):

.. code-block:: text

   SIGNOFF PASS tarnow_pse: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: ... placed_cells=146879 cell_area_um2=1927834 power_mw=249.39 ir_drop_pct=0.598 setup_slack_ns=0.394187 hold_slack_ns=0.068335

Not checked
-----------

The trial on the DEF of 6618e47 ran ``ir`` alone. DRC of the patch is in
the whole sign-off and the whole deck of the release build.
