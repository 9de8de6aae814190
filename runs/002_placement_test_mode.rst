Placement and the reset bypass
==============================

The first placement at full size (124,674 synthesized cells, scan flops
swapped in, outline 2923.2 x 1948.8 um) missed setup by 0.85 ns at the slow
corner:

.. code-block:: text

   Startpoint: rst_fab_n (input port)
   Endpoint: u_passthrough.pt_out[21]$_DFF_PP0_
             (recovery check against rising-edge clock clk_fab)
     ... 26 buffers and the bypass gate _124463_ (sg13g2_a21o_2)
                             4.00    4.00   max_delay
                                    -0.85   slack (VIOLATED)

The implementation constraints left ``test_mode`` free, so the reset bypass
of scan joined every reset port to every flop of its domain, and that tree
was held to the 4.0 ns bound of an asynchronous input at the functional
periods. The next path, from ``test_mode`` through the core reset tree to
the synchronous reset of ``u_regs.resp_rdata``, missed by 0.24 ns for the
same reason.

The bypass exists for scan only, where the clocks run at 40 ns. The
implementation constraints now hold ``test_mode`` at 0, as the ``func`` and
``mbist`` modes do, and the ``shift`` mode bounds the reset ports at
10.0 ns, a quarter of its period. ``test_se`` stays free, so that the scan
paths are still repaired for hold.

.. list-table::
   :header-rows: 1

   * - placement
     - WNS (ns)
     - TNS (ns)
     - failing endpoints
   * - with ``test_mode`` free
     - -0.85
     - -32.23
     - many
   * - with ``test_mode`` at 0
     - -0.14
     - -0.70
     - 8

The remaining worst paths at placement, before any timing repair, are
one-cycle paths into the table macros from the register file and the
pipeline (-0.14 ns), well inside 5% of the period. The clock tree stage
then repairs them, and global route ends with +0.26 ns of setup slack.

Hold at placement is -0.60 ns, all of it into the SRAM macros' A_DIN and
A_BM pins, which need about 0.94 ns of hold at the slow corner (design
review R11). The stock clock tree puts the macros on the same tree as the
flops, and hold repair added 979 buffers at the clock tree stage and 279 at
global route. The early macro clock of the plan is not yet built.

Not run: detailed routing, sign-off timing with extracted parasitics, the
fast corner.
