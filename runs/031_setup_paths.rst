Setup path classes of release 1.2
=================================

Release 1.2 (aff130f) meets setup at the slow corner (1.08 V, 125 C) by
+0.394 ns in ``func`` and ``mbist``, and release 2.0 must reach +0.660 ns.
Every setup endpoint under +0.8 ns was timed on the edited layout of the
clean build of aff130f with sign-off's slow-corner parasitics, in the
sign-off's own design, libraries and constraints, one mode at a time
(``make path-classes``, ``scripts/path_classes.tcl``, 4 threads). The
session reproduces sign-off's worst slack (+0.3942 ns) and its 36 endpoints
under the limit in each mode. ``func`` and ``mbist`` give the same 36
endpoints, slacks and paths, so one table serves both.

Classes
-------

Each endpoint is counted once, in the class of its worst path. A class is
the pair of units (RTL instance hierarchy of the launching and capturing
cells, or the wrapper and pin of an SRAM). The wire column is the net delay
of the data path, and the latencies are those of the launching and
capturing clock pins.

.. list-table::
   :header-rows: 1

   * - start unit
     - end unit
     - endpoints
     - worst slack (ns)
     - data path (ns), wire, cells
     - latency launch / capture (ns)
     - cause of the worst path
   * - ``u_regs`` (``table_word_q[0]``)
     - ``g_copy2.u_table2_1`` ``A_DIN``
     - 3
     - +0.394
     - 6.87, 0.47, 17
     - 2.22 / 1.07
     - register placed in the east, 3.1 mm from the pins; size-1 drivers on
       the crossing (213 fF at 1.25 ns slew); SRAM clock 1.15 ns early
   * - ``u_regs`` (``table_word_q[0]``)
     - ``g_copy2.u_table2_0`` ``A_DIN``
     - 3
     - +0.395
     - 6.87, 0.47, 17
     - 2.22 / 1.07
     - the same path as above up to the last inverter
   * - ``u_regs`` (``light_index``)
     - ``u_regs`` (``light``)
     - 12
     - +0.544
     - 6.59, 0.21, 16
     - 2.16 / 1.97
     - weak gates in the selection by the light index: an
       ``sg13g2_a22oi_1`` on 87 fF (1.02 ns) and an ``sg13g2_nand4_1`` at a
       0.95 ns slew (1.16 ns), with loads up to 634 um apart
   * - ``u_table1_2``
     - ``g_fit_pass[1].u_fit.g_component[2]``
     - 10
     - +0.655
     - 6.46, 0.06, 32
     - 2.26 / 2.06
     - logic depth of the fit sum (32 cells); the pin-side register drives
       90 fF from its size-1 flop (0.68 ns)
   * - ``g_copy2.u_table2_3``
     - ``g_fit_pass[2].u_fit.g_component[2]``
     - 3
     - +0.729
     - 6.33, 0.05, 32
     - 2.26 / 2.00
     - logic depth (32 cells), a load 704 um away
   * - ``g_delay[18].g_samples``
     - ``g_fit_pass[2].u_fit.g_component[1]``
     - 2
     - +0.741
     - 6.27, 0.05, 32
     - 2.19 / 2.00
     - logic depth (32 cells)
   * - ``u_table0_0``
     - ``g_fit_pass[0].u_fit.g_component[0]``
     - 2
     - +0.768
     - 6.30, 0.07, 33
     - 2.27 / 2.00
     - logic depth (33 cells), an ``sg13g2_inv_1`` on 174 fF (0.81 ns)
       across 862 um
   * - ``g_fit_pass[1].u_fit.g_component[1]``
     - the same
     - 1
     - +0.799
     - 6.07, 0.02, 35
     - 2.26 / 1.97
     - logic depth of the final add (35 cells)

Units under ``u_pixel_pipe`` are given without that prefix. The script
flags a cause by fixed rules (capture clock at least 0.3 ns ahead, setup
time at least 0.5 ns, wire at least 25% of the data path or a load 500 um
away, a size-1 driver on 100 fF or more, 20 cells or more, fanout of 8);
the table above adds what the reports show beyond those rules.

