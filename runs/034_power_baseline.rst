Power baseline of release 2.0
=============================

Release 2.1 skips the table reads that repeat the row already held at a
copy's pins, and its power target is judged both on sign-off's figure and
on the macro power from accesses counted in the peak window. This record
gives release 2.0's side of both, the power of its sign-off run by unit
and by kind, and the enable and address slack of each table copy. No
layout was built. The scripts are those of 95bf415, run on a tree whose
RTL, bench and model equal those of release 2.0 (9973671), and every
figure from a sign-off run is from the run of the clean build of 9973671.

Accesses in the peak window
---------------------------

``make table-reads`` (95bf415) runs the bench's workload on the RTL that
``design.json`` names, takes the window from its ``FIGURE peak_start_ns``
and ``peak_end_ns`` lines, and runs it again with the pins of the 22
macros dumped over that window. A read is a rising edge of ``A_CLK`` with
``A_MEN`` and ``A_REN`` high and ``A_WEN`` low, a write has ``A_WEN`` high
instead, and an idle edge has ``A_MEN`` low. A repeat is a read at the
address of the same macro's read before it. The first read of the window
has no earlier read and never counts as a repeat. The step fails on a
failed or unfinished run, a line of the dump it cannot parse, a missing
pin, an unknown strobe at an edge or address at a read, or a window
without edges.

The window is 36,042.5 to 84,692.6 ns (48,650.1 ns), the span that
sign-off's activity covers. The bench's half period of 3.9215 ns rounds to
3.922 ns at the simulator's 1 ps precision, so the clock runs at 7.844 ns
while the window's ends are computed with 7.843 ns. The window therefore
holds 6,202 rising edges, from the first beat's edge at 36,047.102 ns to
84,687.746 ns. The last two edges of the stream fall after it, when no
table is read.

.. code-block:: text

   clock edges in the window: 6202, the first at 36047.102 ns and the last at 84687.746 ns, 7.8440 ns apart on average (bench period 7.843 ns)
   pixels of the window: 5120, of which 5120 valid
   edges at which the four macros of a table copy differ in strobes or enabled address: 0 of 18606
   idle edges with A_WEN or A_REN high: 0

.. list-table::
   :header-rows: 1

   * - group
     - macros
     - reads
     - writes
     - idle edges
     - repeats
     - repeats of reads
   * - table copy 0
     - 4
     - 5,120 each
     - 0
     - 1,082 each
     - 4,500 each
     - 87.9%
   * - table copy 1
     - 4
     - 5,120 each
     - 0
     - 1,082 each
     - 517 each
     - 10.1%
   * - table copy 2
     - 4
     - 5,120 each
     - 0
     - 1,082 each
     - 180 each
     - 3.5%
   * - sample banks, set A (``u_sbank0`` to ``3``)
     - 4
     - 1,536 each
     - 3,072 each
     - 1,594 each
     - -
     - -
   * - sample banks, set B (``u_sbank4`` to ``7``)
     - 4
     - 1,024 each
     - 2,048 each
     - 3,130 each
     - -
     - -
   * - ``u_gbank0``, ``u_gbank1``
     - 2
     - 1,536, 2,048
     - 1,024, 1,536
     - 3,642, 2,618
     - -
     - -

The four macros of each copy had the same strobes and address at every
edge. No edge had a read and a write together, ``A_MEN`` without a strobe,
or ``A_BIST_EN`` high. The
repeat shares are those that the plan took from the model. Each table
macro reads once for each of the 5,120 valid pixels, so the figure with
every read made is the counted one for release 2.0.

The same target on the routed netlist of the clean build of 9973671
(``TABLE_READS_NETLIST``, sha256 af519ecf181747fe) gave the same report
line for line after its first line.

Counted and timed macro power
-----------------------------

The counted power is each macro's edges times the ``A_CLK`` and
``A_BIST_CLK`` energy of the state of their strobes, over the window's
48,650.1 ns, plus ``cell_leakage_power``. The energies come from the
``internal_power`` groups of those two pins in the kit's typical Liberty
(``typ_1p20V_25C``), one ``rise_power`` value for each ``when`` state
(``fall_power`` is 0 in all of them):

.. list-table::
   :header-rows: 1

   * - ``when`` on ``A_CLK``
     - 256x64 (pJ)
     - 512x64 (pJ)
   * - ``A_MEN & !A_WEN & A_REN`` (read)
     - 49.6340
     - 68.8967
   * - ``A_MEN & A_WEN & !A_REN`` (write)
     - 63.4365
     - 80.0160
   * - ``!A_MEN & !A_WEN & !A_REN``
     - 0
     - 0
   * - ``!A_MEN & !A_WEN & A_REN``
     - 0.3104
     - 0.3537
   * - leakage (nW)
     - 198.0155
     - 396.0310

