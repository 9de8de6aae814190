Cells that drive nothing
========================

The hand-off views of the layout of 0ae6725 showed seven cells whose output
drives nothing, ``_134579_`` and six repair buffers (:doc:`020_handoff_views`).
The layout of 0ae6725 was built again at 4 threads and came out as before
(145,868 placed cells, 1,025 hold cells), with the same seven cells in its
routed DEF. The routed DEF of release 1.0 has none. A build of 7638c16 at
4 threads gave that DEF byte for byte (sha256 e64c049a705c8d9f), and the new
check passes on it.

.. code-block:: text

   FAIL: _134579_ (sg13g2_inv_1): Y alone on net _016414_, drives nothing
   FAIL: rebuffer19131 (sg13g2_inv_1): Y alone on net net19130, drives nothing
   FAIL: rebuffer19142 (sg13g2_inv_1): Y alone on net net19141, drives nothing
   FAIL: rebuffer19174 (sg13g2_inv_1): Y alone on net net19173, drives nothing
   FAIL: rebuffer19244 (sg13g2_inv_1): Y alone on net net19243, drives nothing
   FAIL: rebuffer27721 (sg13g2_buf_1): X alone on net net27720, drives nothing
   FAIL: rebuffer36475 (sg13g2_inv_1): Y alone on net net36474, drives nothing
   7 cells with an open output, 7 of them driving nothing

Cause
-----

Every stage database of both builds was read for cells with a signal output
on no net or alone on its net. The synthesized netlist has none. Its 416
flops that use only ``Q_N`` leave ``Q`` open, and the scan swap ties that
``Q`` to ``SCD``.

.. list-table::
   :header-rows: 1

   * - database
     - 0ae6725
     - 7638c16
   * - ``1_synth``, ``2_floorplan``
     - 0
     - 0
   * - ``3_3_place_gp`` to ``3_5_place_dp``
     - 23
     - 22
   * - ``4_1_cts``
     - 7
     - 0
   * - ``5_1_grt``, ``5_2_route``, ``6_final``
     - 7
     - 0

Until the chains are stitched, each scan flop feeds its own ``Q`` back into
``SCD``. The timing-driven global placement buffers that pin like any other
load. On 0ae6725 it put ``rebuffer36494`` on ``u_table0_1.q[36]`` for the
logic loads and left ``_134579_`` with the flop's own ``SCD`` as its only
load. A second run of the placement step, with the stitch sourced between
two reads of the database, found no such cell before the stitch and 23 after
it:

.. code-block:: text

   before: _134579_ Y=_016414_(1): u_table0_1.q\[36\]$_DFF_P_/SCD
   after:  _134579_ Y=_016414_(0):

The stitch moves every ``SCD`` onto its chain and leaves the repeaters that
served only that pin driving nothing. The repair after the clock tree took 16
of the 23 on 0ae6725 up again as drivers or removed them, and all 22 on
7638c16, so release 1.0 was clean by chance. No later step touched the
seven.

Fix
---

No setting of the placement's repair is sound here. Keeping none of its
repairs (``-keep_resize_below_overflow 0``) would give up all of its
buffering to save 23 cells. ``flow/unloaded_cells.tcl`` now ends the clock
tree stage. It takes out every cell whose signal outputs drive nothing,
then whatever fed only those, and legalizes again when it took any.
Registers, macros, cells named ``spare_*``, fill, decap, tap and antenna
cells always stay.

The stage was first put right after the stitch, before the resizer step. It
took out the 22 cells on 7638c16, but the whole layout changed after it, and
the flow's final setup slack fell by 4 ps with 1.1% more cell area. After the
tree stage's repair, which took these cells up again, the stage takes out
nothing on 7638c16 and the layout stays byte for byte that of release 1.0.
On 0ae6725 it took out the seven and moved no cell.

``make check-unloaded`` reads the routed DEF with the kit's LEF pin
directions and fails on any cell with an output on no net or alone on its
net. An open ``Q_N`` passes where ``Q`` drives. It is one of the own checks
of ``make checks``, and ``make checks-cases`` shows it failing on a
hand-written case with five such cells.

Slack is from the flow's final report, at 4 threads. The last column is the
stage right after the stitch, which was not kept.

.. list-table::
   :header-rows: 1

   * - figure
     - 0ae6725
     - 0ae6725, stage
     - 7638c16
     - 7638c16, stage
     - after the stitch
   * - cells driving nothing, routed DEF
     - 7
     - 0
     - 0
     - 0
     - 0
   * - setup worst slack (ns)
     - +0.153
     - +0.161
     - +0.109
     - +0.109
     - +0.105
   * - hold worst slack (ns)
     - +0.051
     - +0.052
     - +0.051
     - +0.051
     - +0.053
   * - setup and hold violations
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
   * - slew violations
     - 0
     - 0
     - 3
     - 3
     - 0
   * - placed standard cells
     - 145,868
     - 145,291
     - 144,216
     - 144,216
     - 144,844
   * - standard-cell area (mm2)
     - 1.915
     - 1.911
     - 1.877
     - 1.877
     - 1.898

With the spare cells
--------------------

On the layout with the spare groups (7e85c3e) the tree stage's
repair left seven such cells again, and the stage took them out:

.. code-block:: text

   unloaded cells: 7 removed
     _124892_                                 sg13g2_inv_1
     _128626_                                 sg13g2_inv_1
     rebuffer10270                            sg13g2_inv_1
     rebuffer19266                            sg13g2_inv_1
     rebuffer19318                            sg13g2_inv_1
     rebuffer19339                            sg13g2_inv_1
     rebuffer34893                            sg13g2_buf_1

``make check-unloaded`` then passed on the routed DEF ("0 cells with an
open output").

Not checked
-----------

No sign-off run was made. On 7638c16 the layout is unchanged, so the whole
sign-off of release 1.0 stands. The layout of 0ae6725 with the stage was
timed only by the flow. The global-route and routed repairs left no such
cell in either build, but nothing takes one out after the clock tree stage,
so ``make signoff`` would fail on it through ``check-unloaded``.
