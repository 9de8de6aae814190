Power
=====

The block has one VDD and one VSS net, with the SRAM array supply
(VDDARRAY!) on VDD. The chip's TopMetal2 grid lands on five taps per rail on
the north edge and five on the south edge. They are TopMetal1 pins 20 um
wide, with VDD centred at x = (2k+1) W/10 - 30 um and VSS at
x = (2k+1) W/10 + 30 um (k = 0 to 4, W the die width), and they are the
block's only supply pins. Each tap feeds a TopMetal1 trunk that runs the
full height of the block. Finer TopMetal1 straps and Metal5 straps spread
the current, Metal1 rails carry it to the cells, and Metal5 straps over each
macro join its Metal4 supply pins.

Limits
------

Static IR drop must stay within 2% of the supply on each rail at 1.25 times
the peak workload's power. The drop scales with current, so that is 1.6%
at the workload's own power, at which sign-off runs.

The chip's TopMetal2 grid and bumps add their own drop to the block's, so
the two levels share the 2%. The block keeps at most 1.2% at the workload's
power, which is the locked limit that sign-off holds it to, and leaves 0.4%
(0.5% at 1.25 times peak) for the chip's grid down to the taps. The
project's own grid analysis below scales its drop to 1.25 times peak power
and holds each rail to the block's share there, 1.5%.

Electromigration is checked at 1.25 times the peak currents against 60% of
the technology LEF's DC current density, for a 15-year life at a 125 C
junction:

.. list-table::
   :header-rows: 1

   * - layer
     - derated limit
   * - Metal1
     - 0.6 mA/um
   * - Metal2 to Metal5
     - 1.2 mA/um
   * - TopMetal1
     - 9 mA/um
   * - Via1 to Via4
     - 0.24 mA a cut
   * - TopVia1
     - 0.84 mA a cut

Peak workload
-------------

The peak workload is the testbench's sustained run (``+test=workload``) on
a specular, high-texture target, with random pass-through data on every
fabric cycle. Five lines stream at one beat a cycle, and the peak window
runs from the first beat to the last curvature word (``FIGURE
peak_start_ns`` and ``FIGURE peak_end_ns``, 36,042.5 to 84,692.6 ns, 6,203
core cycles). The sign-off command's power check reads the same window.

The run prints what it drove inside the window, and fails when fewer than
80% of the pixels reject a sample in both refit passes, when ``pt_in``
holds its value over any fabric cycle, or when a bit of ``pt_in`` never
changes:

.. code-block:: text

   workload: 4492 of 5120 pixels of the peak window (87.7%, 5120 valid) reject in both refit passes
   workload: pt_in unchanged in 0 of 4865 fabric cycles of the peak window, 144 of 144 bits changed, 71.8 bits a cycle

The pixels that do not reject twice are the scene's own mix. One pixel in 16
has a saturated highlight and a deep shadow that the first mask already
removes, and one in 16 has no outlier.

Before layout the macros were estimated at about 150 mW of 0.25 W at the
typical corner, from the SRAM Liberty energies and the planned access rates
(12 table reads, 4 sample-bank writes, 2 sample-bank reads and 1.5
gradient-bank accesses a cycle), so the taps over the macro columns were
expected to carry the most current. The measured figures below replace that
estimate. The macros draw 86 mW, and the worst drop lies in the datapath
between the columns.

Activity
--------

The activity is that of the routed netlist, simulated at gate level through
the peak window with the kit's cell and SRAM models. Every net of the
layout then has its own toggle count, the clock tree, repair buffers and
scan multiplexers included. An RTL run would name only the registers and
ports of the netlist, and the timer would have to spread activity through
the rest by its default rules.

The bench runs twice on the netlist. The first run must pass and print the
window. The second stops at the end of the window and writes the activity
of every net from its start, which is then written onto the pins of the
cells that each net connects, as the timer reads pin activity only. The
result is ``activity/peak.saif`` (scope ``tb_tarnow_pse/dut``).

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - netlist cells
     - 144,110
   * - nets with activity, of the netlist's nets
     - 150,538 of 150,538
   * - pins annotated by the timer
     - 500,106
   * - pins without activity
     - 4,061, unconnected ``Q_N`` outputs of flops and the like
   * - window recorded
     - 48,649.2 ns of 48,650.1 ns

Power by corner
---------------

Power is reported from the routed netlist, each corner's standard-cell and
SRAM Liberty views, and the parasitics that the sign-off run extracted for
that corner. The SRAM rows rest on the macros' Liberty energies, not on a
model of the array, and are estimates. The fast SRAM view is at -55 C,
against -40 C for the cells. The parasitics also hold the 117 antenna diodes
of the layout, which the netlist leaves out, so the timer warns about their
pins and their input capacitance is not counted.