Every idle edge of the window had all three strobes low, which the Liberty
charges at 0 pJ. The 0.31 pJ of the plan is the state with ``A_REN`` high
and ``A_MEN`` low, which the tables never drive because both come from one
signal.

.. list-table::
   :header-rows: 1

   * - group (mW)
     - counted
     - every read made
     - product of strobe probabilities
     - sign-off's timer
   * - 12 table macros
     - 62.68
     - 62.68
     - 51.82
     - 52.01
   * - sample banks
     - 48.19
     - 48.19
     - 27.71
     - 29.40
   * - gradient banks
     - 9.29
     - 9.29
     - 4.30
     - 5.12
   * - all 22 macros
     - 120.16
     - 120.16
     - 83.83
     - 86.53

The tables read on 82.55% of the edges. Sign-off's timer takes ``A_MEN``
and ``A_REN`` as independent, so it charges a read at 0.8255 squared,
12 x 49.634 pJ x 127.5 MHz x 0.8255^2 = 51.8 mW. The third column applies
the same product to the counted strobe rates and gives 51.82 mW. The
counted 62.68 mW agrees with the plan's 62.6 mW. The timer's rows (``make
power-groups``, below) add about 0.2 mW of pin and switching power to the
tables.

The banks show the same error at a larger scale, which the plan did not
expect. A sample bank of set A writes on 49.5% of the edges and has
``A_MEN`` high on 74.3% and ``A_REN`` on 24.8%, so the product
0.743 x 0.495 x (1 - 0.248) charges a write on 27.7% of them. The counted
macro power exceeds the timer's by 10.7 mW on the tables, 18.8 mW on the
sample banks and 4.2 mW on the gradient banks, 33.6 mW in all. With the
macros' clock pin energy taken from the counts and the rest of sign-off's
figure kept (252.01 - 83.83 + 120.16), release 2.0 is estimated at
288.3 mW on the peak workload at the typical corner. That is release 2.0's
figure for the target judged on counted accesses.

From the same counts, skipping the repeats of copy 0 saves 18.4 mW
(18,000 reads of 49.634 pJ over the window), and those of copies 1 and 2
would save 2.8 mW.

Power by unit and by kind
-------------------------

``make power-groups POWER_BASELINE_RUN=DIR`` (95bf415), with ``DIR`` the
sign-off output folder of the clean build of 9973671, reads the run's
``power/instances.tsv``. That table was written by sign-off's ``power``
step from its routed database, the typical Liberty views and parasitics,
and the bench's workload run on the routed netlist counted over the peak
window, with 100% of 515,162 pins annotated. The step fails unless the
table and both groupings sum to the run's own total.

.. code-block:: text

   249145 instances of .../power/instances.tsv, 252.0056 mW, against 252.0056 mW in .../report.json
   the run's own groups (mW): sequential 77.832, combinational 66.108, clock 21.532, macro 86.533
   PASS: the instance table and both tables sum to the run's 252.006 mW within 0.005 mW

Synthesis names only registers, so 102,857 cells (42.5 mW) carry no unit
in their name. Each is shared among the units whose cells its outputs
drive, in proportion of the load pins, looking through other such cells
and through repair, port and clock tree buffers. A table copy or bank
includes its macros, pin-side registers and clock gates.

