Integration notes
=================

The chip places two copies of ``tarnow_pse`` side by side, one for each half
of the sensor. Both copies are the same hardened block, with the same
views, constraints and test procedures. The ports and registers are
specified in :doc:`interface`.

Hand-off views
--------------

``make views`` writes the hand-off views into ``build/views`` from the
routed database that sign-off judged (``VIEWS_RESULTS``, by default
``build/flow/results`` with the DEF and GDS of ``build/layout``).

.. list-table::
   :header-rows: 1

   * - view
     - corners and variants
   * - GDS
     - one
   * - LEF abstract
     - one
   * - Liberty timing model
     - slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V,
       -40 C)
   * - routed Verilog netlist
     - with supply pins, for LVS and power, and without, for simulation
       and timing
   * - SPEF
     - one for each extraction corner
   * - SDC
     - one for each mode: ``func``, ``shift`` and ``mbist``

The clocks, case analysis, port budgets and exceptions of each mode are
described in :doc:`constraints`.

The LEF abstract has the twenty TopMetal1 supply taps as its only supply
pins and obstructs Metal1 to TopMetal1. Each Liberty model is written in a
session with only its own corner. The Liberty models carry no clock
uncertainty and leave clock-to-output nominal, so the chip applies its own
uncertainty and derates.

``make views-check`` reads each view back. The abstract is compared with
the GDS, the netlists' cell counts with the DEF, the SPEF and SDC are read
in sta, and each Liberty's port arcs must agree within 20 ps with the
block timed on sign-off's parasitics. ``make views-compare``, part of
``views-check``, compares the abstract with release 1.2's
(``views/reference/tarnow_pse_1_2.lef``) in size, every signal pin with
its shapes and order, the twenty taps and the obstructions. ``make
views-cases`` shows each check failing on a view with one fault. The run
records "Hand-off views" and, for release 2.0, "Release 2.0" give the
figures and what is not checked.

Placement of the two copies
---------------------------

The die is 2923.2 x 1948.8 um. Both copies are placed in the same
orientation, the west copy's east edge facing the east copy's west edge.
Neither copy can be mirrored east to west, because the pass-through bus
runs west to east.

The 144-bit pass-through bus enters west and leaves east in the same bit
order, with ``pt_out[i]`` at the height of ``pt_in[i]``, so the wires between
the copies run straight. The west copy's AXI4-Lite pins on its east edge
then face the east copy, so the chip must keep a routing channel of at
least 80 um between the copies. The pins lie as follows, the same in
every release from 1.0 (ceca43f) to 2.0, which ``make views-compare`` holds
to release 1.2's abstract:

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - place (um)
     - layer
   * - ``pt_in[143:0]``, ``pt_out[143:0]``
     - west, east
     - y = 1320.06 to 1440.18, 0.84 apart, bit 0 lowest
     - Metal5
   * - ``s_axil_*``, ``clk_axi``, ``rst_axi_n``
     - east
     - y = 1028.16 to 1124.76
     - Metal5
   * - ``clk_core``, ``clk_fab``, ``rst_core_n``, ``rst_fab_n``
     - north
     - x = 1449.60 to 1473.60
     - Metal4
   * - ``smp_*``
     - north
     - x = 1207.20 to 1716.00
     - Metal4
   * - ``na_*``, ``ct_*``, ``test_mode``, ``test_se``, ``test_mbist_*``
     - south
     - x = 1262.40 to 1684.80
     - Metal4
   * - ``test_si``, ``test_so``
     - south
     - x = 813.12 to 2110.56
     - Metal4

The block routes every layer from Metal1 to TopMetal1, so the chip reaches
it over the top only on TopMetal2, with its supply grid.

Pass-through crossing
---------------------

The block's pass-through budgets are 4.0 ns in and 4.5 ns out on
``clk_fab``, counted from the mean clock arrival at the block's registers.
The wire from the west copy's ``pt_out`` to the east copy's ``pt_in``
therefore has

