Floorplan
=========

The block is a 3:2 rectangle, long side east-west. The 20 SRAMs of the
sample banks and the table copies stand in two columns against the west and
east edges, one macro wide, with their pin edges paired across channels.
The datapath fills the space between the columns and flows from the sample
inputs on the north edge to the output streams on the south edge. The two
gradient banks form a facing pair in the south of the datapath, north of the
output registers. The layout scripts are in ``flow/``, and
``scripts/check_floorplan.py`` holds a placed layout to the figures on this
page.

Outline
-------

Utilization is the standard-cell area over the core area less the macros,
measured on the placed layout (scan flops, ties and port buffers included,
filler excluded). The target is 62%, and the outline is recomputed from the
measured cell area whenever the netlist moves it out of the band of 60% to
64%.

The outline steps in units that keep every coordinate on its grid: the die
width W is a multiple of 50.4 um, so that the taps at W/10 lie on the 5 nm
manufacturing grid and W/1.5 is a whole number of 0.42 um tracks. The core
keeps 9.6 um (20 sites) at the west and east edges and starts 11.34 um
(three rows) above the south edge. Rows are 3.78 um.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - placed cell area (current netlist, 125,000 cells, 8,293 flops)
     - 1.815 to 1.822 mm2
   * - macro area, 10 x 784.48 x 191.34 and 12 x 784.48 x 118.78 um
     - 2.619 mm2
   * - core area needed at 62%
     - 2.94 + 2.619 = 5.56 mm2
   * - die
     - 2923.2 x 1948.8 um (5.697 mm2)
   * - core
     - (9.6, 11.34) to (2913.6, 1935.36) um, 509 rows
   * - core less macros
     - 2.968 mm2
   * - utilization
     - 61.2 to 61.4%

The next smaller step (2872.8 x 1915.2 um) would give 65.7%. The outline
stays under 7 mm2 up to about 2.65 mm2 of cells.

Macro columns
-------------

Each column holds, from north to south, four sample banks and four macros
of its table copy, then two macros of table copy 2:

.. list-table::
   :header-rows: 1

   * - column
     - macros, north to south
     - x (um)
   * - west
     - ``u_sbank0`` to ``u_sbank3``, ``u_table0_0`` to ``u_table0_3``,
       ``u_table2_0``, ``u_table2_1``
     - 9.6 to 794.08
   * - east
     - ``u_sbank4`` to ``u_sbank7``, ``u_table1_0`` to ``u_table1_3``,
       ``u_table2_2``, ``u_table2_3``
     - 2129.12 to 2913.6
   * - datapath
     - ``u_gbank0``, ``u_gbank1``
     - 1069.36 to 1853.84, lower edge 111.34

All signal pins of a macro are on Metal2 along one long edge, which faces
south in R0. Macros are paired from the north: the upper macro of a pair is
in R0 and the lower one in MX, so that their pin edges face across an 80 um
channel. Consecutive pairs stand back to back, 10 um apart. No other
orientation is used, because the supply pins run upright on Metal4. A column
is therefore 1478.04 um of macros, 400 um of channels and 40 um of gaps,
1918.04 um in all, which the 1924.02 um core holds with 3 um to spare at
each end. The columns stand flush with the west and east core edges and
reach down to the south and up to the north edge, so no net needs to pass
round them.

When a netlist gives a smaller outline, the column no longer fits. The
macro script then moves table copy 2 into the datapath as two facing pairs
stacked north of the gradient banks. That arrangement splits the datapath
into two corridors of 275 um, and its global route failed on the first
netlist (22% of the die above capacity), so the outline should be held at
the size on this page rather than let the table copy move.

The gradient banks are centred between the columns with a band of 100 um
below them for the output registers of both streams.

Channels and keep-outs
----------------------

A channel is closed at its outer end by the core edge and opens into the
datapath at its inner end, on Metal3 and Metal5, since the macros block
Metal1 to Metal4. The gradient-bank channel is open at both ends.

Each channel keeps a strip of five rows (18.9 um) along each pin edge for
the pin-side read registers, their clock gate and the BIST comparator. A
strip of 784 x 18.9 um holds about 14,800 um2, against about 6,500 um2 of
cells for one macro (64 scan flops of 69 um2, a gate and a comparator tree).
The 42.2 um between the strips is a soft placement blockage, so that global
placement leaves its tracks to the nets that leave the channel; buffers
added by repair can still stand there. Each 10 um gap between back-to-back
macros is a hard placement blockage. Macros get no placement halo, but the
rows stop 2.42 um short of each macro's top and bottom edges. A macro's
n-well ends 0.225 um inside its edge and a row's 0.39 um outside its own, so
a row whose n-well faced a macro any closer would leave less than the 1.8 um
of p-well that rule NW.b1 asks between wells on different nets. The first
whole sign-off run found four such rows, at both ends of the
``u_sbank0``/``u_sbank1`` channels.

