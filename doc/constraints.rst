Constraints
===========

The block is signed off in three modes, each with its own SDC file in
``constraints/``: ``tarnow_pse_func.sdc``, ``tarnow_pse_shift.sdc`` and
``tarnow_pse_mbist.sdc``. A mode file creates the clocks and sets the case
analysis of its mode, then sources ``tarnow_pse_common.sdc``, which holds
the uncertainty, derates, drivers, loads, port budgets and exceptions that
all modes share. Implementation reads a fourth file,
``tarnow_pse_flow.sdc``, described at the end of this page. Every file is
read from the project's root, because the mode files source the common file
by a path relative to it.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period, func and mbist (ns)
     - period, shift (ns)
     - setup uncertainty (ns)
     - hold uncertainty (ns)
   * - ``clk_core``
     - ``clk_core``
     - 7.843
     - 40.0
     - 0.235 (shift 1.2)
     - 0.05
   * - ``clk_axi``
     - ``clk_axi``
     - 15.686
     - 40.0
     - 0.471 (shift 1.2)
     - 0.05
   * - ``clk_fab``
     - ``clk_fab``
     - 10.0
     - 40.0
     - 0.3 (shift 1.2)
     - 0.05

Setup uncertainty is 3% of each clock's period, computed from the period in
the SDC, so the shift mode gets its own value. Timing is derated by 5%
early and late on cells and nets. Once the clock tree is built
(``::clock_tree_built`` set to 1), every clock is propagated.

``clk_axi`` is defined on its own port with rising edges at the same times
as ``clk_core``, and the two are timed together. A path from the slave to
the core is captured one core period after it is launched. A path from the
core to the slave is timed from the core edge that falls between two
``clk_axi`` edges, so it has one core period too. The paths from
``clk_core`` to the ready ports are the exception, with two core periods,
as given under the exceptions below.

The chip delivers ``clk_axi`` within 0.2 ns of ``clk_core``, early or late,
and the block's timing views do not show the paths between the two domains,
so the block must absorb that skew itself. Both directions of the crossing
carry an inter-clock uncertainty of the slower clock's setup uncertainty
plus 0.2 ns, and of 0.05 plus 0.2 ns for hold:

.. list-table::
   :header-rows: 1

   * - paths
     - setup (ns)
     - hold (ns)
   * - ``clk_core`` to ``clk_axi`` and back, func and mbist
     - 0.671
     - 0.25
   * - the same, shift
     - 1.4
     - 0.25

``clk_fab`` is asynchronous to both other clocks. No path joins it to them,
because only the reset synchronizer and its own scan chain touch it, so no
exception separates the clocks. A path that appears between them later is
timed against the two periods and shows as a violation instead of being
hidden by a clock group.

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - clocks
     - ``test_mode``
     - ``test_se``
     - ``test_mbist_en``
   * - ``func``
     - functional periods
     - 0
     - 0
     - free, synchronized
   * - ``shift``
     - every clock at 40 ns
     - 1
     - 1
     - 0
   * - ``mbist``
     - functional periods
     - 0
     - 0
     - 1

In ``shift`` every flop takes its scan input, every clock gate is open and
the port resets reach the flops around their synchronizers. In ``mbist``
the march runs, so the BIST ports of the macros and the comparators are
timed at speed.

Port budgets
------------

Port delays count from the mean arrival of the port's clock at its
registers. The SDC takes the clock and, after the tree is built, a
reference pin from ``at_mean_arrival``, one of the sign-off command's SDC
procedures (``/opt/signoff/sdc.tcl``). The budgets then follow the tree
without measured latencies typed into the file. The same budgets apply in every mode.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - clock
     - input, max and min (ns)
     - output, max and min (ns)
   * - samples
     - ``smp_valid``, ``smp_sol``, ``smp_data``
     - ``clk_core``
     - 3.5, 0
     -
   * - normal and albedo, curvature and texture
     - ``na_*``, ``ct_*``
     - ``clk_core``
     -
     - 3.1, 0
   * - AXI4-Lite
     - ``s_axil_*``
     - ``clk_axi``
     - 7.8, 0
     - 7.8, 0
   * - pass-through
     - ``pt_in``, ``pt_out``
     - ``clk_fab``
     - 4.0, 0
     - 4.5, 0
   * - BIST status
     - ``test_mbist_done``, ``test_mbist_fail``
     - ``clk_core``
     -
     - 3.1, 0
   * - scan chain ends
     - ``test_si``, ``test_so``
     - the chain's clock
     - 40% of the period, 0
     - 40% of the period, 0