.. code-block:: text

   10.0 ns (period) - 4.5 ns (output) - 4.0 ns (input) - 0.3 ns (uncertainty) = 1.2 ns

at 100 MHz. The 1.2 ns assume that ``clk_fab`` reaches the registers of
both copies at the same time. Any skew of ``clk_fab`` between the copies'
ports must come out of it, and the chip times this wire itself, since it
lies outside both blocks.

Clocks
------

``clk_core`` runs at 127.5 MHz (7.843 ns). ``clk_axi`` must be ``clk_core``
divided by two in the chip, with rising edges aligned, and must arrive at
its port within 0.2 ns of ``clk_core`` at its port, early or late. The
paths between the two domains inside the block are signed off with that
skew, and the block's Liberty model does not show them, so the chip must
hold the skew as a constraint of its own clock tree at each copy.

``clk_fab`` (100 MHz) is asynchronous to both and needs no relation to
them. Nothing but the pass-through stages, the reset synchronizer and
their scan chain runs on it.

Supply
------

The block has one VDD and one VSS net, and its only supply pins are
TopMetal1 taps of 20 x 20 um, five per rail on the north edge and five on
the south edge, centred 10 um inside the die edge. With the die width W,
VDD taps are centred at x = (2k+1) W/10 - 30 um and VSS taps at
x = (2k+1) W/10 + 30 um (k = 0 to 4):

.. list-table::
   :header-rows: 1

   * - rail
     - x of the tap centres (um)
   * - VDD
     - 262.32, 846.96, 1431.60, 2016.24, 2600.88
   * - VSS
     - 322.32, 906.96, 1491.60, 2076.24, 2660.88

The chip's TopMetal2 grid must land on all twenty taps of each copy. The
static IR drop is shared between the two levels as :doc:`power` gives it.
The chip's grid, from its bumps down to the taps, may drop at most 0.4% of
the supply at the peak workload's power. The whole sign-off of release
2.1's layout m5 (652924b) gave 230.0 mW for one copy at the peak workload
and the typical corner (release 2.0: 252.0 mW).

Metal fill
----------

The block draws no metal fill, and the chip must fill Metal2 to Metal5 and
TopMetal2 over its outline before tape-out. The density rules are those of
*SG13G2 Open Source Layout Rules* (Rev. 0.4), sections 5.17 "Metal(n=2-5)",
5.18 "Metal(n=1-5):filler" and 5.25 "TopMetal2", and the kit's DRC deck
checks them with the same figures. The last two columns give the markers
that the kit's whole deck left on the routed layouts of release 1.2 (the
same as release 1.1's) and of release 2.0 (run records "The kit's whole
DRC deck", "Line error flag in metal" and "Release 2.0").

.. list-table::
   :header-rows: 1

   * - rule
     - layer
     - area
     - density at least
     - markers, release 1.2
     - markers, release 2.0
   * - M2.j, M3.j, M4.j, M5.j
     - Metal2 to Metal5, each
     - whole die
     - 35%
     - 1 each
     - 1 each
   * - M2Fil.h
     - Metal2 and its fill
     - every 800 x 800 um window
     - 25%
     - 16 windows
     - 16 windows
   * - M3Fil.h
     - Metal3 and its fill
     - every 800 x 800 um window
     - 25%
     - 8 windows
     - 7 windows
   * - M4Fil.h
     - Metal4 and its fill
     - every 800 x 800 um window
     - 25%
     - 7 windows
     - 5 windows
   * - M5Fil.h
     - Metal5 and its fill
     - every 800 x 800 um window
     - 25%
     - 21 windows
     - 22 windows
   * - TM2.c
     - TopMetal2
     - whole die
     - 25%
     - 1
     - 1

The deck steps its windows by 400 um. In the block's own run the outline
stood for the die, and at the chip the windows fall on the chip's grid, so
the counts show where the block is sparse rather than what the chip's deck
will find. The same sections also cap the density at 60% over the die and
75% in any window on Metal2 to Metal5, and at 70% on TopMetal2. Metal1,
TopMetal1, Activ and GatPoly meet their density rules without fill.

