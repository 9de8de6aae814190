First cut of release 1.1
========================

``make signoff`` was run on a clean clone of commit 6618e47, the commit
that follows the record of the whole sign-off of the same layout. It
synthesized, laid out and streamed the block again, ran the whole sign-off
on it and then the project's own checks, in 46 minutes on 8 threads, beside
the whole-deck run of a second clone. The routed DEF was byte for byte that
of the whole run recorded in ``runs/signoff.csv`` and of the second clone
(sha256 febbc380255ac4c5).

.. code-block:: text

   SIGNOFF PASS tarnow_pse: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   checks: 8 passed, 1 failed

``lock`` is not applicable in a clone; ``signoff lock`` passes in the
project. ``record`` passed against the figures of the whole run. The own
check that failed is ``check-em``:

.. code-block:: text

   FAIL: VDD Metal5: worst 101.6% of the limit, 6.094 mA in 5 um at (241.265, 28.99)-(243.34, 26.83), 2 over
     over: 101.6%, 6.094 mA in 5 um at (241.265, 28.99)-(243.34, 26.83)
     over: 100.8%, 6.046 mA in 5 um at (238.865, 27.07)-(241.265, 28.99)

The two segments are the 5 um Metal5 strap of the SRAM grid of
``g_copy2.u_table2_1`` (south-west corner) just west of the first VDD
trunk, next to the south supply tap, where the current into the macro's
Metal4 supply pins leaves the trunk. In release 1.0, with the trunk one
40 um strap, no Metal5 wire read over 64.6%. The slit that Slt.c.TM1 asks
for splits the trunk's TopVia1 array over that strap into two, and the
Metal4 pins under the slit (x = 261 um, 79.0%) now draw their current
along the strap. The miss is 1.6% of the derated limit, and it stays open.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (ceca43f)
     - release 1.1 (6618e47)
   * - setup slack, slow corner, ``func`` and ``mbist`` (ns)
     - +0.660
     - +0.496
   * - hold slack, fast, typical and slow corners, every mode (ns)
     - +0.067, +0.138, +0.222
     - +0.068, +0.143, +0.248
   * - static drop at the workload's power, VDD and VSS (limit 1.2%)
     - 0.61%, 0.60%
     - 0.62%, 0.58%
   * - power, peak workload, typical corner (mW)
     - 244
     - 250
   * - cells, synthesized and placed
     - 124,491 and 144,216
     - 124,491 and 144,671 (1,325 spare cells)
   * - standard-cell area (mm2)
     - 1.877
     - 1.922
   * - clk_core trunk segments under twice the minimum width
     - 0 of 32
     - 0 of 17
   * - worst supply wire at 1.25 times peak current, of 60% of the DC limit
     - 84.4% (VSS Metal1)
     - 101.6% (VDD Metal5, SRAM strap)
   * - cells that drive nothing
     - 0
     - 0 (seven taken out by the tree stage)

The setup slack fell by 0.16 ns and the standard-cell area rose 2.4%, a
point of it the spare cells themselves and the rest repair at the tree and
global-route stages of a placement that the fixed groups changed. The worst
path runs from a register-file word register to a table copy's data input.

Current density of the sign-off run's grid currents at 1.25 times, ten
worst wires and vias of each rail:

.. code-block:: text

   VDD: worst 10 wires
      1 Metal5     101.6%  6.094 mA in 5 um at (241.265, 28.99)-(243.34, 26.83)
      2 Metal1      98.5%  0.260 mA in 0.44 um at (859.885, 1920.24)-(860.145, 1920.24)
      3 Metal5      88.6%  5.314 mA in 5 um at (2583.18, 28.99)-(2584.42, 26.83)
      4 Metal1      79.6%  0.210 mA in 0.44 um at (882.26, 1912.68)-(882.52, 1912.68)
      5 Metal4      79.0%  2.664 mA in 2.81 um at (261.345, 27.55)-(262.545, 50.987)
      6 Metal4      78.6%  2.650 mA in 2.81 um at (250.105, 27.55)-(251.305, 50.987)
      7 Metal4      77.0%  2.596 mA in 2.81 um at (272.585, 27.55)-(273.785, 50.987)
      8 Metal1      76.9%  0.203 mA in 0.44 um at (856.95, 1927.8)-(858.22, 1927.8)
      9 Metal4      74.5%  2.513 mA in 2.81 um at (2592.01, 27.55)-(2593.22, 50.987)
     10 Metal4      73.7%  2.485 mA in 2.81 um at (2603.26, 27.55)-(2604.45, 50.987)
   VDD: worst 10 vias
      1 Via4        27.3%  0.066 mA a cut over 2 cuts at (1420.6, 1927.8)
      2 Via3        27.3%  0.066 mA a cut over 2 cuts at (1420.6, 1927.8)
      3 Via2        27.3%  0.066 mA a cut over 2 cuts at (1420.6, 1927.8)
      4 Via1        27.3%  0.066 mA a cut over 2 cuts at (1420.6, 1927.8)
      5 Via4        27.1%  0.065 mA a cut over 2 cuts at (1442.6, 1927.8)
      6 Via3        27.1%  0.065 mA a cut over 2 cuts at (1442.6, 1927.8)
      7 Via2        27.1%  0.065 mA a cut over 2 cuts at (1442.6, 1927.8)
      8 Via1        27.1%  0.065 mA a cut over 2 cuts at (1442.6, 1927.8)
      9 Via4        26.5%  0.064 mA a cut over 2 cuts at (1420.6, 22.68)
     10 Via3        26.5%  0.064 mA a cut over 2 cuts at (1420.6, 22.68)
   VSS: worst 10 wires
      1 Metal1      88.6%  0.234 mA in 0.44 um at (955.07, 1931.58)-(955.305, 1931.58)
      2 Metal1      70.3%  0.185 mA in 0.44 um at (2060.66, 185.22)-(2060.91, 185.22)
      3 Metal1      68.7%  0.181 mA in 0.44 um at (2063.14, 18.9)-(2064.86, 18.9)
      4 Metal5      65.8%  1.973 mA in 2.5 um at (1509.74, 1929.27)-(1535.11, 1929.27)
      5 Metal1      64.6%  0.171 mA in 0.44 um at (954.11, 1924.02)-(954.345, 1924.02)
      6 Metal1      63.4%  0.167 mA in 0.44 um at (965.78, 1243.62)-(966.035, 1243.62)
      7 Metal1      63.2%  0.167 mA in 0.44 um at (2043.38, 1780.38)-(2043.63, 1780.38)
      8 Metal1      62.9%  0.166 mA in 0.44 um at (811.995, 510.3)-(812.815, 510.3)
      9 Metal1      62.8%  0.166 mA in 0.44 um at (955.895, 1772.82)-(956.48, 1772.82)
     10 Metal1      62.6%  0.165 mA in 0.44 um at (2053.09, 1787.94)-(2054.61, 1787.94)
   VSS: worst 10 vias
      1 Via4        29.5%  0.071 mA a cut over 2 cuts at (1480.6, 1931.58)
      2 Via3        29.5%  0.071 mA a cut over 2 cuts at (1480.6, 1931.58)
      3 Via2        29.5%  0.071 mA a cut over 2 cuts at (1480.6, 1931.58)
      4 Via1        29.5%  0.071 mA a cut over 2 cuts at (1480.6, 1931.58)
      5 Via4        29.0%  0.070 mA a cut over 2 cuts at (1502.6, 1931.58)
      6 Via3        29.0%  0.070 mA a cut over 2 cuts at (1502.6, 1931.58)
      7 Via2        29.0%  0.070 mA a cut over 2 cuts at (1502.6, 1931.58)
      8 Via1        29.0%  0.070 mA a cut over 2 cuts at (1502.6, 1931.58)
      9 Via4        26.6%  0.064 mA a cut over 2 cuts at (1480.6, 18.9)
     10 Via3        26.6%  0.064 mA a cut over 2 cuts at (1480.6, 18.9)

Other runs on the same build
----------------------------

.. code-block:: text

   signoff run signoff/tarnow_pse.toml --release
   SIGNOFF PASS tarnow_pse: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

   make views views-check      (views make include of 40d8609)
   views-check: 5 passed, 0 failed
   abstract: outline (0.0, 0.0, 2923.2, 1948.8), 629 pins with 647 shapes on 6 layers agree with the GDS
   slow_1p08V_125C: 1226 figures compared, largest difference 0.0042 ns, tolerance 0.02 ns, 0 failed
   netlists: 144693 cells without supplies, 249221 with supplies

   make power-reports
   PASS: VDD: worst drop 9.19 mV, 0.766% of 1.2 V against 1.5%
   PASS: VSS: worst drop 8.72 mV, 0.727% of 1.2 V against 1.5%
   PASS: VDD Metal1: worst 98.3% of the limit, 0.260 mA in 0.44 um at (859.885, 1920.24)-(860.145, 1920.24)
   PASS: VDD Metal5: worst 97.9% of the limit, 5.871 mA in 5 um at (241.265, 28.99)-(243.34, 26.83)

The power reports gave 204.2, 247.4 and 307.7 mW for the peak workload at
the slow, typical and fast corners (the ``Total`` lines of the three
corner reports).

The views step first stopped, because the flow's copies of the SRAM Liberty
now carry 58 fF and the views step wants sign-off's 64 fF. 40d8609 gives
the views their own copy with 64 fF, and only ``scripts/views.mk`` differs
from 6618e47 there. The whole deck is in :doc:`024_whole_deck`, and the
metal-only trial in :doc:`023_eco_trial`.

A trial with 19 um straps and a 2 um slit, built but not kept, made the
strap worse (161.4% at the same place, and Metal4 and Metal1 over as well),
so the current at that crossing depends on where the trunk's via arrays
fall over the SRAM's supply pins. The fix is left open.

Not checked
-----------

LVS of the netlist with supplies, the views' antenna figures, and the
frozen check on the clean build's own database (the trial ran on the
layout build of 7e85c3e, whose DEF is the same).

The miss was closed by the full-width tap patches of 5017ecc
(:doc:`026_tap_patch`), and release 1.1 was cut again at 0ab18c3
(:doc:`027_release_1_1`).
