Verification
============

The block is verified by a self-checking testbench against a bit-exact
reference model, both written from :doc:`specification` and
:doc:`interface`, by the sign-off command's checks on the RTL, the
netlists and the layout, and by a few checks of the project's own for what
that command does not measure.

Reference model
---------------

``model/pse_model_pkg.sv`` computes every expected value: the first mask,
the fit and both refit passes with the rejection rule, the normalisation
with the seed table from its formula, gradients and the flag, curvature and
texture with the border rules and the line count, and the pseudo-inverse
table of each of the 256 masks (plain least squares over the mask's lights,
quantized to the coefficient format, with filler values in the columns
outside the mask so that a fit which reads them is caught).

Testbench runs
--------------

``tb/tb_tarnow_pse.sv`` drives the ports with ``clk_core`` at the sign-off
period, ``clk_axi`` divided from it with aligned rising edges, and
``clk_fab`` asynchronous at 10 ns. Every output is checked in the cycle the
specification gives.

.. list-table::
   :header-rows: 1

   * - run
     - what it checks
   * - ``test=workload``
     - The peak workload: a specular, high-texture scene that rejects in
       both passes (4,492 of 5,120 valid pixels), one beat a cycle for five
       lines, random pass-through data on every fabric cycle. Prints the
       throughput, the odd pixel's latency and the pass-through latency.
   * - ``test=resets``
     - Each reset alone in mid-traffic, the first access after each, and
       the core reset one to five cycles after a read's handshake. A STATUS
       read or a table write held at the slave, or already offered, while
       the core reset falls 2 ns before a core edge S that is or is not a
       ``clk_axi`` edge, for three edges or an eighth of a cycle: no ready
       from S up to the first ``clk_axi`` edge after C3, then OKAY; an
       offered transfer hands over and answers SLVERR.
   * - ``test=lines``
     - Short, long and gapped lines, beats outside a line, LINE_ERRORS.
   * - ``test=config_stream``
     - Table and threshold writes and table read-back while lines stream.
   * - ``test=reject``
     - The rejection cases of design review R2 and every mask population
       from 3 to 8, with ties.
   * - ``test=grazing``
     - Invalid and 85-degree pixels in three lines, the nz floor.
   * - ``test=first_lines``
     - The first lines after a core reset, and after a stop, table reload
       and restart.
   * - ``test=axi_reset``
     - The AXI reset alone during writes at every phase of the core clock.
   * - ``test=mbist``
     - BIST over all 22 macros, entry and exit mid-workload, configuration
       refused during BIST, RUN cleared, tables reloaded afterwards. An
       entry whose T0 loads column 0 of the curvature stream, and one whose
       T0 loads pixel 0 of the normal stream. A core reset a third of a
       cycle after the first march access, the middle one and the last two,
       each followed by a table write read back from all three copies, and
       a whole BIST that passes at the end.
   * - ``test=tables``
     - Load and read-back of each table copy, with byte strobes.
   * - ``test=axi_races``
     - A write and a read offered together, and with the write's address
       or data late. The core reset at each of the six core edges after a
       write's handshake, to a register and to a table word. BIST entry
       from four edges before to four after the edge that takes a table
       write, a table read or a light-vector write, and BIST exit around a
       table write, each with the row read back afterwards.
   * - ``test=restart``
     - RUN written with 1 while set, and stop and restart back to back in
       the middle of a line and just after a line's last beat, with the
       line count and both error counts.

Every run also checks at every core edge that ``na_sol`` and ``ct_sol``
are 0 while their valid is 0, and that every AXI4-Lite output changes only
at a ``clk_axi`` rising edge, which backs the ready ports' multicycle path
(:doc:`constraints`). The sign-off command's bench check builds and runs
all twelve in 33 to 36 s, of which about 6 s are simulation, on the change
that added the core reset and flush cases.
With a deliberately wrong bench (an output or a response expected one cycle
late, or seed entry 16 set to 4034) the runs fail, which shows that the
checks bite. The last two runs also failed on each of nine wrong
expectations, one at a time: a read sampled one ``clk_axi`` cycle late, a
table write cut by the core reset expected to land one edge later, a
register expected to keep a write across the core reset, a transfer taken
after T0 expected to pass, table read-back data off by one bit, the BIST
exit's answers taken the wrong way round, the line count expected to clear
when RUN is written with 1 while set, the curvature of the line before a
restart expected to leave, and the first line after a restart expected to
send no curvature with the next one.

Mutants and coverage
--------------------

In the whole sign-off run of release 1.0 (``make signoff`` on a clean clone
of ceca43f), the mutant check caught 96.7% of the mutants over all modules
and 90% of those in control logic, and coverage reached 98.6% of lines and
98.1% of branches. The survivors,
each of which gets a better test, are listed by the check.

