Wires that sign-off's extraction splits
=======================================

On the layout of 497f8c6 sign-off's parasitics check found net ``_007323_``
in two parts, although the router reported no open and LVS passed. Its wire
in the DEF:

.. code-block:: text

   + ROUTED Metal2 ( 812640 443940 ) ( * 451080 )
   NEW Metal2 ( 812640 440580 ) ( * 443940 )
   NEW Metal2 ( 812640 443940 ) ( 813905 * )
   NEW Metal2 ( 811680 443940 ) ( 812640 * )
   NEW Metal1 ( 812640 451080 ) Via1_XY
   NEW Metal1 ( 813905 443940 ) Via1_XY
   NEW Metal1 ( 812640 443940 ) Via1_XY
   ...

Four Metal2 segments end at (812.64, 443.94) um, where a Via1 also drops to
an inverter's input. Every segment is on its track, none has zero length,
and there is no patch. The net alone was extracted with the open extractor
that sign-off uses, with the same rules file and the technology LEF's cut
resistances, from a DEF that held every component and only this net. The
flop's ``Q_N`` and the 7 um drop came out as a node of their own, as at
sign-off. Taking away any one of the four segments or the via joined the
net again, and so did listing the drop after the other three segments. The
net's four pins and the router's wire are whole, so the fault lies with the
extractor, and ``signoff/pending`` lists it as a tool row.

The class was then sought by query over the whole routed DEF of 497f8c6:
29 points of other nets have four wire ends of one layer without a via, and
exactly one point has four ends and a via, the one of ``_007323_``. One of
the 29, ``_026605_``, was extracted alone in the same way and came out
whole.

``flow/reroute.tcl`` replaces the step that re-routed ``_007323_`` by name.
After the routed repair it reads every signal net's wire in the database,
takes off each wire that has four wire ends of one layer and a via at one
point, routes those nets again, reads them once more, and stops the flow if
one is left. It names no net. It took 2.5 s on the full block, found
``_007323_`` on the DEF of 497f8c6 and none on the layout of 0ae6725, and
found none on runs A to C (``reroute: 0 nets``). ``make checks-cases`` runs
the same query on two cases cut from those layouts: the net as routed on
497f8c6 (one found) and as routed again on 0ae6725 (none found).

What is not known is whether the extractor splits a net at other points
with fewer ends. The search for the class rests on the one net that sign-off
has found split, and the parasitics check of every whole sign-off remains
the test for it.
