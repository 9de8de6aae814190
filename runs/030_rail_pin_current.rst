Rail and pin current density
============================

``check-em`` judged the grid wires and vias, and counted the Metal1 rows of
the grid solution that lie in the standard cells' own supply pins without
judging them. On release 1.2's sign-off currents it passed with the worst VDD
rail at 94.7% of the derated limit, while it printed pin rows at up to 117.9%
on VDD and 122.8% on VSS:

.. code-block:: text

   not judged: 317852 rows in standard cells' own supply pins, worst 117.9% of the wire limit, 0.184 mA in 0.26 um at (862.545, 1912.35)-(862.63, 1912.68)
   PASS: VDD Metal1: worst 94.7% of the limit, 0.250 mA in 0.44 um at (862.285, 1920.24)-(862.545, 1920.24)
   not judged: 432688 rows in standard cells' own supply pins, worst 122.8% of the wire limit, 0.188 mA in 0.255 um at (2126.42, 1236.06)-(2126.57, 1235.57)
   PASS: VSS Metal1: worst 72.1% of the limit, 0.190 mA in 0.44 um at (953.63, 1924.02)-(953.865, 1924.02)

Rows and shapes
---------------

Every cell of the kit draws its supply pin as a bar 0.44 um high along its
top or bottom edge, exactly over the 0.44 um followpin rail, with fingers of
0.16 to 0.73 um reaching into the cell. The solver meshes the rail and the
pins drawn over it as one piece of metal. Its nodes on the rail lie at the
edges of the fingers, and a row from a finger into the rail runs
diagonally. Sorted by the shapes that hold the middle of each row (DEF
shapes, pin geometry from the kit's LEF), the Metal1 rows of release 1.2's
sign-off currents are:

.. list-table::
   :header-rows: 1

   * - rows, solver currents at the workload's power
     - VDD
     - VSS
   * - in a rail and a cell's pin bar
     - 754,663, up to 0.200 mA
     - 905,596, up to 0.152 mA
   * - in a cell's pin alone
     - 215,164, up to 0.159 mA
     - 139,634, up to 0.150 mA
   * - in a rail alone
     - none
     - none
   * - in a pin that touches no rail
     - none
     - none

No row lies in a rail alone, so every site under a rail holds a cell, a
filler or a decap whose pin covers it.

The solver also joins each cell's supply terminal to every node of its pin,
and the current file leaves those connections out. A trial of the same grid
analysis on a hand-written DEF, with four ``sg13g2_sdfrbp_1`` on one 80 um
rail fed from its west end and each drawing 1 mA, gave under 12 uA in every rail row beneath a flop and 3.021, 2.014 and
1.007 mA in the rows between two flops, which is the current of the flops
beyond. On release 1.2, 559,953 VDD nodes and 629,007 VSS nodes on Metal1
cannot balance from the rows in the file alone. The current along a rail
is therefore read in the short stretches between the fingers of two
neighbouring cells, where the file holds all of it.

The worst rows are such stretches:

- VDD, 94.7%: (862.285, 1920.24) to (862.545, 1920.24) lies on the rail and
  on the finger of ``u_sample_writer.input_data[28]`` (``sg13g2_sdfrbp_1``,
  placed FN, the LEF's finger at 0.975 to 1.235 um), under the pin bars of
  that flop and of ``input_data[63]`` above the rail. The next row, to
  862.575 um, carries the same 0.200 mA into the finger of ``input_data[63]``.
- VDD, 117.9% before: (862.545, 1912.35) to (862.63, 1912.68) runs from a
  finger into the middle of the rail and carries the whole rail current
  there (0.147 mA). Judged with the rail over 0.44 um, it reads 69.7%.
- VSS, 122.8% before: (2126.42, 1236.06) to (2126.57, 1235.57), the same
  kind of row, now 71.2%.

The pin-only rows carry up to 0.159 mA on VDD, where a scan flop draws about
8 uA. They carry rail current past the cells, not the cells' own current, so
they belong to the rail.

Judgement
---------

``check-em`` now takes a Metal1 rail with the pins of every cell that
overlaps or abuts it as one conductor. The rows that run along it are summed
at every point, and the sum is judged over the union of the rail and the pin
shapes that run along it. A finger that only crosses the rail adds no
width, which is the conservative reading. Rows in a pin that touches no
rail are printed with their cells and not judged.

A row across the rail runs from a node in a finger into the rail, or on
into a finger on the other side. The first form of the check judged such a
row alone in the finger's own width. That gave 82.0% on VSS for release 1.2
and 150.0% on the second grid trial below, the latter in a 0.16 um finger of
``_168552_`` (``sg13g2_a21o_1``), which draws 0.6 uA, while the row carries
0.115 mA that arrives along the rail from the west and leaves along it to
the east. Such a row carries rail current that the solver turns through the
pin's nodes, so it is now judged over the rail's width at that point, and
its figure in the finger's width is printed beside the verdict:

.. code-block:: text

   not judged, rows across a rail in the width of a cell's finger: worst 150.0% of the wire limit, 0.144 mA in 0.16 um at (2010.89, 1197.03)-(2010.89, 1198.7) in _168552_ sg13g2_a21o_1

``tests/cases/em_rail_pin`` holds a rail row at 94.7% of the limit and a pin
row beside it at 60.1%, each judged alone, over a pin bar that widens the
rail from 0.44 to 0.52 um. The check before this change passed it, and it
now fails:

.. code-block:: text

   FAIL: VDD Metal1: worst 140.2% of the limit, 0.438 mA in 0.52 um along (4, 10)-(12, 10), summed over 4 to 12, 2 over

The other cases of ``make checks-cases`` give the verdicts they gave before.

On release 1.2 (aff130f), with the supply shapes of its routed DEF:

.. list-table::
   :header-rows: 1

   * - Metal1 at 1.25 times peak
     - VDD
     - VSS
   * - judged, sign-off's currents, before
     - 94.7%
     - 72.1%
   * - printed for pin rows, not judged, before
     - 117.9%
     - 122.8%
   * - judged, sign-off's currents, rail and pin
     - 94.7%
     - 72.1%
   * - judged, own grid analysis, rail and pin
     - 94.9%
     - 72.5%
   * - printed for rows across a rail in a finger's width
     - 76.0%
     - 82.0%

Release 1.2 stays under the derated limit on both rails, so this is no miss
of release 1.2, but VDD is over the 85% that release 2.0 aims at. In the
stretches along a rail the summed figure equals the single row's, since the
solver leaves one row there.

Where the worst rails draw their current
-----------------------------------------

The ten worst VDD rails all lie between 857 and 886 um, just east of the VDD
trunk at x = 846.96 um. A rail there is fed by two-cut stacks under the
trunk's straps (835.96 and 857.96 um), and its next VDD stack is the first
fine strap east of the VSS trunk (942.15 um), 84 um away, where rails
elsewhere run 40 um between stacks. West of every VSS trunk the same holds
for VSS. On the rail at y = 1920.24 um the two trunk stacks feed 95 and
93 uA and the stack at 942.15 um only 21 uA. The cells on that rail between
the two stacks draw 0.108 mA at 1.25 times peak, while its worst
stretch carries 0.250 mA, so the rail also carries current on eastward past
the fine strap (0.098 to 0.102 mA at 979 to 983 um).

A uniform tightening of the straps would not reach these runs, which a
trunk of the other net splits. The first trial put a 2 um Metal4 strap
halfway along each such run, under the other net's trunk, for the three
datapath trunk pairs (VDD at x = 900.06, 1484.70 and 2069.34 um, VSS at
853.86, 1438.50 and 2023.14 um). Each stacks down to every rail of its net
with two cuts, as the other rail stacks do, and up to each Metal5 strap of
its net. The straps stop at the gradient banks. It took the rails at mid
height down (the rail at y = 506.52 um from 84.8% to under 60%), but the
worst rows moved to the top five rows, next to the new feed:

.. code-block:: text

   PASS: VDD Metal1: worst 88.7% of the limit, 0.234 mA in 0.44 um along (900.5, 1927.8)-(900.76, 1927.8), summed over 900.5 to 900.76
   PASS: VSS Metal1: worst 88.6% of the limit, 0.234 mA in 0.44 um along (960.515, 1924.02)-(960.775, 1924.02), summed over 960.515 to 960.775

In those rows the solver's rails carried 0.12 to 0.19 mA eastward from the
trunk and the feed for more than 150 um, while the fine-strap stacks on the
same rails fed under 25 uA each. Near a tap the trunk stands at almost the
tap voltage, and the fine straps are fed only through the Metal5 straps.
The top VDD strap lies in the fifth row from the core's edge, and it read
the highest Metal5 figure of the block (64.4%, beside the middle taps).
The rails, which the solver makes stiff by joining each cell's pin nodes,
carried the difference sideways. The top 16 rows draw no more power than the others
(4.1 mW against 2.5 to 8.3 mW a band), so the cause is the taps and not the
load. The south rows read under 63% on both nets and were left as they are.

The second trial keeps the feeds and adds a VSS and a VDD Metal5 strap in
the fourth and third rows from the top, across the datapath, so the top
rows have four Metal5 straps in place of two. A strap in the top row was
tried as well, but the grid generator refuses a strap whose offset and
width pass the core's height, so it was not built.

The twenty taps, their patches and the trunks are unchanged in both trials,
and the clk_core trunk keeps twice the minimum width (``check-trunk``
passes on both layouts).

Routing cost
------------

The six Metal4 feeds and their stacks take 0.56% of the router's Metal2
capacity, 0.09% of Metal3 and 1.10% of Metal4, and the two Metal5 straps
0.18% of Metal5. Within 7.2 um of the feeds the global route overflows by
74 tracks in the second trial, against 63 at the same places in release
1.1's build, and in the top 40 um of the datapath by 26 tracks against 41.
The whole overflow is 4,339 tracks against 4,347, and the worst channel
mouth has 23 tracks over against 25. The router ends with no violation.

Results
-------

Release 1.2 is judged on its own build. The trials are ``make gds`` of
release 1.1's RTL in the project's own folder, judged by
``signoff run signoff/tarnow_pse.toml --only ir -j 4`` and ``check-em`` on
its currents. A second ``make gds`` with the committed grid script gave the
second trial's routed DEF again, byte for byte. Figures are VDD and VSS, at
1.25 times peak current.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - Metal4 feeds
     - feeds and north Metal5 straps
   * - Metal1, judged
     - 94.7%, 72.1%
     - 88.7%, 88.6%
     - 85.0%, 67.3%
   * - rows across a rail in a finger's width, printed
     - 76.0%, 82.0%
     - 55.5%, 77.7%
     - 47.8%, 150.0%
   * - Via1 to Via4
     - 25.7%, 27.0%
     - 25.3%, 26.5%
     - 24.5%, 25.0%
   * - Metal4
     - 40.3%, 31.9%
     - 40.1%, 31.9%
     - 40.1%, 31.9%
   * - Metal5
     - 65.1%, 64.2%
     - 64.4%, 63.3%
     - 58.8%, 58.8%
   * - TopVia1
     - 12.5%, 12.3%
     - 12.2%, 12.1%
     - 12.2%, 12.0%
   * - TopMetal1
     - 11.9%, 9.8%
     - 11.9%, 9.9%
     - 11.9%, 9.9%
   * - static drop, sign-off
     - 0.598%, 0.581%
     - 0.589%, 0.590%
     - 0.574%, 0.564%
   * - power of the drop analysis
     - 249.4 mW
     - 250.6 mW
     - 251.9 mW
   * - standard-cell area
     - 1.928 mm2
     - 1.951 mm2
     - 1.945 mm2
   * - worst setup slack in the flow's own timing
     - +0.13 ns
     - +0.16 ns
     - +0.27 ns

The second trial meets every bar that this record sets: every judged wire
and via at most 85% of the derated limit and both drops under release
1.2's. The worst VDD stretch reads 84.99% (0.1795 mA in the solver,
0.224 mA at 1.25 times peak, in 0.44 um), so it has no margin left:

.. code-block:: text

   PASS: VDD Metal1: worst 85.0% of the limit, 0.224 mA in 0.44 um along (916.865, 1927.8)-(917, 1928.47), summed over 916.865 to 917
   PASS: VSS Metal1: worst 67.3% of the limit, 0.178 mA in 0.44 um along (2160.91, 1220.56)-(2161.05, 1220.56), summed over 2160.91 to 2161.05
   drop/VDD 0.57375 % (at most 1.2), 6.89 mV at clkbuf_leaf_8__001506_ (1594.04, 1390.59)
   drop/VSS 0.56358 % (at most 1.2), 6.76 mV at clkbuf_2_1__f__001475_ (1177.4, 1250.88)

The first trial's VSS drop, 0.590%, was above release 1.2's 0.581%. In the
second trial the feeds carry at most 0.33 mA on Metal4 (14% of the limit)
and their stacks 0.10 mA (22% a cut).

Not checked
-----------

The trials were built from release 1.1's RTL (``make gds`` at 8 threads),
which is fine for the grid, and judged by sign-off's ``ir`` check alone and
by ``check-em`` on its currents. DRC, LVS, antennas and sign-off timing of
the changed layout were not run. They rest on the router's own check and on
the flow's timing, so the setup and hold targets of release 2.0 are not
shown here. The project's own grid analysis (``power-ir``) and the fast
corner's currents were not run on the trials.

The worst VDD stretch of the second trial sits at 84.99%, with no margin for
another placement. The rows across a rail are judged over the rail's width,
which rests on the reading that they carry rail current turned through a
pin's nodes. In their fingers' own width they read up to 150.0% on VSS in
the second trial, and that figure is printed, not judged.

The solver joins each cell's pin nodes to its terminal, which the current
file leaves out, so the current beneath a cell is not in the file, and the
stretches between cells carry all of it. The same connections make a rail
stiffer in the solver than in metal, which is why the rails near the taps
carry current sideways. No independent model has checked how much of that
the metal would carry. The trial of the solver's mesh used one rail with
four flops, not the block.

Release 2.0
-----------

On release 2.0's layout, built from the RTL with the Metal4 feeds and north
Metal5 straps of the second trial above, the same grid read over the bar on
both nets:

.. code-block:: text

   FAIL: VDD Metal1: worst 107.4% of the limit, 0.284 mA in 0.44 um along (900.02, 1927.8)-(900.975, 1927.8), summed over 900.02 to 900.96
   PASS: VSS Metal1: worst 92.9% of the limit, 0.245 mA in 0.44 um along (2060.11, 1198.64)-(2060.47, 1198.26), summed over 2060.11 to 2060.47

The rows over 85% were VDD at (900.02, 1927.8) and (904.56, 1920.24), 107.4%
and 85.8%, and VSS at (2060.11, 1198.26) and (2163.43, 1227.76), 92.9% and
88.2%. Each VDD rail in the top rows is fed by the west trunk's stacks
(835.96 and 857.96 um) and the Metal4 feed at 900.06 um, and the current
along it falls from there to nothing near x = 1100 um, where the middle
trunk's share begins. The stacks of the fine straps on the way (941.7,
982.3 and 1022.6 um) feed 35, 15 and 2 uA into the rail at y = 1927.8 um,
against 111, 112 and 91 uA from the trunk and the feed, because a two-cut
stack has about 40 ohm (four cut layers of 20 ohm a cut) and the fine
straps stand within a few millivolts of the rail. The rail therefore carries the load of its own two rows over the
200 um east of the feed. That load is the densest of the datapath: the 96
sample input registers, their port buffers and their hold buffers fill the
top rows from 797 to 1132 um, at 99% of the row area in the top three rows
between 840 and 1100 um, and draw 27 uA per 20 um of that rail at 1.25
times peak, against a median of 5 uA for a rail elsewhere in the datapath.
Summed from 900 to 1100 um the two rows draw 0.288 mA, the rail's 0.284 mA
at the feed.