Three mutants survived that run and the ones before it. One of them is now
caught by ``test=mbist``. It holds the flush term of the surface unit's
early bank read at 1, so that a BIST entry whose flush meets an even column
in the gradient stage still reads the gradient banks after T1, where the
specification puts the last functional access. That read reaches no output
data, but it keeps DRAINED low for one more edge. At the second BIST entry
the run reads STATUS with its handshake at T1, so that the read returns the
value from before T3, and expects DRAINED and BIST_ACTIVE set. The
specification gives no edge for DRAINED at BIST entry, so the check holds
the RTL to its own, T2. The check was seen to fail on a copy of the RTL
with this mutation (STATUS 0x22).

The other two cannot be told from the design at the ports, and they remain
as weaknesses of the bench. All twelve runs pass on copies of the RTL with
each of them. With the new check, the mutant check alone on b7f8317 caught
29 of 30 mutants over all modules (96.7%) and 19 of 20 in control logic
(95%), and these two were its only survivors. The whole sign-off run of
release 2.0 (``make signoff`` on a clean clone of 9973671) gives the same
mutant figures and survivors, with 98.7% of lines and 98.1% of branches
covered.

.. list-table::
   :header-rows: 1

   * - mutant
     - why no test at the ports sees it
   * - read enable of the table macro ``u_table2_0`` held at 1
       (``tarnow_pse``)
     - The enable differs from the design only during a table write over
       AXI4-Lite, when the macro's memory enable is also high. The macro
       then writes through, and its pin-side register loads the written
       word in place of the word read last. That register is used by the
       fit, by the table read-back and by the BIST comparator, and each of
       these uses comes after a read of the same macro that loads the
       register again, so the written word never reaches a port.
   * - ``cfg_tab_ren`` in ``pse_regs`` held at 1
     - The same change at all twelve table macros at once, with the same
       outcome.

The project's own checks
------------------------

``make checks`` runs them. Each prints its items and a last line of
``N passed, M failed``, and a check that cannot run fails.

