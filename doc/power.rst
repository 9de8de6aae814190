Power
=====

The block has one VDD and one VSS net, with the SRAM array supply
(VDDARRAY!) on VDD. The chip's TopMetal2 grid lands on five taps per rail on
the north edge and five on the south edge. They are TopMetal1 pins 20 um
wide, with VDD centred at x = (2k+1) W/10 - 30 um and VSS at
x = (2k+1) W/10 + 30 um (k = 0 to 4, W the die width), and they are the
block's only supply pins. Each tap feeds a TopMetal1 trunk that runs the
full height of the block. Finer TopMetal1 straps and Metal5 straps spread
the current, Metal1 rails carry it to the cells, and Metal5 straps over each
macro join its Metal4 supply pins.

Limits
------

Static IR drop must stay within 2% of the supply on each rail at 1.25 times
the peak workload's power. The drop scales with current, so that is 1.6%
at the workload's own power, at which sign-off runs.

The chip's TopMetal2 grid and bumps add their own drop to the block's, so
the two levels share the 2%. The block keeps at most 1.2% at the workload's
power, which is the locked limit that sign-off holds it to, and leaves 0.4%
(0.5% at 1.25 times peak) for the chip's grid down to the taps.

Electromigration is checked at 1.25 times the peak currents against 60% of
the technology LEF's DC current density, for a 15-year life at a 125 C
junction:

.. list-table::
   :header-rows: 1

   * - layer
     - derated limit
   * - Metal1
     - 0.6 mA/um
   * - Metal2 to Metal5
     - 1.2 mA/um
   * - TopMetal1
     - 9 mA/um
   * - Via1 to Via4
     - 0.24 mA a cut
   * - TopVia1
     - 0.84 mA a cut

Peak workload
-------------

The peak workload is the testbench's sustained run on a specular,
high-texture target that rejects a sample in both passes, with random
pass-through data on every fabric cycle. At the planned access rates (12
table reads, 4 sample-bank writes, 2 sample-bank reads and 1.5 gradient-bank
accesses a cycle) the macros draw about 150 mW of an estimated 0.25 W at the
typical corner, so the taps over the macro columns carry the most current.
These are estimates from the SRAM Liberty energies; measured figures are in
the run table.
