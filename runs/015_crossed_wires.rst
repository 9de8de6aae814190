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
the same query on cases cut from those layouts: the net as routed on
497f8c6 (one found), as routed again on 0ae6725 (none found), and the net of
the retry below (one found).

What is not known is whether the extractor splits a net at other points
with fewer ends. The search for the class rests on the one net that sign-off
has found split, and the parasitics check of every whole sign-off remains
the test for it.

Retry with sign-off 1.6d
------------------------

The release layout has no such point, so one was made again in a copy of
its DEF without a change to any drawn shape. Net ``_005867_`` has a Via1 at
(1294.08, 791.70) um where three Metal2 segments already end: a 4.2 um drop
to ``_141180_`` A2, a segment down to a Via2 and one to a Via1 on the right.
A fourth segment, 0.48 um long, was added from below on the net's own wire,
and the drop was listed first, as on 497f8c6. The GDS was kept. The query of
``make checks-cases`` found this point and no other in the copy
(``reroute: _005867_ has four wire ends and a via at Metal2 1294080
791700``), and none in the release DEF.

Sign-off 1.6d ran its parasitics check alone on both layouts, with
``-D build`` pointing at each copy and ``-j 4``. The net is still split.

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed, 544 s
           fail slow_1p08V_125C: 1 of 150538 loaded nets have no or partial parasitics (unrouted or open?): _005867_
           fail typ_1p20V_25C: 1 of 150538 loaded nets have no or partial parasitics (unrouted or open?): _005867_
           fail fast_1p32V_m40C: 1 of 150538 loaded nets have no or partial parasitics (unrouted or open?): _005867_

In the slow corner's SPEF the load and its drop form a node of their own,
with no path to the driver ``_125628_`` Y:

.. code-block:: text

   release                                  copy with the crossed point
   1 *263984:Y *5464:10 42.1142             1 *263984:Y *5464:10 42.1142
   2 *5464:10 *5464:14 21.5664              2 *5464:10 *5464:14 21.5664
   3 *5464:14 *276018:B 20                  3 *5464:14 *5464:16 0.2992
   4 *5464:14 *276020:A2 21.936             4 *5464:14 *276018:B 20
   5 *5464:14 *276019:A2 20.5104            5 *5464:14 *276019:A2 20.5104
                                            6 *276020:A2 *5464:36 21.936

.. list-table::
   :header-rows: 1

   * - Layout
     - Points found by the query
     - Parasitics, sign-off 1.6d
   * - Release 1.0
     - 0
     - pass, 0 of 150538 nets partial at each corner
   * - Release 1.0 with ``_005867_`` rewritten
     - 1
     - fail, ``_005867_`` partial at each corner

The parasitics check ran again on the same copy, with the same sign-off
and ``-j 4``, before release 1.1 was cut again, and split the same net in
the three corners (534 s).

The fault is still in the extractor of 1.6d, so the tool row and the
reroute step stay. The net is kept as ``stub_crossed.def`` among the
crossed-wire cases, where the query finds one net, and none when the added
segment is taken away. Only the order of 497f8c6 was tried, with the drop
listed first, and a true four-way cross was not built because the net has
no metal for the fourth arm. DRC and LVS were not run on the copy.

Retry on a release 2.0 layout
-----------------------------

