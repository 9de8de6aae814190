Setup margin of release 2.0
===========================

Release 1.2 met setup at the slow corner by +0.394 ns in ``func`` and
``mbist``, and release 2.0 must reach +0.660 ns with hold at the fast corner
no lower than +0.068 ns and power on the peak workload at most 254 mW. The
classes of release 1.2's paths are in the run record "Setup path classes of
release 1.2". Each layout below was built from the RTL with ``make gds`` at
8 threads and judged with ``signoff run signoff/tarnow_pse.toml --only
slack,electrical``; the classes come from ``make path-classes`` on that
run.

RTL: a table word register for each group of macros
---------------------------------------------------

The worst class ran from ``u_regs.table_word_q[0]``, the west copy of the
table word, to the data inputs of table copy 2 in the south-west corner. The
register sat in the east, 3.1 mm from those pins, with size-1 drivers on the
crossing. Its loads were the twelve data inputs of table copy 0 and the west
half of copy 2, spread over 850 um of the column, and its source is the AXI4-Lite
slave in the east, so the placer could put it anywhere between the two
for the same wire length. The word is now registered once for each group
of table macros (copy 0, copy 1, and each half of copy 2), four copies of
the H+1 capture register, so that each copy sits with a short net to its
macros. The write still lands at H+2 and no stage is added, as the
interface chapter requires and the locked bench's ``axi_races`` and
``mbist`` runs check.

The second class ran from ``light_index`` to the 288 light flops at
+0.544 ns, through the 24-to-1 read multiplexer that merged a partial write
with the old value of the addressed entry. Each entry now merges the write
with its own value, so the multiplexer serves only the read path. The
function at the ports is unchanged, and the locked bench passes.

On the first layout with both changes (03904c2, run r1) neither class is
under +0.8 ns, and worst setup is +0.454 ns in new classes:

.. list-table::
   :header-rows: 1

   * - start unit
     - end unit
     - endpoints
     - worst slack (ns)
     - worst driver on the path
   * - ``u_mbist``
     - ``g_copy2.u_table2_1`` and ``u_table2_0`` ``A_BIST_ADDR``
     - 4
     - +0.454
     - ``sg13g2_inv_1`` on 196 fF
   * - ``u_axil_slave``
     - ``u_regs``
     - 2
     - +0.460
     - ``sg13g2_inv_1`` on 192 fF
   * - ``u_regs``
     - ``u_table1_3`` and ``u_table1_2`` ``A_REN``
     - 2
     - +0.528
     - ``sg13g2_inv_1`` on 182 fF
   * - ``u_regs``
     - ``g_copy2`` ``A_WEN``
     - 2
     - +0.568
     - ``sg13g2_buf_1`` on 293 fF
   * - ``g_copy2.u_table2_3``
     - fit pass 2
     - 4
     - +0.585
     - logic depth 26
   * - ``u_table1_1``
     - fit pass 1
     - 7
     - +0.656
     - logic depth 25

Flow: repair that sees these paths
----------------------------------

Every class of r1 but the fit passes has a size-1 driver on 180 to 300 fF.
As the run record "Setup path classes of release 1.2" shows for the old
worst path, no repair step saw such paths below its margin. After the clock
tree, placement parasitics read the paths into the macros over 1 ns kinder
than the routed layout (+1.578 ns against +0.176 ns for the old worst
path), so a setup margin of 0.1 ns left them alone. After routing, the
flow's own timing reads 0.2 to 0.3 ns below sign-off, and a margin of 0.1 ns
again left paths that sign-off puts under +0.66 ns. The tree stage now
repairs to 0.3 ns and the routed stage to 0.4 ns. The tree stage's repair
then inserted 6,966 buffers and resized 54,668 cells, and the routed repair
resized 16.

Fast hold in r1 was +0.043 ns, at the sample inputs' registers
(``smp_data[26]`` to ``u_sample_writer.input_data[26]``). The 275 registers
behind the data input ports (found through the port buffers) get 0.05 ns
more hold margin in the tree stage, as the SRAM clock pins already get
0.1 ns.

Results
-------

Run r3 added the grid change of the run record "Rail and pin current
density" (a new floorplan, so a new draw of the layout), and r4 gave the
routed repair 15% slew and capacitance margins, which left r3's routed
layout as it was. The whole sign-off of r4 failed three checks: crossings
(the port reset ``rst_core_n`` reached ``u_regs.resp_rdata`` through logic
that synthesis rebuilt behind the synchronized reset), electrical (a
size-1 buffer at 300.3 fF against 300 fF) and clocks (one flop's clock pin
at 164 ps against 150 ps at the typical corner, behind a leaf buffer 280 um
away in another macro channel). Run r5 keeps the three synchronized reset
nets as nets of their own in synthesis; its crossings, electrical, clocks
and slack checks pass.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - r1 (RTL)
     - r2 (RTL, repair)
     - r3, r4 (r2 and the grid change)
     - r5 (r4 and the kept reset nets)
   * - setup, ``func`` and ``mbist``, slow (ns)
     - +0.394
     - +0.454
     - +0.857
     - +0.842
     - +0.890
   * - setup, ``shift``, slow (ns)
     - +4.22
     - +4.03
     - +3.25
     - +3.80
     - +3.93
   * - hold, fast / typical / slow (ns)
     - +0.068 / +0.131 / +0.219
     - +0.043 / +0.102 / +0.200
     - +0.086 / +0.159 / +0.265
     - +0.078 / +0.133 / +0.196
     - +0.069 / +0.115 / +0.162
   * - endpoints under +0.8 ns (``func``)
     - 36
     - 43
     - 0
     - 0
     - 0
   * - synthesized cells
     - 124,496
     - 125,006
     - 125,006
     - 125,006
     - 125,385
   * - placed cells (sign-off)
     - 146,879
     - -
     - -
     - 146,614
     - -
   * - power, peak workload, typical (mW)
     - 249.4
     - -
     - 253.3
     - 249.3
     - 250.8

The synthesized netlist of r2 has 510 cells more than release 1.2's
(+0.4%), the 60 more flops of the table word's copies and the light
entries' own merge; r5 adds 379 more (+0.7% in all), which synthesis spends
where the reset nets no longer take logic in. Power moves by up to 4 mW
between draws of the layout (r2 against r3), more than it moves with the
repair margins. Fast hold moves by 0.02 ns between draws, as the run record
"Trace of the tree-stage repair between the two cuts of release 1.1" found,
and r5's +0.069 ns is within 1 ps of release 1.2's +0.068 ns.

The whole sign-off of r4 passed every other check (DRC, LVS, antennas,
equivalence, RTL against netlist, gate-level runs, mutants, faults and the
rest). The whole sign-off of r5 passed every check but ``drc`` and
``routing``, which found one Metal5 spacing error between a VSS strap and
the ``clk_core`` trunk at (1356.83, 1448.01) um; its slack and power
figures are the ones in the table. The spare groups were not
moved, because no class needs a corridor that they hold.
