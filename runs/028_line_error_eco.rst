Line error flag in metal
========================

Release 1.2 adds STATUS[6] LINE_ERROR (interface chapter, register map)
to release 1.1 in metal alone. The change is a script on a copy of release
1.1's routed database, ``eco/line_error.tcl``, which ``make eco`` runs after
checking the base routed DEF against release 1.1's by its sha256
(065cc50bc611e239). The RTL and bench changes are patches in ``eco/`` that
make applies to copies, so release 1.1's RTL, scripts and database stay as
they were.

Spares and wires
----------------

The new logic is a flop and four gates:

- ``hold = NAND2(run_next, run_n)``, low only at the write that sets RUN
  from 0, since the run register's next state and its inverted output are
  both high then and at no other edge;
- ``stay_n = AOI21(flag, hold, short_line)``;
- ``flag_next = NAND2(stay_n, extra_beat_n)``, so an event sets the flag,
  even at the start's edge, and the start clears it otherwise;
- ``read = MUX2(read6, flag, status_select)`` in place of bit 6 of the read
  data of the other registers, which is 0 for STATUS.

Every input already existed as a net of release 1.1: the run register's D
and Q_N, the short-line term and the inverted extra-beat term of the
sample writer, the captured address's STATUS select and bit 6 of the other
registers' read data. Group 32 lies 51 um from the middle of these cells,
and holds every cell needed (two NAND2, an AOI21, the MUX2 and a flop on
the ``clk_core`` tree); the next group is 220 um away. The flop's reset
joins the reset net of the short-line counter, and it goes on scan chain 7
between ``short_lines[4]`` and ``short_lines[3]``, 20 um and 16 um from it,
taking that link's scan enable net. Every joined net stays at 7 loads or
fewer, under the kit's fanout limit of 8.

Nets that the change joins (``make eco-paths``, from the routed DEF), with
their length in release 1.1:

.. list-table::
   :header-rows: 1

   * - net
     - carries
     - length (um)
     - release 1.1 (um)
   * - ``line_error_hold``
     - NAND2 to AOI21
     - 18.4
     - new
   * - ``line_error_stay_n``
     - AOI21 to NAND2
     - 13.3
     - new
   * - ``line_error_next``
     - NAND2 to the flop's D
     - 3.4
     - new
   * - ``line_error_flag``
     - the flop's Q to the AOI21, the MUX2 and the next scan flop
     - 34.6
     - new
   * - ``line_error_read``
     - MUX2 to the read data's NAND3
     - 45.5
     - new
   * - ``_050755_``
     - next state of RUN
     - 69.5
     - 4.0
   * - ``_035187_``
     - RUN inverted
     - 283.9
     - 237.9
   * - ``_035557_``
     - short line
     - 96.5
     - 49.3
   * - ``_017295_``
     - extra beat, inverted
     - 182.2
     - 125.9
   * - ``_050699_``
     - STATUS select
     - 207.4
     - 162.5
   * - ``_099708_``
     - read data bit 6 of the other registers
     - 154.4
     - 118.3
   * - ``u_sample_writer.short_lines[4]``
     - scan data into the new flop
     - 54.1
     - 62.8
   * - ``net28680``
     - core reset
     - 67.3
     - 64.9
   * - ``net27433``
     - scan enable
     - 62.2
     - 57.3

The router took 1.6 s for the incremental detailed route of the 18 changed
nets (four tie nets of the group among them), and the edit with its GDS
stream about a minute:

.. code-block:: text

   eco: 18 nets to route: spare_g32_low1 _050755_ _035187_ line_error_hold ...
   [INFO DRT-0199]   Number of violations = 0.
   reroute: 0 nets with four wire ends and a via at one point
   trunk width: 0 tapered segments of clk_core put on rule clock_trunk
   [INFO ANT-0002] Found 0 net violations.

Layers and masks
----------------

A comparison of the two routed DEFs finds exactly the 18 changed nets and
no changed component, special net, pin or blockage. The new nets run on
Metal2 and Metal3, and the old nets that were routed again on Metal2 to
Metal4. The change therefore needs new masks for Metal1 (the
enclosures of added and removed Via1 cuts), Via1, Metal2, Via2, Metal3,
Via3 and Metal4. Via4, Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2,
and every layer below Metal1, are those of release 1.1. The frozen check
holds those six layers unchanged (``layers``), with ``base_layers``,
``ports``, ``pins`` and ``outline``, and passed (10 of 10 items).