.. list-table::
   :header-rows: 1

   * - group (mW)
     - slow, 1.08 V, 125 C
     - typical, 1.2 V, 25 C
     - fast, 1.32 V, -40 C
   * - sequential
     - 63.1
     - 76.6
     - 91.9
   * - combinational
     - 49.2
     - 60.0
     - 72.7
   * - clock
     - 15.1
     - 18.3
     - 21.8
   * - SRAM macros (estimate)
     - 72.1
     - 86.3
     - 113.7
   * - of which sample banks, gradient banks, table copies
     - 23.9, 4.1, 44.1
     - 29.4, 5.1, 51.8
     - 38.4, 6.9, 68.4
   * - leakage, all groups
     - 0.15
     - 0.03
     - 0.07
   * - total
     - 199.5
     - 241.2
     - 300.1

Static IR drop
--------------

The grid analysis reads the routed DEF, the typical views and parasitics and
the peak activity, and solves each rail at the workload's own power
(241.2 mW). The grid is linear, so its drops and currents are then scaled
by 1.25. The voltage sources are the twenty TopMetal1 taps, each a 20 um
source at its pin's centre, at 1.2 V on VDD and 0 V on VSS. The SRAM
current enters the grid at the supply pins of the macros' LEF abstracts, so
the drop near the macro columns is an estimate.

.. list-table::
   :header-rows: 1

   * - rail
     - worst drop
     - of the supply
     - mean drop
     - worst point (um)
   * - VDD
     - 9.18 mV
     - 0.77%
     - 5.84 mV
     - (1211.9, 1421.8), Metal1, ``u_passthrough.pt_out[121]`` flop
   * - VSS
     - 9.00 mV
     - 0.75%
     - 5.82 mV
     - (1304.0, 1341.6), Metal1, an output buffer of the datapath