Sign-off was still 1.6d. A copy of the routed DEF of r5 (run record "Setup
margin of release 2.0") was given one such point without a new drawn
shape: net ``_003307_`` has a Via1 at (829.92, 443.94) um where three Metal2
segments end (up to a pin, down to a Via2, and east), and a 0.48 um segment
was added from below on the net's own wire, once listed last and once
listed first in the net's routing. The query of ``make checks-cases`` found
this point and no other in each copy (``reroute: _003307_ has four wire
ends and a via at Metal2 829920 443940``). Sign-off's parasitics check
passed on both copies (3 of 3 items, no net partial at any corner).

That is not the form that failed: on 497f8c6 and in the release 1.0 copy
the point's first-listed segment was the drop to the pin, which neither new
copy has, and the release 1.0 copy was not run again. The tool row and the
reroute step therefore stay. DRC and LVS were not run on the copies.

Retry with sign-off 1.6d on release 1.0 built again
---------------------------------------------------

The installed sign-off was still 1.6d. Release 1.0 (ceca43f) was built
again, and the flow's reroute step found no point (``reroute: 0 nets``).
In a copy of its routed DEF the routing of ``_005867_`` was written as in
``stub_crossed.def``, with the drop to ``_141180_`` A2 listed first and the
0.48 um segment added from below. The netlist and GDS were kept unchanged.
The query of ``make checks-cases`` found this point and no other in the
copy (``reroute: _005867_ has four wire ends and a via at Metal2 1294080
791700``), and none in the release DEF.

The parasitics check ran on each layout with ``-j 4``, beside the kit's
whole deck on another build. The copy failed and the net is still split.

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed, 418 s
           fail slow_1p08V_125C: 1 of 150538 loaded nets have no or partial parasitics (unrouted or open?): _005867_
           fail typ_1p20V_25C: 1 of 150538 loaded nets have no or partial parasitics (unrouted or open?): _005867_
           fail fast_1p32V_m40C: 1 of 150538 loaded nets have no or partial parasitics (unrouted or open?): _005867_

The slow corner's SPEF holds the same six resistors as before, with
``*276020:A2`` and ``*5464:36`` apart from the driver.

.. list-table::
   :header-rows: 1

   * - Layout
     - Points found by the query
     - Parasitics, sign-off 1.6d
   * - Release 1.0, built again
     - 0
     - pass, 3 of 3 items (438 s)
   * - Same layout with ``_005867_`` rewritten
     - 1
     - fail, ``_005867_`` partial at each corner (418 s)

The sign-off version has not changed, so the tool row and the reroute step
stay. DRC and LVS were not run on the copy.

Retry with sign-off 1.6d on release 2.1's layout m4
---------------------------------------------------

The installed sign-off was still 1.6d. The flow's reroute step found no
point on m4 (``reroute: 0 nets with four wire ends and a via at one
point``), and its whole sign-off passed the parasitics check (3 of 3
items, 483 s). A copy of m4's routed DEF was made with the netlist and GDS
unchanged. Net ``_094465_`` has a Via1 at (2051.04, 1695.54) um, on
``_227665_`` A2, where three Metal2 segments end: a 4.2 um drop up to the
driver ``_210583_`` Y, a 2.1 um segment down to a Via2 and a 0.96 um
segment east to a Via1 on ``_210992_`` A. Only this net's routing was
rewritten, in the order of ``stub_crossed.def``: the drop first, then the
segments down and east, then a 0.48 um segment from below on the net's own
wire. The geometry is that of the release 1.0 copy. The one difference is
that the drop lands on the driver's output, as the drop to ``Q_N`` did on
497f8c6, and not on a load.

The query of ``make checks-cases`` found this point and no other in the
copy (``reroute: _094465_ has four wire ends and a via at Metal2 2051040
1695540``), and none in m4's DEF (``crossed nets: 0``).

The parasitics check ran alone on the copy with ``-j 4``. The net is split
at every corner.

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed, 567 s
           fail slow_1p08V_125C: 1 of 156478 loaded nets have no or partial parasitics (unrouted or open?): _094465_
           fail typ_1p20V_25C: 1 of 156478 loaded nets have no or partial parasitics (unrouted or open?): _094465_
           fail fast_1p32V_m40C: 1 of 156478 loaded nets have no or partial parasitics (unrouted or open?): _094465_

In the slow corner's SPEF the driver and its drop form a node of their own
(``*85719:6``). The three loads are joined to each other at the point
(``*85719:12``) but have no path to the driver:

.. code-block:: text

   m4                                       copy with the crossed point
   1 *338042:Y *85719:6 21.936              1 *338042:Y *85719:6 21.936
   2 *85719:6 *353741:A2 20                 2 *353741:A2 *85719:12 20
   3 *85719:6 *85719:21 42.9568             3 *85719:12 *85719:22 42.9568
   4 *85719:21 *338439:A2 20                4 *85719:22 *338439:A2 20
   5 *85719:6 *338438:A 20.5104             5 *85719:12 *85719:29 0.2992
                                            6 *85719:12 *338438:A 20.5104

.. list-table::
   :header-rows: 1

   * - Layout
     - Points found by the query
     - Parasitics, sign-off 1.6d
   * - Release 2.1, m4
     - 0
     - pass, 3 of 3 items (483 s, whole sign-off)
   * - Same layout with ``_094465_`` rewritten
     - 1
     - fail, ``_094465_`` partial at each corner (567 s)

Sign-off 1.6d still splits a net in this form on the current layout, so
the tool row and the reroute step stay. The parasitics check was not run
again alone on the unmodified m4 DEF, and DRC and LVS were not run on the
copy.