The design review sized the channel for about 190 nets. The current
netlist asks more of the mouths of the table-copy channels, because the
write data, bit masks and BIST inputs of the table macros are driven from
the datapath and shared by all twelve of them. The global-route hook sums,
over the column of global-route cells at each mouth, the tracks used and
the tracks there on Metal3 and Metal5, and writes the table to
``channel_mouths.rpt`` in the flow's reports. For the current netlist:

.. list-table::
   :header-rows: 1

   * - channel
     - mouth
     - used / available
     - over
   * - ``u_table1_2`` / ``u_table1_3``
     - west
     - 503 / 446
     - 60
   * - ``u_table0_2`` / ``u_table0_3``
     - east
     - 495 / 446
     - 57
   * - ``u_table0_0`` / ``u_table0_1``
     - east
     - 464 / 412
     - 52
   * - ``u_table1_0`` / ``u_table1_1``
     - west
     - 456 / 412
     - 48
   * - ``u_sbank2`` / ``u_sbank3``
     - east
     - 439 / 412
     - 33
   * - ``u_table2_0`` / ``u_table2_1``
     - east
     - 416 / 412
     - 6
   * - ``u_sbank6`` / ``u_sbank7``, ``u_table2_2`` / ``u_table2_3``
     - west
     - 401 / 412, 386 / 412
     - 1 each
   * - ``u_sbank0`` / ``u_sbank1``, ``u_sbank4`` / ``u_sbank5``, gradient banks
     - all
     - 269 to 346 / 412
     - 0

Global route completes, with its overflow against the capacity that it
keeps back for the detailed router only, and 3.1% of the die is above what
detailed routing can fill, most of it at these mouths. The table-copy
mouths are therefore the floorplan's limit, and
fewer nets out of each channel (inputs registered or decoded in the
channel from a narrower bus) is the remedy that keeps the 80 um channel.

Pins
----

Signal pins on the north and south edges are on Metal4, 0.2 x 1.0 um, and on
the east and west edges on Metal5, 1.0 x 0.2 um, each centred on a track.
The two clock pins are 1.2 x 4.0 um on Metal4, centred between two tracks,
with a Metal5 obstruction 3 um round each (see :doc:`clocking`).

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - place
     - pitch
   * - ``rst_core_n``, ``clk_core``, ``clk_fab``, ``rst_fab_n``
     - north
     - 12 and 4 um either side of the middle, between the two middle taps
     - 8 um
   * - ``smp_data[47:0]``, ``smp_valid``
     - north
     - west of the clocks, from 24 um
     - 4.8 um
   * - ``smp_sol``, ``smp_data[95:48]``
     - north
     - east of the clocks, from 24 um
     - 4.8 um
   * - ``pt_in[143:0]``
     - west
     - over the far part of ``u_sbank2``, bit 0 lowest
     - 0.84 um
   * - ``pt_out[143:0]``
     - east
     - at the height of ``pt_in`` of the same bit, over ``u_sbank6``
     - 0.84 um
   * - ``s_axil_*``, ``clk_axi``, ``rst_axi_n``
     - east
     - over the far part of ``u_sbank7``; write address, write data, write
       response, clock, reset, read address, read data
     - 0.84 um
   * - ``na_*``, ``ct_*``
     - south
     - centred
     - 4.8 um
   * - ``test_mode``, ``test_se``, ``test_mbist_*``
     - south
     - east of the streams
     - 4.8 um
   * - ``test_si[i]``, ``test_so[i]``
     - south
     - 2.4 um apart, chain 15 at the west end of the datapath, chains 0 to
       13 spread across it, chain 14 at its east end
     - at least 2.4 um

The 98 sample pins at 4.8 um (ten Metal4 tracks) span 470 um, about the
width of the input register laid in four rows below them (98 flops of
18.24 um). The pass-through and AXI4-Lite pins use two Metal5 tracks each,
so 144 bits take 121 um. They lie over the part of a sample bank that holds
only VDDARRAY! and VSS!: from 47.5 um beyond the bank's pin edge to 15 um
short of its far edge, a window of 128.8 um. The bus crosses the column
there on Metal5, between the bank's two pairs of grid straps. Sample bank 7
holds the 116 AXI4-Lite pins in 97 um. The clocks enter in the 40 um
between the middle VDD and VSS taps.

Power grid
----------

