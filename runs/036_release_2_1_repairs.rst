Release 2.1 repairs
===================

Three faults of release 2.1's RTL and one of its implementation constraints
were mended and laid out once, from a new synthesis:

* a core reset that fell just before a core edge S shared with ``clk_axi``
  let the AXI4-Lite slave raise a ready at S, from the ``link_up`` of before
  the reset, so a transfer handed over while the core was in reset
  (677d32c, ``link_ready``);
* ``ct_sol`` was loaded only through the output clock gate, so it stayed
  high with ``ct_valid`` low after a BIST flush stopped the gate at column 0
  (b1887e0);
* a core reset in mid-march cleared ``A_BIST_EN`` together with the BIST
  port registers, so the macros saw it change one cycle after an access
  (21d536b);
* the flow's constraints bounded the BIST request at 10 ns where the
  ``func`` mode signs it off at 4.0 ns (5973577).

Each RTL fault has a testbench case that fails on the RTL before its mend
and passes after it, and a planted fault that undoes the mend (verification
chapter, "Core reset and BIST flush"). Every layout below was built by
``make gds`` and judged by sign-off's ``slack``, ``electrical``, ``power``
and ``ir`` checks and by ``check-em`` on sign-off's currents.

Reference
---------

The machine was replaced before these runs. ``make gds`` of release 2.1's
r3 (the flow of 37bb798) on the new machine gave the routed DEF of the
recorded run, sha256 7fd015c8a640a83b, so the tools and flow repeat. Its
grid analysis there read 79.5% (VDD) and 79.7% (VSS) in ``check-em``, as
recorded.

Synthesis of the mended RTL gives 124,956 cells against r3's 126,046 on
the same machine. Each mend alone moves the count by 450 to 1,600 cells,
so the netlist, and every later stage, is a new draw.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - layout
     - change
     - setup (ns)
     - fast hold (ns)
     - power (mW)
     - drop VDD/VSS
     - ``check-em`` VDD/VSS
   * - r3 (reference)
     - release 2.1 before the mends
     - +0.710
     - +0.084
     - 233.2
     - 0.540/0.526%
     - 79.5/79.7%
   * - m1
     - mended RTL and constraints
     - +0.053
     - +0.077
     - 226.3
     - 0.52/0.51%
     - not judged
   * - m2
     - clock tree of buffers
     - +0.791
     - +0.080
     - 230.8
     - 0.53/0.51%
     - 86.2/85.5%
   * - m3
     - BIST request's port buffer kept
     - +0.678
     - +0.079
     - 230.0
     - 0.52/0.52%
     - 94.8/80.4%
   * - m4
     - one buffer moved off the hot VDD rail
     - +0.681
     - +0.079
     - 230.0
     - 0.52/0.52%
     - 92.2/80.3%
   * - m5
     - six flops moved off the same rail
     - +0.680
     - +0.079
     - 230.0
     - 0.52/0.52%
     - 72.4/80.4%

m1 missed setup on 393 endpoints under +0.660 ns, most from the light
vectors into the select passes' dot products (148) and through the delay
line into the fits (81). The cause was the clock tree. The builder took
inverters on this netlist, and the register tree came out at 1.62 to
1.73 ns against r3's 1.92 to 2.04 ns. The SRAMs are clocked from a branch
of their own, so their lead over the registers fell, and at global route
the flow read the sample banks' read paths short:

.. code-block:: text

   u_sbank0.u_mem/A_DOUT[11] -> u_sbank0.q[11], slow corner, global route
                  SRAM clock   register clock   slack
   r3               1.456         2.010         +0.393
   m1               1.896         1.515         -0.572

Repair at global route then spent its run on paths it could not mend,
resized 10,313 cells (9,178 down) and left 663 endpoints failing, and the
routed repair made no gain from -0.568 ns in the flow's reading. The tree
is now built of buffers (``CTS_BUF_LIST``, 696318d). m2's tree came out at
1.73 to 1.89 ns, the repair at global route ended at -0.105 ns in the
flow's reading, and sign-off read +0.791 ns.