The fill is drawn over the block's GDS from the hand-off views, merged into
the chip's layout, and not over the LEF abstract. The abstract obstructs
Metal1, Metal2, Metal3, Metal4, Metal5 and TopMetal1, each with one
rectangle over the whole outline, and a fill tool that reads it finds no
free space on those layers. It obstructs no via layer and nothing on
TopMetal2, where the block draws nothing and the chip's grid runs. The GDS
holds the routed metal and the layouts of the cells and of the 22 SRAM
macros. Neither the block nor the macros carry fill or a fill exclusion
layer.

The block was timed and extracted without fill. Its sign-off, its SPEF and
its Liberty models hold none of the coupling capacitance that the chip's
fill adds to its nets. Fill slows the data paths, which takes setup margin,
and it shifts clock arrival between branches of the block's clock tree,
which can take setup or hold margin. No extraction with fill was run, and
the size of this effect is not known.

What the chip has for it is the slack of the whole sign-off of release
2.1's layout m5 with ``--record`` (652924b, run record "Release 2.1
repairs"; release 2.1 is cut at that commit), with 5% OCV and the block's clock
uncertainty. Release 2.0's figures (clean clone of
9973671) are given beside it.

.. list-table::
   :header-rows: 1

   * - check
     - modes
     - corner
     - worst slack, 652924b (ns)
     - release 2.0 (ns)
   * - setup
     - ``func``, ``mbist``
     - slow
     - +0.680
     - +0.736
   * - setup
     - ``shift``
     - slow
     - +4.72
     - +4.42
   * - hold
     - every mode
     - fast
     - +0.079
     - +0.072
   * - hold
     - every mode
     - typical
     - +0.142
     - +0.149
   * - hold
     - every mode
     - slow
     - +0.226
     - +0.261

The setup margin in ``func`` is 8.7% of the 7.843 ns period (9.4% in
release 2.0). The chip must:

#. Fill Metal2 to Metal5 and TopMetal2 over the block's GDS to the
   densities above, with the kit's fill generator or a generator of its
   own.
#. Keep the fill out of any keep-out that these notes give. They give none
   inside the block's outline.
#. Where the fill over the block is denser than the rules' minimums,
   extract the block with the fill in place at the chip level and time it
   again in every mode at the slow and fast corners. Fill at the minimums
   is covered only by the margins above, which were not measured against
   fill.

Resets
------

Each domain has its own active-low reset, ``rst_core_n``, ``rst_axi_n`` and
``rst_fab_n``, asserted asynchronously and released through a two-flop
synchronizer on its own clock. The chip can drive them in any order and
from any source, as long as the clocks run while a reset is released.
What a reset of one domain alone does is given in :doc:`specification`,
and the first cycle at which each port takes a transfer afterwards in
:doc:`interface`.

After power-up, with all three resets released and the clocks running:

#. Wait until the AXI4-Lite port answers (STATUS reads 0x1).
#. Write the levels, thresholds, nz floor and light vectors.
#. Write the three table copies through any one table window (eight words
   a row, 256 rows).
#. Set RUN and start the sample stream.

Tables and banks keep their contents through any reset. Configuration
registers keep theirs through an AXI4-Lite or fabric reset, and return to
their reset values with the core reset, after which step 2 and step 4 are
repeated.

Memory BIST
-----------

BIST runs in the ``mbist`` mode with the functional clocks, ``test_mode``
and ``test_se`` low:

#. Raise ``test_mbist_en``. It is synchronized into ``clk_core``, and the
   controller stops the engine (RUN clears, an open line is dropped) before
   it switches the macros to their BIST ports.
#. Wait for ``test_mbist_done``. It rises 5,127 ``clk_core`` edges after
   the synchronized enable is first seen (about 40.2 us), as the RTL has
   it. The testbench's ``mbist`` run checks only that it rises between
   4,000 and 8,000 edges after T0.
