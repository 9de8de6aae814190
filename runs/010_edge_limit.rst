BIST port copies in place of an edge limit
==========================================

The five endpoints that failed sign-off on the layout of
:doc:`009_fit_result_copies` each ran through a weak driver on a long
routed wire. A first try gave the implementation constraints an edge limit
of 0.75 ns on every net (``set_max_transition``), so that repair would
buffer such wires. It did so on every long net of the block:

.. list-table::
   :header-rows: 1

   * - figure
     - without the limit (21b832c)
     - with the limit
   * - cells after global route
     - 141,800 (at the end)
     - 148,782
   * - standard-cell area after global route (mm2)
     - 1.861 (at the end)
     - 1.918
   * - worst channel mouth, tracks over the router's reserve
     - 52
     - 84 (``u_sbank6/u_sbank7``, west)
   * - global route edges over capacity
     - 0
     - 261
   * - detailed route
     - 0 violations, about 4 minutes
     - 95 violations left after 30 minutes, stopped

The run was stopped and the limit taken out again. The five paths were
mended in the RTL instead (0652416):

* The BIST port registers (memory enables, write and read enables, address
  and the data pattern) are kept once for each macro group: the west
  column, the east column and the gradient banks. Each set drives at most
  ten macros from inside its own column.
* The register file computes the light index, a multiply-add on three
  address bits, when it captures the address. The capture path has 4.5 ns
  to spare, and the write path from the captured index to the 288 light
  register bits loses the multiply-add.

The testbench passed unchanged, and the fixed latencies stayed at 34 and 2
cycles.

Results of the layout of a43372e are in :doc:`011_signoff_extraction`.
