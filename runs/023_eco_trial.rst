Metal-only ECO trial on the spare cells
======================================

A functional fix after the release must leave every mask below the metal
as it is, so it can use only the 53 spare groups that placement leaves in
the layout. This trial shows such an edit on a copy of the routed database
of release 1.1 (the layout of 7e85c3e, run by ``make eco-trial`` at
6820b15), and shows that the frozen check of sign-off refuses
a layout in which one cell has moved. The release layout in
``build/flow/results`` and ``build/layout`` does not carry the edit. Its
files kept their times and ``build/layout/final.def`` still equals
``6_final.def`` of the flow.

The edit
--------

``flow/eco_trial.tcl`` runs in the router's session on a copy of
``6_final.odb``. It takes ``spare_g20_flop0/D`` off the group's tie net
``spare_g20_low0`` and connects it, with the open output
``spare_g20_nand0/Y``, to a new net ``eco_scratch``. The spare cells and
the tie net are dont_touch, so the script lifts that flag for the edit and
sets it again afterwards. Between ``global_route -start_incremental`` and
``-end_incremental`` it removes the wire of every net whose pins changed,
and ``detailed_route`` then routes those nets. No cell is added, removed,
moved or resized, and the fill is not touched. The flow's checks after a
detailed route follow (the crossed-wire reroute, the trunk width and the
antenna check). The script writes the database and DEF, and the flow's
``do-gds`` streams the GDS in the variant's own folder.

With ``ECO_MOVE`` set, the same script also moves one cell by one site.
``spare_g40_buf0`` was chosen because a one-site filler lies beside it, so
the move overlaps only that filler's rails. ``make eco-trial`` builds both
variants in ``build/eco/pass`` and ``build/eco/moved``, runs the frozen
check on each, and fails unless the first passes and the second fails on
exactly one moved cell.

Results
-------

Router session of the pass variant:

.. code-block:: text

   eco: spare_g20_flop0/D moved from spare_g20_low0 to eco_scratch, driven by spare_g20_nand0/Y
   eco: wires of 1 nets removed: spare_g20_low0
   build/eco/pass: 0, router violations, edit and stream in 31 s
   [INFO DRT-0199]   Number of violations = 0.
   [INFO LPN-0001] detailed_route: wall 3.43 s, cpu 12.05 s, peak 1366 MB
   reroute: 0 nets with four wire ends and a via at one point
   trunk width: 0 tapered segments of clk_core put on rule clock_trunk
   [INFO ANT-0002] Found 0 net violations.

Frozen check, ``signoff run signoff/tarnow_pse_eco.toml -D build=build/eco/pass
--only frozen --out build/signoff/eco-pass``, then the same with
``build/eco/moved`` and ``--out build/signoff/eco-moved``:

.. code-block:: text

   PASS  frozen       1 of 1 items passed, 188 s
   FAIL  frozen       0 of 1 items passed, 182 s
           fail base_layers: 2 changes: spare_g40_buf0 (sg13g2_buf_4 gone from 1661.76 1459.08 MX), spare_g40_buf0 (sg13g2_buf_4 new at 1662.24 1459.08 MX)

.. list-table::
   :header-rows: 1

   * - figure
     - release
     - pass variant
     - moved variant
   * - router violations after the edit
     - 0
     - 0
     - 0
   * - cells added, removed, resized
     -
     - 0, 0, 0
     - 0, 0, 0
   * - cells moved
     -
     - 0
     - 1
   * - nets rerouted
     -
     - 2
     - 3
   * - frozen check
     -
     - pass
     - fail
   * - edit and GDS stream
     -
     - 31 s
     - 32 s

The incremental detailed route took 3.4 s, the edit and GDS stream 31 and
32 s, and each frozen run about 185 s, on 4 threads. With
``ECO_MOVED_CELL`` left empty, both variants passed the frozen check and
``make eco-trial`` failed, as it must.

The frozen check does not say which layers changed. A comparison of the
nets of the two DEFs found exactly the two nets that it counts.
``eco_scratch`` gained Metal2 and Metal3 wire, two Via1 and two Via2, and
``spare_g20_low0`` was routed again on Metal2 and Metal3 with one Via1 fewer
(the one at the flop's D). The edit therefore changes Via1, Metal2, Via2 and
Metal3, and Metal1 only where a Via1's enclosure meets a pin. Metal4 and the
layers above are unchanged. The moved variant also routes
``spare_g40_low5`` again on the same layers.

On the layout with the full-width tap patches
---------------------------------------------

``make eco-trial`` ran again on a clean clone of 5017ecc, whose routed
database is that of release 1.1 (0ab18c3), in 8 minutes. The pass variant
routed with no violation and passed the frozen check, and the moved variant
failed it on the moved cell alone:

.. code-block:: text

   build/eco/pass: 0, router violations, edit and stream in 30 s
   build/eco/moved: 1, router violations, edit and stream in 30 s
   PASS  frozen       1 of 1 items passed, 181 s
   FAIL  frozen       0 of 1 items passed, 225 s
           fail base_layers: 2 changes: spare_g40_buf0 (sg13g2_buf_4 gone from 1661.76 1459.08 MX), spare_g40_buf0 (sg13g2_buf_4 new at 1662.24 1459.08 MX)

The moved variant now leaves one router violation, which the first run did
not. It was not located. That variant only has to fail the frozen check,
and the pass variant, which stands for a fix, has none.

Not checked
-----------

- The timing of ``eco_scratch`` and of the flop. The edit has no function
  either, because the gate's inputs and the flop's RESET_B stay on tie-low
  nets.
- DRC and LVS of the edited GDS. The router's own check is the only DRC.
  The moved variant's overlap with the filler was not put through a
  placement check.
- The whole sign-off of the edited layout. ``check-spares`` fails on it, as
  it must on any layout that uses a spare (``FAIL spare_g20_nand0/Y: output
  on net eco_scratch``), so an ECO's own checks need a way to exempt the
  groups that it uses.
- The trial ran on the build in which release 1.1 was laid out, not on the
  clean build of its sign-off.
