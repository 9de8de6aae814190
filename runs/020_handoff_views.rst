Hand-off views
==============

The views that chip integration takes were built by ``make views`` at
96e3c2c from the saved copy of the layout of 0ae6725, the one that passed
the whole sign-off run (:doc:`012_whole_signoff`), with ``VIEWS_RESULTS``
on that copy and ``VIEWS_SIGNOFF`` on a copy of its sign-off run. The build
took 97 s, ``make views-check`` 378 s and ``make views-cases`` 159 s.

.. list-table::
   :header-rows: 1

   * - view
     - file in ``build/views``
     - written by
   * - GDS
     - ``tarnow_pse.gds``
     - the flow's GDS merge, copied from the layout that sign-off read
   * - LEF abstract
     - ``tarnow_pse.lef``
     - ``write_abstract_lef -bloat_occupied_layers`` on the routed database
   * - netlist, and with supplies
     - ``tarnow_pse.v``, ``tarnow_pse.pg.v``
     - ``write_verilog``, without fill and decap cells, and with every cell
       and its supply pins
   * - SPEF, slow, typical and fast
     - ``spef/tarnow_pse_CORNER.spef``
     - ``extract_parasitics`` on the routed DEF with the kit's rules, the
       capacitance scaled by 1.12 and 0.88 at slow and fast
   * - Liberty, slow, typical and fast
     - ``lib/tarnow_pse_CORNER.lib``
     - ``write_timing_model``, one session for each corner with only its
       libraries and its SPEF, on the ``func`` constraints without
       ``set_driving_cell``
   * - SDC of ``func``, ``shift`` and ``mbist``
     - ``sdc/tarnow_pse_MODE.sdc``
     - ``write_sdc`` after the mode's constraints are read on the routed
       block at the slow corner

The abstract obstructs Metal1 to TopMetal1 over the whole outline, since
the block routes every one of these layers, so the chip routes over it on
TopMetal2 alone. Its only supply pins are the twenty TopMetal1 taps. The SDC
files stand alone: each port budget names the register nearest its clock's
mean arrival in this layout, so the chip needs neither the sign-off
procedures that pick it nor the project's folders. The 0.2 ns window of
``clk_axi`` against ``clk_core`` stays in every mode as the inter-clock
uncertainty of the crossings (0.671 ns setup and 0.25 ns hold in ``func``
and ``mbist``, 1.4 and 0.25 ns in ``shift``). A window of source latency
on ``clk_axi`` was tried in an sta session run by hand. It left the
crossings' slack unchanged, but the timer does not take source latency out
of a path between a port's reference register and its capturing register,
so the AXI4-Lite port paths lost 0.4 ns and their hold slack fell to
-0.154 ns.

Read-back
---------

.. list-table::
   :header-rows: 1

   * - view
     - read by
     - result
   * - LEF against GDS
     - OpenROAD's LEF reader, KLayout on the GDS (pin shapes on datatype 2,
       labels on 25, from the kit's layer properties)
     - outline 2923.2 x 1948.8 um, 629 pins with 647 shapes on Metal4,
       Metal5 and TopMetal1 in the same place and layer, VDD and VSS with
       five taps on each edge, obstructions over every wire of Metal1 to
       TopMetal1
   * - netlists
     - Yosys
     - 145,890 cells and 251,092 with supplies, the routed DEF's 251,092
       components less its 105,202 fill and decap cells
   * - SPEF
     - sta on the netlist, each corner
     - equal to the sign-off run's parasitics apart from the date, 3,946
       drivers without parasitics, each on a net with no load
   * - SDC
     - sta on the netlist with the slow libraries
     - no unmatched name; ``check_setup`` lists only the resets (and in
       ``func`` the BIST request) without an input delay, and in ``func``
       the BIST request's first synchronizer stage as unconstrained, all
       bounded by ``set_max_delay``
   * - Liberty
     - sta, the model in a top module of its own against the block with
       sign-off's parasitics
     - 1,226 figures at each corner, largest difference 13.5 ps at slow,
       6.4 ps at typical and 3.4 ps at fast

The drivers without parasitics are 3,933 unused ``Q_N`` outputs of scan
flops, the six AXI4-Lite inputs that the register map does not read, and
seven cells whose output drives nothing (``_134579_`` and the repair
buffers ``rebuffer19131``, ``19142``, ``19174``, ``19244``, ``27721`` and
``36475``).

