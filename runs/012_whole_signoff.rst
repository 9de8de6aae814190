Whole sign-off runs
===================

The layout of f662b0b, which passed ``--only slack,electrical`` in
:doc:`011_signoff_extraction`, was given the whole sign-off run
(``signoff run signoff/tarnow_pse.toml -D build=SNAPSHOT --record``, eight
jobs, 31 minutes). 27 checks passed and two failed:

.. code-block:: text

   FAIL  drc    3 of 4 items passed
         fail rule/NW.b1: 4 of '5.1.NW.b1 : Min. PWell width between NWell regions
         (different net) is 1.8 um' at (2521.08, 1740.00) in tarnow_pse, (402.12, 1740.00)
         in tarnow_pse, (2521.03, 1662.03) in tarnow_pse and 1 more
   FAIL  rtl    4 of 6 items passed
         fail registers: 1 of 8641 registers' next states differ from the RTL: u_mbist.expect1
         fail macros: 768 of 6224 macro inputs differ from the RTL:
         u_table0_3.u_mem/A_BIST_DIN[0], ... and 763 more

The four DRC markers are strips 1.6 um tall along the full width of both
macro columns, just below ``u_sbank0``/``u_sbank4`` and just above
``u_sbank1``/``u_sbank5``. There the top row of the channel has its n-well
towards the macro, 2.23 um from the macro's edge, which leaves 1.6 um of
p-well between the row's n-well and the macro's. Rows now stop 2.42 um short
of every macro's top and bottom edge (6c27b5d), which cuts the 509 rows into
615 pieces.

The RTL comparison failed on everything fed by the BIST pattern registers of
the west column and the gradient banks, but not on those of the east column.
The registers were an unpacked array of three (``logic group_pattern [3]``).
Sign-off's reader and the synthesis name the elements of such an array in
opposite orders, so the comparison paired the west register with the
gradient-bank one and the reverse. The array is now a packed vector
(71c8d7a), and the netlist is unchanged apart from the names.

The layout of 6c27b5d, with both changes, passed the whole run:

.. code-block:: text

   SIGNOFF PASS tarnow_pse: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - f662b0b
     - 6c27b5d
   * - setup slack, slow corner (ns)
     - +0.725
     - +0.530
   * - hold slack, fast corner (ns)
     - +0.019
     - +0.048
   * - placed cells, area (mm2)
     - 1.877
     - 1.871
   * - power, peak workload (mW)
     - 247.5
     - 246.2
   * - static IR drop (%)
     - not read
     - 0.74
   * - DRC markers (kit's main rules)
     - 4
     - 0
   * - RTL comparison
     - 769 points differ
     - pass

The whole run leaves out the kit's extra DRC rules, as a release of this
size does (``[decks] extra_rules = false``), and records its figures in
``runs/signoff.csv``.

The project's own checks on the layout of 6c27b5d passed except two. The
current-density check read 101.2% of the derated limit on two Metal1
segments of a VSS rail at (2104.3, 1213.4), beside the VSS trunk east of the
middle, and 99.0% on VDD. The layout of f662b0b had read 83.6% and 88.5% on
the same grid, with its worst points elsewhere in the same area. The clock
trunk check failed on six tapered stubs of 0.2 um that the router left at
the port and at the first-tier buffers.

Three more layouts followed, each given the whole run:

* d43a22a wrote the six tapered stubs again on the trunk rule after
  routing. The trunk check passed, but the widened Metal5 stub at the port
  broke M5.b and M5.e at (1457.45, 1948.22), so the step was taken out
  again (84ee043) and the trunk check stays a listed miss.
* 2e9148e put twelve pairs of 5 um TopMetal1 straps in each 584.64 um
  period in place of six pairs of 10 um, so that no Metal1 rail runs more
  than about 20 um to a stack of its net. The current-density check read
  92.2% on VSS and 91.4% on VDD, and the whole run passed everything but the
  electrical check: two gradient-bank BIST address inputs had a 0.3813 ns
  edge at the fast corner, against the SRAM view's 0.38 ns. The slow view,
  which repair reads, allows 0.5952 ns on the same pins. A slew margin of
  20% in the routed repair left the netlist unchanged.
* 497f8c6 gives the flow's slow SRAM views an input edge limit of 0.45 ns.
  ``--only slack,electrical,power,ir`` passed, with hold at +0.6 ps on a
  sample-bank data input at the fast corner, and the current-density check
  read 93.8% on VSS and 69.0% on VDD. The whole run failed only the
  parasitics check: sign-off's extraction split net ``_007323_`` (a flop's
  ``Q_N`` to four gates) in two, with no resistance on a 7 um Metal2 drop
  from the flop's pin, although the router reported no open and LVS passed.
* 0ae6725 takes that net's wire off after the routed repair and routes it
  again, this time with a Metal3 crossing. The whole run passed:

  .. code-block:: text

     SIGNOFF PASS tarnow_pse: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

  The current-density check read 93.8% on VSS and 69.0% on VDD, the
  other own checks passed but the trunk check, and a clean clone rebuilt
  the same routed netlist in CI.

.. list-table::
   :header-rows: 1

   * - figure
     - d43a22a
     - 2e9148e
     - 497f8c6
     - 0ae6725
   * - setup slack, slow corner (ns)
     - +0.530
     - +0.275
     - +0.503
     - +0.503
   * - hold slack, fast corner (ns)
     - +0.048
     - +0.047
     - +0.0006
     - +0.0006
   * - static IR drop (%)
     - 0.74
     - 0.61
     - 0.64
     - 0.64
   * - current density, worst Metal1 (% of limit)
     - not read
     - 92.2
     - 93.8
     - 93.8
   * - whole run
     - fail, drc (M5.b, M5.e)
     - fail, electrical (two edges)
     - fail, parasitics (one net split)
     - pass
