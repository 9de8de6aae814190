Clean build of release 1.1
==========================

Release 1.1 was first cut at 6618e47, with ``check-em`` failing on one SRAM
strap (:doc:`025_clean_build_1_1`). The full-width tap patches of 5017ecc
closed that miss (:doc:`026_tap_patch`), and the release was cut again at
0ab18c3, two commits after the record of the whole sign-off of the new
layout (0e1cd93). The commits between change documents, the generated
spare-cell map and pictures, and ``signoff/pending`` only.

``make signoff`` ran on a clean clone of 0ab18c3. It synthesized, laid out
and streamed the block again, ran the whole sign-off and then the project's
own checks, in 49 minutes on 8 threads. The routed DEF was byte for byte
that of the recorded run and of the clean clone of 5017ecc that ran the
whole deck (sha256 065cc50bc611e239).

.. code-block:: text

   SIGNOFF PASS tarnow_pse: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   checks: 9 passed, 0 failed

``lock`` is not applicable in a clone; ``signoff lock`` passes in the
project. ``record`` passed against the figures of ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure
     - first cut (6618e47)
     - release 1.1 (0ab18c3)
   * - setup slack, slow corner, ``func`` and ``mbist`` (ns)
     - +0.496
     - +0.394
   * - setup slack, slow corner, ``shift`` (ns)
     - +5.30
     - +4.22
   * - hold slack, fast, typical and slow corners, every mode (ns)
     - +0.068, +0.143, +0.248
     - +0.068, +0.131, +0.219
   * - static drop at the workload's power, VDD and VSS (limit 1.2%)
     - 0.62%, 0.58%
     - 0.60%, 0.58%
   * - power, peak workload, typical corner (mW)
     - 250.0
     - 249.4
   * - cells, synthesized and placed
     - 124,491 and 144,671
     - 124,491 and 146,879
   * - standard-cell area (mm2)
     - 1.922
     - 1.928
   * - clk_core trunk segments under twice the minimum width
     - 0 of 17
     - 0 of 22
   * - worst supply wire at 1.25 times peak current, of 60% of the DC limit
     - 101.6% (VDD Metal5, SRAM strap)
     - 94.7% (VDD Metal1 rail)
   * - own checks
     - 8 passed, 1 failed
     - 9 passed, 0 failed

The worst setup path is again a register-file table word to a table copy's
data input, now 0.10 ns shorter of slack, and the repair after the clock
tree left 2,208 more placed cells (:doc:`026_tap_patch`).

Current density of the sign-off run's grid currents at 1.25 times, ten
worst wires and vias of each rail (``check-em``):