The grid has one VDD and one VSS net, and the SRAM pins VDD!, VDDARRAY! and
VSS! are joined to them. Its limits are in :doc:`power`.

.. list-table::
   :header-rows: 1

   * - part
     - layer
     - size
     - place
   * - taps (the only supply pins)
     - TopMetal1
     - 20 x 20 um
     - VDD at (2k+1) W/10 - 30 um, VSS at (2k+1) W/10 + 30 um, k = 0 to 4,
       on the north and south die edges
   * - trunks
     - TopMetal1
     - 40 um, as two 18 um straps with a 4 um slit (rule Slt.c.TM1), and a
       solid 40 x 29 um patch at each end, over the tap and the via arrays
       of an SRAM strap beside the die edge
     - centred on the taps, full height, to the die edge
   * - finer straps
     - TopMetal1
     - 5 um, VDD and VSS 5 um apart
     - twelve pairs in each 584.64 um period between trunk pairs, so that
       no rail runs more than about 20 um to a stack of its net
   * - datapath straps
     - Metal5
     - 2.5 um
     - a pair every 60.48 um (16 rows), each strap in the middle of a row,
       VSS three rows above VDD
   * - rails
     - Metal1
     - 0.44 um
     - on every row boundary
   * - rail stacks
     - Via1 to TopVia1
     - two cuts wide
     - under every TopMetal1 strap of the rail's net
   * - SRAM straps
     - Metal5
     - 5 um, VDD and VSS 2.5 um apart
     - one pair 4 um from the pin edge over the VDD! pins, one pair within
       15 um of the far edge over VDDARRAY!

For the current die, W/10 is 292.32 um, so the VDD taps are centred at
262.32, 846.96, 1431.6, 2016.24 and 2600.88 um and the VSS taps 60 um east of
each. The rail stacks under the straps would close Metal2 to Metal5 if they
were as wide as the straps, and a rail carries microamps, so two cuts are
enough. The datapath straps stand in a grid of their own, because the
generator wants rails to reach the next strap layer directly, which two
east-west layers never do. A datapath strap covers no rail. Over a rail of
the other net, that rail's stack would short to the strap, and over a rail
of its own net the stack would put a second TopVia1 array across the
strap's own. The strap therefore lies in the middle of a row, about 0.4 um
clear of the Metal5 landings of the stacks on either side.

Where a TopMetal1 strap crosses the inner edge of a macro column (x = 791.57
to 801.57 um in the west, the mirror of it in the east), the SRAM grid's
Metal5 strap runs on under the whole TopMetal1 strap and covers a rail of
its own net. The stacks of such rails beside the SRAM grid's TopVia1 array
are removed after the grid is built (26 stacks), and the rails reach
TopMetal1 at the next strap along the row.

The trunks were sized with the static solver of the layout tool, fed at the
twenty taps, on the placed block after clock tree synthesis. The macros were
given the plan's 150 mW (8.5 mW a table macro, 4 mW a sample bank, 8 mW a
gradient bank) and the cells a uniform activity of 0.1, for 0.225 W in all
at the typical corner. These are estimates, not the peak workload.

The worst drop was 8.0 mV on VDD and 8.2 mV on VSS (0.67% and 0.69%).
Scaled to 0.25 W the drop is about 0.75%, inside the 1.2% that the block
takes of the budget. The most current in one trunk was 23 mA, against
360 mA that a 40 um TopMetal1 trunk may carry at the derated limit, and the
most in one rail stack was 0.11 mA, against 0.48 mA for two Via1 cuts.
A first grid with 20 um trunks and no Metal5 in the datapath dropped
several times as far, because its finer TopMetal1 straps reached the taps
only through the rails. These figures were taken on the grid with 5 um
datapath straps, which crossed rails of the other net. On the present
grid, the whole sign-off run of release 1.0 (ceca43f) read a drop of 0.61%
on VDD and 0.60% on VSS at 244 mW, and the current-density check put the
worst Metal1 rail at 84.4% of its derated limit (93.8% on the layout of
0ae6725). With six pairs of 10 um
finer straps in place of twelve of 5 um, a rail beside the VSS trunk east
of the middle read 101.2% (layout of 6c27b5d).

Routing layers
--------------

Signals route on Metal2 to TopMetal1, and Metal1 carries the rails and the
pin access. Nothing of the block is on TopMetal2, which belongs to the
chip's grid. Metal1 to Metal5 have tracks at 0.48 um in x and 0.42 um in y,
on the cell grid. Placement estimates routing with a flat capacity
reduction of 0.3. Global route reserves 65% of Metal2, 50% of Metal3 and 15%
of the layers above for the detailed router.

