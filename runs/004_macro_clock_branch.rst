The early SRAM clock branch
===========================

Design review R11 asks for the SRAMs to be clocked 0.75 to 1.0 ns ahead of
the flops at the slow corner, so that their register-driven inputs need no
hold cells, and for a hold report on every macro input pin at the slow and
fast corners before and after, with the number of hold cells that repair
adds.

Before. The stock tree builder puts the 44 SRAM clock pins on the same tree
as the 7,814 flops of ``clk_core``. It already clocks most macros early,
but not by a fixed amount: the macros arrive from 1.24 to 2.12 ns at the
slow corner, against a flop mean of 2.11 ns, so the gradient banks lead by
0.87 ns and the macros at the far end of the east column by nothing.

After. The SRAM clock pins are taken off ``clk_core`` before the tree is
built and hung afterwards on a branch of their own, as the Clock tree
section of Clocks and resets describes. The first version had a root
buffer beside the pin, a driver in each column's middle channel and a
buffer in each channel. It was balanced on the placement estimate, which
put the gradient banks 0.25 ns early, by two ``sg13g2_buf_2`` ahead of
their root (a first try with one ``sg13g2_dlygate4sd1_1`` added 1.5 ns).
At global route that made the gradient banks the latest branch by 0.1 ns,
and hold repair there started on their inputs (-0.142 ns on
``u_gbank1.u_mem/A_DIN[16]``). The balancing was then dropped. The routed
block, extracted by sign-off, had the columns 0.92 to 1.02 ns ahead and the
gradient banks 1.11 ns ahead:

.. code-block:: text

   RESULT flops 7814 latency 1.952 to 2.173 mean 2.050 | macros 0.936 to 1.130 | lead 0.920 to 1.114
   u_gbank0.u_mem 0.936     u_sbank4.u_mem 1.047     u_table0_2.u_mem 1.117

Each branch now starts with an ``sg13g2_buf_4`` on the trunk, which keeps
the trunk's load low and adds about 0.1 ns, and the gradient-bank branch,
whose run is about 1,000 um shorter, has one more.

Hold on the macro inputs, worst slack by pin group after the tree and
before any repair, placement estimates (ns):

.. list-table::
   :header-rows: 1

   * - pins
     - before, slow
     - before, fast
     - after, slow
     - after, fast
   * - ``A_DIN``
     - 0.020
     - 0.016
     - 0.114
     - 0.075
   * - ``A_BM``
     - 0.081
     - 0.058
     - 0.293
     - 0.089
   * - ``A_ADDR``
     - 0.335
     - 0.138
     - 0.437
     - 0.208
   * - ``A_MEN``
     - 0.014
     - -0.105
     - 0.499
     - 0.140
   * - ``A_WEN``
     - 0.091
     - -0.055
     - 0.576
     - 0.179
   * - ``A_REN``
     - 0.858
     - 0.350
     - 0.888
     - 0.378
   * - ``A_BIST_*``
     - 0.419
     - 0.204
     - 0.595
     - 0.304
   * - pins below 0 / below the 0.05 ns margin
     - 0 / 3
     - 3 / 16
     - 0 / 0
     - 0 / 0
   * - hold cells added after the tree (all endpoints)
     - 243
     -
     - 219
     -

All 4,248 timed input pins of the 22 macros are counted. After routing,
with sign-off's extraction, the worst macro input had 0.502 ns of hold at
the slow corner (``A_DIN``) and 0.070 ns at the fast one, and no repair
cell was needed on any macro input. The hold cells after the tree, and the
515 that repair adds at global route, are on the scan inputs and on the
register-file paths across the AXI4-Lite crossing, whose hold uncertainty
is 0.25 ns. The count after the tree is from a run that also repairs setup
with a 0.1 ns margin (:doc:`007_setup_margin`).

The latencies on the routed block are in :doc:`008_route_repair`. The SRAM
branch there leads the flops by 1.016 to 1.141 ns at the slow corner, a
little more than the window, because the register tree of that layout came
out 0.3 ns later than in the run above.

The figures before are from a session that built the stock tree on the same
placement, read the constraints again and ran the same repair. The figures
after are from the flow's own run. The per-pin reports were made in
one-corner sessions, as sign-off reads them, and are not kept.
