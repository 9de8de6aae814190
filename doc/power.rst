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
estimate. The timer gives the macros 86 mW and their counted accesses
120 mW ("Macro power from counted accesses"), and at either power the worst
drop lies in the datapath between the columns.

Activity
--------

The figures from here on are those of release 2.0, from ``make
power-reports`` on the clean build of commit 9973671.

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
     - 151,753
   * - nets with activity, of the netlist's nets
     - 157,167 of 157,167
   * - pins annotated by the timer
     - 515,686
   * - pins without activity
     - 5,113, unconnected ``Q_N`` outputs of flops and the like
   * - window recorded
     - 48,649.2 ns of 48,650.1 ns

Power by corner
---------------

Power is reported from the routed netlist, each corner's standard-cell and
SRAM Liberty views, and the parasitics that the sign-off run extracted for
that corner. The SRAM rows rest on the macros' Liberty energies, not on a
model of the array, and are estimates. The fast SRAM view is at -55 C,
against -40 C for the cells. The parasitics also hold the 103 antenna diodes
of the layout, which the netlist leaves out, so the timer warns about their
pins and their input capacitance is not counted.

.. list-table::
   :header-rows: 1

   * - group (mW)
     - slow, 1.08 V, 125 C
     - typical, 1.2 V, 25 C
     - fast, 1.32 V, -40 C
   * - sequential
     - 63.7
     - 77.4
     - 93.0
   * - combinational
     - 52.2
     - 63.7
     - 77.2
   * - clock
     - 17.8
     - 21.7
     - 26.1
   * - SRAM macros (estimate)
     - 72.1
     - 86.3
     - 113.7
   * - of which sample banks, gradient banks, table copies
     - 23.9, 4.1, 44.1
     - 29.4, 5.1, 51.8
     - 38.4, 6.9, 68.4
   * - leakage, all groups
     - 0.16
     - 0.03
     - 0.08
   * - total
     - 205.8
     - 249.2
     - 310.0

Static IR drop
--------------

The grid analysis reads the routed DEF, the typical views and parasitics and
the peak activity, and solves each rail at the workload's own power
(249.2 mW). The grid is linear, so its drops and currents are then scaled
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
     - 8.14 mV
     - 0.68%
     - 5.35 mV
     - (1229.3, 1330.7), Metal1, repair buffer ``rebuffer14556``
   * - VSS
     - 8.07 mV
     - 0.67%
     - 5.32 mV
     - (1209.9, 1206.1), Metal1, ``u_pixel_pipe.g_delay[4].g_samples.samples_q[91]`` flop

Both rails stay under the block's 1.5% at 1.25 times peak power. The worst
points lie in the datapath north-west of the die's centre, 640 um (VDD) and
780 um (VSS) from the nearest tap of their rail. The fast corner's drop was
not run for release 2.0.

.. figure:: images/ir_drop.png

   Static drop of VDD (top) and VSS (bottom) at 1.25 times peak power,
   typical corner, 0 to 8.1 mV, north up. The white squares are the taps,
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
     - 81.6%
     - 81.9%
   * - Via1 to Via4
     - 25.8%
     - 25.6%
   * - Metal4
     - 38.5%
     - 30.6%
   * - Metal5
     - 57.2%
     - 57.5%
   * - TopVia1
     - 11.8%
     - 11.8%
   * - TopMetal1
     - 11.4%
     - 9.6%

