Fit result copies and the scan-enable bound
===========================================

The first layout of this series (7291de6, with the decap fill of 5bef6ae)
was the first with the per-macro BIST comparison stage of f1da076. Its own
final report missed setup by 0.81 ns, with a total of -316 ns:

.. code-block:: text

   Startpoint: test_se (input port clocked by clk_core)
   Endpoint: u_pixel_pipe.g_delay[12].g_mask.mask_q[4]$_DFF_P_
   Path Group: path delay                     -0.81   slack (VIOLATED)
   Startpoint: u_pixel_pipe.g_fit_pass[1].u_fit.g_component[2].result_q[18]$_DFF_P_
   Endpoint: u_pixel_pipe.g_select_pass[2].u_select.g_light[3].dot_q[30]$_DFF_P_
   Path Group: clk_core                       -0.48   slack (VIOLATED)

Most of the total was the scan enable, which the implementation constraints
bounded at the 4 ns of the functional resets. Its tree reaches all 8,577
flops, and repair spent its effort there. The scan enable only changes
with the 40 ns test clocks running, and sign-off holds it by case analysis
in every mode, so the implementation bound is now the 10 ns that the shift
mode gives the resets.

The register path is one fit result bit to a residual dot product. Of its
7.2 ns of data delay, 1.9 ns was a chain of six buffers from
``result_q`` to the 96 multiplier inputs that the bit feeds (eight lights,
twelve bits of each light vector). Each fit pass that feeds a refit now
keeps four copies of its result register, and each copy feeds two lights.
The copies are kept by the synthesis script's register policy. This adds
342 flops and no cycle, and the testbench passed unchanged.

Sign-off, ``--only slack,electrical,power,ir``, on both layouts:

.. list-table::
   :header-rows: 1

   * - layout
     - cells (synthesis)
     - flops
     - flow WNS / TNS (ns)
     - sign-off setup (ns)
     - failing endpoints
     - hold (ns)
   * - before (build/signoff/L1-se)
     - 125,389
     - 8,235
     - -0.81 / -316
     - -0.570
     - 149
     - not read
   * - after, 21b832c (build/signoff/L2-se)
     - 124,370
     - 8,577
     - +0.23 / 0
     - -0.053
     - 5
     - 0.025

On the second layout the five failing endpoints are two BIST write enables
and two BIST address bits of far macros, and one light-vector register
behind the register file's address decode. Each runs through a
single-strength inverter or gate that drives 100 to 230 fF of routed wire
with a 1 to 1.5 ns edge:

.. code-block:: text

     3    0.29    0.90    0.64    2.97 ^ rebuffer15137/Y (sg13g2_inv_2)
     1    0.17    0.99    1.23    4.20 v rebuffer15127/Y (sg13g2_inv_1)
     2    0.23    1.50    1.68    5.88 ^ rebuffer15123/Y (sg13g2_inv_1)

The flow's own extraction met the BIST path by 0.35 ns and sign-off missed
it by 0.05 ns. :doc:`010_edge_limit` takes this up.

The first layout's grid, read by the sign-off command's IR step, dropped
0.67% on VDD and 0.65% on VSS at 0.240 W, and the current-density check put
the VDD rails at 66.3% of their limit. The solver also meshes the standard cells' own
supply pins, which the DEF does not hold. The check now reads those pin
shapes from the database, counts the 331,824 rows that lie in them and
reports their worst density apart (110.8% of the wire limit, 0.173 mA in a
0.26 um pin strap next to a rail) without judging it. These rows are the
library's metal, and the grid's own wires and vias are judged as before.

Not run on these layouts: the current density of the VSS grid of the first
layout, and every check outside the groups named.