The four fit classes lose to logic depth. A fix of the table word alone
takes the block to +0.544 ns (the light-index selection), not to +0.660 ns.
Under +0.660 ns lie 15 endpoints: the two table-word pins of ``A_DIN[21]``,
the 12 light registers and one fit sum of pass 1 (+0.655 ns). The next
table-word pins (``A_DIN[42]``) are at +0.661 and +0.662 ns.

Worst path of each class:

.. code-block:: text

   u_regs to g_copy2.u_table2_1/A_DIN
                       0.0727    0.0030    2.2186 ^ u_regs.table_word_q[0][21]$_DFF_P_/CLK (sg13g2_sdfrbp_1)
        2  181.9182    1.1486    1.1202    3.3388 ^ u_regs.table_word_q[0][21]$_DFF_P_/Q (sg13g2_sdfrbp_1)
        1  213.1131    1.2498    1.5056    4.9224 v rebuffer18972/Y (sg13g2_inv_1)
        1   90.4064    0.8041    1.0748    6.1449 ^ rebuffer18975/Y (sg13g2_inv_1)
                       0.1749    0.0014    9.0866 ^ g_copy2.u_table2_1.u_mem/A_DIN[21] (RM_IHPSG13_1P_256x64_c2_bm_bist)
                       0.0666    0.0022    8.9134 ^ g_copy2.u_table2_1.u_mem/A_CLK (RM_IHPSG13_1P_256x64_c2_bm_bist)
                                 0.8026    9.4807   library setup time
                                           0.3942   slack (MET)

   u_regs to u_regs
        4   14.3251    0.1047    0.3930    2.5565 ^ u_regs.light_index[2]$_DFF_P_/Q (sg13g2_sdfrbp_1)
        1   86.5476    1.1409    1.0226    4.8915 ^ _174258_/Y (sg13g2_a22oi_1)
        1   43.5015    0.9480    1.1577    6.0686 v _174263_/Y (sg13g2_nand4_1)
                       0.0641    0.0005    8.7559 v u_regs.light[274]$_DFFE_PP0P_/D (sg13g2_sdfrbp_1)
                                -0.3524    9.3002   library setup time
                                           0.5443   slack (MET)

   u_table1_2 to g_fit_pass[1].u_fit.g_component[2]
        1   90.3728    0.5754    0.6791    2.9435 ^ u_table1_2.q[52]$_DFF_P_/Q_N (sg13g2_sdfrbp_1)
                       0.1066    0.0003    8.7265 ^ u_pixel_pipe.g_fit_pass[1].u_fit.g_component[2].low_sum_q[20]$_DFF_P_/D (sg13g2_sdfrbp_1)
                                -0.3414    9.3817   library setup time
                                           0.6552   slack (MET)

   g_copy2.u_table2_3 to g_fit_pass[2].u_fit.g_component[2]
        1    4.8717    0.0608    0.2684    2.5300 ^ g_copy2.u_table2_3.q[20]$_DFF_P_/Q_N (sg13g2_sdfrbp_1)
                       0.0515    0.0002    8.5882 v u_pixel_pipe.g_fit_pass[2].u_fit.g_component[2].high_sum_q[16]$_DFF_P_/D (sg13g2_sdfrbp_1)
                                           0.7290   slack (MET)

   g_delay[18].g_samples to g_fit_pass[2].u_fit.g_component[1]
        4   19.6816    0.1046    0.3534    2.5443 v u_pixel_pipe.g_delay[18].g_samples.samples_q[50]$_DFF_P_/Q_N (sg13g2_sdfrbp_2)
                       0.5068    0.0166    8.4638 ^ u_pixel_pipe.g_fit_pass[2].u_fit.g_component[1].high_sum_q[17]$_DFF_P_/D (sg13g2_sdfrbp_1)
                                           0.7410   slack (MET)

   u_table0_0 to g_fit_pass[0].u_fit.g_component[0]
        1    4.3741    0.0649    0.2782    2.5456 v u_table0_0.q[8]$_DFF_P_/Q_N (sg13g2_sdfrbp_1)
                       0.0416    0.0003    8.5717 ^ u_pixel_pipe.g_fit_pass[0].u_fit.g_component[0].low_sum_q[23]$_DFF_P_/D (sg13g2_sdfrbp_1)
                                           0.7684   slack (MET)

   g_fit_pass[1].u_fit.g_component[1] to itself
        3   18.2840    0.1270    0.4185    2.6801 ^ u_pixel_pipe.g_fit_pass[1].u_fit.g_component[1].high_sum_q[1]$_DFF_P_/Q (sg13g2_sdfrbp_1)
                       0.5954    0.0048    8.3336 ^ u_pixel_pipe.g_fit_pass[1].u_fit.g_component[1].total_q[23]$_DFF_P_/D (sg13g2_sdfrbp_1)
                                -0.4943    9.1327   library setup time
                                           0.7991   slack (MET)