The worst segments are pieces of Metal1 rail beside the second trunk pair
from the west (VDD at x = 847 um, VSS at x = 907 um), at y = 1708 to 1720
um. On VDD the worst lies at (943.4, 1708.6), right beside the via stack
that brings the current down from the TopMetal1 strap at x = 942.2 um, and
on VSS at (937.8, 1719.9), 11 um east of the VSS trunk. Five more of the
twenty lie at the same pair, between y = 1704 and 1731 um. The worst Metal5
segments are strap ends beside the middle taps. The analysis finds no
current in Metal2 or Metal3 wires, which the grid uses only inside its via
stacks.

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
     - 81.6%
     - 0.215 mA in 0.44 um
     - (943.405, 1708.56)-(943.665, 1708.56)
   * - 2
     - Metal1
     - 71.2%
     - 0.188 mA in 0.44 um
     - (1991.89, 1769.04)-(1992.15, 1769.04)
   * - 3
     - Metal1
     - 69.1%
     - 0.182 mA in 0.44 um
     - (812.225, 506.52)-(812.485, 506.52)
   * - 4
     - Metal1
     - 68.8%
     - 0.182 mA in 0.44 um
     - (901.025, 1731.24)-(901.285, 1731.24)
   * - 5
     - Metal1
     - 67.5%
     - 0.178 mA in 0.44 um
     - (909.185, 1716.79)-(909.445, 1716.79)
   * - 6
     - Metal1
     - 61.5%
     - 0.162 mA in 0.44 um
     - (928.105, 1708.56)-(928.11, 1708.56), across the rail
   * - 7
     - Metal1
     - 59.0%
     - 0.156 mA in 0.44 um
     - (1993.94, 22.68)-(1994.2, 22.68)
   * - 8
     - Metal1
     - 57.5%
     - 0.152 mA in 0.44 um
     - (900.325, 1935.36)-(900.665, 1935.36)
   * - 9
     - Metal1
     - 57.5%
     - 0.152 mA in 0.44 um
     - (900.065, 1935.36)-(900.325, 1935.36)
   * - 10
     - Metal1
     - 57.2%
     - 0.151 mA in 0.44 um
     - (869.78, 521.64)-(870.04, 521.64)

.. list-table:: VSS, worst ten wires
   :header-rows: 1

   * - rank
     - layer
     - of the limit
     - current and width
     - segment (um)
   * - 1
     - Metal1
     - 81.9%
     - 0.216 mA in 0.44 um
     - (937.79, 1719.9)-(938.025, 1719.9)
   * - 2
     - Metal1
     - 71.1%
     - 0.188 mA in 0.44 um
     - (1456.27, 1924.02)-(1456.52, 1924.02)
   * - 3
     - Metal1
     - 68.3%
     - 0.180 mA in 0.44 um
     - (918.585, 1712.34)-(918.845, 1712.34)
   * - 4
     - Metal1
     - 65.5%
     - 0.173 mA in 0.44 um
     - (2034.26, 18.9)-(2034.44, 19.395)
   * - 5
     - Metal1
     - 63.2%
     - 0.167 mA in 0.44 um
     - (2020.34, 1772.82)-(2020.49, 1773.32)
   * - 6
     - Metal1
     - 58.7%
     - 0.155 mA in 0.44 um
     - (1480.34, 1916.95)-(1480.54, 1915.96)
   * - 7
     - Metal1
     - 58.3%
     - 0.154 mA in 0.44 um
     - (2006.1, 184.847)-(2006.22, 185.605)
   * - 8
     - Metal1
     - 58.2%
     - 0.154 mA in 0.44 um
     - (963.375, 1704.78)-(963.65, 1704.78)
   * - 9
     - Metal5
     - 57.5%
     - 1.724 mA in 2.5 um
     - (1509.74, 54.39)-(1535.11, 54.39)
   * - 10
     - Metal1
     - 55.1%
     - 0.146 mA in 0.44 um
     - (781.615, 518.232)-(781.745, 517.475)