Liberty against the block
-------------------------

Both sides are timed in sta with the ``func`` constraints without driving
cells, every port at its clock's edge (input delay 0), no clock
uncertainty, since the model holds none and the chip adds its own, and the
5% derates. The model folds the derates into its setup and hold arcs and
leaves its clock-to-output and clock tree arcs without them, so the chip's
own derates apply to those. A setup figure is the period less the slack,
hold the negative slack, clock to output the arrival at the port, and each
clock's latency is read without derates. The tolerance is 20 ps on every
figure, under half the 50 ps hold uncertainty. Each row gives the bus's
worst bit at that corner, in ns.

=================  ====  =======================  ==========  ==========  ==========  ==========
port               bits  figure                   slow block  slow model  fast block  fast model
=================  ====  =======================  ==========  ==========  ==========  ==========
pt_in              144   setup                    1.225       1.225       0.383       0.383
s_axil_araddr      14    setup                    2.328       2.327       0.761       0.760
s_axil_arvalid     1     setup                    0.130       0.116       0.023       0.020
s_axil_awaddr      14    setup                    1.493       1.494       0.521       0.522
s_axil_awvalid     1     setup                    0.255       0.246       0.066       0.065
s_axil_bready      1     setup                    1.597       1.597       0.507       0.506
s_axil_rready      1     setup                    0.348       0.348       0.149       0.148
s_axil_wdata       30    setup                    0.943       0.942       0.318       0.317
s_axil_wstrb       4     setup                    0.398       0.398       0.077       0.076
s_axil_wvalid      1     setup                    0.267       0.259       0.074       0.074
smp_data           96    setup                    -0.708      -0.708      -0.293      -0.294
smp_sol            1     setup                    -1.009      -1.009      -0.423      -0.423
smp_valid          1     setup                    0.205       0.205       0.015       0.015
test_si            16    setup                    1.172       1.171       0.370       0.370
pt_in              144   hold                     0.327       0.327       0.158       0.158
s_axil_araddr      14    hold                     0.294       0.293       0.136       0.136
s_axil_arvalid     1     hold                     0.282       0.282       0.129       0.129
s_axil_awaddr      14    hold                     0.331       0.330       0.150       0.150
s_axil_awvalid     1     hold                     0.224       0.224       0.114       0.114
s_axil_bready      1     hold                     -1.031      -1.031      -0.308      -0.309
s_axil_rready      1     hold                     -0.016      -0.016      -0.029      -0.029
s_axil_wdata       30    hold                     0.465       0.465       0.208       0.208
s_axil_wstrb       4     hold                     0.374       0.373       0.155       0.155
s_axil_wvalid      1     hold                     0.214       0.213       0.107       0.106
smp_data           96    hold                     1.587       1.586       0.643       0.643
smp_sol            1     hold                     1.367       1.367       0.567       0.567
smp_valid          1     hold                     0.879       0.879       0.456       0.456
test_si            16    hold                     1.407       1.407       0.605       0.606
ct_data            32    clock to output, late    3.151       3.153       1.254       1.254
ct_sol             1     clock to output, late    2.873       2.876       1.159       1.159
ct_valid           1     clock to output, late    3.116       3.118       1.231       1.232
na_data            48    clock to output, late    2.867       2.870       1.166       1.167
na_sol             1     clock to output, late    3.691       3.693       1.445       1.445
na_valid           1     clock to output, late    2.969       2.971       1.188       1.188
pt_out             144   clock to output, late    2.506       2.506       1.059       1.059
s_axil_arready     1     clock to output, late    2.564       2.564       0.987       0.987
s_axil_awready     1     clock to output, late    2.944       2.944       1.142       1.143
s_axil_bresp       1     clock to output, late    1.790       1.791       0.713       0.713
s_axil_bvalid      1     clock to output, late    1.737       1.738       0.696       0.697
s_axil_rdata       32    clock to output, late    3.771       3.769       1.397       1.397
s_axil_rresp       1     clock to output, late    2.120       2.121       0.817       0.817
s_axil_rvalid      1     clock to output, late    1.970       1.970       0.768       0.768
s_axil_wready      1     clock to output, late    2.722       2.723       1.065       1.066
test_mbist_done    1     clock to output, late    4.878       4.881       1.829       1.830
test_mbist_fail    1     clock to output, late    4.272       4.276       1.607       1.608
test_so            16    clock to output, late    3.623       3.625       1.474       1.474
ct_data            32    clock to output, early   2.263       2.262       0.943       0.944
ct_sol             1     clock to output, early   2.512       2.511       1.017       1.016
ct_valid           1     clock to output, early   2.695       2.695       1.071       1.071
na_data            48    clock to output, early   2.258       2.258       0.944       0.945
na_sol             1     clock to output, early   3.167       3.167       1.246       1.247
na_valid           1     clock to output, early   2.580       2.580       1.036       1.036
pt_out             144   clock to output, early   1.469       1.469       0.596       0.596
s_axil_arready     1     clock to output, early   2.110       2.109       0.818       0.818
s_axil_awready     1     clock to output, early   2.484       2.483       0.967       0.966
s_axil_bresp       1     clock to output, early   1.516       1.515       0.608       0.608
s_axil_bvalid      1     clock to output, early   1.476       1.476       0.594       0.594
s_axil_rdata       32    clock to output, early   1.721       1.720       0.675       0.675
s_axil_rresp       1     clock to output, early   1.773       1.773       0.685       0.685
s_axil_rvalid      1     clock to output, early   1.655       1.655       0.651       0.650
s_axil_wready      1     clock to output, early   2.313       2.312       0.908       0.908
test_mbist_done    1     clock to output, early   4.072       4.071       1.534       1.535
test_mbist_fail    1     clock to output, early   3.607       3.606       1.362       1.362
test_so            16    clock to output, early   2.184       2.183       0.853       0.854
clk_axi            1     latency, least           0.684       0.684       0.299       0.299
clk_core           1     latency, least           1.066       1.066       0.529       0.529
clk_fab            1     latency, least           0.614       0.613       0.274       0.275
clk_axi            1     latency, most            0.741       0.741       0.334       0.334
clk_core           1     latency, most            2.067       2.066       0.856       0.857
clk_fab            1     latency, most            0.667       0.667       0.298       0.298
=================  ====  =======================  ==========  ==========  ==========  ==========