The specification gives no budget for the BIST status or the scan chain
ends. The BIST status outputs take the stream budget of the other
``clk_core`` outputs. Each scan end gets 40% of its clock's period, which is
16 ns in shift and leaves a functional-mode path from a chain's last flop to
its port about 4.5 ns within the core period. Chains 0 to 13 run on
``clk_core``, chain 14 on ``clk_axi`` and chain 15 on ``clk_fab``, and
``test_si[i]`` and ``test_so[i]`` take the clock of chain ``i``.

Drivers and loads
-----------------

Every input but the clocks is driven by an ``sg13g2_buf_4``, the clocks by
an ``sg13g2_buf_8``, and every output drives 20 fF. The driving cells are
named without a library, so each corner takes its own view of them.

Asynchronous inputs and exceptions
----------------------------------

The three resets are asserted asynchronously and released through two-flop
synchronizers, so their ports have no input delay. Each is bounded instead:

.. list-table::
   :header-rows: 1

   * - exception
     - from
     - reason
   * - ``set_max_delay 4.0 -ignore_clock_latency`` (10.0 in ``shift``)
     - ``rst_core_n``, ``rst_axi_n``, ``rst_fab_n``
     - the wire and buffer delay from the port is bounded, and nothing
       else of an asynchronous input is timed
   * - ``set_false_path -hold``
     - the same
     - release goes through a synchronizer, so hold and removal do not
       apply

The bound of 4.0 ns is about half the core period. An assertion then
reaches the first stage of every synchronizer within one core cycle. The
shift mode sets 10.0 ns, a quarter of its 40 ns period, because there the
bound also covers the reset tree, which reaches every flop of its domain
through the bypass. Removal is not checked in shift, so the tester must
change a reset only while the clocks are stopped.

``test_mbist_en`` is held by case analysis in ``shift`` and ``mbist``. In
``func`` it may rise at any time and is taken through a two-flop
synchronizer, so the ``func`` file gives it the same 4.0 ns maximum delay
and hold false path as the resets.

The only multicycle path ends at the ready ports. The common file sets it
in every mode, with ``N`` the number of core periods in one ``clk_axi``
period, which is 2 in ``func``, ``mbist`` and implementation and 1 in
``shift``, where the path keeps its default.

.. list-table::
   :header-rows: 1

   * - exception
     - from, to
     - reason
   * - ``set_multicycle_path -setup -start N``
     - ``clk_core``, ``s_axil_awready``, ``s_axil_wready`` and
       ``s_axil_arready``
     - Each ready is the slave's offer ANDed with ``link_ready``, a core
       register whose changes reach the ready ports only at core edges
       that ``clk_axi`` shares, so they have the whole ``clk_axi`` period,
       ``N`` core periods, to the master's next edge. The testbench
       checks in every run that each AXI4-Lite output changes only at a
       ``clk_axi`` rising edge.
   * - ``set_multicycle_path -hold -start N-1``
     - the same
     - Keeps the hold check where a path of one core period has it.

No exception lies between two registers of one clock.

Each case analysis and each exception has its reason in a comment directly
above it in the SDC.

Endpoints under each exception
------------------------------

Each exception of a mode starts at the asynchronous inputs, or at
``clk_core`` for the multicycle path, and ends at the pins that its paths
reach. The table below gives these endpoints for release 2.1, from
``make exception-endpoints`` on the output of the whole sign-off run of its
layout m5 (3177a15), whose figures ``runs/signoff.csv`` holds from 652924b
on. It reads the effective SDC of each mode at the slow corner, with the
routed layout, parasitics and SRAM views of that run. The false and
multicycle paths are left out while the paths are counted and the maximum
delays are kept, because only the maximum delay times a path from a port
without an input delay.

In each mode the ``set_max_delay`` and the ``set_false_path -hold`` start
at the same ports and cover the same endpoints, as do the setup and hold
multicycle paths, so one row stands for each pair.