.. list-table:: VDD, worst ten vias
   :header-rows: 1

   * - rank
     - layer
     - of the limit
     - current a cut
     - centre (um)
   * - 1
     - Via4
     - 25.8%
     - 0.062 mA, 2 cuts
     - (1442.6, 1927.8)
   * - 2
     - Via3
     - 25.8%
     - 0.062 mA, 2 cuts
     - (1442.6, 1927.8)
   * - 3
     - Via2
     - 25.8%
     - 0.062 mA, 2 cuts
     - (1442.6, 1927.8)
   * - 4
     - Via1
     - 25.8%
     - 0.062 mA, 2 cuts
     - (1442.6, 1927.8)
   * - 5
     - Via4
     - 25.5%
     - 0.061 mA, 2 cuts
     - (1420.6, 1927.8)
   * - 6
     - Via3
     - 25.5%
     - 0.061 mA, 2 cuts
     - (1420.6, 1927.8)
   * - 7
     - Via2
     - 25.5%
     - 0.061 mA, 2 cuts
     - (1420.6, 1927.8)
   * - 8
     - Via1
     - 25.5%
     - 0.061 mA, 2 cuts
     - (1420.6, 1927.8)
   * - 9
     - Via3
     - 24.0%
     - 0.058 mA, 2 cuts
     - (1484.69, 1927.8)
   * - 10
     - Via2
     - 24.0%
     - 0.058 mA, 2 cuts
     - (1484.69, 1927.8)

.. list-table:: VSS, worst ten vias
   :header-rows: 1

   * - rank
     - layer
     - of the limit
     - current a cut
     - centre (um)
   * - 1
     - Via4
     - 25.6%
     - 0.062 mA, 2 cuts
     - (1480.6, 18.9)
   * - 2
     - Via3
     - 25.6%
     - 0.062 mA, 2 cuts
     - (1480.6, 18.9)
   * - 3
     - Via2
     - 25.6%
     - 0.062 mA, 2 cuts
     - (1480.6, 18.9)
   * - 4
     - Via1
     - 25.6%
     - 0.062 mA, 2 cuts
     - (1480.6, 18.9)
   * - 5
     - Via4
     - 25.0%
     - 0.060 mA, 2 cuts
     - (1502.6, 18.9)
   * - 6
     - Via3
     - 25.0%
     - 0.060 mA, 2 cuts
     - (1502.6, 18.9)
   * - 7
     - Via2
     - 25.0%
     - 0.060 mA, 2 cuts
     - (1502.6, 18.9)
   * - 8
     - Via1
     - 25.0%
     - 0.060 mA, 2 cuts
     - (1502.6, 18.9)
   * - 9
     - Via4
     - 24.2%
     - 0.058 mA, 2 cuts
     - (1480.6, 26.46)
   * - 10
     - Via3
     - 24.2%
     - 0.058 mA, 2 cuts
     - (1480.6, 26.46)