.. list-table::
   :header-rows: 1

   * - target
     - what it shows
     - seen to fail on
   * - ``scripts/check_floorplan.py`` (in ``make ci``)
     - outline and aspect, utilization, macro columns, orientations and
       channels, pin sides and heights, supply taps, routing layers, scan
       flops, chains and the scan-enable tree, on the placed design
     - a macro turned to a forbidden orientation, ``pt_out[5]`` one track
       off, ``TopMetal2`` as the top routing layer, a broken chain
   * - ``scripts/check_route.py`` (in ``make ci``)
     - no violation in the router's last report or its DRC report, no
       antenna violation, and no negative setup or hold slack in the flow's
       final report that ``signoff/pending`` does not list
     - ``tests/cases/route_violations``, a router report with violations
   * - ``make equiv`` (in ``make ci``)
     - the flow's last netlist equals the RTL, by a proof with the scan
       enable held low, scan outputs left out and the SRAM macros compared
       at their pins (tool notes, Equivalence)
     - ``make equiv-bad``, the netlist with one gate before the AXI4-Lite
       read data register changed to its dual
   * - ``check-xprop``
     - no control output is unknown after each reset, four-state RTL
       simulation
     - ``s_axil_bvalid`` without its reset
   * - ``check-scan``
     - every chain shifts a pattern from ``test_si`` to ``test_so`` in
       exactly its length, on the netlist with the chains
     - a chain length off by one, a scan input tied low
   * - ``check-bist-netlist``
     - BIST passes all 22 macros on the netlist from unknown, all-ones and
       random starts; a stuck bit at word 300 of ``u_sbank3`` and word 200
       of ``u_table1_2`` is flagged in exactly those two fail-map bits
     - the stuck-bit memories judged against a clean result
   * - ``check-latency-netlist``
     - the odd pixel leaves 34 cycles after its bank read and ``pt_out``
       follows ``pt_in`` by two fabric cycles, on the netlist
     - the RTL at a refit count of 1 (27 cycles)
   * - ``check-axi-resets``
     - no ``clk_axi`` flop with an asynchronous reset feeds the core
       (design review R8)
     - the request flag's reset tied to ``rst_axi_n``
   * - ``check-em``
     - supply current density at 1.25 times the peak currents against 60%
       of the technology LEF's DC limits, every wire and via, a Metal1
       rail and the cell supply pins on it judged as one conductor
     - hand-written cases in ``tests/cases/em_over_limit`` and
       ``tests/cases/em_rail_pin`` (a rail and a pin each under the limit,
       over it together)
   * - ``check-trunk``
     - the ``clk_core`` trunk at twice the layer's minimum width on every
       segment
     - ``tests/cases/trunk_min_width.def``
   * - ``check-unloaded``
     - every output of a cell in the routed DEF drives another pin, by the
       kit's LEF pin directions. An open ``Q_N`` passes where the flop's
       ``Q`` drives, and spare, fill, decap, tap and antenna cells are set
       aside
     - ``tests/cases/unloaded/open_outputs.def`` (five cells), the routed
       DEF of 0ae6725 (seven cells)
   * - ``check-spares``
     - every spare group holds the same 25 cells, fixed, with the cell,
       place and orientation of the placed layout, outputs open and inputs
       only on the group's tie nets (a flop's clock on a clock net), but
       for the spares that a metal-only change lists as used, each of
       which must have left its tie nets; the release lists none
     - ``tests/cases/spares/moved.def`` (one spare moved by a site),
       ``output_used.def`` (a spare output on a new net), the same with a
       list that leaves out the flop it drives
       (``flop_not_listed.used``)
   * - ``check-table-reads``
     - table copy 0 never reads the address of its read before in the
       peak window of the workload run, RTL (``make table-reads`` counts
       every macro's accesses)
     - release 2.0's RTL (4,500 of 5,120 reads repeat), and the planted
       faults ``table_skip_clear_stuck_1`` and ``table_skip_compare_stuck_0``
   * - ``make drc-deck``
     - the kit's whole DRC deck passes but the density rules listed in
       ``signoff/chip_fill_rules``
     - the deck's report on release 1.0 (Slt.c.TM1), and a missing report
   * - ``make eco-trial``
     - a metal-only edit of spare cells passes the frozen check with
       ``base_layers``
     - the same edit with one cell moved by a site must fail it
   * - ``make views-compare``
     - the LEF abstract equals release 1.2's reference abstract in size,
       every signal pin (layers, shapes, order), the twenty supply taps and
       the obstructions
     - copies of the reference with a pin moved, a tap moved, two pins
       swapped, an obstruction taken out and a line it cannot read
       (``make views-compare-cases``)
   * - ``make path-classes``
     - table of the setup endpoints under +0.8 ns by launching and
       capturing unit, from a sign-off output folder
     - a path report cut short (``tests/cases/path_classes``)
   * - ``make exception-endpoints``
     - table of the endpoints under each timing exception of a sign-off
       output folder
     - a missing effective SDC, a missing mode and a table cut short, by
       hand
   * - clearance of the trunk's widened stubs (``flow/trunk_width.tcl``)
     - every widened ``clk_core`` stub keeps the LEF spacing to the other
       nets' wires, vias and special wires on its layer, or stays tapered
       and fails ``check-trunk``
     - the layout of 220218a, whose Metal5 stub with the rule's extension
       lay 0.165 um from a VSS stack (the M5.b failure of r5's whole
       sign-off); the step reported it and kept the router's extension

Release 1.2
-----------

Release 1.2 added STATUS[6] LINE_ERROR, made in metal on the spare cells of
release 1.1's routed database, with the RTL and bench changes as patches
applied to copies (at commit 0757f8d). Release 2.0 holds the change in
``rtl/``, ``tb/`` and ``model/`` and builds it from the RTL.

The bench checks bit 6 in every STATUS read that it already checked, and
adds these cases to existing runs, since the bench is held to twelve runs.

.. list-table::
   :header-rows: 1

   * - run
     - LINE_ERROR cases
   * - ``lines``
     - set by a short line, by a line abandoned when RUN clears and by one
       extra beat, each alone after a start, and held; a write of RUN = 0
       while stopped leaves it set; fourteen reads of STATUS and
       LINE_ERRORS whose sampling edge steps from one edge before an extra
       beat to five after it, in which the flag must read set exactly when
       the count includes the beat, and the next read must read it set
   * - ``restart``
     - a CTRL write with RUN set while RUN is set leaves it set; a stop in
       mid-line and a start at the first edge that the slave allows (12
       edges later) clear it, and a later extra beat sets it again; the
       run with the most line errors (705 extra beats, 2 short lines)
   * - ``resets``
     - cleared by the core reset, held across an AXI4-Lite reset alone and
       across a stop
   * - ``mbist``
     - set by a BIST entry in mid-line, held through BIST and by a CTRL
       write refused at T0
   * - ``first_lines``
     - set by the stop in mid-line

On release 1.1's RTL the changed bench fails ``resets``, ``lines``,
``first_lines``, ``mbist`` and ``restart``, and every new check fails at
least once; on the changed RTL all twelve runs pass. Release 1.2's ``make
eco-tests-old`` repeated this on release 1.1's routed netlist with sign-off's
gatesim. The 24 single-bit faults of the new logic in ``tests/faults``
(the set, clear, hold and read paths inverted or stuck, the reset value
and the reset lost) are patches of ``rtl/`` listed as ``[[fault]]`` entries
of the sign-off configuration, and the faults check failed the bench on
every one of them (24 of 24 in the whole sign-off of the clean build of
release 1.2, where they patched copies). Two of them survived a first version of
the bench, a clear taken at BIST's T0 and a write of RUN = 0 while
stopped, and the cases above were added for them.

The line error and the write that starts a run cannot meet at one edge
from the ports, so no test shows that the error wins there; an assertion in
the register block checks in every run that they never meet. The counts'
saturation is not reached in any run, because 65,535 extra beats would add
over a second to every gate-level run.

Table read skip
---------------

Copy 0's read skip (``pse_read_skip``) changes no output, so the locked
bench can see a broken skip only where a stale row would reach the fit.
That happens in ``config_stream``, where a read-back through the shared
port leaves another row at the pins before RUN is set, and in restarts
after BIST. Two assertions guard the valid bit: it is clear at the first
edge after the core reset (``holding_reset``) and at the edge after RUN
rises (``first_clear_on_run``). Nine planted faults in ``tests/faults``
are ``[[fault]]`` entries of the sign-off configuration.

.. list-table::
   :header-rows: 1

   * - fault
     - caught by
   * - clear held at 0, clear inverted
     - ``first_clear_on_run`` in ``lines``, ``config_stream``,
       ``first_lines``, ``mbist`` and ``restart`` (held at 0), and in
       ``restart`` (inverted)
   * - reset lost, reset value 1
     - ``holding_reset``, in ``resets`` and ``first_lines`` (lost) and in
       every run (value 1)
   * - compare inverted, compare held at 1
     - wrong normals in nine runs
   * - compare that ignores the valid bit
     - wrong normals in ``config_stream``, ``first_lines`` and ``mbist``
   * - clear held at 1, compare held at 0
     - ``check-table-reads`` (copy 0 then reads all 5,120 pixels, 4,500 of
       them repeats); the bench passes, since only power changes

The whole sign-off of release 2.1's first layout caught all nine. Copies 1
and 2 read every pixel, so no skip logic of theirs exists to test.

Core reset and BIST flush
-------------------------

On the RTL before ``link_ready``, the ``ct_sol`` load on every edge and
the late clear of ``A_BIST_EN``, the new cases fail: ``resets`` sees a
ready at S in the four held cases with S a ``clk_axi`` edge, ``mbist``
sees ``ct_sol`` high with ``ct_valid`` low from T0+1, and
``bist_mode_change_idle`` fails at the edge after each of the four core
resets in mid-march. Four planted faults in ``tests/faults`` undo one mend
each and are ``[[fault]]`` entries of the sign-off configuration.

.. list-table::
   :header-rows: 1

   * - fault
     - caught by
   * - readies not gated by ``link_ready`` (``axi_ready_ungated``)
     - ``resets``, a ready too early
   * - ``link_ready`` loaded at every core edge
       (``link_ready_every_edge``)
     - ``resets``, an AXI4-Lite output changing between ``clk_axi`` edges
   * - ``ct_sol`` held between beats (``ct_sol_gated``)
     - ``mbist``, ``ct_sol`` high with ``ct_valid`` low
   * - ``A_BIST_EN`` cleared with the reset (``bist_en_async_reset``)
     - ``mbist``, ``bist_mode_change_idle``

Not covered
-----------

The clock trunk check reads the routed DEF. It passes because a step after
routing writes the router's tapers again on the trunk rule, and the DRC of
that wire rests on sign-off's DRC run. The current-density check reads its currents from the
sign-off run's grid solution and judges a Metal1 rail and the cell
supply pins on it as one conductor; rows that cross a rail within the
width of a cell's finger are reported, not judged. The equivalence proof leaves glitches on clocks and
resets and the clock-domain crossings to sign-off. No run exercises a
refit count of 1 in the testbench, since that count is not built. The
core and AXI4-Lite resets together in mid-transfer are not simulated, nor
is a core reset in BIST with ``test_mbist_en`` held high through it. Apart from DRAINED at a BIST entry and LINE_ERROR at an
extra beat, no run checks the edge at which a read of STATUS or LINE_ERRORS
sees a value that changes under it, and the BIST exit in
``test=axi_races`` checks that each answer matches its effect, not the
edge at which configuration is taken again.

The specification's reset table says that a transfer which the core had
taken has no effect after a core reset. A table write whose reset falls
after the second core edge from its handshake lands all the same, with
SLVERR, as :doc:`interface` states, and ``test=axi_races`` holds the RTL to
the interface.