Every figure at every corner but four agrees within 4 ps. The setup of
``s_axil_arvalid``, ``s_axil_awvalid`` and ``s_axil_wvalid`` is 13.5, 9.2
and 8.3 ps shorter in the slow model than in the block, and that of
``s_axil_arvalid`` 6.4 ps shorter in the typical one, although both sides
read the same parasitics. The cause was not traced.

In a session run by hand before these targets, models were built from the
router's own extraction of the same layout, which gave 3.7% more wire
capacitance in all than sign-off's. Those
models put the outputs up to 0.20 ns late (``s_axil_rdata``, slow) and gave
the samples up to 0.09 ns less setup than the block needs. Built from the open extractor that sign-off
uses, the views' SPEF equals sign-off's, and the differences fell to the
figures above.

Failing cases
-------------

``make views-cases`` gives each read-back a copy of its view with one fault
from ``tests/cases/views/faults.py``. Each failed, with this first message:

.. code-block:: text

   abstract, clk_core one track east   FAIL: pin clk_core on Metal4: LEF [(1458.04, 1947.8, 1458.44, 1948.8)],
                                       GDS [(1457.56, 1947.8, 1457.96, 1948.8)]
   Liberty, smp_data[0] setup +50 ps   FAIL: smp_data[0] setup: model -1.0073 ns, block -1.0573 ns, +0.0500 ns
   netlist without one antenna cell    FAIL: netlist: 145889 cells, the DEF 251092 less 105202 fill and decap cells
   SPEF without the net smp_data[0]    FAIL: smp_data[0] drives loads and has no parasitics
   func SDC with na_valid renamed      FAIL: reading: Warning 366: renamed_port.sdc line 866, port 'na_valid_x' not found.

Not checked
-----------

The GDS is sign-off's own and is read only as the reference of the
abstract. The abstract's antenna figures, the supply connections of the
netlist with supplies (no LVS of the netlist was run), and the models'
pulse-width, period, slew and capacitance limits are not compared with
anything. The arcs of ``rst_core_n``, ``rst_axi_n``, ``rst_fab_n`` and
``test_mbist_en`` are not compared: the block bounds them with
``set_max_delay -ignore_clock_latency``, while the model holds them as
setup arcs with the clock latency folded in, so the chip must bound the
wire to each of these pins itself. The SDC files are read back for names
and ``check_setup`` only, and their slack on the netlist is not compared
with sign-off's.