The VSS rows lie at the mouth of the east column's channel between sample
banks 6 and 7, where the adder registers of the first refit pass
(``u_fit.g_component[*].total_q``, about 20 uA each at 1.25 times peak) sit
at 10 to 40 uA per 20 um of row. The ground there falls from 5.5 mV at
x = 1900 um to 4.0 mV at 2190 um, so the rails carry the datapath's current
east to the trunk at 2056 to 2096 um and to the column's straps.

Both places are a dense load on a long rail rather than a weak strap, so
both attempts change the placement and leave the grid as it is. The first
asked for a 50% density limit over the top eight rows from the west column
to the die's middle and over 120 x 160 um west of the channel mouth
(``create_blockage -max_density 50``). Detailed placement kept every cell,
fill included, out of both areas. VSS came under the bar, but the cells
pushed south made a new VDD peak at (943.2, 1776.6), and the middle feed's
top rows, east of the blocked area, came over it:

.. code-block:: text

   PASS: VDD Metal1: worst 91.3% of the limit, 0.241 mA in 0.44 um along (943.22, 1776.6)-(943.48, 1776.6), summed over 943.22 to 943.48
     2 Metal1      86.6%  0.228 mA in 0.44 um along (1483.97, 1927.8)-(1484.86, 1927.8), summed over 1483.97 to 1484.16
   PASS: VSS Metal1: worst 83.0% of the limit, 0.219 mA in 0.44 um along (2061.14, 185.22)-(2061.39, 185.22), summed over 2061.14 to 2061.39

