Repair on the routed block
==========================

The failures of :doc:`006_first_routed_gds` and :doc:`007_setup_margin`
were each a small driver on a long routed wire, on different nets in each
run, which the flow's own extraction had met and sign-off, at maximum RC,
did not. The detailed routing stage therefore ends in a hook that extracts
the routed block, raises its late wire delays towards sign-off's extraction
and repairs it, after which the router goes on from the wires that the
repair touched. Fill is taken out for the repair and put back after it.

First form. One round of ``repair_design`` (10% slew and capacitance
margins) and ``repair_timing`` (0.1 ns setup margin), with the late net
derate raised from 1.05 to 1.17. Timing repair sizes every cell again on
this tool, also on a routed block:

.. code-block:: text

   [INFO RSZ-0059] Removed 9711 buffers.
   [INFO RSZ-0040] Inserted 6675 buffers.
   [INFO RSZ-0051] Resized 41411 instances: 24869 up, 0 up match, 16542 down, 0 VT

The router closed again in 49 s with 0 violations, and setup improved, but
the buffers taken out had held slew limits:

.. code-block:: text

   FAIL  electrical   ... slew/func/slow_1p08V_125C: 211 pins over; worst
         u_table1_0.u_mem/A_DIN[30] 1.204 ns (at most 0.5952)
   FAIL  slack        setup/func/slow_1p08V_125C: -0.098058 ns, 4 of 20730 endpoints miss

Second form. The router's own repair command for routed blocks, in rounds
that are routed and extracted again and kept only when they gain, with
setup repair limited to the cells of failing paths and no buffer removal.
It changed 5 cells, added 15 hold buffers and 2 repeaters, and the route
closed in 13 s. Its own extraction read setup as met by 0.110 ns and hold
by 0.050 ns. Sign-off:

.. code-block:: text

   PASS  electrical   28 of 28 items passed, 367 s
   FAIL  slack        61 of 63 items passed, 368 s
         fail setup/func/slow_1p08V_125C: -0.18245 ns (at least 0),
           u_mbist.expect2$_DFF_PP0_/Q_N to u_mbist.mismatch_held[14]$_DFF_PP0_/D;
           3 of 20730 endpoints miss, by 0.4791 ns in all
   figures: period_ns=7.843 setup_slack_ns=-0.18245 hold_slack_ns=0.070788

The flow's extraction, derated by 1.17, read this path met by 0.11 ns.
Resistance and capacitance are each about 11% higher in sign-off's slow
extraction, so its wire delay is about 23% higher, and the derate was
raised to 1.29 (1.05 times 1.23). Sign-off then gave the same three
endpoints, -0.18297 ns and 0.4806 ns in all, and the repair again read the
path as met by 0.11 ns. Most of the miss is one
gate that drives a long wire, which the routed repair never picks:

.. code-block:: text

     4  118.0169    0.3829    0.4614    6.0752 ^ rebuffer32307/X (sg13g2_buf_2)
     1  129.7876    1.7587    1.6199    7.6952 v remap67236/Y (sg13g2_nand3_1)

This is the open item of the block's timing. The path runs from the BIST
expect bit (595 loads) to a fail-map register, so a buffer after
``remap67236`` placed by an ECO of its own, or a pipeline register on the
expect bit, would close it.

.. list-table::
   :header-rows: 1

   * - run
     - setup (ns)
     - failing endpoints
     - hold (ns)
     - electrical
   * - before the hook (:doc:`007_setup_margin`)
     - -0.477
     - 5
     - 0.045
     - 3 pins over
   * - one round of plain repair
     - -0.098
     - 4
     - 0.040
     - 211 slew and 23 capacitance pins over
   * - router's repair, derate 1.17
     - -0.182
     - 3
     - 0.071
     - pass
   * - router's repair, derate 1.29
     - -0.183
     - 3
     - 0.068
     - pass

The register tree of the last three runs came out 0.3 ns later than in
:doc:`007_setup_margin` (flop mean 2.327 ns at the slow corner against
2.019 ns), after the flow was run again from the floorplan with its
configuration split into files by stage and no setting changed, while the
SRAM branch moved by 0.05 ns. On the last layout the SRAMs lead the flops
by 1.016 to 1.141 ns at the slow corner, just past the 1.0 ns of design
review R11, and by 0.28 to 0.39 ns at the fast one. No macro input needs a
hold cell (worst 0.502 ns at slow and 0.070 ns at fast, ``A_DIN``).

The routing stage repeats exactly: run again from detailed routing, it gave a
``final.def`` identical byte for byte.

Not run: the routing, antenna, DRC, LVS, power grid and IR checks of
sign-off, and a check of the current density on the narrower datapath
straps.