The table-word class
--------------------

The worst class is not the twelve table SRAMs of both columns. Only the two
macros of table copy 2 in the west column fall under +0.8 ns. The table
word is registered once for each column (``table_word_q[0]`` west,
``table_word_q[1]`` east), and the worst slack at each macro's ``A_DIN``
falls along the west chain and stays large in the east:

.. list-table::
   :header-rows: 1

   * - macro
     - worst ``A_DIN`` slack (ns)
     - launching copy
   * - ``u_table0_0``, ``u_table0_1``
     - +1.748, +1.748
     - ``table_word_q[0]``
   * - ``u_table0_2``, ``u_table0_3``
     - +1.293, +0.843
     - ``table_word_q[0]``
   * - ``g_copy2.u_table2_0``, ``g_copy2.u_table2_1``
     - +0.395, +0.394
     - ``table_word_q[0]``
   * - ``g_copy2.u_table2_2``, ``g_copy2.u_table2_3``
     - +3.027, +3.027
     - ``table_word_q[1]``
   * - ``u_table1_0`` to ``u_table1_3``
     - +4.807 to +3.758
     - ``table_word_q[1]``

The west copy is not placed at its column. Its flops lie between x = 1435
and 2714 um (mean 2171 um), among the east copy's bits (mean x 2466 um)
near the register file's AXI4-Lite source. ``table_word_q[0][21]`` stands at
(2676, 800) um, in the channel of ``u_table1_0`` and ``u_table1_1`` in the
east column, and ``table_word_q[1][21]`` 21 um from it. The pins it drives on
``g_copy2.u_table2_1`` are at (249, 133) um, 2,427 um west and 667 um south,
3.1 mm of Manhattan distance. The path runs west across the datapath in the
row at y = 800 um (drivers at x = 2676, 1932, 1082, 713 and 618 um), then
down the west column beside the channels to y = 206 um:

.. list-table::
   :header-rows: 1

   * - stage
     - from
     - to
     - delay (ns)
   * - launch clock
     - ``clk_core`` port
     - flop clock pin, through ``u_regs.u_capture_gate``
     - 2.219
   * - crossing of the datapath
     - flop clock pin, x = 2676 um
     - ``rebuffer18974``, x = 618 um
     - 4.645
   * - west column, down to table copy 2
     - ``rebuffer18974``
     - ``A_DIN[21]`` of ``g_copy2.u_table2_1``
     - 2.223
   * - capture clock
     - ``clk_core`` port
     - ``A_CLK`` through ``macro_clock_column0_channel4``
     - 1.070

The net delay of the data path is 0.47 ns of 6.87 ns, but the three stages
that drive the crossing wires take 3.70 ns: the size-1 flop on 182 fF (1.12
ns), ``rebuffer18972`` on 213 fF (1.51 ns) and ``rebuffer18975`` on 90 fF
(1.07 ns). Their pins add a few fF, so nearly all of that load is wire. The
SRAM clock arrives 1.15 ns ahead of the launching flop, more than the 0.75
to 1.0 ns of the clocking plan, because this flop sits behind the
register file's capture gate at 2.22 ns against about 2.02 ns for the mean
flop. The macro's ``A_DIN`` setup reads -0.80 ns at this edge rate.