.. code-block:: text

   VDD: worst 10 wires
      1 Metal1      94.7%  0.250 mA in 0.44 um at (862.285, 1920.24)-(862.545, 1920.24)
      2 Metal1      84.8%  0.224 mA in 0.44 um at (861.14, 506.52)-(861.4, 506.52)
      3 Metal1      79.2%  0.209 mA in 0.44 um at (857.83, 1927.8)-(859.61, 1927.8)
      4 Metal1      76.5%  0.202 mA in 0.44 um at (859.1, 1262.52)-(859.36, 1262.52)
      5 Metal1      69.7%  0.184 mA in 0.44 um at (862.63, 1912.68)-(864.495, 1912.68)
      6 Metal1      68.8%  0.181 mA in 0.44 um at (864.83, 498.96)-(865.935, 498.96)
      7 Metal1      67.8%  0.179 mA in 0.44 um at (885.665, 1708.56)-(885.925, 1708.56)
      8 Metal1      67.0%  0.177 mA in 0.44 um at (859.745, 1345.68)-(860.005, 1345.68)
      9 Metal5      65.1%  1.954 mA in 2.5 um at (1387.24, 1917.93)-(1412.62, 1917.93)
     10 Metal1      64.3%  0.170 mA in 0.44 um at (868.82, 1701)-(869.08, 1701)
   VDD: worst 10 vias
      1 Via4        25.7%  0.062 mA a cut over 2 cuts at (1420.6, 1920.24)
      2 Via3        25.7%  0.062 mA a cut over 2 cuts at (1420.6, 1920.24)
      3 Via2        25.7%  0.062 mA a cut over 2 cuts at (1420.6, 1920.24)
      4 Via1        25.7%  0.062 mA a cut over 2 cuts at (1420.6, 1920.24)
      5 Via4        25.7%  0.062 mA a cut over 2 cuts at (1442.6, 22.68)
      6 Via3        25.7%  0.062 mA a cut over 2 cuts at (1442.6, 22.68)
      7 Via2        25.7%  0.062 mA a cut over 2 cuts at (1442.6, 22.68)
      8 Via1        25.7%  0.062 mA a cut over 2 cuts at (1442.6, 22.68)
      9 Via4        25.4%  0.061 mA a cut over 2 cuts at (1442.6, 1920.24)
     10 Via3        25.4%  0.061 mA a cut over 2 cuts at (1442.6, 1920.24)
   VSS: worst 10 wires
      1 Metal1      72.1%  0.190 mA in 0.44 um at (953.63, 1924.02)-(953.865, 1924.02)
      2 Metal1      71.4%  0.188 mA in 0.44 um at (792.35, 487.62)-(793.335, 487.62)
      3 Metal1      71.4%  0.188 mA in 0.44 um at (2062.91, 18.9)-(2063.14, 18.9)
      4 Metal1      69.9%  0.185 mA in 0.44 um at (2109.47, 1236.06)-(2109.7, 1236.06)
      5 Metal1      67.0%  0.177 mA in 0.44 um at (2063.54, 185.22)-(2063.8, 185.22)
      6 Metal5      64.2%  1.925 mA in 2.5 um at (1509.74, 1929.27)-(1535.11, 1929.27)
      7 Metal1      62.8%  0.166 mA in 0.44 um at (2028.5, 170.1)-(2028.76, 170.1)
      8 Metal1      61.9%  0.164 mA in 0.44 um at (953.625, 1780.38)-(953.885, 1780.38)
      9 Metal1      60.3%  0.159 mA in 0.44 um at (2053.55, 1787.94)-(2053.77, 1787.94)
     10 Metal5      60.0%  1.800 mA in 2.5 um at (1509.74, 54.39)-(1535.11, 54.39)
   VSS: worst 10 vias
      1 Via4        27.0%  0.065 mA a cut over 2 cuts at (1480.6, 1931.58)
      2 Via3        27.0%  0.065 mA a cut over 2 cuts at (1480.6, 1931.58)
      3 Via2        27.0%  0.065 mA a cut over 2 cuts at (1480.6, 1931.58)
      4 Via1        27.0%  0.065 mA a cut over 2 cuts at (1480.6, 1931.58)
      5 Via4        26.6%  0.064 mA a cut over 2 cuts at (1502.6, 1931.58)
      6 Via3        26.6%  0.064 mA a cut over 2 cuts at (1502.6, 1931.58)
      7 Via2        26.6%  0.064 mA a cut over 2 cuts at (1502.6, 1931.58)
      8 Via1        26.6%  0.064 mA a cut over 2 cuts at (1502.6, 1931.58)
      9 Via4        26.2%  0.063 mA a cut over 2 cuts at (1480.6, 18.9)
     10 Via3        26.2%  0.063 mA a cut over 2 cuts at (1480.6, 18.9)

Other runs on the same build
----------------------------

.. code-block:: text

   signoff run signoff/tarnow_pse.toml -j 8 --release --out build/signoff/release     (40 minutes)
   SIGNOFF PASS tarnow_pse: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

   make views views-check
   views-check: 5 passed, 0 failed
   abstract: outline (0.0, 0.0, 2923.2, 1948.8), 629 pins with 647 shapes on 6 layers agree with the GDS
   slow_1p08V_125C: 1226 figures compared, largest difference 0.0047 ns, tolerance 0.02 ns, 0 failed
   typ_1p20V_25C: 1226 figures compared, largest difference 0.0029 ns, tolerance 0.02 ns, 0 failed
   fast_1p32V_m40C: 1226 figures compared, largest difference 0.0019 ns, tolerance 0.02 ns, 0 failed
   netlists: 146901 cells without supplies, 251083 with supplies

   make power-reports
   PASS: VDD: worst drop 8.98 mV, 0.748% of 1.2 V against 1.5%
   PASS: VSS: worst drop 8.72 mV, 0.727% of 1.2 V against 1.5%
   PASS: VDD Metal1: worst 94.9% of the limit, 0.251 mA in 0.44 um at (862.285, 1920.24)-(862.545, 1920.24)
   PASS: VDD Metal5: worst 65.2% of the limit, 1.955 mA in 2.5 um at (1387.24, 1917.93)-(1412.62, 1917.93)

The power reports give 203.7, 246.7 and 307.0 mW for the peak workload at
the slow, typical and fast corners (the ``Total`` lines of
``build/power/power/slow.rpt``, ``typ.rpt`` and ``fast.rpt``).

Each Liberty view is written in a session with only its corner's
libraries, so the fast view carries the fast corner's clock-to-output, and
each agrees with the block timed at its own corner within 5 ps. The whole
deck is in :doc:`024_whole_deck`, and the metal-only trial, run on the
clean clone of 5017ecc, in :doc:`023_eco_trial`.

Not checked
-----------

LVS of the netlist with supplies, the views' antenna figures, and the
frozen check on this build's own database (the trial ran on the clean clone
of 5017ecc, whose routed DEF is the same).