#. Read ``test_mbist_fail``, which is the OR of the per-macro fail map.
   The fail map itself can be read over AXI4-Lite (BIST_FAIL_MAP).
#. Drop ``test_mbist_en``. Done and fail fall, and the controller hands
   the macros back to the function.
#. Load the three table copies again before setting RUN, because the
   tables and the gradient banks hold march data.

Configuration is refused while BIST is active. The configuration
registers and the fail map keep their values, and the line count is
cleared at the end of BIST.

Scan
----

In the ``shift`` mode ``test_mode`` and ``test_se`` are high,
``test_mbist_en`` is low, and every clock port is driven at 25 MHz (40 ns).
The resets then reach the flops around their synchronizers, so the tester
must change a reset only while the clocks are stopped. Every flop of the
block is a scan flop, every clock gate is open while ``test_se`` is high,
and the SRAM macros are not on the chains.

The 16 chains run from ``test_si[i]`` to ``test_so[i]``, and no chain
inverts. Each scan end has 40% of its clock's period as its budget (16 ns
in shift). The lengths below were traced through the routed netlist of
release 2.1's layout m5 (652924b) by the scan check of ``make checks``:

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops each
   * - 0 to 12
     - ``clk_core``
     - 595
   * - 13
     - ``clk_core``
     - 596
   * - 14
     - ``clk_axi``
     - 93
   * - 15
     - ``clk_fab``
     - 290

The chains hold all 8,714 flops. The longest is 596 flops, so one load or
unload takes 596 shift cycles (23.8 us at 25 MHz). The chains are stitched
by location after placement, and the ``clk_core`` flops are split into 14
strips of equal count, so the lengths follow the flop count of each
netlist. The first stage of each synchronizer sits on its chain directly
before its second stage.

What the Liberty model does not show
------------------------------------

A Liberty view holds the block's arcs at its ports and nothing of its
inside. The chip must take the following from these notes and the SDC:

- The paths between ``clk_core`` and ``clk_axi`` inside the block. They are
  timed with one core period and signed off with 0.2 ns of skew on top of
  the clock uncertainty, which the chip must hold at the ports.
- The asynchronous relation of ``clk_fab``. The block's SDC sets no clock
  group, and the chip must declare ``clk_fab`` asynchronous to the other
  two.
- The exceptions. There is no multicycle path and no false path between
  registers inside the block. In ``func`` and ``mbist`` the paths from
  ``clk_core`` to ``s_axil_awready``, ``s_axil_wready`` and
  ``s_axil_arready`` have two core periods, because the core register that
  gates the readies changes them only at core edges that ``clk_axi``
  shares, and the chip must time the block's arcs from ``clk_core`` to
  those ports with the same multicycle path. The three resets are bounded
  by a maximum delay of 4.0 ns from the port, with hold and removal not
  checked. ``test_mode`` and ``test_se`` are static in each mode. In the
  functional mode ``test_mbist_en`` may rise at any time. It is
  synchronized into ``clk_core`` and, like the resets, bounded by 4.0 ns
  from its port with hold not checked.
- The modes. The ``shift`` and ``mbist`` modes differ from ``func`` only by
  case analysis on the test inputs and, in ``shift``, by the 40 ns clocks,
  under which the multicycle path of the ready ports has one period, and
  the 10 ns bound of the resets. The port budgets are the same in every
  mode, and the chip times scan shift and BIST at the ports from the SDC of
  those modes.
- The early clock of the SRAM macros. In release 2.0 their clock pins
  see the edge at 0.78 to 0.88 ns at the slow corner, 1.17 to 1.28 ns
  ahead of the flops' mean of 2.06 ns (sign-off's slow-corner timing of
  the clean build of 9973671). The block's own timing includes it, and the
  chip needs nothing for it.
- The rule that no SRAM access may fall in the cycle before or after a
  change of ``A_BIST_EN``. The BIST controller keeps it, and no arc shows
  it.