The second blocked every other row in the same two areas, so that each
rail there serves one row of cells. The top rows fell to 69.5%, but the
sample delay-line registers (``u_pixel_pipe.g_delay[*]``) moved to the
mouth of the west channel between sample banks 2 and 3, and VSS there went
over the limit:

.. code-block:: text

   PASS: VDD Metal1: worst 85.8% of the limit, 0.227 mA in 0.44 um along (850.625, 1239.84)-(850.885, 1239.84), summed over 850.625 to 850.885
   FAIL: VSS Metal1: worst 118.1% of the limit, 0.312 mA in 0.44 um along (929.63, 1236.06)-(929.865, 1236.06), summed over 929.63 to 929.865, 15 over

Neither attempt is kept in the flow, since each fits one draw of the
placement: r5 of the run record "Setup margin of release 2.0", a later draw
with the synchronized reset nets kept in synthesis, put its worst rail in
the middle of the west datapath, VSS at 108.6% at (917.7, 1712.3) with VDD
at 81.5%, where neither density limit would have reached. Each layout was built with ``make gds`` at 8
threads and judged by ``signoff run signoff/tarnow_pse.toml -j 4 --only
power,ir`` and ``check-em`` on its currents. Figures are VDD and VSS at 1.25
times peak current.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0 as built
     - empty areas
     - every other row blocked
   * - Metal1, judged
     - 107.4%, 92.9%
     - 91.3%, 83.0%
     - 85.8%, 118.1%
   * - Via1 to Via4
     - 23.3%, 24.8%
     - 23.7%, 25.1%
     - 22.1%, 24.7%
   * - Metal4
     - 40.1%, 31.9%
     - 40.1%, 31.8%
     - 40.0%, 31.7%
   * - Metal5
     - 57.7%, 58.0%
     - 57.7%, 57.9%
     - 57.5%, 58.2%
   * - TopMetal1
     - 11.9%, 9.7%
     - 11.9%, 9.7%
     - 11.8%, 9.7%
   * - static drop, sign-off
     - 0.56%, 0.56%
     - 0.56%, 0.55%
     - 0.58%, 0.55%
   * - power of the drop analysis
     - 249.35 mW
     - 249.75 mW
     - 248.93 mW
   * - global route overflow
     - 6,763 tracks
     - 7,279 tracks
     - 7,644 tracks
   * - worst setup slack in the flow's own timing
     - not read
     - +0.22 ns
     - +0.43 ns

