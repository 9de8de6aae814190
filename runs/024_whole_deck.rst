The kit's whole DRC deck
========================

The whole sign-off runs the kit's main DRC rules and leaves out the extra
ones (``[decks] extra_rules = false``), as a release of over 10,000 cells
may. ``make drc-deck`` runs the drc check alone from
``signoff/tarnow_pse_deck.toml``, which differs from the sign-off
configuration only in its ``[decks]`` section: main, extra and density
rules. ``scripts/deck_verdict.py`` then passes the run when every rule
passes but those listed in ``signoff/chip_fill_rules``.

Release 1.0
-----------

The deck with the extra rules, without the density rules, ran on the routed
layout of release 1.0 (the clean build of ceca43f) in 54 minutes at ``-j
4``. One extra rule failed:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 3219 s
           fail rule/Slt.c.TM1: 10 of 'Max. TopMetal1 width without requiring a slit = 30.00' at (262.32, 974.40) in tarnow_pse, (322.32, 974.40) in tarnow_pse, (846.96, 974.40) in tarnow_pse and 7 more

The ten markers are the ten TopMetal1 supply trunks, each 40 um wide over
the full height of the die. The rule wants a slit in any TopMetal1 wider
than 30 um. Each trunk is now drawn as two 18 um straps with a 4 um slit
between them, over the same 40 um, and a 20 x 20 um patch of TopMetal1 lies
under each supply tap, because the router's check wants the tap covered
by metal of its net (``Port Not Drawn`` on all twenty taps without it). The
patch is 40 um wide but only 20 um deep, so the slit rule passes there.

Release 1.1
-----------

``make drc-deck`` ran on a clean clone of 4921500, whose routed DEF is byte
for byte that of release 1.1 (6618e47), in 73 minutes at ``-j 8`` beside
the clean ``make signoff`` of release 1.1. Every main and extra rule passed,
Slt.c.TM1 among them, and nine density rules failed, all of them listed in
``signoff/chip_fill_rules``:

.. code-block:: text

   FAIL  drc          3 of 12 items passed, 4401 s
           fail rule/M2.j: 1 of '5.17. M2.j: Min. global Metal2 density [%]: 35.00.' at (1461.60, 974.40) in tarnow_pse
           fail rule/M2Fil.h: 16 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' at ...
           fail rule/M3.j: 1 of '5.17. M3.j: Min. global Metal3 density [%]: 35.00.' at (1461.60, 974.40) in tarnow_pse
           fail rule/M3Fil.h: 8 of '5.18. M3Fil.h: ...
           fail rule/M4.j: 1 of '5.17. M4.j: Min. global Metal4 density [%]: 35.00.' at (1461.60, 974.40) in tarnow_pse
           fail rule/M4Fil.h: 7 of '5.18. M4Fil.h: ...
           fail rule/M5.j: 1 of '5.17. M5.j: Min. global Metal5 density [%]: 35.00.' at (1461.60, 974.40) in tarnow_pse
           fail rule/M5Fil.h: 22 of '5.18. M5Fil.h: ...
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1461.60, 974.40) in tarnow_pse
   drc-deck: 3 passed, 9 left to the chip's fill, 0 failed

The same result came from the layout of 7e85c3e in 57 minutes at ``-j 4``
before the clean builds.

After the tap patches
---------------------

The TopMetal1 patch at each tap now spans the whole trunk and 29 um in from
the die edge (:doc:`026_tap_patch`), which is under the 30 um of Slt.c.TM1
in one direction. ``make drc-deck`` ran on a clean clone of 5017ecc, whose
routed DEF is byte for byte that of release 1.1 (0ab18c3, sha256
065cc50bc611e239), in 67 minutes at ``-j 8``, beside the whole sign-off of
the same layout. Every main and extra rule passed, Slt.c.TM1 among them, and
the same nine density rules failed, M5Fil.h on 21 windows and the rest with
the counts above:

.. code-block:: text

   FAIL  drc          3 of 12 items passed, 3762 s
   chip fill: rule/M5Fil.h: 21 of '5.18. M5Fil.h: Min. Metal5 and Metal5:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' at ...
   drc-deck: 3 passed, 9 left to the chip's fill, 0 failed

Rules that need the chip
------------------------

The density rules of Metal2 to Metal5 and TopMetal2 fail on the block. They
hold a layer's density over the whole die (``Mn.j``, 35% at least;
``TM2.c``, 25%) and over every 800 x 800 um window (``MnFil.h``, 25%),
counting metal fill, which the chip adds over the whole die after the
blocks are placed. The block draws no fill and nothing on TopMetal2, which
is the chip's. Metal1, TopMetal1, Activ and GatPoly pass their density rules
without fill.

Not checked
-----------

Metal fill and the density rules with it, which belong to the chip. The
SRAM macros are black boxes to the deck.
