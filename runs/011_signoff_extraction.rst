Timing at sign-off's extraction
===============================

Each layout since :doc:`006_first_routed_gds` met setup in the flow's own
final report and missed it at sign-off, on a few paths in which a
single-strength cell drives a long routed wire. The misses moved from path
to path as each was mended in the RTL, so the cause was looked for in the
extraction.

The layout of a43372e met setup by 0.13 ns in the flow. Sign-off
(``--only slack,electrical``) missed setup by 0.49 ns on eleven endpoints,
all from the one table write-data register to the far table macros, and
failed the electrical check on ``A_DOUT`` loads of up to 382 fF. The SRAM
views give ``A_DOUT`` a capacitance limit of ``6.4e-14`` in a library whose
unit is 1 pF, so the flow's repair treated the limit as one that no load
meets and left those pins alone. Two changes followed:

* The table write word is registered once for each macro column (899ef54).
* The flow reads copies of the SRAM views with the limit written as
  0.064 pF, the end of the pin's own load table (c93ac49).

Sign-off then passed the electrical check and missed setup by 0.29 ns on
five endpoints, now on the register read path. The routed database was
timed again with sign-off's slow-corner SPEF and with the router's own
extraction, on the same constraints:

.. code-block:: text

   u_regs.cap_addr[2] to u_regs.resp_rdata[27]   sign-off SPEF   own extraction
   rebuffer20338/X (sg13g2_buf_1), load fF           115              106
   _180173_/Y (sg13g2_a22oi_1), load fF                68               61
   _180251_/Y (sg13g2_nand4_1), load fF                80               73
   slack (ns)                                      -0.295           +0.188

The router's extraction gives about 10% less wire capacitance than sign-off,
which extracts the slow corner at maximum RC. A floorplan hook now has
every later step time the layout as sign-off does, by tables, with late
data taken 10% slower (f662b0b). A first run with the tables alone (no 10%)
still missed by 0.23 ns on the table write data, where a chain of
single-strength inverters read 6.84 ns of data delay in the flow and 7.45
ns at sign-off, and it left 78 ports without a buffer, which the electrical
check refuses. The second run keeps the port buffers.

.. list-table::
   :header-rows: 1

   * - layout
     - flow setup / hold (ns)
     - sign-off setup / hold (ns)
     - failing endpoints
     - electrical
   * - a43372e
     - +0.13 / +0.10
     - -0.49 / not read
     - 11
     - fail, ``A_DOUT`` loads, one address slew
   * - c93ac49
     - +0.19 / +0.10
     - -0.292 / +0.031
     - 5
     - pass
   * - tables alone, port buffers left out
     - +0.25 / +0.05
     - -0.232 / not read
     - 4
     - fail, 78 ports without a buffer
   * - f662b0b (build/signoff/L7-se)
     - +0.17 / +0.07
     - +0.725 / +0.019
     - 0
     - pass

The sign-off figures are from ``signoff run --only slack,electrical`` on a
saved copy of each layout. The whole sign-off run of the last layout is
:doc:`012_whole_signoff`.