.. list-table::
   :header-rows: 1

   * - unit
     - internal (mW)
     - switching (mW)
     - total (mW)
     - share
   * - sample banks
     - 31.10
     - 0.75
     - 31.86
     - 12.6%
   * - repair cells (hold, rebuffer, remapped cones, slew and fanout)
     - 4.53
     - 17.12
     - 21.65
     - 8.6%
   * - table copy 2
     - 20.16
     - 0.92
     - 21.08
     - 8.4%
   * - clock tree
     - 9.61
     - 11.46
     - 21.06
     - 8.4%
   * - table copy 1
     - 19.89
     - 0.81
     - 20.70
     - 8.2%
   * - ``u_pixel_pipe``, delay lines and stage registers
     - 16.80
     - 2.31
     - 19.11
     - 7.6%
   * - table copy 0
     - 18.60
     - 0.13
     - 18.72
     - 7.4%
   * - ``u_pixel_pipe.u_normalize``
     - 11.87
     - 4.23
     - 16.11
     - 6.4%
   * - ``u_pixel_pipe.g_fit_pass[1]``
     - 6.68
     - 4.94
     - 11.62
     - 4.6%
   * - ``u_pixel_pipe.g_select_pass[2]``
     - 5.89
     - 5.67
     - 11.56
     - 4.6%
   * - ``u_pixel_pipe.g_select_pass[1]``
     - 5.72
     - 5.61
     - 11.34
     - 4.5%
   * - ``u_pixel_pipe.g_fit_pass[0]``
     - 6.46
     - 4.48
     - 10.94
     - 4.3%
   * - ``u_pixel_pipe.g_fit_pass[2]``
     - 4.52
     - 4.17
     - 8.70
     - 3.5%
   * - ``u_surface``
     - 7.52
     - 1.05
     - 8.57
     - 3.4%
   * - gradient banks
     - 5.75
     - 0.20
     - 5.95
     - 2.4%
   * - ``u_passthrough``
     - 2.97
     - 0.62
     - 3.59
     - 1.4%
   * - ``u_sample_writer``
     - 2.71
     - 0.56
     - 3.27
     - 1.3%
   * - ``u_bank_reader``
     - 1.29
     - 0.59
     - 1.88
     - 0.7%
   * - port buffers
     - 0.19
     - 1.68
     - 1.87
     - 0.7%
   * - ``u_mbist``
     - 0.88
     - 0.16
     - 1.04
     - 0.4%
   * - ``u_regs``
     - 0.57
     - 0.09
     - 0.66
     - 0.3%
   * - spare cells
     - 0.56
     - 0.00
     - 0.56
     - 0.2%
   * - ``u_axil_slave``, synchronizers, fill and antenna cells
     - 0.15
     - 0.00
     - 0.20
     - 0.1%
   * - total (leakage 0.08 mW)
     - 184.40
     - 67.53
     - 252.01
     - -

The kinds of the layout's cells are those of ``scripts/cell_kinds.py``.
That script, run on the routed DEF of the build, counts the same cells in
each kind (114,709 synthesized, 18,721 rebuffers, 2,039 hold buffers).

.. list-table::
   :header-rows: 1

   * - kind
     - cells
     - internal (mW)
     - switching (mW)
     - total (mW)
   * - flops
     - 8,701
     - 67.28
     - 9.99
     - 77.27
   * - clock tree buffers
     - 2,052
     - 9.61
     - 11.46
     - 21.06
   * - clock gates
     - 101
     - 0.35
     - 0.12
     - 0.47
   * - SRAM macros, table copies 0, 1 and 2
     - 12
     - 51.83
     - 0.18
     - 52.01
   * - SRAM macros, sample banks
     - 8
     - 29.38
     - 0.02
     - 29.40
   * - SRAM macros, gradient banks
     - 2
     - 5.12
     - 0.01
     - 5.12
   * - setup repair, rebuffer
     - 18,721
     - 2.16
     - 12.91
     - 15.08
   * - setup repair, remapped cone
     - 10,055
     - 1.48
     - 2.28
     - 3.76
   * - slew, capacitance and fanout repair
     - 2,216
     - 0.45
     - 1.69
     - 2.15
   * - hold buffers
     - 2,039
     - 0.44
     - 0.23
     - 0.67
   * - port buffers
     - 614
     - 0.19
     - 1.68
     - 1.87
   * - spare cells
     - 1,325
     - 0.56
     - 0.00
     - 0.56
   * - fillers, decaps and antenna diodes
     - 97,392
     - 0.00
     - 0.00
     - 0.04
   * - other logic
     - 105,907
     - 15.57
     - 26.96
     - 42.55

The flops with the spare flops make sign-off's sequential group (77.83
mW), and the clock tree with the clock gates its clock group (21.53 mW).
The instance table holds one internal figure for each cell, so the part of
a flop's internal power spent at its clock pin cannot be separated from
it. The clock nets' switching power lies with the buffers and gates that
drive them.

Enable and address slack of the table copies
--------------------------------------------

``make table-slack POWER_BASELINE_RUN=DIR`` (95bf415) takes the worst setup
slack at each copy's ``A_MEN``, ``A_REN`` and ``A_ADDR`` pins from the
``slack max setup`` lines of sign-off's ``timing/func/slow_1p08V_125C``
facts. For the bound it runs its own timing session in OpenROAD on the
run's routed database and slow parasitics, with
``constraints/tarnow_pse_func.sdc`` and propagated clocks. The session's
worst slack on each copy's enable and address pins must equal sign-off's
within 1 ps, and it did. The bound is the earliest required time at
``A_MEN`` on the copy's macros less the latest arrival of any ``A_ADDR``
bit of the copy, as for a compare of no delay at the address pins.

