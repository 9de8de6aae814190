Global route and the macro channel mouths
=========================================

Design review R10 asks for the overflow at each macro channel mouth after
the global route of the first placed netlist. The signal pins of every
macro lie on one long edge on Metal2, and the macros block Metal1 to
Metal4, so each 80 um channel is left only through its inner end on Metal3
and Metal5. The hook ``flow/channel_mouths.tcl`` counts the tracks used
across each mouth after global route.

.. code-block:: text

   channel                    mouth     Metal3     Metal5      total  overflow
   u_table2_0/u_table2_1      east     208/206    205/206    413/412         4
   u_table2_2/u_table2_3      west     199/206    171/206    370/412         0
   u_gbank0/u_gbank1          west     158/206    110/206    268/412         0
   u_gbank0/u_gbank1          east     195/206    157/206    352/412         0
   u_sbank0/u_sbank1          east     198/206    186/206    384/412         0
   u_sbank2/u_sbank3          east     198/206    199/206    397/412         2
   u_sbank4/u_sbank5          west     196/206    163/206    359/412         1
   u_sbank6/u_sbank7          west     207/206    193/206    400/412         3
   u_table0_0/u_table0_1      east     221/206    209/206    430/412        20
   u_table0_2/u_table0_3      east     223/223    213/223    436/446        10
   u_table1_0/u_table1_1      west     231/206    208/206    439/412        28
   u_table1_2/u_table1_3      west     236/223    217/223    453/446        14

The capacities are after the router's reserve for detailed routing (0.5 on
Metal3, 0.15 on Metal5), and the global router reports that every edge over
that capacity still has free tracks: ``2390 gcell edges exceed the adjusted
capacity by 2975 tracks; all have free tracks``.

The table pairs need more than the plan's estimate of about 190 nets a
channel. A count of the nets whose route guides cross the mouth of
``u_table1_0/u_table1_1`` gave 357: 128 of them carry read data from the
macros to the pin-side registers or on to the fits, and most of the rest
are datapath nets that the placer put near the mouth. An earlier netlist
registered the table write data and bit mask as 120 separate flops in the
register file; they are now one 30-bit word and four strobes, fanned out
after the flops. A trial that also drove the BIST bit mask from the port
enable instead of tie cells made the table mouths worse (73 tracks over),
because the tie cells sit at the pins inside the channel while the enable
net needs a buffer tree from outside, so it was not kept.

Whether the table mouths route without violations is decided only by
detailed routing, which has not been run on this netlist.
