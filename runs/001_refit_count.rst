Refit count from the first synthesis
====================================

The refit count is the block's sizing parameter, and the count whose
synthesized size is nearest 115,000 cells is built. Both counts were
synthesized at full size with the clock at 7.843 ns, from the same RTL, by
``make counts`` (the refit count of 1 is passed to synthesis only; the RTL
default stays 2).

.. list-table::
   :header-rows: 1

   * - refit count
     - cells
     - without buffers and ties
     - registers
   * - 2
     - 124,674
     - 123,064
     - 8,196
   * - 1
     - 81,080
     - 79,953
     - 6,657

Both counts include the 22 macros. A count of 2 lies 9,674 cells above the
estimate and a count of 1 lies 33,920 below it, so the refit count stays at
2. A synthesis of the same RTL a little earlier gave 125,192 and 81,592.

The pixel pipeline takes about 110,000 of the cells. Each refit pass costs
about 40,000, most of them in the 24 multipliers of the residual stage
(12-bit light components by 19-bit ``g``) and the 24 of its fit.
