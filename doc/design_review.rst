Design review
=============

The plan was reviewed against the requirements before design work, in
three passes (ordinary operation; limits, errors and mode changes; budgets),
and once more later by reading the plan and the requirements. Rows T1 to T3
are gaps of release 1.0 against what a production block carries, closed in
release 1.1, T4 is a gap of the integration notes of release 1.1, and T5
and T6 are the functional change of release 1.2 and its implementation in
metal. Rows R12 to R16 are faults found in the plan of release 2.0, a
base-layer respin of release 1.2 for more setup and supply current margin,
and rows U1 to U6 are the items of that plan; R17 and R18 were found on
release 2.0's layouts. Rows R19 to R22 are faults found in the plan of
release 2.1, which lowers the peak workload's power with a table read skip,
and rows V1 to V6 are the items of that plan. Each
row below is a fault shown with a worked case, the change made, and the test
or run that covers it. A test named ``test=NAME`` is a run of the top-level
testbench.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - R1
     - Every table macro is read on every cycle while lines stream, so a
       table write or read-back either waits without bound or takes a pixel's
       read; a row written over eight transfers is half old in between; a
       core reset during a read-back left RVALID never coming.
     - medium
     - RUN bit and DRAINED status; configuration only while stopped and
       drained, else SLVERR at once with no change; every transfer answered
       at a fixed cycle; one cut off by a core reset ends with SLVERR.
     - ``test=config_stream``, ``test=resets``
   * - R2
     - With mask 0x0F and light 1 specular, "at least four remain" forbade
       the rejection to three; with light 5 already masked and r5 = -505, the
       masked sample was chosen and light 3's highlight stayed.
     - medium
     - Candidates are the samples in the current mask, and a rejection needs
       at least four in the mask.
     - ``test=reject``
   * - R3
     - An invalid pixel gives p = -0/0 and an 85-degree pixel p = 11.4,
       which spoil up to nine curvature and texture outputs.
     - medium
     - p and q saturate; an invalid or low-nz pixel is stored as p = q = 0
       with a flag, and every output whose window holds it is flagged.
     - ``test=grazing``
   * - R4
     - One refit pass removes seven cycles, not eight.
     - medium
     - The specification gives 27 cycles for one pass.
     - The refit count is 2 in this build, so no run at 1 exists; the count
       of 1 was synthesized only.
   * - R5
     - Abutted copies bury the west copy's AXI4-Lite pins, since neither copy
       can be mirrored.
     - medium
     - The chip keeps an 80 um channel between the copies, and the
       pass-through wire across it has 1.2 ns.
     - The floorplan check holds every pin to its edge; the integration
       notes give the channel and the 1.2 ns.
   * - R6
     - One march over 512-word and 256-word macros fails good 256-word
       memories at address 256, or leaves half of each 512-word one untested.
     - medium
     - 512 addresses; the 256x64 macros take no access or comparison while
       address bit 8 is set.
     - ``test=mbist`` on RTL; ``make check-bist-netlist`` on the netlist,
       with a stuck bit at word 300 of ``u_sbank3`` and word 200 of
       ``u_table1_2``, which flags exactly those two.
   * - R7
     - BIST compared against registers gated by functional valid bits, and
       ``test_mbist_en`` changed A_BIST_EN in the same cycle as accesses.
     - medium
     - The BIST read strobe also opens the pin-side register's gate;
       ``test_mbist_en`` is synchronized; an idle cycle on each side of
       every A_BIST_EN change.
     - ``test=mbist`` entering and leaving mid-workload, with an assertion
       in each SRAM wrapper.
   * - R8
     - An AXI reset alone just before a core edge cleared the address bits at
       different moments, so a part-cleared address could be written.
     - medium
     - Only the request flag is reset, synchronously in its own domain; the
       core captures request, address and data in one cycle.
     - ``test=axi_reset``; ``make check-axi-resets``, a netlist query of the
       ``clk_axi`` flops with an asynchronous reset that feed the core.
   * - R9
     - For the first two lines after a reset the gradient banks hold random
       or old lines, so about 2,048 curvature words differ between runs.
     - medium
     - A line count since the start; no curvature during line 0, and line 0
       stands in for the missing line above.
     - ``test=first_lines``, on RTL and, in sign-off's gate-level
       simulation, from random starts.
   * - R10
     - 40 um macro channels give about 130 tracks against about 190 nets at
       their mouths.
     - medium
     - 80 um channels with soft blockages; the buses cross on Metal5 over
       the far part of a sample bank.
     - Global route of the first placed netlist, with the overflow at each
       channel mouth in the run table.
   * - R11
     - Register-driven SRAM inputs miss hold by about 0.7 ns at the slow
       corner, which repair would fill with 1,000 to 2,500 delay cells.
     - medium
     - Macros clocked 0.75 to 1.0 ns early from a shallower branch; the
       rejection is a parallel comparison to fit the shorter cycle.
     - After clock tree synthesis, the hold report on every macro input pin
       at slow and fast, and the number of hold cells added, in the run
       table.
   * - S1
     - After a stop and restart, or after BIST, the line count was still 2,
       so curvature of the first new line used old lines or march data.
     - medium
     - The line count is cleared by a write that sets RUN from 0 and at the
       end of BIST, as well as by the core reset.
     - ``test=first_lines`` (stop, reload, restart) and ``test=mbist``.
   * - S2
     - The skew between the ``clk_core`` and ``clk_axi`` ports had no
       budget; 0.4 ns of late ``clk_axi`` breaks hold on the crossing paths,
       which a port-level model of the block does not show.
     - medium
     - At most 0.2 ns of skew between the ports, in the integration notes;
       the crossing paths carry it as extra uncertainty for setup and hold.
     - Sign-off timing in every mode at the slow and fast corners.
   * - S3
     - An asynchronous reset of one domain could change the request flag or
       a response register just before the other domain's edge.
     - medium
     - Every register that the other domain samples is reset synchronously
       from its own domain's synchronized reset.
     - ``test=axi_reset``, ``test=resets`` and ``make check-axi-resets``;
       the crossings check of sign-off.
   * - S4
     - Table writes during memory BIST returned OKAY but were lost, and a
       RUN bit left set resumed streaming with march data in the tables.
     - medium
     - SLVERR for configuration from BIST entry until the functional ports
       are back; BIST entry clears RUN; tables must be reloaded.
     - ``test=mbist``.
   * - T1
     - Release 1.0 had no spare cells, so a functional fix after tape-out
       needed new base layers.
     - medium
     - 53 fixed spare groups of flops, gates, inverters, a buffer and tie
       cells, placed before global placement on a grid that is denser near
       the control logic and kept out of every repair.
     - ``make check-spares``; ``make eco-trial`` (a metal-only edit on a
       copy of the routed database passes the frozen check with
       ``base_layers`` and fails it once a cell moves).
   * - T2
     - The whole sign-off leaves out the kit's extra DRC rules, and release
       1.0 broke one of them: the ten 40 um TopMetal1 trunks need a slit
       (Slt.c.TM1).
     - medium
     - Each trunk is two 18 um straps with a 4 um slit, and a solid patch
       29 um deep at each end, under 30 um, joins them over the supply tap.
     - ``make drc-deck`` (main, extra and density rules); the density rules
       that need the chip's metal fill are listed in
       ``signoff/chip_fill_rules``.
   * - T3
     - The layout of the hand-off views held seven cells that drive nothing,
       repeaters of the scan flops' own scan input that the stitch leaves.
     - low
     - A stage at the end of the clock tree step takes out every such cell
       and what fed only it, and legalizes again.
     - ``make check-unloaded``, with a failing case in ``make checks-cases``.
   * - T4
     - The integration notes say nothing of metal fill, while the kit's whole
       deck leaves nine density rules on Metal2 to Metal5 and TopMetal2 to
       the chip's fill, and sign-off timed the block without it.
     - medium
     - A section on metal fill in the integration notes: the layers, rules
       and markers, fill over the block's GDS rather than its abstract, the
       release 1.1 setup and hold margins for the fill's coupling, and a new
       extraction and timing of the block at the chip level for fill denser
       than the minimums.
     - ``make drc-deck`` (run record "The kit's whole DRC deck"); the setup
       and hold slack of the clean build of release 1.1 (run record "Clean
       build of release 1.1").
   * - T5
     - LINE_ERRORS counts short lines and extra beats from the core reset
       and is never cleared otherwise, so firmware that starts a run cannot
       tell whether that run met a bad line without reading the counters
       before and after.
     - low
     - STATUS[6] LINE_ERROR, set by every event that LINE_ERRORS counts,
       held until the core reset or the CTRL write that sets RUN from 0. An
       event at the edge of that write would win, so that the flag shows
       every counted event; the two cannot meet from the ports.
     - ``test=lines``, ``test=restart``, ``test=resets``, ``test=mbist``,
       ``test=first_lines``, failing on release 1.1 (``make
       eco-tests-old``); 24 planted faults in the change's faults check;
       an assertion in the register block.
   * - T6
     - A change after release 1.1 must not need new base layers.
     - low
     - The flag and its logic are five spare cells of group 32, joined in
       metal on release 1.1's routed database (``eco/line_error.tcl``),
       with the flop put on scan chain 7 in metal; no cell is added,
       removed, moved or resized.
     - The frozen check of ``signoff/tarnow_pse_eco.toml`` against release
       1.1 with ``base_layers``, ``ports``, ``pins``, ``outline`` and
       Via4 to TopMetal2 unchanged; ``make signoff`` (run record "Line
       error flag in metal").
   * - R12
     - Locking the changed bench broke release 1.2's metal-only build at
       once: its bench patch no longer applied to the locked copies, and the
       RTL change folded into ``rtl/`` no longer matched the base DEF's hash.
     - high
     - One change switched the build: locked bench and model, the change in
       ``rtl/``, the 24 faults patching ``rtl/``, the metal-only targets
       retired (they stand at 0757f8d), ``signoff/tarnow_pse.toml`` the
       release configuration.
     - ``signoff run --only lock,design,bench`` (3 of 3 passed) and CI
       (8 of 8 steps) on 2a67160.
   * - R13
     - An added register stage on the table write path writes at H+3,
       which ``test=axi_races`` (new word in all three copies from a core
       reset at H+2) and the BIST-entry sweep of ``test=mbist`` fail.
     - high
     - No stage added: four copies of the H+1 capture register, one for
       each group of table macros, each placed by its macros.
     - The locked bench's ``axi_races`` and ``mbist`` runs on the RTL and
       the routed netlist (sign-off's bench and gatesim); hold at every
       table data input in sign-off's slack check.
   * - R14
     - The setup target blamed the whole loss on the tap patch, while most
       of it came with the fixed spare groups, and a trace ahead of the path
       work would have cost the release's time.
     - medium
     - The trace ran beside the path analysis, owed at most 0.10 ns; the
       path classes were fixed at their causes.
     - Run records "Trace of the tree-stage repair between the two cuts of
       release 1.1", "Setup path classes of release 1.2" and "Setup margin
       of release 2.0".
   * - R15
     - ``check-em`` did not judge the rows of the grid solution that lie in
       the cells' own supply pins, which the power chapter reported at up
       to 128.8% of the Metal1 limit beside the worst rails.
     - high
     - A rail and the cell pins on it are judged as one conductor, with
       their summed current over their union; pin rows away from any rail
       are reported apart.
     - ``check-em`` on release 1.2 and on each release 2.0 layout; the case
       ``tests/cases/em_rail_pin`` (rail and pin each under the limit, over
       it together) fails (run record "Rail and pin current density").
   * - R16
     - Sign-off's frozen check leaves the supply pins out, so it cannot
       show the twenty taps, and its start would be a routed database that a
       clean release 2.0 build lacks; release 1.2's re-run would meet a lock
       that holds release 2.0's bench.
     - medium
     - Release 1.2's LEF abstract is a committed reference view, compared
       by ``views-check``; release 1.2's clean run had no lock folder
       beside it.
     - ``make views-compare-cases`` (a moved pin and a moved tap fail);
       release 1.2's clean ``make signoff`` on 0757f8d (SIGNOFF PASS).
   * - R17
     - The trunk step widened the router's tapered ``clk_core`` stubs after
       routing with the rule's end extension, which nothing checked: one
       Metal5 stub ended 0.165 um from a VSS stack, under M5.b's 0.21 um,
       while the router's own check passed.
     - high
     - Each widened stub is measured against the other nets' shapes on its
       layer first, and keeps the router's end extension where the rule's
       is too close; a stub that fits neither stays tapered and
       ``check-trunk`` fails.
     - Sign-off's ``drc`` and ``routing`` on release 2.0 (run record
       "Release 2.0", with the step's report of the stub).
   * - R18
     - A grid change gives a new placement draw, and fast hold moves by
       about 0.02 ns between draws: the draw with the top strap pairs read
       +0.066 ns on a scan hop, under release 1.2's +0.068 ns.
     - medium
     - The routed repair works to a hold margin of 0.07 ns (17 more hold
       buffers).
     - Sign-off's slack check: +0.072 ns at the fast corner (run record
       "Release 2.0").
   * - U1
     - Release 2.0 must be built from the RTL with release 1.2's function
       and the locked bench.
     - high
     - See R12.
     - ``signoff lock`` passes; the bench's twelve runs unchanged in
       ``design.json``.
   * - U2
     - The tree-stage repair of release 1.1 took another course when only
       TopMetal1 changed, and the cause was not known.
     - medium
     - Traced to the improvement pass of detailed placement, whose
       routing-room estimate counts the tap patches; ordinary sensitivity,
       not a flaw of the flow. Five draws spread sign-off setup over
       0.10 ns and fast hold over 0.046 ns.
     - Run record "Trace of the tree-stage repair between the two cuts of
       release 1.1".
   * - U3
     - Setup at the slow corner was +0.394 ns, under release 1.0's +0.660
       ns.
     - high
     - Table word copies, the light entries' own merge, and repair margins
       that see the paths which placement parasitics read over 1 ns kinder
       than the routed layout.
     - Sign-off's slack check on each layout; ``make path-classes`` (run
       record "Setup margin of release 2.0").
   * - U4
     - The worst judged supply wire carried 94.7% of the derated limit, over
       the 85% that leaves room for the estimates behind the currents.
     - high
     - Metal4 feeds beside the datapath trunks and Metal5 straps in the top
       rows, from the current map (84.99% on release 1.2's placement, up to
       108.6% on release 2.0's own draws); then, from the current file, a
       second Metal5 strap pair in each of the top seven strap periods,
       where the straps carried the fine straps' current to the north taps.
     - ``check-em`` on sign-off's currents of release 2.0: 81.1% on both
       rails (run record "Rail and pin current density", fourth attempt).
   * - U5
     - The chip must see the same block as release 1.2.
     - high
     - Same die, core, pins and taps; spare groups kept and unused.
     - ``make views-compare`` against release 1.2's abstract;
       ``check-spares`` with no used spare; ``make eco-trial``.
   * - U6
     - Release 1.2's clean ``make signoff`` failed ``record`` alone, so
       the release commit had no passing clean run.
     - medium
     - A clean ``make signoff`` of 0757f8d, which holds the record.
     - SIGNOFF PASS and 9 of 9 own checks (:doc:`release_notes`, release
       1.2).
   * - R19
     - The locked testbench restarts with a stale row at the pins only in
       ``config_stream``, after a read-back through the shared port, and
       there only copy 0 would use it; a lost clear or a compare that
       ignores the valid bit in copies 1 or 2 would pass.
     - medium
     - The kept row, its valid bit and the compare are one module,
       ``pse_read_skip``; the valid bit is cleared by the write that sets
       RUN and by the core reset, with assertions on both. Copies 1 and 2
       keep reading every pixel (R21), so the module has one instance.
     - Sign-off's ``faults``: seven planted faults of the clears, the reset
       and the compare fail the locked bench, and two that only stop the
       skip fail ``check-table-reads``; mutants 30 of 30 and 19 of 20 (run
       record "Release 2.1 layouts", r1).
   * - R20
     - Power recovery at the routed repair's margin of 0.4 ns would leave
       recovered paths near +0.6 ns at sign-off, and placement parasitics
       read paths into the macros over 1 ns too kindly.
     - medium
     - Recovery only on the routed, extracted database, with the macro
       pins' fan-in held and a margin of 0.5 ns in the flow's reading.
     - Run e1: the router recovers only while the worst path lies above
       the margin, so nothing changed; the step was taken out (run record
       "Release 2.1 layouts").
   * - R21
     - Copy 0's enable needs about 1.05 ns more setup than its address, so
       a compare behind the address would miss the margin.
     - medium
     - Copy 0's decision is taken at edge 2 from the mask of the sample
       register's input and registered; the enable slack of each copy was
       taken from release 2.0 first, and copies 1 and 2, whose bound is
       +0.020 and -0.207 ns, keep reading.
     - ``make table-slack`` (run record "Power baseline of release 2.0");
       sign-off setup on r1: +0.710 ns, worst at copy 0's ``A_REN``.
   * - R22
     - The timer charges a macro read at the square of the read rate, so
       a power target judged on it alone would be met partly by the
       estimate.
     - medium
     - The power chapter gives the macro power from the accesses counted in
       the peak window beside the timer's; the counted reduction is judged
       against 12 mW.
     - ``make table-reads``: 288.3 mW counted for release 2.0 and 268.2 mW
       for r1 (:doc:`power`).
   * - V1
     - The baseline must be counted before any change.
     - medium
     - Accesses, repeats, power by unit and kind and the enable slack of
       release 2.0.
     - Run record "Power baseline of release 2.0": repeats 87.9%, 10.1%
       and 3.5%.
   * - V2
     - The skip must not change the function at the ports.
     - high
     - See R19 and R21.
     - The locked bench on RTL and, in r1's whole sign-off, on the
       synthesized and routed netlists; ``equiv`` and ``rtl``.
   * - V3
     - Each implementation change is measured on its own.
     - medium
     - Routed power recovery (e1), a clock tree of smaller buffers (e2),
       launch buffers on rows of their own (r2), cells moved off hot rails
       before (e3) and after (r3) the routed repair, a lower placement
       density (e4).
     - Run record "Release 2.1 layouts": only r3's moves are kept.
   * - V4
     - The targets of release 2.1 on one layout.
     - high
     - r3 meets every target: 233.2 mW, +0.710 ns, +0.084 ns, 150,255
       cells on 1.955 mm2, 79.7% and 0.540%.
     - Sign-off's ``slack``, ``electrical``, ``power`` and ``ir`` and
       ``check-em`` on r3 (run record "Release 2.1 layouts").
   * - V5
     - The chip must see the same block as release 2.0.
     - high
     - Outline, pins, taps, grid and trunk unchanged in the flow.
     - Open: ``views-compare``, ``check-spares`` and ``eco-trial`` have
       not run on a release 2.1 layout.
   * - V6
     - The README had become the history of every release.
     - low
     - A short README and a release notes chapter.
     - :doc:`release_notes`.
