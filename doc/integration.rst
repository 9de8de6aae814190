Integration notes
=================

The chip places two copies of ``tarnow_pse`` side by side, one for each half
of the sensor. The block is handed over as GDS, LEF abstract, Liberty views
at the slow, typical and fast corners, the routed netlist, SPEF and the
SDC of each mode.

Placement of the two copies
---------------------------

The 144-bit pass-through bus enters west and leaves east in the same bit
order, with ``pt_out[i]`` at the height of ``pt_in[i]``, so the wires between
the copies run straight. Neither copy can be mirrored, because the bus runs
west to east, and the west copy's AXI4-Lite pins on its east edge then face
the east copy. The chip must therefore keep a routing channel of at least
80 um between the copies.

The pass-through wire across that channel has 1.2 ns at 100 MHz: the period
of 10.0 ns less the block's output budget of 4.5 ns, its input budget of
4.0 ns, and 0.3 ns of clock uncertainty.

Clocks
------

``clk_axi`` must be ``clk_core`` divided by two, with rising edges aligned,
and must arrive at its port within 0.2 ns of ``clk_core``, early or late.
The block's paths between the two domains are signed off with that skew,
and its Liberty model does not show them, so the chip must hold this skew
as a constraint of its own clock tree.

``clk_fab`` is asynchronous to both and needs no relation to them.

Supply
------

The block's only supply pins are five TopMetal1 taps per rail on the north
edge and five on the south edge. The chip's TopMetal2 grid must land on all
twenty. The block's share of the static IR-drop budget is given in
:doc:`power`.

Test
----

In scan mode ``test_mode`` and ``test_se`` are high and every clock port is
driven at 25 MHz. The 16 chains run from ``test_si[i]`` to ``test_so[i]``: 14
on ``clk_core``, one on ``clk_axi`` and one on ``clk_fab``. Memory BIST
starts when ``test_mbist_en`` rises with the functional clocks running, and
ends when it falls after ``test_mbist_done``. The tables and gradient banks
must be loaded again after BIST.
