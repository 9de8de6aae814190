First routed GDS and sign-off timing
====================================

With the supply grid repaired (:doc:`005_supply_grid_drc`), the block went
from the floorplan to a merged GDS in one make call. Fill cells
(``sg13g2_fill_1`` and ``sg13g2_fill_2`` only) were placed before detailed
routing, and the SRAM layouts were merged into the GDS.

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - global route
     - no edge over its full capacity, 2,033 edges over the capacity
       left after the detailed router's reserve (by 2,527 tracks in all),
       worst channel mouth 26 tracks over that capacity
   * - global route, antennas
     - 566 violations found, 64 diodes added, none left after detailed
       routing
   * - detailed route
     - 0 violations after the router's final check over all nets, 0
       antenna violations, no unrouted net
   * - flow report, extracted
     - WNS -0.10 ns, TNS -0.22 ns (recovery on the core reset tree), hold
       met

Sign-off, ``--only slack,electrical``, 321 s:

.. code-block:: text

   PASS  electrical   28 of 28 items passed, 321 s
   FAIL  slack        61 of 63 items passed, 321 s
         fail setup/func/slow_1p08V_125C: -0.29035 ns (at least 0),
           u_pixel_pipe.g_fit_pass[0].u_fit.g_component[1].result_q[13]$_DFF_P_/Q_N to
           u_pixel_pipe.g_select_pass[1].u_select.g_light[1].dot_q[30]$_DFF_P_/D;
           17 of 20729 endpoints miss, by 1.823 ns in all
   figures: period_ns=7.843 setup_slack_ns=-0.29035 hold_slack_ns=0.047331

All 17 failing endpoints are bits of one residual dot product, reached from
one fit result bit through a repair inverter:

.. code-block:: text

     6   55.6158    0.2866    0.2664    2.6376 v rebuffer9550/Y (sg13g2_inv_1)
     4  208.9084    1.3160    1.0496    3.6872 ^ rebuffer9546/Y (sg13g2_inv_1)

An ``sg13g2_inv_1`` drives 209 fF of routed wire with a 1.32 ns edge. The
flow's own extraction met this path, and sign-off, which extracts the slow
corner at maximum RC, misses it. The recovery path that the flow reported
worst met by 0.94 ns in sign-off. Setup is now repaired with a margin of
0.1 ns (``SETUP_SLACK_MARGIN``), after the tree and at global route.

The flow's report lists 1,408 capacitance violations, one on each
``A_DOUT`` pin of the 22 SRAMs. Their Liberty gives ``max_capacitance :
"6.4e-14"`` in a library whose unit is 1 pF, which reads as 6.4e-5 fF, a
limit that no load meets. The value is 64 fF written in farads, the end of
the pin's own load table (0.064 pF). Sign-off reads it as 64 fF, and its
worst ``A_DOUT`` load is 5.7 fF, so the electrical check passes and no pin
needs to be listed as a macro pin.

Not run here: the routing, antenna, DRC and LVS checks of sign-off, the
power grid and IR drop on the present grid, and the gate-level simulations.