Both rails stay under the block's 1.5% at 1.25 times peak power. The worst
points lie in the datapath near the die's centre, about 600 um from the
nearest tap. At the fast corner (300.1 mW at the workload's power) the same
analysis gives 10.00 mV on VDD (0.76% of 1.32 V) and 9.81 mV on VSS
(0.74%).

.. figure:: images/ir_drop.png

   Static drop of VDD (top) and VSS (bottom) at 1.25 times peak power,
   typical corner, 0 to 9.2 mV, north up. The white squares are the taps,
   and grey is where no cell terminal lies (the macro columns and the
   gradient banks). ``make power-map POWER_MAP=doc/images/ir_drop.png``
   draws it with ``scripts/ir_report.py`` from the analysis's voltage
   files.

Electromigration
----------------

``check-em`` judges the grid currents of the analysis above, scaled by 1.25,
against the derated limits. A wire is judged at its narrowest shape along
each solver segment, and a via array by its current shared over its cuts.
A Metal1 rail and the cell supply pins drawn on or beside it are one
conductor. The rows that run along it are summed at every point, and the sum
is judged over the width of the rail and of the pin shapes that run along
it, while a pin finger that only crosses the rail adds no width. A row that
crosses the rail through a finger carries rail current that the solver
turns through the cell's pin, because it joins every node of a pin to the
cell's terminal, so it is judged over the rail's width at that point, and
its figure in the finger's own width is printed. Rows in a cell pin that
touches no rail are listed with their cells and not judged. Every class
passes at the typical corner:

.. list-table::
   :header-rows: 1

   * - class
     - VDD
     - VSS
   * - Metal1 rails
     - 80.9%
     - 85.8%
   * - Via1 to Via4
     - 27.5%
     - 31.8%
   * - Metal4
     - 38.8%
     - 30.5%
   * - Metal5
     - 64.7%
     - 65.2%
   * - TopVia1
     - 12.3%
     - 12.4%
   * - TopMetal1
     - 9.5%
     - 9.0%

The worst segments are pieces of Metal1 rail right beside a via stack
that brings the current down from a trunk or strap, at (807.2, 502.7) on
VSS and (846.5, 514.1) on VDD, both in the west part of the datapath. The
worst Metal5 segments are strap ends beside the middle taps. The analysis
finds no current in Metal2 or Metal3 wires, which the grid uses only inside
its via stacks. The figures above were read before the rails and pins were
judged as one conductor, when 324,007 rows on VDD and 439,410 on VSS that lie
in the cells' pins alone were only counted. The run record "Rail and pin
current density" gives the judged figures of release 1.2.

A via array is listed once for each cut layer, so a stack of Via1 to Via4
fills four rows.

.. list-table:: VDD, worst ten wires
   :header-rows: 1

   * - rank
     - layer
     - of the limit
     - current and width
     - segment (um)
   * - 1
     - Metal1
     - 80.9%
     - 0.214 mA in 0.44 um
     - (846.52, 514.08)-(847.335, 514.08)
   * - 2
     - Metal5
     - 64.7%
     - 1.940 mA in 2.5 um
     - (1387.24, 1917.93)-(1412.28, 1917.93)
   * - 3
     - Metal1
     - 62.7%
     - 0.166 mA in 0.44 um
     - (2103.38, 1194.48)-(2103.64, 1194.48)
   * - 4
     - Metal1
     - 61.5%
     - 0.162 mA in 0.44 um
     - (2146.95, 1217.16)-(2147.2, 1217.16)
   * - 5
     - Metal1
     - 59.8%
     - 0.158 mA in 0.44 um
     - (847.265, 1927.8)-(847.525, 1927.8)
   * - 6
     - Metal5
     - 59.6%
     - 1.788 mA in 2.5 um
     - (1387.24, 43.05)-(1412.28, 43.05)
   * - 7
     - Metal1
     - 58.6%
     - 0.155 mA in 0.44 um
     - (788.705, 506.52)-(788.965, 506.52)
   * - 8
     - Metal1
     - 57.9%
     - 0.153 mA in 0.44 um
     - (860.065, 1912.68)-(860.325, 1912.68)
   * - 9
     - Metal1
     - 57.2%
     - 0.151 mA in 0.44 um
     - (847.22, 1443.96)-(847.48, 1443.96)
   * - 10
     - Metal1
     - 55.1%
     - 0.146 mA in 0.44 um
     - (860.03, 1708.56)-(860.345, 1708.56)

.. list-table:: VSS, worst ten wires
   :header-rows: 1

   * - rank
     - layer
     - of the limit
     - current and width
     - segment (um)
   * - 1
     - Metal1
     - 85.8%
     - 0.227 mA in 0.44 um
     - (807.195, 502.74)-(807.535, 502.74)
   * - 2
     - Metal5
     - 65.2%
     - 1.955 mA in 2.5 um
     - (1510.08, 1929.27)-(1535.11, 1929.27)
   * - 3
     - Metal1
     - 61.2%
     - 0.162 mA in 0.44 um
     - (957.39, 1251.18)-(957.93, 1251.18)
   * - 4
     - Metal5
     - 60.8%
     - 1.823 mA in 2.5 um
     - (1510.08, 54.39)-(1535.11, 54.39)
   * - 5
     - Metal5
     - 58.9%
     - 3.533 mA in 5 um
     - (1510.08, 116.34)-(1515.39, 116.58)
   * - 6
     - Metal1
     - 58.7%
     - 0.155 mA in 0.44 um
     - (1001.12, 1780.38)-(1001.61, 1780.38)
   * - 7
     - Metal1
     - 56.5%
     - 0.149 mA in 0.44 um
     - (2070.03, 162.54)-(2070.41, 162.54)
   * - 8
     - Metal1
     - 56.0%
     - 0.148 mA in 0.44 um
     - (906.51, 1258.74)-(907.05, 1258.74)
   * - 9
     - Metal5
     - 55.4%
     - 3.325 mA in 5 um
     - (340.8, 19.33)-(345.645, 19.57)
   * - 10
     - Metal1
     - 55.3%
     - 0.146 mA in 0.44 um
     - (2073.82, 812.7)-(2074.26, 812.7)

.. list-table:: VDD, worst ten vias
   :header-rows: 1

   * - rank
     - layer
     - of the limit
     - current a cut
     - centre (um)
   * - 1
     - Via4
     - 27.5%
     - 0.066 mA, 2 cuts
     - (1431.6, 22.68)
   * - 2
     - Via3
     - 27.5%
     - 0.066 mA, 2 cuts
     - (1431.6, 22.68)
   * - 3
     - Via2
     - 27.5%
     - 0.066 mA, 2 cuts
     - (1431.6, 22.68)
   * - 4
     - Via1
     - 27.5%
     - 0.066 mA, 2 cuts
     - (1431.6, 22.68)
   * - 5
     - Via4
     - 27.3%
     - 0.066 mA, 2 cuts
     - (1431.6, 1935.36)
   * - 6
     - Via3
     - 27.3%
     - 0.066 mA, 2 cuts
     - (1431.6, 1935.36)
   * - 7
     - Via2
     - 27.3%
     - 0.066 mA, 2 cuts
     - (1431.6, 1935.36)
   * - 8
     - Via1
     - 27.3%
     - 0.066 mA, 2 cuts
     - (1431.6, 1935.36)
   * - 9
     - Via4
     - 26.7%
     - 0.064 mA, 2 cuts
     - (1431.6, 1912.68)
   * - 10
     - Via3
     - 26.7%
     - 0.064 mA, 2 cuts
     - (1431.6, 1912.68)

.. list-table:: VSS, worst ten vias
   :header-rows: 1

   * - rank
     - layer
     - of the limit
     - current a cut
     - centre (um)
   * - 1
     - Via4
     - 31.8%
     - 0.076 mA, 2 cuts
     - (1491.6, 1931.58)
   * - 2
     - Via3
     - 31.8%
     - 0.076 mA, 2 cuts
     - (1491.6, 1931.58)
   * - 3
     - Via2
     - 31.8%
     - 0.076 mA, 2 cuts
     - (1491.6, 1931.58)
   * - 4
     - Via1
     - 31.8%
     - 0.076 mA, 2 cuts
     - (1491.6, 1931.58)
   * - 5
     - Via4
     - 28.7%
     - 0.069 mA, 2 cuts
     - (1491.6, 18.9)
   * - 6
     - Via3
     - 28.7%
     - 0.069 mA, 2 cuts
     - (1491.6, 18.9)
   * - 7
     - Via2
     - 28.7%
     - 0.069 mA, 2 cuts
     - (1491.6, 18.9)
   * - 8
     - Via1
     - 28.7%
     - 0.069 mA, 2 cuts
     - (1491.6, 18.9)
   * - 9
     - Via4
     - 28.6%
     - 0.069 mA, 2 cuts
     - (1491.6, 26.46)
   * - 10
     - Via3
     - 28.6%
     - 0.069 mA, 2 cuts
     - (1491.6, 26.46)

At the fast corner's currents (``POWER_IR_CORNER=fast``) the worst Metal1
rail reads 90.2% on VSS and 87.1% on VDD, and Metal5 71.8%. The fast corner
is at -40 C, while the limit is derated for a 125 C junction, so the
typical corner is the one judged here. On the layout of 0ae6725 the fast
corner's currents had read 103.4% on four VSS rail segments beside the
trunk at x = 2076.24 um (run record "Peak workload power, drop and current
density").

Reports
-------

``make power-reports`` builds everything on this page from a routed layout
and the parasitics of its sign-off run, those of the normal build
(``build/layout``, ``build/flow/results``, ``build/signoff/tarnow_pse``)
unless ``POWER_DEF``, ``POWER_NETLIST`` and ``POWER_SPEF_DIR`` name a saved
copy. It fails when a check fails. Each figure here comes from the build
of release 1.0 (commit ceca43f): ``make signoff`` on a clean checkout,
then ``make power-reports`` on the same build, and the fast-corner drop
and current density from ``make power-ir POWER_IR_CORNER=fast`` and
``check-em`` on its currents. The run record "Peak workload power, drop
and current density" gives the same reports on the layout of 0ae6725.

.. list-table::
   :header-rows: 1

   * - target
     - output in ``build/power``
     - fails when
   * - ``power-activity``
     - ``activity/peak.saif``, ``activity/activity.rpt``
     - the workload run fails, the window is not printed, fewer than 80% of
       the pixels reject in both passes, ``pt_in`` holds over a fabric
       cycle, the second run ends before the window does, or under 99% of
       the nets get activity
   * - ``power-slow``, ``power-typ``, ``power-fast``
     - ``power/CORNER.rpt``
     - the timer stops on an input
   * - ``power-ir``
     - ``ir/ir.rpt``, ``ir/drop_map.png``, and the solver's currents and
       voltages at the workload's power (``ir/VDD.current.csv`` and the
       like)
     - a rail does not have its ten taps, the solver reports an
       unconnected shape, or a rail's drop exceeds 1.5%
   * - ``power-em``
     - ``em/em.rpt``
     - a wire or via exceeds its derated limit, or a current row matches
       no supply shape
   * - ``power-map``
     - ``POWER_MAP``
     -
   * - ``power-cases``
     -
     - one of ``tests/cases/workload_pt_held.log``,
       ``tests/cases/saif_missing_net`` and ``tests/cases/ir_over_limit``
       passes

``POWER_IR_CORNER=fast`` runs the grid analysis at the fast corner.

Not covered
-----------

The sign-off command's own drop figure, from its own analysis at the
workload's power, stays the signed-off one. The SRAM arrays' currents are
not modelled inside the macros. The grid analysis runs at the typical
corner by default, and the fast corner is run by hand. Dynamic drop is not
analysed.
