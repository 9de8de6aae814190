Clock trunk at twice the minimum width
======================================

The clk_core trunk, the net from the port to the four first-tier buffers
(the tree's root buffer and the three SRAM column roots), is routed on the
``clock_trunk`` rule at 0.4 um on Metal2 to Metal5. On the layout of 0ae6725
the router drew 8 of its 26 segments at the minimum 0.2 um (``TAPER`` in the
DEF), where it entered a pin: 0.63 um of Metal5 and 1.25 um of Metal4 at the
port, where the wire jogged from the pin onto a wider track, and six Metal3
stubs of under 0.25 um at the buffers. A step that wrote those segments
again on the rule had passed ``check-trunk`` (d43a22a), but the widened Metal5
jog at the port broke M5.b and M5.e, and it was taken out.

Three attempts followed, each run through the whole flow and judged on the
routed layout with ``make check-trunk`` and the router's violation count:

1. Run A. The clk_core pin was made 0.8 um wide and 4 um long on Metal4,
   centred on a track, with a Metal5 obstruction 3 um round it, so that no
   jog could be drawn on Metal5. The Metal5 taper went, but the router still
   narrowed the wire where it entered the pin: it laid the wide wire at
   x = 1457.545, between two tracks and 15 nm past the pin's edge, and drew
   the last 0.83 um on Metal4 at 0.2 um.
2. Run B. The pin was made 1.2 um wide and centred between two tracks,
   where the router lays a wire of the rule, and the four first-tier buffers
   got two sites of placement padding on each side. The wide wire then lay
   wholly inside the pin, and the router still tapered the same 0.83 um:
   it narrows a rule wire near any pin, whatever the pin's width. The
   padding did not remove the stubs at the buffers either.
3. Run C. On top of run B, the routed repair hook ends with
   ``flow/trunk_width.tcl``, which writes each tapered segment of the trunk
   again on the rule. With no Metal5 at the port and the buffers padded, the
   wider stubs have room.

.. list-table::
   :header-rows: 1

   * - layout
     - segments
     - tapered at the port
     - tapered at the buffers
     - router violations
   * - 0ae6725
     - 26
     - Metal5 0.63 um, Metal4 1.25 um
     - 6 on Metal3
     - 0
   * - run A
     - 29
     - Metal4 0.83 um
     - 2 on Metal3, 2 on Metal2
     - 0
   * - run B
     - 32
     - Metal4 0.83 um
     - 3 on Metal3, 1 on Metal2
     - 0
   * - run C (251b147)
     - 32
     - none
     - none
     - 0

Run C's check:

.. code-block:: text

   PASS: clk_core on Metal5: 6 segments, 109.1 um, narrowest 0.4 um, 0.4 um needed (2 x 0.2)
   PASS: clk_core on Metal4: 19 segments, 462.4 um, narrowest 0.4 um, 0.4 um needed (2 x 0.2)
   PASS: clk_core on Metal3: 6 segments, 2.8 um, narrowest 0.4 um, 0.4 um needed (2 x 0.2)
   PASS: clk_core on Metal2: 1 segments, 0.8 um, narrowest 0.4 um, 0.4 um needed (2 x 0.2)

The widened wire was checked before the whole run in two ways. The router's
own rule check over the trunk's box and 5 um round it found no violation.
The kit's DRC deck (``run_drc.py``, main rules, no density) was run on a clip
of the GDS from x = 1430 to 1560 um and y = 1475 um to the die's north edge,
which holds the port and all four buffers; it found no marker more than
1 um inside the clip's cut edges, where cut shapes give false ones. The
whole sign-off of the same layout, with DRC and LVS, is in
:doc:`016_clean_build`.