Neither attempt meets the 85% bar. In every layout the worst rail is where
the placement happens to crowd registers that load every cycle onto a rail
beside a trunk, and moving one group of such cells moved the peak to the
next group. A bar of 85% on the worst stretch between two cells therefore
holds for one placement, not for the grid.

On the kept layout, ``signoff run signoff/tarnow_pse.toml -j 4 --only
slack,electrical`` passed with setup slack +0.736 ns and hold slack
+0.078 ns (release 2.0 as built: +0.842 and +0.078 ns), so the attempt
keeps the setup and hold targets but gives up 0.106 ns of setup.

Not checked: the second attempt's timing. DRC, LVS and antennas of the changed
layouts, the fast corner's currents and the project's own grid analysis
were not run. ``check-trunk`` passes on the kept layout. The empty areas hold no fill cells, and no DRC
run has read them. No grid change was tried, because the map showed the
fine straps' stacks feeding little for want of a voltage difference, which
more cuts or straps of the same net would not give near the taps.

A third attempt, from the same map, gave every rail a stack of its net
every 20 um across the datapath: twenty-four pairs of 3 um TopMetal1 straps
between neighbouring trunk pairs in place of twelve pairs of 5 um (run r6,
on 13ce544 with that change alone). The stacks took the routing room that
the channel mouths need, and the run was stopped in the routed repair's
detailed routing, which was not converging.