Timing
------

``make eco-paths`` times every pin of the changed nets in each mode at the
slow and fast corners on sign-off's parasitics of the edited layout, and
the same pins on release 1.1's:

.. code-block:: text

   56 pins on the changed nets, 3 modes, corners slow_1p08V_125C fast_1p32V_m40C
   func slow_1p08V_125C: worst setup 1.874 ns (release 1.1 2.164), hold 0.501 ns (release 1.1 0.553)
   func fast_1p32V_m40C: worst setup 5.470 ns (release 1.1 5.566), hold 0.175 ns (release 1.1 0.192)
   shift slow_1p08V_125C: worst setup 33.066 ns (release 1.1 33.356), hold 0.501 ns (release 1.1 0.553)
   shift fast_1p32V_m40C: worst setup 36.662 ns (release 1.1 36.758), hold 0.175 ns (release 1.1 0.192)
   mbist slow_1p08V_125C: worst setup 1.874 ns (release 1.1 2.164), hold 0.501 ns (release 1.1 0.553)
   mbist fast_1p32V_m40C: worst setup 5.470 ns (release 1.1 5.566), hold 0.175 ns (release 1.1 0.192)
   PASS: worst setup slack 1.874 ns through _215453_/Y (func, slow_1p08V_125C)
   PASS: worst hold slack 0.175 ns through spare_g32_flop0/Q (func, fast_1p32V_m40C)

The path that the MUX2 lengthens, into bit 6 of the read data, lost 0.29
ns and keeps 1.87 ns. The new flop's data path has 3.45 ns of setup slack
and 0.26 ns of hold, its scan data 0.19 ns of hold and its output into the
next scan flop 0.18 ns. The scan enable pins are constant in every mode and
untimed. The block's worst slack is unchanged (setup +0.394 ns, hold
+0.068 ns), since no changed net is on those paths.

Equivalence
-----------

Sign-off's ``rtl`` compares the edited netlist with the changed RTL and
passed (7 of 7 items), with 987 of 32,421 compare points of the fit
datapath resting on random runs, as in release 1.1.

``equiv`` was first run with a new synthesis of the changed RTL as
``files.synth``. That synthesis (124,548 cells against 124,513) builds the
sums of the fit's second pass another way and drops one register of the
normalizer, and equiv left 114 registers of those sums undecided:

.. code-block:: text

   ERROR equiv        5 of 6 items passed, 1541 s
           error registers: 114 of 8641 registers' next states are undecided: u_pixel_pipe.g_fit_pass[1].u_fit.g_component[0].high_sum_q[10], ...

``files.synth`` is therefore release 1.1's synthesized netlist with the
same five cells joined to the same nets (``eco/line_error_netlist.txt``,
applied by ``scripts/netlist_patch.py``), against which equiv passed in 47
s. The proof of the changed RTL against the edited netlist is sign-off's
``rtl``, with the note above. ``make eco-equiv``, the project's own proof
with eqcheck, ended INCONCLUSIVE at its budget on the same pair, with the
stages of release 1.1's synthesis as hints (611 compare points of the fit
sums open) and with those of the new synthesis (932 open). It stays as a
listed miss (``eco_equiv`` in ``signoff/pending``), and CI runs sign-off's
equiv and frozen checks on the edited layout in its place.

Tests on release 1.1
--------------------

``make eco-tests-old`` runs the changed bench on release 1.1's RTL, its
synthesized netlist and its routed netlist with sign-off's bench and
gatesim. Both fail, on the five runs that hold the new checks, from every
start state:

.. code-block:: text

   FAIL  bench        12 of 17 items passed, 33 s
           fail run/test=resets: BENCH FAIL, after: ERROR resets: core edge 4629 (36309.9 ns): STATUS 00000000 after an extra beat, expected LINE_ERROR 1
           fail run/test=lines: ... STATUS 00000021 while draining, expected LINE_ERROR 1
           fail run/test=first_lines: ... STATUS 00000020 while draining, expected LINE_ERROR 1
           fail run/test=mbist: ... STATUS 00000023 during BIST, expected BIST_ACTIVE and LINE_ERROR 1
           fail run/test=restart: ... STATUS 00000020 after CTRL written with RUN set while RUN is set, expected LINE_ERROR 1
   FAIL  gatesim      14 of 24 items passed, 247 s
           fail final/test=resets: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: ERROR resets: core edge 4629 ...
           (and the same five runs on the synthesized and the routed netlist)
   eco-tests-old: bench fail, gatesim fail (fail expected)

On release 1.2 the same bench passes on the changed RTL and, in the whole
sign-off, on the edited routed netlist.

Whole DRC deck
--------------

``make drc-deck`` ran the kit's main, extra and density rules on the
edited layout of the working build in 57 minutes. Its edited routed DEF is
byte for byte the one that the clean build of aff130f makes (sha256
6aa94c54d7853bb6). Every main and extra rule passes, and the same
nine density rules as in release 1.1 are left to the chip's metal fill,
with the same marker counts:

.. code-block:: text

   FAIL  drc          3 of 12 items passed, 3438 s
   chip fill: rule/M2Fil.h: 16 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio ...
   chip fill: rule/M5Fil.h: 21 of '5.18. M5Fil.h: Min. Metal5 and Metal5:filler coverage ratio ...
   drc-deck: 3 passed, 9 left to the chip's fill, 0 failed

Clean build
-----------

``make signoff`` on a clean clone of aff130f built release 1.1, checked
its routed DEF by its hash, applied the change and ran the whole sign-off
and the own checks. The first attempt's sign-off was killed by the
machine's out-of-memory killer while two other sign-off runs were going,
and ``make signoff`` ran again in the same clone, from the same build,
alone (40 minutes):

.. code-block:: text

   PASS  frozen       10 of 10 items passed, 649 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       24 of 24 items passed, 196 s
   FAIL  record       19 of 20 items passed, 0 s
           fail excepted_endpoints: 2176, recorded as 2174 (within 0.02)
   SIGNOFF FAIL tarnow_pse (not signed off): 30 passed; failed: record; not applicable: lock, rebuilt, levels
   checks: 9 passed, 0 failed

Every figure but the count of endpoints under a timing exception equals
release 1.1's (setup +0.394 ns, hold +0.068 ns, 249.4 mW, 0.60% drop,
1.928 mm2 of cells). The exception figures were recorded with ``--only
exceptions --record`` on the same build and committed on their own
(ef49a8c). ``--release`` on the same build, with that record, gave
``SIGNOFF PASS`` (31 passed, ``record`` and ``faults`` among them). On the
same build ``make views views-check`` passed 5 of 5. The
abstract's 629 pins, its obstructions and its size are the same text as
release 1.1's, and the netlists, SPEF and Liberty were built anew. ``make
power-reports`` passed (22 of 22) with 203.7, 246.7 and 307.0 mW at the
slow, typical and fast corners, an own drop of 0.75% (VDD) and 0.73% (VSS)
at 1.25 times peak, and 94.9% of the derated limit at worst on a VDD
Metal1 rail, all as in release 1.1.

Scan and spares
---------------

``check-scan`` traces and shifts every chain of the edited netlist: 16
chains and 8,642 flops, chain 7 now 591 flops long, and the 105 spare flops
other than ``spare_g32_flop0`` off the chains, each listed. ``check-spares``
passes with the five used spares listed in ``eco/line_error_spares``.

Not checked
-----------

- No mutant of the priority between an event and the start is caught,
  since the two cannot meet from the ports; an RTL assertion checks in
  every run that they never meet.
- The counts' saturation is not reached in a run.
- No check proves the changed RTL against the edited netlist on every
  point: sign-off's ``rtl`` rests on random runs for 987 points of the fit
  datapath, sign-off's ``equiv`` leaves 114 registers undecided against a
  new synthesis, and eqcheck ends INCONCLUSIVE (above). The points that
  rest on random runs all lie in the fit datapath, which the change does
  not touch. There the proof is a chain: eqcheck proved release 1.1's RTL
  equal to its routed netlist, and sign-off's equiv proves the edited
  layout equal to release 1.1's synthesis with the change. No single run
  proves that chain end to end.