Decap cells (``sg13g2_decap_8`` and ``sg13g2_decap_4``) fill every gap of
four sites or more before detailed routing, and ``sg13g2_fill_2`` and
``sg13g2_fill_1`` the rest. The router then routes round the decap cells'
Metal1, which placed after routing would break Metal1 spacing (M1.b).

Once routed, the block is extracted and repaired once more, and the touched
nets are routed again. The late net derate is raised from 1.05 to 1.29 for
this repair, because sign-off extracts the slow corner at maximum RC, with
resistance and capacitance each about 11% over the rules' nominal values.

Scan
----

Right after the floorplan every flop is replaced by ``sg13g2_sdfrbp_1``
with its scan enable on ``test_se`` and, until the chains are stitched, its
own output as scan input. The swap comes before the power grid is built.

After global placement the chains are stitched by location. A flop's domain
is found by tracing its clock pin back through buffers, inverters and clock
gates to a clock port.

.. list-table::
   :header-rows: 1

   * - chains
     - domain
     - flops (current netlist)
   * - 0 to 13
     - ``clk_core``, in strips of equal count from west to east
     - 564 or 565 each
   * - 14
     - ``clk_axi``
     - 95
   * - 15
     - ``clk_fab``
     - 290

Each chain runs north through the western half of its strip and back south
through the eastern half, in bands of two rows, so that both ends lie near
the south edge. The first stage of a two-flop synchronizer (fed by a tie,
by an input that the constraints bound by a maximum delay, or by another
domain) is put directly before its second stage, so that no chain ends on
one and its scan output feeds only that second stage. Each scan port keeps
a buffer of its own. Placement repair builds ``test_se`` into a tree of at
most eight loads a net.

Global placement buffers a flop's own output into its scan input like any
other load, so the stitch leaves the repeaters that served only that pin,
and at times a synthesized inverter behind them, driving nothing. The clock
tree stage's repair takes some of them up again as drivers. At the end of
that stage every cell whose outputs drive nothing is taken out, with the
cells that fed only it, and the placement is legalized again. Registers,
macros, spare cells and cells without logic always stay, and
``check-unloaded`` holds the routed DEF to this.

Spare cells
-----------

The layout carries 53 groups of spare cells for a functional fix in metal
alone. Each group is 25 cells in two rows, 46.08 x 7.56 um and 346.5 um2,
placed and fixed before global placement by ``flow/spare_cells.tcl``. Every
input sits on one of the group's tie cells (at most eight inputs a tie, the
library's fanout limit) and every output is open. Instances are named
``spare_gNN_KINDN`` and their tie nets ``spare_gNN_lowN``, so a query or
the frozen check's ``except`` finds them with ``spare_*``. The generated map
``doc/spare_map.csv`` gives every instance with its cell and place
(``make spare-map``, which also draws the picture below).

.. list-table::
   :header-rows: 1

   * - kind
     - cells a group
     - use in a fix
   * - ``sg13g2_sdfrbp_1``
     - 2
     - a register bit with reset and scan, as every control register
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 3 each
     - decoding, and wider gates built from two-input ones
   * - ``sg13g2_a21oi_1``, ``sg13g2_a22oi_1``, ``sg13g2_o21ai_1``
     - 2, 1, 1
     - select and enable terms
   * - ``sg13g2_mux2_1``, ``sg13g2_xor2_1``
     - 1 each
     - a selected or inverted bit, a compare
   * - ``sg13g2_inv_4``, ``sg13g2_buf_4``
     - 2, 1
     - polarity, and driving a long fix wire
   * - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 6 and 1 tying the group, 1 and 1 unloaded
     - constants for the fix

The mix follows the control logic of the synthesized netlist. The registers
of the register file and AXI4-Lite slave, the BIST controller, the sample
writer and bank reader (line sequencing) and the mask registers of the refit
selection, 888 in all, have 6,055 cells in their fan-in cones
(``scripts/spare_mix.py``, datapath registers inside those units left out).
Flops are 12.8% of these cells. AOI cells take 17.1%, three- and
four-input NAND and NOR 21.7%, inverters 26.2%, buffers 7.8%, two-input
NAND and NOR 8.5%, OAI 3.6% and XOR 0.4%. Synthesis maps the few
multiplexers into AOI cells, but a mux is the usual cell for a fix that
selects a new source, so one is kept. The three- and four-input gates are
left to pairs of two-input ones. Two flops a group give a control register
about one spare bit for every eight registers.