The fast corner's currents (``POWER_IR_CORNER=fast``) were not checked for
release 2.0. The fast corner is at -40 C, while the limit is derated for a
125 C junction, so the typical corner is the one judged here. On the layout
of 0ae6725 the fast corner's currents had read 103.4% on four VSS rail
segments beside the trunk at x = 2076.24 um (run record "Peak workload
power, drop and current density").

Macro power from counted accesses
---------------------------------

The timer charges the clock pin of an SRAM macro by the ``when`` states of
``A_MEN``, ``A_WEN`` and ``A_REN`` in the macro's Liberty, and it takes the
probability of each state as the product of the three pins' own
probabilities, as if they were independent. In this design ``A_MEN`` and
the read or write strobe of a macro come from one signal, so a table macro
that reads on a share p of the clock edges is charged for p squared. The
SRAM rows above are low for that reason, and so is sign-off's power figure,
which comes from the same timer.

The counted macro power is taken from the accesses instead. ``make
table-reads`` runs the workload on the RTL, dumps the pins of the 22 macros
over the peak window and counts each macro's clock edges by the state of its
strobes. Every edge is charged the typical Liberty's energy for its state,
and leakage is added. A read costs 49.634 pJ in a 256x64 macro and 68.897
pJ in a 512x64 macro, and a write of a 512x64 macro costs 80.016 pJ. The
count covers the clock pins and leakage only, so the energy of the address,
data and mask pins is left as the timer gives it.

For release 2.0 the counts come from ``make table-reads`` at 8834efe on the
RTL of 9973671. The timer's figures are those of sign-off's power step on
the clean build of 9973671, by group as in the run record "Power baseline
of release 2.0".

.. list-table::
   :header-rows: 1

   * - group
     - release 2.0, counted (mW)
     - release 2.0, timer (mW)
   * - 12 table macros
     - 62.68
     - 52.01
   * - 8 sample banks
     - 48.19
     - 29.40
   * - 2 gradient banks
     - 9.29
     - 5.12
   * - all 22 macros
     - 120.16
     - 86.53

The table macros read on 82.55% of the clock edges of the window. The timer
charges them 12 x 49.634 pJ x 127.5 MHz x 0.8255^2 = 51.8 mW, where the
counted rate gives 62.68 mW. A sample bank of set A writes on 49.5% of the
edges, and the product of its strobe rates (0.743 x 0.495 x (1 - 0.248))
charges a write on only 27.7% of them. The same product over the counted
strobe rates of all 22 macros gives 83.83 mW, about 2.7 mW under the
timer's figure, which also holds the other pins and their switching.

With the clock pins and leakage of the macros taken from the counts and the
rest of sign-off's figure kept, release 2.0 draws about 288.3 mW on the
peak workload at the typical corner (252.01 - 83.83 + 120.16 mW), against
sign-off's own 252.0 mW. Taking the timer's whole macro figure of 86.53 mW
off instead would also remove the other pins' energy and give 285.6 mW.

On release 2.1's first layout, r1 (run record "Release 2.1
layouts"), sign-off's power step reads 233.23 mW with 69.53 mW of macros,
and ``make table-reads`` on the RTL of 960d6b1 counts copy 0's macros at
620 reads each in the window. The same steps then give:

.. list-table::
   :header-rows: 1

   * - figure (mW)
     - release 2.0
     - release 2.1, r1
   * - sign-off's timer
     - 252.01
     - 233.23
   * - counted table macros, the other macros as counted
     - 62.68
     - 44.32
   * - product of the counted strobe rates, all 22 macros
     - 83.83
     - 66.82
   * - block with the counted macro power
     - 288.3
     - 268.2
   * - block with every table read made
     - 288.3
     - 286.6

The counted figure of r1 is 20.1 mW under release 2.0's on the same count.
With every table read made, r1 draws 1.7 mW less than release 2.0, the
difference of the rest of the block. The grid figures below are release
2.0's; they were not run on a release 2.1 layout.

Grid at the counted power
~~~~~~~~~~~~~~~~~~~~~~~~~

``make power-ir-counted`` solves the grid as ``power-ir`` does, with every
macro raised from the timer's figure in the same session to its counted
power. The solver adds a power given for an instance to the timer's own, so
each macro is given the difference. The solver's printed total, however,
reads as if the given figure had replaced the timer's, and the target
checks that total against the figure it expects. In a session run by hand
on release 2.0's inputs, giving every macro its own timer figure once more
raised the VDD drop from 6.51 to 6.88 mV, while the printed total stayed at
2.49e-01 W.

``make power-ir-every-read`` charges each table macro a read on every valid
pixel instead, which is the power of a scene whose masks change on every
pixel, and the grid must carry that too. Release 2.0 reads every table
macro on every valid pixel, so both targets gave its grid the same
currents, byte for byte.

On release 2.0 both targets ran at 8834efe, on the routed DEF, typical
parasitics and peak activity of the clean build of 9973671, with the counts
above. The grid then draws 283.1 mW, the session's own 249.26 mW less its
86.34 mW of macros plus the counted 120.16 mW. It leaves out the macros'
other pins (about 2.5 mW), so it stands about 1% below the block figure
above. The column at the timer's power is ``power-ir`` of the same build,
from "Static IR drop" above.

.. list-table:: Release 2.0, worst static drop
   :header-rows: 1

   * - rail and power
     - timer's power
     - counted
     - every read made
     - limit
   * - VDD, workload's power
     - 6.51 mV, 0.54%
     - 6.69 mV, 0.56%
     - 6.69 mV, 0.56%
     - 1.2%
   * - VDD, 1.25 times
     - 8.14 mV, 0.68%
     - 8.37 mV, 0.70%
     - 8.37 mV, 0.70%
     - 1.5%
   * - VSS, workload's power
     - 6.46 mV, 0.54%
     - 6.67 mV, 0.56%
     - 6.67 mV, 0.56%
     - 1.2%
   * - VSS, 1.25 times
     - 8.07 mV, 0.67%
     - 8.34 mV, 0.70%
     - 8.34 mV, 0.70%
     - 1.5%

The worst points stay at the same cells in the datapath
(``rebuffer14556`` on VDD, ``samples_q[91]`` of the fourth delay stage on
VSS).

The current density is judged by ``check-em`` at 1.25 times peak, as above.
It also reports the worst wire and via over each macro column. A column is
the outline of the macros whose x spans overlap in the DEF, and every wire
and via within 140 um of it is counted in, which takes in the trunk pair
beside the west and east columns. On release 2.0 the west column holds
sample set A and table copies 0 and 2 (x = 9.6 to 794.1 um), the east
column set B and copies 1 and 2 (x = 2129.1 to 2913.6 um), and the two
gradient banks form a third (x = 1069.4 to 1853.8 um, y = 111.3 to 574.0
um). The figures at the timer's power are ``check-em`` at 8834efe on the
currents of ``power-ir`` of the same build.

.. list-table:: Release 2.0, worst wire or via over each macro column at 1.25 times peak
   :header-rows: 1

   * - column
     - rail
     - timer's power
     - counted, and every read made
   * - west
     - VDD
     - 73.7%, Metal1 rail at (877.6, 1708.6)
     - 69.9%, Metal1 rail at (873.8, 1708.6)
   * - west
     - VSS
     - 69.1%, Metal1 rail at (896.2, 1719.9)
     - 68.5%, Metal5 strap at (343.1, 1927.5)
   * - gradient banks
     - VDD
     - 57.2%, Metal5 strap at (1399.9, 43.1)
     - 61.9%, the same strap
   * - gradient banks
     - VSS
     - 64.4%, Metal1 rail at (1970.5, 18.9)
     - 68.6%, the same rail
   * - east
     - VDD
     - 71.2%, Metal1 rail at (1992.0, 1769.0)
     - 71.0%, the same rail
   * - east
     - VSS
     - 65.5%, Metal1 rail at (2034.4, 19.1)
     - 69.0%, the same rail

At the counted power the worst wire or via over the macro columns is at
71.0% of the derated limit (56.8% at the workload's power), under the 85%
aimed at. The worst judged figure of the whole grid falls from 81.9% to
78.9%. The layers that feed the macros carry the added current:

.. list-table:: Release 2.0, worst over the macro columns by class at 1.25 times peak
   :header-rows: 1

   * - class
     - VDD, timer's power
     - VDD, counted
     - VSS, timer's power
     - VSS, counted
   * - Metal1 rails
     - 73.7%
     - 71.0%
     - 69.1%
     - 69.0%
   * - Via1 to Via4
     - 23.7%
     - 25.0%
     - 25.6%
     - 27.1%
   * - Metal4
     - 38.5%
     - 46.0%
     - 30.6%
     - 36.5%
   * - Metal5
     - 57.2%
     - 61.9%
     - 57.5%
     - 68.5%
   * - TopVia1
     - 11.8%
     - 12.8%
     - 11.8%
     - 12.7%
   * - TopMetal1
     - 11.4%
     - 13.7%
     - 9.6%
     - 10.4%

The Metal1 rails beside the second trunk pair from the west, the worst of
the grid at the timer's power, carry slightly less at the counted power
(VDD 81.6% to 78.9%, VSS 81.9% to 76.8%). The grid is linear, so the
macros' added current flows against the datapath's own current in those
rails. The paths of that current were not traced.

Reports
-------

``make power-reports`` builds everything on this page from a routed layout
and the parasitics of its sign-off run, those of the normal build
(``build/layout``, ``build/flow/results``, ``build/signoff/tarnow_pse``)
unless ``POWER_DEF``, ``POWER_NETLIST`` and ``POWER_SPEF_DIR`` name a saved
copy. It fails when a check fails. The release figures are made by ``make
signoff`` on a clean checkout, then ``make power-reports`` on the same
build. The run record "Peak workload power, drop and current density" gives
the same reports on the layout of 0ae6725.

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
   * - ``power-ir-counted``, ``power-ir-every-read``
     - ``ir-counted`` and ``ir-every-read``, each with ``ir.rpt``,
       ``macro_power.tsv``, ``em/em.rpt``, ``drop_map.png`` and the
       solver's files
     - the counts file is missing, lacks a macro of the layout or holds one
       that the layout lacks, a counted or timer figure is not positive,
       the solver's total differs from the expected one, a rail's drop
       exceeds 1.2% at the workload's power or 1.5% at 1.25 times, or
       ``check-em`` fails

``POWER_IR_CORNER=fast`` runs the grid analysis at the fast corner. The
counted targets always run at the typical corner, whose Liberty the counts
use. ``POWER_COUNTS`` names the counts file of a ``make table-reads`` run,
and by default that target is run first on the checkout's RTL.

Release 2.0's figures in "Macro power from counted accesses" were made at
8834efe as below, with ``REL`` the build folder of the clean build of
9973671. The RTL, model, bench and ``design.json`` of 9973671 were first
written into ``build/rel20_rtl`` by ``git archive 9973671 rtl model tb
tests/sg13g2_slgcp_1.v design.json``, and the file paths in that
``design.json`` were made absolute. The option ``-o`` keeps make from
running the activity simulation again, which it would do because the
checkout's scripts are newer than the saved activity.

.. code-block:: text

   make table-reads DESIGN_JSON=build/rel20_rtl/design.json TABLE_READS_DIR=build/table_reads-rel20
   make power-ir-counted POWER_DIR=build/power-rel20 POWER_DEF=REL/layout/final.def \
     POWER_NETLIST=REL/flow/results/6_final.v POWER_SPEF_DIR=REL/signoff/tarnow_pse/parasitics \
     POWER_SAIF=REL/power/activity/peak.saif POWER_COUNTS=build/table_reads-rel20/counts.tsv \
     -o REL/power/activity/peak.saif
   make power-ir-every-read (the same variables)
   make check-em EM_CURRENTS=REL/power/ir CHECKS_DIR=build/power-rel20/em-timer \
     CHECKS_DEF=REL/layout/final.def EM_COLUMNS=140

The failures of ``power-ir-counted`` were tried by hand at 8834efe on the
same inputs, with a counts file that does not exist, one without the row of
``u_gbank1`` and one with that macro's counted power at 0. Each failed, and
they are not kept as cases.

Not covered
-----------

The sign-off command's own drop figure, from its own analysis at the
workload's power, stays the signed-off one. The SRAM arrays' currents are
not modelled inside the macros. The grid analysis runs at the typical
corner by default, and the fast corner is run by hand. Dynamic drop is not
analysed.

Releases 1.0 to 2.0 take the SRAM macros' power from the timer alone, which
charges an access at the product of the probabilities of ``A_MEN`` and its
strobe. Their sign-off power, the SRAM rows of "Power by corner" and the
grid figures of "Static IR drop" and "Electromigration" therefore
understate the macros (release 2.0: 86.5 mW from the timer against 120.2 mW
counted, typical corner). Release 2.0's grid at the counted power is given
in "Macro power from counted accesses". The counted power rests on the
typical Liberty and covers the macros' clock pins and leakage, and no other
corner was counted.