.. list-table::
   :header-rows: 1

   * - mode
     - bound (ns)
     - from
     - endpoints
     - endpoint pins
   * - ``func``, ``mbist``
     - 4.0
     - ``rst_core_n``
     - 3
     - ``RESET_B`` of ``u_core_reset.stage1`` and ``u_core_reset.stage2``,
       ``A1`` of the bypass gate ``_157754_``
   * - ``func``, ``mbist``
     - 4.0
     - ``rst_axi_n``
     - 3
     - ``RESET_B`` of ``u_axi_reset.stage1`` and ``u_axi_reset.stage2``,
       ``A1`` of the bypass gate ``_157774_``
   * - ``func``, ``mbist``
     - 4.0
     - ``rst_fab_n``
     - 3
     - ``RESET_B`` of ``u_fab_reset.stage1`` and ``u_fab_reset.stage2``,
       ``A1`` of the bypass gate ``_125796_``
   * - ``func``
     - 4.0
     - ``test_mbist_en``
     - 1
     - ``D`` of ``u_mbist_sync.stage1``
   * - ``func``, ``mbist``
     - two core periods
     - ``clk_core``
     - 3
     - the ports ``s_axil_awready``, ``s_axil_wready`` and
       ``s_axil_arready``
   * - ``shift``
     - 10.0
     - ``rst_core_n``
     - 737
     - 698 ``RESET_B``, 37 ``D`` of flops with a synchronous reset in
       ``u_regs`` and ``u_mbist``, ``GATE`` of ``u_regs.u_light_gate`` and
       ``u_regs.u_level_gate``
   * - ``shift``
     - 10.0
     - ``rst_axi_n``
     - 44
     - 42 ``D`` of flops with a synchronous reset in ``u_axil_slave``,
       ``RESET_B`` of ``u_axi_reset.stage1`` and ``u_axi_reset.stage2``
   * - ``shift``
     - 10.0
     - ``rst_fab_n``
     - 290
     - 290 ``RESET_B``
   * - ``shift``
     - one period, the default
     - ``clk_core``
     - 3
     - the ports ``s_axil_awready``, ``s_axil_wready`` and
       ``s_axil_arready``

The bypass gates are the AND-OR cells (``sg13g2_a21o`` and
``sg13g2_a21oi``) that pass a port reset around its synchronizer when
``test_mode`` is high. With ``test_mode`` at 0 the path ends at their
input, which the timer then reports as an endpoint of the maximum delay
without a check. In ``mbist`` the BIST request is
held at 1, so it starts no path and its exception is not in that mode's
file. The multicycle path reaches only the three ready ports, because
``link_ready`` is the one ``clk_core`` register that drives them.

Summed over the exceptions of each mode, the endpoints come to 26 in
``func``, 2,148 in ``shift`` and 24 in ``mbist``, 2,198 in all. This is
the figure that sign-off records for what the exceptions cover.

Release 2.1's layout r3 before the mends (the whole sign-off of 3139baa's
layout) gave 2,194. The multicycle path adds its three ports to each of
the two exceptions in all three modes (18). In ``shift`` the core reset
reaches two more ``D`` pins, those of ``link_ready`` and of ``bist_en``,
and one ``RESET_B`` fewer, that of ``bist_en``, and the AXI4-Lite reset
reaches the ``D`` of ``axi_toggle``, which adds four over the two pairs. The
router put no antenna diode on the ``rst_axi_n`` net of this layout, which
removes the three that r3 had from each of the six exceptions that start
there (18 fewer). The bypass gates changed only their names, as the
synthesis numbers its gates anew. Release 2.0 (the whole sign-off of
9973671's layout) gave 2,172.

Implementation constraints
--------------------------

``tarnow_pse_flow.sdc`` is the file for synthesis, placement and routing.
It creates the functional clocks and sources the common file, so it holds
the port budgets and the exceptions of that file, the multicycle path of
the ready ports among them. It then sets:

.. list-table::
   :header-rows: 1

   * - input
     - constraint
     - reason
   * - ``test_mode``
     - case analysis 0
     - The reset bypass serves scan only. Timed at the functional periods
       it would tie every reset port to every flop, so implementation holds
       it off as ``func`` and ``mbist`` do.
   * - ``test_se``
     - input delay 0 ns on ``clk_core``,
       ``set_max_delay 10.0 -ignore_clock_latency`` and
       ``set_false_path -hold``
     - The scan enable is left free, so that the shift paths are built and
       repaired at the functional periods, which are tighter than the shift
       period. It is static in every mode and reaches all three domains, so
       it is bounded rather than timed against one clock, with the 10 ns of
       the shift mode's resets because it changes only with the 40 ns test
       clocks running.
   * - ``test_mbist_en``
     - input delay 0 ns on ``clk_core``,
       ``set_max_delay 4.0 -ignore_clock_latency`` and
       ``set_false_path -hold``
     - The BIST request may rise at any time in ``func`` and is taken
       through a two-flop synchronizer, so it gets the bound and hold
       exception of the ``func`` file, and placement, clock tree and
       routed repair work to the bound that sign-off judges.

The input delays leave no endpoint of these inputs unconstrained, and the
maximum delays and hold false paths override the clock relation towards
``clk_axi`` and ``clk_fab``.

The flow reads the file before the clock tree with ideal clocks. It sources
the file again after clock tree synthesis, with ``::clock_tree_built`` set
to 1, which propagates the clocks and moves every port budget onto the
mean clock arrival before timing repair.

Sign-off settings
-----------------

The locked limits give the port budgets of the functional and BIST modes.
The sign-off configuration adds the drivers and loads above, the same
budgets for the shift mode, and the budgets of the BIST status and scan
chain ends, so that every port is held to a stated value in every mode.