Groups lie on a regular grid of 8 x 6 bins of 363.0 x 320.7 um over the
core, one at the centre of each bin. The 9 bins that held at least 40
control registers in release 1.0's routed layout get two, a quarter of the
pitch either side of the centre (``flow/spare_plan.tcl``, generated by
``scripts/spare_plan.py``). Each group goes to the nearest pair of rows
that is free over its width within half a bin, outside macros and outside
the soft and hard placement blockages. Of the 57 points, the four in the
narrow channels at y = 1454 um find no such pair, because the hard
blockage over the middle of those channels leaves single rows.

.. image:: images/spares.png
   :width: 100%
   :alt: spare groups over the macros and the control registers

The picture shows the groups (red, drawn larger than they are) over the
macros (blue) and the control registers (green) of release 1.1.

The spare flops are clocked from the ``clk_core`` tree, as every control
register but those of the AXI4-Lite slave is. The tree builder takes them as
sinks and balances them, so a fix connects only data and reset, in metal
alone, and leaves the tree's skew as it was signed off. A fix in the
``clk_axi`` domain moves a flop's clock pin to a ``clk_axi`` leaf net,
which is also a metal change. Each flop's D, scan data, scan enable and
reset are tied low, so the flop holds 0. The scan stitch leaves the spare
flops off the chains, and the scan checks list them. The spare cells, tie
cells and tie nets are dont_touch from the start, the flops from the end of
the clock tree stage (the tree builder stops on a sink it may not touch), so
no repair moves, sizes, buffers or removes them. ``check-spares`` holds the
routed DEF to the placed one for every spare and fails on any spare output
on a net or input off its group's tie nets.

.. list-table::
   :header-rows: 1

   * - figure (release 1.1)
     - without spares
     - with spares
   * - standard-cell area, placed layout
     - 1.8249 mm2
     - 1.8433 mm2
   * - utilization, placed layout
     - 61.5%
     - 62.1%
   * - standard-cell area, routed layout
     - 1.9089 mm2
     - 1.9273 mm2
   * - utilization, routed layout
     - 64.3%
     - 64.9%

Half the standard cells lie within 114 um of a group (Manhattan distance to
the group's box), 99% within 256 um, and the farthest, in the channel
between the gradient banks, 392 um away. A fix there adds at most two wires
of that length, one into the spare cell and one out of it. At the flow's
wire values (0.173 fF and 2.07 ohm per um) such a wire is 68 fF and 0.8
kohm, which a size-1 NAND drives in about 0.31 ns at the slow corner and
the group's ``sg13g2_buf_4`` in about 0.23 ns. The farthest case therefore
costs about 0.55 to 0.65 ns, and one within 256 um about 0.4 ns. The
block's worst setup slack at sign-off is +0.394 ns (release 1.1, ``func``
and ``mbist``), from a register-file table word to the data inputs of
``g_copy2.u_table2_0`` and ``g_copy2.u_table2_1`` in the south-west corner,
and at least +0.544 ns at every other endpoint. A fix within 256 um of a
group therefore meets timing at any endpoint but those two, and one near
the farthest cells needs a path with at least 0.65 ns of slack. Slack by control unit was not measured.

Release 1.2 used five spares of group 32: the flop ``spare_g32_flop0``,
two NAND2, one AOI21 and the MUX2, 51 um from the cells that the change
reads (run record "Line error flag in metal"). Release 2.0 builds the same
change from the RTL and leaves every spare unused.

Checks
------

``scripts/check_floorplan.py`` reads the placed DEF
(``build/layout/placed.def``), ``flow/config.mk`` and the kit's LEF, prints
one line a check and fails on any miss:

.. list-table::
   :header-rows: 1

   * - check
     - rule
   * - outline, core
     - 3:2 within 0.1%, under 7 mm2; rows match ``CORE_AREA``
   * - macros
     - 22 SRAMs in R0 or MX, on the manufacturing grid, inside the core,
       apart, each in its column or the datapath
   * - channels, keep-outs
     - facing pairs 80 um apart, back-to-back gaps of at least 10 um, a soft
       blockage over the middle of each channel, a hard one over each gap
   * - utilization
     - 60% to 64%
   * - pins
     - every port on its edge, ``pt_out[i]`` level with ``pt_in[i]``, buses
       on Metal5 over the far part of a sample bank, the ten taps of each
       rail, clocks between the middle taps
   * - routing layers
     - ``MIN_ROUTING_LAYER`` Metal2, ``MAX_ROUTING_LAYER`` TopMetal1, no
       shape on TopMetal2
   * - scan
     - every flop a scan flop, 16 chains from ``test_si[i]`` to
       ``test_so[i]`` covering every flop but the spare flops once, each in its domain, none
       ending on a synchronizer's first stage, ``test_se`` fanning out at
       most eight a net
