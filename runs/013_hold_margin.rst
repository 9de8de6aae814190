Hold margin into the SRAMs
==========================

On the layout of 0ae6725 sign-off's worst hold slack was +0.6 ps, at the
fast corner in every mode. The 20 worst hold paths of the ``func`` mode at
that corner (``timing/func/fast_1p32V_m40C/hold.rpt`` of the whole run)
were read by path group. All five of the ``clk_core`` group end at sample-bank
data inputs, from the sample writer's data registers:

.. code-block:: text

   u_sample_writer.g_set[0].g_bank[1].data[22]  -> u_sbank1.u_mem/A_DIN[22]   +0.0006
   u_sample_writer.g_set[0].g_bank[1].data[20]  -> u_sbank1.u_mem/A_DIN[20]   +0.0105
   u_sample_writer.g_set[0].g_bank[0].data[23]  -> u_sbank0.u_mem/A_DIN[23]   +0.0186

The other groups' worst paths were port inputs (``s_axil_wdata`` +64 ps,
``pt_in`` +75 ps) and reset recovery (+312 ps). The same path timed in the
flow, on the same database with its own extraction, read +0.16 ns. The data
arrived within 5 ps of sign-off's, but the SRAM's clock came 0.154 ns
earlier: the flow read 0.24 ns through the column's channel driver, whose
input net runs about 1.3 mm from the launch buffer near the pin, and sign-off
read 0.38 ns.

The cause was the cut resistance. The platform's RC setting gives Via1 to
Via4 2 ohm each, a tenth of the technology LEF's 20 ohm, which sign-off's
extraction uses. Extracted again with the LEF's values, the flow's resistance
of ordinary nets came within 1% of sign-off's (``net12303`` 100.7 against
101.0 ohm, ``clknet_3_1__f_clk_core`` 1,147 against 1,151), and the SRAM's
clock arrival within 6 ps. The clock trees' non-default-rule nets stay lower
in the flow (the column's launch net 1,299 against 1,806 ohm). With the cut
resistance mended, the flow still read the path 0.07 ns better than sign-off,
because it reads the launching flop's clock 0.06 ns later (0.80 against
0.74 ns at the fast corner).

Two changes went in (411f6d5):

* ``flow/layer_rc.tcl`` sets the cuts to the technology LEF's resistance at
  every stage (``LAYER_PARASITICS_FILE``).
* The clock-tree hook sets a hold uncertainty of 0.15 ns on the SRAMs' clock
  pins, against 0.05 ns elsewhere, so the flow repairs hold into the macros
  with 0.1 ns more margin. The flow's repair margin stays at 0.05 ns.

Sign-off's ``--only slack,electrical`` on run A (the first layout with both
changes) and the whole run on the layout of 251b147 (run C of
:doc:`014_clock_trunk`):

.. list-table::
   :header-rows: 1

   * - figure
     - 0ae6725
     - run A
     - run C, 251b147
   * - setup slack, slow corner (ns)
     - +0.503
     - +0.529
     - +0.660
   * - hold slack, fast corner, worst mode (ns)
     - +0.0006
     - +0.0724
     - +0.0672
   * - hold cells (``hold*`` in the DEF)
     - 1,025
     - 1,672
     - 1,569
   * - standard-cell area in the final DEF (mm2)
     - 1.915
     - 1.880
     - 1.877

On the layout of run C the hold slack is the same in the three modes,
+0.0672 ns at the fast corner and +0.222 ns at the slow one. The worst path
is now between two pixel-pipe registers; the worst into an SRAM no longer
appears among the 20. Hold cells rose by about 550. The standard-cell area fell by 0.035 mm2,
which was not traced to a cause. The hold margin of the other path groups
was not changed.