.. list-table::
   :header-rows: 1

   * - figure
     - r5 (twelve pairs)
     - r6 (twenty-four pairs)
   * - global route overflow at the end
     - 4,629 tracks, 3 edges short
     - 10,543 tracks, 875 edges short
   * - worst channel mouth
     - 45 tracks over
     - 125 tracks over
   * - detailed route
     - 0 violations
     - 15,587 after the first pass, still 50 to 115 after the repair's
       reroutes; stopped

Its currents were not measured, since it has no routed layout. The change
is not kept, and the supply current margin stays open with r5's figure. A
grid that feeds the rails more often needs room for its stacks, which the
macro channels' mouths do not have at this utilization; whether stacks only
away from the mouths would be enough was not tried.

Fourth attempt
--------------

The fourth attempt starts again from the current file. Run r7 is
``make gds`` of 220218a as committed, and it reads as r5 did: VSS 108.6%
at (917.7, 1712.3) and VDD 81.5%. The ten rows over 65% on either net
all lie within 40 um of a trunk and in the top 490 um of the die:

.. code-block:: text

   FAIL: VSS Metal1: worst 108.6% of the limit, 0.287 mA in 0.44 um along (917.715, 1712.34)-(918.075, 1712.34), summed over 917.715 to 918.075, 6 over
   PASS: VDD Metal1: worst 81.5% of the limit, 0.215 mA in 0.44 um along (1964.37, 1769.04)-(1964.62, 1769.04), summed over 1964.37 to 1964.62

