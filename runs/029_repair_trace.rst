Trace of the tree-stage repair between the two cuts of release 1.1
====================================================================

The first cut of release 1.1 (6618e47) and the cut with the full-width
supply tap patches (5017ecc) differ in the layout inputs by the TopMetal1
patch at each of the twenty taps alone. The patch of 6618e47 is 20 um wide
and 20 um deep, that of 5017ecc 40 um wide and 29 um deep. The clock-tree
stage of 5017ecc nevertheless built another tree and repaired another way,
and sign-off's setup slack fell from +0.496 to +0.394 ns (run record
"Supply tap patches over the whole trunk").

Both commits were built again with ``make gds`` at the Makefile's 8
threads, each in a clean clone of its own and one after the other. The
routed DEFs were byte for byte the released ones (sha256 febbc380255ac4c5
for 6618e47 and 065cc50bc611e239 for 5017ecc), so the figures below are
those of the two releases.

Where the builds part
---------------------

The placement of every cell was read from the database of each stage and
compared by instance. Global placement, the scan stitch and the resizing
after it give the same location and orientation to every instance in both
builds (146,155 instances after global placement, 141,991 after resizing).
The first figure that differs is the wire length after the improvement pass
of detailed placement. Legalization is still the same in both:

.. code-block:: text

   6618e47
   legalized HPWL        8250168.1 u
   Original HPWL          8237339.5 u ( 5064816.2,  3172523.4)
   Final HPWL             8076304.4 u ( 4943242.9,  3133061.5)
   [INFO DPL-0020] Mirrored 7861 instances

   5017ecc
   legalized HPWL        8250168.1 u
   Original HPWL          8237339.5 u ( 5064816.2,  3172523.4)
   Final HPWL             8078816.7 u ( 4944750.8,  3134065.9)
   [INFO DPL-0020] Mirrored 7834 instances

After detailed placement 89,987 of the 141,991 instances stand elsewhere or
in another orientation. The run record "Supply tap patches over the whole
trunk" states that the placement came out the same, cell for cell. That is
true of global placement only.

Cause
-----

The improvement pass of detailed placement moves cells for wire length,
timing and room for routes. Its estimate of the room for routes counts
every routing layer, and TopMetal1 is one, since signal nets are routed up
to it (211 mm of signal wire on TopMetal1 in 5017ecc). The patches block
TopMetal1 over the taps, so the two builds give the pass a different
estimate, and from the first move on it follows another path through the
same starting placement. Three trials on copies of the resized databases,
each running the flow's detailed placement step again, show this:

- With the routing-room aim of the pass turned off, both builds give
  ``Final HPWL 7996254.9 u``, and the two layouts stay the same through
  the tree, both repairs, global and detailed routing. The routed DEFs
  differ only in the tap patches and in the names of six buffers.
- The patches of 5017ecc redrawn as those of 6618e47 (20 x 20 um) just
  before the pass give 6618e47's result exactly (``Final HPWL 8076304.4
  u``, 7861 mirrored). Patches 40 um wide and 20 um deep give the same.
- A clean build of 5017ecc with the patch 28 um deep in place of 29 gives
  5017ecc's routed layout exactly, every cell and signal wire the same.

The estimate therefore sees a patch through a coarse grid, so a depth
of 20 um against 28 or 29 um changes it, while a change in width or a
1 um change in depth does not. No other stage, up to and including
detailed routing, reads TopMetal1 in a way that alters its result.

From the parted placement on, every later stage starts from another
design. The tree, the repair after it and the repair after global routing
took another course in 5017ecc (``4_1_cts.log`` of each build):

.. code-block:: text

   6618e47
   [INFO CTS-0018]     Created 1782 clock buffers.
   [INFO RSZ-0094] Found 395 endpoints with setup violations.
   [INFO RSZ-0059] Removed 4613 buffers.
   [INFO RSZ-0040] Inserted 2936 buffers.
   [INFO RSZ-0046] Found 251 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 348 hold buffers.

   5017ecc
   [INFO CTS-0018]     Created 1886 clock buffers.
   [INFO RSZ-0094] Found 382 endpoints with setup violations.
   [INFO RSZ-0059] Removed 4713 buffers.
   [INFO RSZ-0040] Inserted 2859 buffers.
   [INFO RSZ-0046] Found 224 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 327 hold buffers.

The repair after the tree rebuilt 1,679 logic cones in 6618e47 and 3,088 in
5017ecc, which end as the ``remap`` cells of the routed layout (2,933
against 6,706). Over the whole flow the routed layout of 5017ecc holds 107
more clock-tree buffers (1,969 against 1,862) and 405 fewer hold buffers.
The run record "Supply tap patches over the whole trunk" gave 200 more
clock buffers, which counted the leaf buffers by a name pattern.

The worst sign-off path of 5017ecc runs from ``u_regs.table_word_q[0][21]``
to ``A_DIN[21]`` of ``g_copy2.u_table2_1``. The same path, timed by the
flow's final extraction at the slow corner, has +1.665 ns in 6618e47 and
+0.176 ns in 5017ecc. In 5017ecc the first inverter behind the register
(``rebuffer18972``) was left as ``sg13g2_inv_1`` after the repair, where
6618e47 has ``sg13g2_inv_2``:

.. code-block:: text

   5017ecc
        2    0.165    1.039    1.151    3.335 ^ u_regs.table_word_q[0][21]$_DFF_P_/Q (sg13g2_sdfrbp_1)
        1    0.192    1.122    1.573    4.908 v rebuffer18972/Y (sg13g2_inv_1)
        1    0.082    0.721    1.209    6.117 ^ rebuffer18975/Y (sg13g2_inv_1)
                                         0.176   slack (MET)
   6618e47
        2    0.178    1.126    1.169    3.421 ^ u_regs.table_word_q[0][21]$_DFF_P_/Q (sg13g2_sdfrbp_1)
        1    0.193    0.764    1.187    4.608 v rebuffer18972/Y (sg13g2_inv_2)
        1    0.088    0.431    0.773    5.381 ^ rebuffer18975/Y (sg13g2_inv_2)
                                         1.665   slack (MET)

The repair leaves a path once it has the flow's setup margin of 0.1 ns and
sizes down cells on paths that meet, so this path was left at +0.176 ns in
the flow, which sign-off reads as +0.394 ns. The worst path of the flow's
own report is another one in both builds (+0.108 and +0.131 ns, from a
pin-side data register of table copy 1 into a fit pass). The path that
binds at sign-off is not the one that the flow closes last.

Spread of the result
--------------------

Four more layouts were made from the same resized databases, with the
flow's steps from detailed placement to the final report, to measure how
far such a change moves the result. Two draw the improvement pass again
with another random seed (2 and 3 in place of the default 1). One turns
off its routing-room aim, which gives the same layout from both commits.
One draws the full-width patches just after detailed placement of 6618e47,
so that its placement and wires stay and only the grid changes. That
layout has every cell and signal wire of 6618e47 and every supply shape of
5017ecc. Setup and hold are those of the flow's final report (``worst
slack``, all clocks) and of sign-off's ``slack`` check. The sign-off
figures of the two commits are those recorded for the same routed DEFs,
and those of the trials come from ``signoff run signoff/tarnow_pse.toml
--only slack`` on each routed layout.

.. list-table::
   :header-rows: 1

   * - layout
     - HPWL after detailed placement (um)
     - tree buffers
     - hold buffers at the tree stage
     - ``remap`` cells, routed
     - hold cells, routed
     - standard cells
     - area (mm2)
     - setup, flow (ns)
     - hold, flow (ns)
     - setup, sign-off (ns)
     - hold, sign-off, fast (ns)
   * - 6618e47
     - 8,076,304
     - 1,862
     - 348
     - 2,933
     - 1,457
     - 144,671
     - 1.922
     - +0.108
     - +0.067
     - +0.496
     - +0.068
   * - 5017ecc
     - 8,078,817
     - 1,969
     - 327
     - 6,706
     - 1,052
     - 146,879
     - 1.928
     - +0.131
     - +0.051
     - +0.394
     - +0.068
   * - 5017ecc, seed 2
     - 8,074,797
     - 2,022
     - 435
     - 6,660
     - 1,684
     - 147,817
     - 1.939
     - +0.211
     - +0.063
     - +0.458
     - +0.055
   * - 5017ecc, seed 3
     - 8,076,435
     - 1,851
     - 814
     - 7,952
     - 2,935
     - 147,374
     - 1.947
     - +0.115
     - +0.051
     - +0.456
     - +0.022
   * - either commit, no routing-room aim (sign-off on 5017ecc's)
     - 7,996,255
     - 1,869
     - 329
     - 2,745
     - 1,332
     - 144,404
     - 1.922
     - +0.090
     - +0.052
     - +0.454
     - +0.053
   * - 6618e47 placed, 5017ecc patches drawn after placement
     - 8,076,304
     - 1,862
     - 348
     - 2,933
     - 1,457
     - 144,671
     - 1.922
     - +0.108
     - +0.067
     - +0.496
     - +0.068

Every layout routed with no router violation but seed 3, which ended with
one. In every sign-off run the worst setup path runs from a register of
the register file to a data input of ``g_copy2.u_table2_1`` or
``g_copy2.u_table2_0``. It starts at a bit of ``u_regs.table_word_q[0]``
in five layouts and at ``u_regs.cfg_tab_select`` in that of seed 3.

Result
------

The tree-stage repair of 5017ecc did not react to TopMetal1. It started
from another placement, because the improvement pass of detailed placement
counts TopMetal1 as room for routes and the patches took some of it. That
is a legitimate input of the pass, since signals are routed on TopMetal1,
and the pass turns a change of its input into a new draw of the whole
layout. The fall of setup slack from +0.496 to +0.394 ns is the spread
between two draws and not a cost of the patches. The layout with the
patches drawn after placement shows it, because it has the supply grid of
5017ecc and the +0.496 ns of 6618e47. Its routed DEF is that of 6618e47
with the tap patches of 5017ecc, the layout of the first trial of the patch
in run record "Supply tap patches over the whole trunk", where sign-off's
``ir`` check read 65.2% on the Metal5 strap.

Across the five distinct layouts above the repair's ``remap`` cells vary
by a factor of 2.9 and its hold cells by 2.8, the standard-cell area by
1.3%, and sign-off setup slack from +0.394 to +0.496 ns. The fast-corner
hold slack moves from +0.022 to +0.068 ns, the low end on the sample
inputs (``smp_data[6]``), so a single draw can also miss release 1.1's
hold figure. The binding setup path is a register-file register into table
copy 2 in every draw. A setup target for release 2.0 that lies within
about 0.1 ns of one build's slack therefore cannot be judged from that
build alone. No flow file was changed.

Not checked
-----------

Only sign-off's ``slack`` check ran on the new layouts, with ``-j 4``, so
their power, grid current and DRC are unknown. The layout with the patches
drawn after placement keeps 6618e47's cells, so its grid currents differ
from those of 5017ecc's own sign-off, and ``check-em`` did not run on it.
The trials reused the floorplan and resized placement of each clean build
and ran the flow's later steps in a folder of their own. They were not
clean builds of a commit. A one-cell change of the netlist was not tried.
