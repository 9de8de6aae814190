Clean build of release 1.0
==========================

``make signoff`` was run on a clean clone of commit ceca43f, the commit
that follows the record of the layout of 251b147. It synthesized, laid out
and streamed the block again, ran the whole sign-off on it and then the
project's own checks, in 47.5 minutes on 8 threads. The routed netlist and
the final DEF were byte for byte those of run C in :doc:`014_clock_trunk`.

.. code-block:: text

   SIGNOFF PASS tarnow_pse: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   checks: 7 passed, 0 failed

``lock`` is not applicable in a clone, which has no lock folder beside it;
``signoff lock`` passes in the project. ``record`` passed: the figures equal
those recorded from the whole run of 251b147 in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure
     - 0ae6725
     - release 1.0 (ceca43f)
   * - setup slack, slow corner, every mode (ns)
     - +0.503
     - +0.660
   * - hold slack, fast corner, every mode (ns)
     - +0.0006
     - +0.067
   * - hold slack, typical and slow corners (ns)
     - -
     - +0.138, +0.222
   * - static drop at the workload's power, VDD and VSS (limit 1.2%)
     - 0.64%, 0.61%
     - 0.61%, 0.60%
   * - power, peak workload, typical corner (mW)
     - 248
     - 244
   * - cells, synthesized and placed
     - 124,491 and 145,868
     - 124,491 and 144,216
   * - standard-cell area (mm2)
     - 1.915
     - 1.877
   * - clk_core trunk segments under twice the minimum width
     - 8 of 26
     - 0 of 32
   * - worst supply wire at 1.25 times peak current, of 60% of the DC limit
     - 93.8% (VSS Metal1)
     - 84.4% (VSS Metal1)

The current-density check of ``make signoff`` read the grid currents of the
sign-off run, scaled by 1.25. Its ten worst wires and vias of each rail:

.. code-block:: text

   VDD: worst 10 wires
      1 Metal1      80.2%  0.212 mA in 0.44 um at (846.52, 514.08)-(847.335, 514.08)
      2 Metal5      64.6%  1.939 mA in 2.5 um at (1387.24, 1917.93)-(1412.28, 1917.93)
      3 Metal1      61.8%  0.163 mA in 0.44 um at (2103.38, 1194.48)-(2103.64, 1194.48)
      4 Metal1      60.7%  0.160 mA in 0.44 um at (2146.95, 1217.16)-(2147.2, 1217.16)
      5 Metal5      59.8%  1.792 mA in 2.5 um at (1387.24, 43.05)-(1412.28, 43.05)
      6 Metal1      59.6%  0.157 mA in 0.44 um at (847.265, 1927.8)-(847.525, 1927.8)
      7 Metal1      57.8%  0.153 mA in 0.44 um at (860.065, 1912.68)-(860.325, 1912.68)
      8 Metal1      57.6%  0.152 mA in 0.44 um at (788.705, 506.52)-(788.965, 506.52)
      9 Metal1      57.1%  0.151 mA in 0.44 um at (847.22, 1443.96)-(847.48, 1443.96)
     10 Metal1      55.0%  0.145 mA in 0.44 um at (860.03, 1708.56)-(860.345, 1708.56)
   VDD: worst 10 vias
      1 Via4        27.5%  0.066 mA a cut over 2 cuts at (1431.6, 22.68)
      2 Via3        27.5%  0.066 mA a cut over 2 cuts at (1431.6, 22.68)
      3 Via2        27.5%  0.066 mA a cut over 2 cuts at (1431.6, 22.68)
      4 Via1        27.5%  0.066 mA a cut over 2 cuts at (1431.6, 22.68)
      5 Via4        27.3%  0.065 mA a cut over 2 cuts at (1431.6, 1935.36)
      6 Via3        27.3%  0.065 mA a cut over 2 cuts at (1431.6, 1935.36)
      7 Via2        27.3%  0.065 mA a cut over 2 cuts at (1431.6, 1935.36)
      8 Via1        27.3%  0.065 mA a cut over 2 cuts at (1431.6, 1935.36)
      9 Via4        26.6%  0.064 mA a cut over 2 cuts at (1431.6, 1912.68)
     10 Via3        26.6%  0.064 mA a cut over 2 cuts at (1431.6, 1912.68)
   VSS: worst 10 wires
      1 Metal1      84.4%  0.223 mA in 0.44 um at (807.195, 502.74)-(807.535, 502.74)
      2 Metal5      65.2%  1.956 mA in 2.5 um at (1510.08, 1929.27)-(1535.11, 1929.27)
      3 Metal5      61.0%  1.829 mA in 2.5 um at (1510.08, 54.39)-(1535.11, 54.39)
      4 Metal1      60.7%  0.160 mA in 0.44 um at (957.39, 1251.18)-(957.93, 1251.18)
      5 Metal5      59.1%  3.546 mA in 5 um at (1510.08, 116.34)-(1515.39, 116.58)
      6 Metal1      58.8%  0.155 mA in 0.44 um at (1001.12, 1780.38)-(1001.61, 1780.38)
      7 Metal5      56.8%  3.405 mA in 5 um at (340.8, 19.33)-(345.645, 19.57)
      8 Metal1      56.3%  0.148 mA in 0.44 um at (2070.03, 162.54)-(2070.41, 162.54)
      9 Metal1      55.4%  0.146 mA in 0.44 um at (2073.82, 812.7)-(2074.26, 812.7)
     10 Metal1      55.3%  0.146 mA in 0.44 um at (906.51, 1258.74)-(907.05, 1258.74)
   VSS: worst 10 vias
      1 Via4        31.8%  0.076 mA a cut over 2 cuts at (1491.6, 1931.58)
      2 Via3        31.8%  0.076 mA a cut over 2 cuts at (1491.6, 1931.58)
      3 Via2        31.8%  0.076 mA a cut over 2 cuts at (1491.6, 1931.58)
      4 Via1        31.8%  0.076 mA a cut over 2 cuts at (1491.6, 1931.58)
      5 Via4        28.8%  0.069 mA a cut over 2 cuts at (1491.6, 18.9)
      6 Via3        28.8%  0.069 mA a cut over 2 cuts at (1491.6, 18.9)
      7 Via2        28.8%  0.069 mA a cut over 2 cuts at (1491.6, 18.9)
      8 Via1        28.8%  0.069 mA a cut over 2 cuts at (1491.6, 18.9)
      9 Via4        28.6%  0.069 mA a cut over 2 cuts at (1491.6, 26.46)
     10 Via3        28.6%  0.069 mA a cut over 2 cuts at (1491.6, 26.46)
   22 passed, 0 failed

A via array is listed once for each cut layer. The rows that the grid
solution places in the standard cells' own supply pins are counted and not
judged, as before.

The same build was then used for the hand-off views and the power reports
(see "Release checks" below).

Release checks
--------------

On the same build, in the clone:

* ``make views views-check`` built every hand-off view and read each back,
  5 passed and 0 failed. The abstract's outline and its 629 pins (647
  shapes) agree with the GDS, and its only supply pins are VDD and VSS with
  ten taps each. The netlists hold 144,238 cells, and 254,925 with fill and
  decap, the DEF's component count. The SPEF of each corner equals sign-off's
  apart from the date. Each Liberty's 1,226 port figures agree with the
  block timed on sign-off's parasitics within 4.5 ps at the slow corner,
  3.2 ps at the typical and 2.5 ps at the fast, against a tolerance of
  20 ps. The resets and ``test_mbist_en`` are not compared.
* ``make power-reports`` passed in 12.8 minutes: 199.5, 241.2 and 300.1 mW
  at the slow, typical and fast corners, a drop of 0.77% on VDD and 0.75%
  on VSS at 1.25 times peak power, and the worst supply wire at 85.8% of
  its derated limit (power chapter). The fast corner's analysis
  (``POWER_IR_CORNER=fast``) read 0.76% and 0.74%, and 90.2% at worst.
* ``signoff run signoff/tarnow_pse.toml --release`` passed, with the kit's
  extra DRC rules left out as a release of over 10,000 cells allows:

  .. code-block:: text

     SIGNOFF PASS tarnow_pse: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