The worst rail at y = 1712.34 um passes the stack of the VSS trunk's east
strap (917.96 um). Along it the stacks from 810 to 1114 um take 0.295 mA in
the solver. The trunk's two stacks and the feed at 853.86 um take 0.167 mA
of that, while the fine straps' stacks take less the farther east they
stand (0.048, 0.030, 0.017, 0.008 and 0.004 mA from 952 to 1114 um). The
rail carries 0.16 to 0.23 mA between 900 and 923 um.

The fine straps are joined to the trunks through the Metal5 straps alone.
At x = 935 um the VSS straps carry 0.25 mA at mid-height, rising to
0.41 mA at y = 1506 um and 1.20 mA at 1929 um, the current of every fine
strap to the east on its way to the north tap. Within 420 um of the north
taps the fine straps therefore stand millivolts off the trunk, and the
rails beside the trunk carry the datapath's current sideways, whatever the
placement puts there.

The change adds a VDD and a VSS Metal5 strap in the middle of each of the
top seven strap periods (rows 400.5 and 403.5 from the core's south edge,
then every 16 rows), so the strap pitch there is halved. Twelve of the
fourteen lie where both macro columns stand and stop at their halos. The
pair at y = 1706.67 and 1718.01 um runs through the channels between sample
banks 0 and 1 and banks 4 and 5, whose mouths had room. No rail stack, tap,
TopMetal1 patch or trunk changes, and the TopMetal1 supply shapes and
supply pins of r8's routed DEF (7181856) equal r7's. Along the same rail in r8 the
trunk's stacks take 0.043 and 0.048 mA and the fine straps' stacks 0.037 to
0.015 mA out to 1114 um, and at x = 935 um the straps carry 0.56 mA at y =
1808 um where r7's carried 0.77 mA.

