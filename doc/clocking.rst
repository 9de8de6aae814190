Clocks and resets
=================

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period (ns)
     - use
   * - ``clk_core``
     - ``clk_core``, north
     - 7.843
     - datapath, banks, tables, registers, memory BIST
   * - ``clk_axi``
     - ``clk_axi``, east
     - 15.686
     - AXI4-Lite slave
   * - ``clk_fab``
     - ``clk_fab``, north
     - 10.0
     - pass-through only

The chip divides ``clk_axi`` by two from the core clock, with rising edges
aligned, so the two are timed as related clocks and the paths between them
have one core period, apart from those to the ready ports, given below.
``clk_axi`` must reach its port within 0.2 ns of ``clk_core``. Inside the
block the crossing paths carry that skew as extra uncertainty, early and
late, for setup and hold, because a port-level timing model of the block
does not show them to the chip.

``clk_fab`` is asynchronous to both. Nothing crosses into or out of it but
the reset synchronizer and its own scan chain.

Setup uncertainty is 3% of each period and hold uncertainty 50 ps, with 5%
derates early and late on cells and nets.

Crossing between the core and the AXI4-Lite slave
-------------------------------------------------

The slave registers a transfer and raises a request flag. The core samples
the flag at every edge and, when it is set, captures flag, address, data and
strobes in the same cycle. It performs the access and raises ``done`` with
the response at the third edge after the capture. The slave samples ``done``
and the response on its own edges, drops the request, and the core drops
``done`` when it sees the request low.

The request flag and the response registers are reset synchronously from
their own domain's synchronized reset, so a reset of one domain changes
them only at that domain's clock edges, which the other domain samples on a
timed path. The address and data registers of the slave have no reset, so an
AXI reset alone can neither clear part of an address under a core edge nor
start a transfer. A core reset clears ``link_up`` at the first core edge
after it, which makes the slave end an owed transfer with SLVERR and hold
off new ones until the core is back.

Each ready port is the slave's offer ANDed with ``link_ready``, a core
register that takes the level of the synchronized core reset at the core
edges that ``clk_axi`` shares, which the core finds by sampling
``axi_toggle``, a ``clk_axi`` register that toggles at every edge. While
the AXI4-Lite reset holds ``axi_toggle``, ``link_ready`` follows every core
edge, and the offers are 0. An offer made at the edge at which a core
reset clears ``link_up`` therefore never reaches a ready that the master
sees, and one made before the reset is still taken. In ``func`` and
``mbist`` the constraints give the paths from ``clk_core`` to the three
ready ports two core periods. The testbench backs this by checking, in
every run, that each AXI4-Lite output changes only at a ``clk_axi`` rising
edge.

Resets
------

Each domain has an active-low reset port, asserted asynchronously and
released through a two-flop synchronizer on its own clock. In scan mode
(``test_mode`` high) the synchronizers are bypassed, so that scan can
control every reset. What each reset does at the ports is given in
:doc:`specification` and :doc:`interface`.

Clock tree
----------

``clk_core`` enters north at the middle, between the two middle supply
taps. Its trunk from the pin to the first buffer tier is routed at twice
the layer's minimum width by a non-default rule, because the lifetime
current of the trunk is not checked wire by wire. The macros are clocked
from a shallower branch, 0.75 to 1.0 ns ahead of the flops at the slow
corner. Their register-driven inputs (A_DIN, A_BM) need about 1.0 ns of hold
at the slow corner against 0.35 ns of flop clock-to-output, and the early
clock also widens the read window of the 512x64 macros (6.42 ns
clock-to-output). The one-cycle path from the worst-sample selection to a
table's address pins then has about 7.4 ns, less the address setup.

``clk_fab`` also enters north at the middle and is balanced between the two
pass-through stages at the west and east macro columns. ``clk_axi`` enters
east next to the AXI4-Lite pins.

The tree builder builds the trees of all three clocks with at most eight
loads a net, the fanout limit of the cell library. The clock pins of the
SRAMs (``A_CLK`` and ``A_BIST_CLK``, which share one net) are taken off
``clk_core`` before the tree is built and put on a branch of their own
afterwards. For each macro column, and for the gradient-bank pair, the
branch has these buffers in series:

.. list-table::
   :header-rows: 1

   * - buffer
     - cell
     - place
     - drives
   * - root
     - ``sg13g2_buf_4``
     - beside the ``clk_core`` pin, on the trunk
     - the launch buffer
   * - launch
     - ``sg13g2_buf_16``
     - beside the root
     - the column run
   * - driver
     - ``sg13g2_buf_16``
     - in the middle channel of the column
     - the buffers of all channels in the column
   * - channel buffer
     - ``sg13g2_buf_8``
     - in the middle of each channel, at the clock pins
     - the four clock pins of the facing pair

The run to the gradient banks is about 1,000 um shorter than those to the
far channels of the columns, so that branch has a second ``sg13g2_buf_4``
between its root and its launch buffer. A branch is given this buffer when
its run from the pin to its middle channel is under three quarters of the
longest.

The trunk (the net from the ``clk_core`` pin to the first buffer tier,
which holds the root of the register tree and the three roots of the SRAM
branch) and the three column runs from the launch buffers have the
non-default rule ``clock_trunk``: twice the minimum width and twice the
minimum spacing on every layer. The tree builder gives its own rule to the upper levels of the
register tree. The router narrows a wire of the rule to the minimum width
where it enters a pin, so the routed repair ends by writing those segments
of the trunk again on the rule, after measuring each one against the other
nets' shapes on its layer; where the rule's end extension would come within
the layer's spacing of another net, the segment keeps the router's end
extension and is widened at its sides only. Room for them is kept at both ends: the
``clk_core`` pin is 1.2 um wide and 4 um long on Metal4, centred where the
router lays a wire of the rule, with no Metal5 within 3 um of it, and the
four first-tier buffers have two free sites on each side. The constraints are read again once the tree is built, so
that the port budgets count from the built tree, and only then is timing
repaired.

On the routed block, with the parasitics that sign-off extracts, the
latencies of ``clk_core`` are (ns):

.. list-table::
   :header-rows: 1

   * - corner
     - flops (min, mean, max)
     - SRAMs
     - lead of the SRAMs over the flop mean
     - worst hold slack on an SRAM input
   * - slow
     - 2.231, 2.327, 2.440
     - 1.186 to 1.311
     - 1.016 to 1.141
     - 0.502 (``A_DIN``)
   * - fast
     - 0.907, 0.952, 1.009
     - 0.563 to 0.675
     - 0.277 to 0.388
     - 0.070 (``A_DIN``)

The lead at the slow corner ends up to 0.14 ns past the 1.0 ns that the
plan allows, because the register tree of this layout is 0.3 ns later than
that of an earlier one with the same branch, whose lead was 0.77 to
0.87 ns. No SRAM input needs a hold cell at either corner.

In release 2.0 (sign-off's slow-corner timing of the clean build of
9973671) the flops see the edge at 1.956, 2.058 and 2.208 ns (minimum,
mean, maximum) and the SRAMs at 0.777 to 0.884 ns, a lead of 1.174 to
1.281 ns, 0.28 ns past the plan's 1.0 ns. Sign-off's setup and hold checks
at every SRAM pin pass with it; the fast corner was not tabulated.

Clock gating
------------

Every clock gate is an ``sg13g2_slgcp_1`` behind ``pse_clock_gate``, with
its test enable on ``test_se``. Each pipeline section is gated by the valid
bit of the stage that loads it, register groups by their write enables, and
the pin-side data registers of each macro by the read strobe of the cycle
before, functional or BIST. Valid bits run on the free clock.