.. list-table::
   :header-rows: 1

   * - copy
     - ``A_MEN`` (ns)
     - ``A_REN`` (ns)
     - ``A_ADDR`` (ns)
     - skip enable bound (ns)
     - the same, each macro's own bits (ns)
     - ``A_MEN`` setup beyond ``A_ADDR``'s (ns)
   * - 0
     - +1.148
     - +2.468
     - +0.964
     - -0.175
     - -0.175
     - 0.888 to 0.992
   * - 1
     - +1.500
     - +1.748
     - +1.073
     - -0.145
     - +0.020
     - 0.951 to 1.037
   * - 2
     - +1.144
     - +1.556
     - +0.989
     - -0.207
     - -0.207
     - 0.936 to 1.049

The worst ``A_MEN`` and ``A_REN`` paths of every copy start at
``u_regs.cfg_tab_select``, the select of the configuration multiplexer.
The latest address bits come from the worst-sample selection
(``g_select_pass[1]`` and ``[2]``) for copies 1 and 2, and from
``u_regs.sat_level[4]`` through the first mask for copy 0. ``A_MEN``
needs 0.89 to 1.05 ns more setup than ``A_ADDR`` on the same macro, as the
plan expected.

Even with a compare of no delay, a same-cycle enable of copy 1 or copy 2
would have -0.145 and -0.207 ns of slack, against the +0.660 ns that
release 2.1 must keep. Copies 1 and 2 therefore keep reading every pixel.
Copy 0 at -0.175 ns needs its decision a cycle early, as planned.

.. code-block:: text

   table copy 1: u_table1_3.u_mem/A_ADDR[7] (fall) at 8.176 ns from u_pixel_pipe.g_select_pass[1].u_select.g_light[7].excess_q[0]$_DFF_P_/Q; A_MEN required at 8.031 ns on u_table1_1.u_mem (fall)
   table copy 2: g_copy2.u_table2_3.u_mem/A_ADDR[4] (rise) at 8.360 ns from u_pixel_pipe.g_select_pass[2].u_select.g_light[6].excess_q[2]$_DFF_P_/Q; A_MEN required at 8.153 ns on g_copy2.u_table2_3.u_mem (fall)

Check of copy 0's reads
-----------------------

``make check-table-reads`` fails when a macro of copy 0 reads the address
of its read before more often than ``TABLE_REPEAT_LIMIT`` in the Makefile
(0). Release 2.0 reads every pixel, and the check fails on it (95bf415):

.. code-block:: text

   python3 scripts/table_reads.py check build/table_reads/counts.tsv --group "table copy 0" --limit 0
   FAIL: table copy 0: 4500 of 5120 reads of u_table0_0 (87.9%) at the address of its read before, limit 0
   make: *** [scripts/table_power.mk:47: check-table-reads] Error 1

Commands
--------

All at 95bf415, with ``DIR`` the sign-off output folder, ``NETLIST`` the
routed netlist and ``LAYOUT`` the layout folder of the clean build of
9973671:

.. code-block:: text

   make table-reads
   make check-table-reads
   make table-reads TABLE_READS_NETLIST=NETLIST
   make power-groups POWER_BASELINE_RUN=DIR
   make table-slack POWER_BASELINE_RUN=DIR
   python3 scripts/cell_kinds.py LAYOUT/final.def --lef ...

``make cell-kinds`` itself was not run, because its ``gds`` prerequisite
would have built a new layout. The script was run on the build's routed
DEF instead.

Not done
--------

The counted power covers the two clock pins and leakage only. The macros'
address, data and mask pin energies stay as the timer gives them (about
2.7 mW of its 86.5 mW). Everything rests on the macros' typical Liberty,
so the macro figures are estimates, and no other corner was counted.

The bound is an upper one. It keeps today's ``A_MEN`` setup time, which
depends on the slew of the pin's present driver, and leaves out the
compare, the valid bit and the fan-out to four macros. It was taken in
``func`` at the slow corner only, not in ``mbist``.

The failure cases of ``table-reads`` (a failed run, an edited window, an
unparsed dump line, a missing pin, a dump without edges) were tried by
hand at 95bf415 on edited copies of the outputs, and each failed. They are
not kept as cases. ``power-groups`` was seen to fail once in the same
way, on a copy of the instance table without one table macro. The check
of copy 0 is run on release 2.1's RTL in that release's run record. The
power chapter was not changed by this run.