m2 failed ``electrical`` on one port: ``test_mbist_en`` drove its
synchronizer's flop with no buffer. Under the request's new 4.0 ns bound
setup repair had removed the port buffer. The buffer is now kept (696318d),
which redraws the repair from the clock tree on, and m3 passed.

m3 read 94.8% on the VDD Metal1 rail at 1217.16 um, 12 um east of the
TopMetal1 strap at 2111.43 um. The cells on that rail between this strap
and the next one east (2615.88 um) draw about 20 uW in all, mostly
decaps and fillers in the channel between two SRAMs, so the rail's 0.19 mA
(before the 1.25 factor) runs along it from strap to strap rather than into
its cells. On r3 the same segment carries 0.15 mA. Moving the one
``sg13g2_buf_8`` beside the strap to the row below (fbb4b28) took the
reading to 92.2%, which stays over the 85% aimed at. The derated limit
itself holds, and ``check-em`` passes.

Supply current
--------------

m4 stayed over the aim on the same rail. The rail's voltage in the grid
analysis rises eastward, from 1.19575 V at the strap at 2111.43 um to
1.19693 V at 2590 um, so its current runs west, out of the channel and into
the datapath. The cells on the rail between 1900 and 2129 um draw 206 uW,
the most of any rail in the channel's rows (22 to 181 uW on the others),
and the rail carries 169 uA at the channel's mouth where its neighbours carry
30 to 108 uA. The solver joins the supply pins of every cell on a rail, so a
row of decaps makes the rail about nine times stiffer than its metal (a
0.27 mV difference drove 0.19 mA over 40 um, which 12.3 ohm of rail would
not). Along such a rail, the channel's stacks feed a load well inside the
datapath.

Four changes of the grid were tried first, each on a copy of m4's routed
DEF with sign-off's ``ir`` check alone, since the grid analysis reads only
the supply nets:

.. list-table::
   :header-rows: 1

   * - change on a copy of m4
     - ``check-em`` VDD/VSS
     - drop VDD/VSS
   * - none (m4)
     - 92.2/80.3%
     - 0.52/0.52%
   * - a VDD and a VSS Metal5 strap across the east channel, from the
       datapath trunk to the core's edge, joined to every TopMetal1 strap
       of their net
     - 91.1/79.8%
     - 0.52/0.52%
   * - four-cut rail stacks from 1990 to 2129 um
     - 97.7/79.5%
     - 0.54/0.53%
   * - four-cut rail stacks everywhere
     - 123.5/113.4%
     - 0.54/0.51%
   * - one-cut rail stacks everywhere (Via1 to Via4)
     - 90.1/74.3%
     - 0.61/0.62%

The added Metal5 strap carried 0.25 mA but left the rail's voltage as it
was, because the channel's 21 stiff rails outweigh two or three Metal5
straps. Stronger stacks tie the rails closer to the straps and make them
carry more of the grid's current, and single cuts gain two points at a
higher drop. None of these went into the layout. The channel's Metal5
holds 41 mm of signal wire, and no lane for a strap was free over more than
20 um, so a strap could not be added after routing either.

m5 takes the load off instead. The step that moves cells off a rail
(``flow/rail_moves.tcl``) now also moves six flops within 90 um of the
channel, four of the fit totals and two of the sample delay line (88 uW),
to the rows above or below. Legalising put three other flops on the rail in
their place. The rail's reading fell to 72.4%, the VSS reading stands at
80.4%, and setup, hold, power and drop are within 1 ps, 1 ps, 0.1 mW and
0.01% of m4's. The placement up to the routed repair is m4's (the placed
DEF is the same, sha256 e822d8d5eca81be7).

Not checked
-----------

The spread between draws on release 2.1's RTL (79.5% to 101.8%) remains.
m5's margin rests on a list of cells that belongs to this placement, and
the step stops when a listed cell is not where the list says.