.. code-block:: text

   PASS: VDD Metal1: worst 81.1% of the limit, 0.214 mA in 0.44 um along (943.405, 1708.56)-(943.665, 1708.56), summed over 943.405 to 943.665
   PASS: VSS Metal1: worst 81.1% of the limit, 0.214 mA in 0.44 um along (937.79, 1719.9)-(938.025, 1719.9), summed over 937.79 to 937.92
   drop/VDD 0.54125 % (at most 1.2), 6.49 mV at clkbuf_leaf_72_clk_core (1231.27, 1330.84)
   drop/VSS 0.53583 % (at most 1.2), 6.43 mV at hold76901 (1219.64, 1206.03)

Both layouts were built with ``make gds`` at 8 threads and judged by
``signoff run signoff/tarnow_pse.toml --only ir -j 4``, by ``check-em`` on
its currents and by ``signoff run signoff/tarnow_pse.toml --only
slack,electrical -j 4``, each on a saved copy of the layout
(``-D build=``). Current figures are at 1.25 times peak, VDD first. The
power is that of the drop analysis, summed over its instances.

.. list-table::
   :header-rows: 1

   * - figure
     - r7, 220218a
     - r8, 7181856
   * - Metal1, judged
     - 81.5%, 108.6%
     - 81.1%, 81.1%
   * - rows across a rail in a finger's width, printed
     - 61.4%, 68.2%
     - 61.1%, 70.0%
   * - Via1 to Via4
     - 27.6%, 26.6%
     - 25.7%, 25.6%
   * - Metal4
     - 39.7%, 31.7%
     - 39.5%, 31.4%
   * - Metal5
     - 58.6%, 58.6%
     - 57.3%, 57.6%
   * - TopVia1
     - 12.1%, 12.1%
     - 11.9%, 11.8%
   * - TopMetal1
     - 11.8%, 9.8%
     - 11.7%, 9.6%
   * - static drop, sign-off
     - 0.578%, 0.582%
     - 0.541%, 0.536%
   * - power of the drop analysis
     - 250.8 mW
     - 252.0 mW
   * - global route overflow
     - 4,629 tracks, 3 edges short
     - 4,205 tracks, 0 edges short
   * - worst channel mouth (banks 0 and 1, banks 4 and 5)
     - 45 over (363, 358 of 412)
     - 46 over (367, 366 of 412)
   * - router violations, first pass and end
     - 11,993, 0
     - 11,387, 0
   * - setup, ``func`` and ``mbist``, slow
     - +0.890 ns
     - +0.736 ns
   * - setup, ``shift``, slow
     - +3.934 ns
     - +4.417 ns
   * - hold, fast / typical / slow
     - +0.069 / +0.115 / +0.162 ns
     - +0.066 / +0.134 / +0.242 ns
   * - standard-cell area
     - 1.970 mm2
     - 1.978 mm2

The worst channel mouth in both is the west mouth between table banks
1_0 and 1_1, which the change does not reach. ``check-trunk`` passes on
both layouts and ``electrical`` passes on both.

r8 meets the 85% bar on every judged wire and via, with both rails at
81.1%, and its drop is below r7's. Setup (+0.660 ns) and power (254 mW) are
met. Fast hold is +0.066 ns, 1.7 ps under release 1.2's +0.068 ns, on the
scan path from ``u_regs.table_strobe_q[0]`` to the SCD pin of
``u_pixel_pipe.g_fit_pass[1].u_fit.g_component[1].low_sum_q[0]``. r7's
worst fast hold is a scan path as well. The new straps moved the placement
to another draw, and fast hold moves by 0.02 ns between draws, so no
second change was made for it. The hold target is therefore not met by
this layout.

Not checked: DRC, LVS, antennas and the whole sign-off of r8, its
``power`` check, the fast corner's currents, the project's own grid
analysis and the other own checks. The router's own check passed. The
worst rows of r8 still lie between the west trunk pair and its first fine
straps, 3.9 points under the bar, and a later draw can put a dense register
group there again.