A copy of the word placed at the west column's channels (x under 800 um)
removes the 4.6 ns crossing. The run down the column (2.2 ns) and the
flop's own delay then fit easily in the 7.26 ns between the launch and the
required time, so this class would move above the light-index selection.

The inverter that repair left
-----------------------------

``rebuffer18972`` is the ``sg13g2_inv_1`` at (1932, 803) um that drives
``net18971``, 851 um of wire west to ``rebuffer18975`` alone. It is 213 fF
at a 1.25 ns slew in sign-off's extraction. It is none of the exceptions:

.. list-table::
   :header-rows: 1

   * - question
     - finding
   * - dont_touch
     - no, neither the instance nor ``net18971``
   * - spare cell
     - no, spares are ``spare_g*``, and its source type is TIMING, a repair buffer
   * - clock or scan net
     - no, ``net18971`` is a signal net with one load, on the table word data
   * - inserted after the last repair
     - no, it was added by the timing-driven global placement (it is in
       that step's database and not in the floorplan's), ahead of the
       repairs of the clock tree, global route and routed stages, and is the
       same cell and size in each of their databases
   * - within the library's limits
     - yes, 213 fF against 300 fF and 1.25 ns against 2.51 ns for
       ``sg13g2_inv_1`` at the slow corner, so design repair had no
       violation to mend

The setup repair of every stage works only on endpoints under its 0.1 ns
margin, and after the routed repair only on cells of failing paths. The
flow's own timing of its databases at each stage (slow corner, its own
parasitics and constraints) never put this path near that margin:

.. list-table::
   :header-rows: 1

   * - database
     - load of ``net18971`` (fF)
     - slack of the path (ns)
     - flow's worst setup slack (ns)
   * - after the clock tree stage, placement estimate
     - 150
     - +1.578
     - +0.310
   * - after global route, route estimate
     - 106
     - +1.646
     - +0.194
   * - routed and filled, the flow's extraction with late data 10% slower
     - 192
     - +0.176
     - +0.131
   * - sign-off, slow corner at maximum RC
     - 213
     - +0.394
     - +0.394

Before routing the estimates put 106 to 150 fF on the net and left the path
1.6 ns of slack, so no repair before routing looked at it. After routing the
flow read +0.176 ns, above the margin, and its routed repair found three
endpoints under the margin, all elsewhere (``u_regs.resp_rdata``), and
resized two cells. The inverter was therefore sized for a placement in
which the path had 1.5 ns to spare, and kept once the real wire took it to
+0.394 ns, because that is still above the margin that every setup repair
works to. A routed repair whose setup margin covers the slack that
release 2.0 needs (+0.660 ns, which the flow reads about 0.22 ns lower on
this path), or a copy of the word placed at its column, would have taken it
up.
The flow's log lines are in the tool notes, section "The table-word path in
the flow's repairs".

Not checked
-----------

- Endpoints are grouped by their worst path only. An endpoint whose second
  path comes from another unit and is also under +0.8 ns is counted once.
- The typical and fast corners and the ``shift`` mode were not grouped, and
  hold was not looked at. A copy of the table word at the west column
  changes the hold into ``A_DIN``, which design review R13 budgets.
- Why the placer kept the west copy in the east was not traced (the placer's
  weights, the capture gate's cluster or the shared source).
- The flow's timing of its own databases used a session of the layout
  tool, not the flow's own stage scripts. Its worst slacks agree with the
  flow's logs at global route (+0.194 ns against the log's final +0.190 ns)
  and at the end (+0.131 against +0.13 in the final report).
- The release 1.1 to 1.0 trace of the lost 0.16 ns is a separate run.

The script was seen to fail on a report cut short
(``tests/cases/path_classes``, ``make path-classes-case``):

.. code-block:: text

   FAIL: tests/cases/path_classes/paths_func.rpt: no closing line, the report is cut short
   tests/cases/path_classes: fail, fail expected
