Antennas by the stricter deck
=============================

Sign-off's antenna check and the kit's ``antenna.drc`` count a gate as
protected when a diode sits on its net, and they also count a driver that
only a higher metal joins. On a hardened partition that passes most nets that
cross its edge, since the top's wire reaches the partition's input only from
above. ``make antenna-strict BLOCK=LEVEL`` runs a copy of the kit's deck,
written at run time into ``build/checks/antenna``, in which only a diode of
more than 0.16 um2 on the net itself protects a gate, on the level's GDS.
``scripts/antenna_report.py`` then reads the deck's report and fails on any
gate whose cumulative ratio lies more than a tenth over the kit's limit (200
for metal and poly, 20 for vias), on any category it does not know, and on a
report it cannot read.

Release 1.5
-----------

The final run of release 1.5 (commit 2f18c25), which rebuilt release 1.4's
layout exactly, read the same: no item at the partition and at the top the
two gates at 203.8 of release 1.4 below, at the same places.

Release 1.4
-----------

On the final run of release 1.4 (commit 5580d8c) the partition has no item
and the top two gates at 203.8:

.. code-block:: text

   antenna: edge_channel: 0 items, 0 gates over the kit's limit, 0 more than 10% over
   antenna: baobab_tg: 8 items, 2 gates over the kit's limit, 0 more than 10% over
   antenna:   Ant.b_Metal4 ratio 203.8 (102% of the limit) at (572.655,1377.35;572.655,1378.335;572.785,1378.335;572.785,1377.35)
   antenna:   Ant.b_Metal4 ratio 203.8 (102% of the limit) at (572.655,1375.75;572.655,1376.31;572.785,1376.31;572.785,1375.75)

Both gates lie inside the FIFO macro ``u_vector_fifo.u_sram0.u_macro``
(placed at 4.80, 1,370.46), on one of its input pins, which the net reaches
from Metal4. It is the same kind of item as the table macro's in the release
build below, under the ratio of 220 that may stand, so nothing was repaired.

Release build
-------------

The deck ran on the release build's GDS of both levels (partition routed at
04907f8 with the ECO round and final stage of 32b1b98, top at 32b1b98). The
partition took 5 min 45 s and the top 10 min 49 s, with 1.6 GB of memory.

.. code-block:: text

   antenna: edge_channel: 8 items, 2 gates over the kit's limit, 0 more than 10% over
   antenna:   Ant.b_Metal4 ratio 204.1 (102% of the limit) at (645.305,943.195;645.305,943.325;646.29,943.325;646.29,943.195)
   antenna:   Ant.b_Metal4 ratio 204.1 (102% of the limit) at (647.33,943.195;647.33,943.325;647.89,943.325;647.89,943.195)
   antenna: PASS edge_channel
   antenna: baobab_tg: 8 items, 2 gates over the kit's limit, 0 more than 10% over
   antenna: PASS baobab_tg

No net is above a ratio of 220 at either level, so nothing was repaired. The
one net over 200 has two gates inside the 256x32 edge-offset table
(``u_tables.u_deskew.u_macro``, placed at 602.18, 740.04), on one of its input
pins: the deck sees the macro's own transistors, and the net reaches them
from Metal4 with a cumulative metal ratio of 204. The top reports the same two
gates inside each copy of the partition and nothing of its own, since every
partition input and every gate that a partition drives has a diode
(``blocks/baobab_tg/global_route.tcl``).

The check was seen to fail on a report that does not exist, and on the
partition's report with its Metal4 ratios raised to 230
(``tests/cases/antenna_ratio_high.sh``):

.. code-block:: text

   antenna: edge_channel: 8 items, 2 gates over the kit's limit, 2 more than 10% over
   antenna: FAIL (2 gates of edge_channel more than 10% over the limit)

Final run of release 1.0
------------------------

``make signoff`` at commit 3a1cfc5 runs the check on both levels' GDS:

.. code-block:: text

   antenna: edge_channel: 24 items, 6 gates over the kit's limit, 4 more than 10% over
   antenna:   Ant.b_Metal4 ratio 249.3 (125% of the limit) at (82.105,746.525;82.105,746.655;83.09,746.655;83.09,746.525)
   antenna:   Ant.b_Metal4 ratio 249.3 (125% of the limit) at (84.13,746.525;84.13,746.655;84.69,746.655;84.69,746.525)
   antenna:   Ant.b_Metal4 ratio 243.6 (122% of the limit) at (77.87,769.475;77.87,769.605;78.43,769.605;78.43,769.475)
   antenna:   Ant.b_Metal4 ratio 243.6 (122% of the limit) at (79.47,769.475;79.47,769.605;80.455,769.605;80.455,769.475)
   antenna:   Ant.b_Metal4 ratio 200.1 (100% of the limit) at (607.47,1029.975;607.47,1030.105;608.03,1030.105;608.03,1029.975)
   antenna:   Ant.b_Metal4 ratio 200.1 (100% of the limit) at (609.07,1029.975;609.07,1030.105;610.055,1030.105;610.055,1029.975)
   antenna: FAIL (4 gates of edge_channel more than 10% over the limit)
   antenna: baobab_tg: 24 items, 6 gates over the kit's limit, 4 more than 10% over
   antenna: FAIL (4 gates of baobab_tg more than 10% over the limit)

Two nets fail, each with two gates inside the partition's 256x64
pre-compensation table (``u_tables.u_precomp.u_macro``, at the west edge),
at cumulative Metal4 ratios of 249.3 and 243.6. A third net, into the 256x32
table, stands at 200.1. The top lists the same gates inside its partitions
and none of its own. Sign-off's antenna check passed both levels in the same
run, and the router's repair found nothing, because both count the driver
that the net reaches on a higher metal. The first release build had no net
above 204, so the ratio follows the routing of the table's input nets.

Not fixed in this release. The fix at its cause is a diode beside each of the
tables' input pins, placed before global routing as the top places one
beside each partition input, which needs a new run of the partition and the
top. The two nets were not traced to their pins by name, since the deck
reports gate shapes inside the macro. The check stands in the pending list.

Diodes beside the tables' inputs
--------------------------------

The cause is the one the top met at the partitions' edges: a table's LEF
view carries no antenna area that the router's check can weigh, and both the
router and sign-off count the driver that the net reaches on a higher metal.
Commit 78b5177 gives the partition a ``global_route.tcl`` of its own, which
puts an ``sg13g2_antennanp`` beside each table input that a cell of the
partition drives, in the first free site outside the table's 6 um halo and
level with the pin, before global routing. The halo moved from the
floorplan script to ``setup.tcl`` so that both scripts read one value.
Inputs held by a tie cell run a few microns on low metal and get no diode,
nor do the tables' clock pins, where the tree ends on a short wire. The
stage stops with an error if no diode is placed.

======================== ======== ======== ===========
Table inputs             Diodes   Tied     Clock pins
======================== ======== ======== ===========
both tables, partition   118      316      2
======================== ======== ======== ===========

Final run of release 1.1
------------------------

``make signoff`` at commit 5da16b9 rebuilt both levels with the table
diodes and ran the check on their GDS:

.. code-block:: text

   antenna: edge_channel: 0 items, 0 gates over the kit's limit, 0 more than 10% over
   antenna: PASS edge_channel
   antenna: baobab_tg: 0 items, 0 gates over the kit's limit, 0 more than 10% over
   antenna: PASS baobab_tg

No gate of either level is over the kit's limit, so the two nets of release
1.0 and the 200.1 net into the 256x32 table are gone, and the top's GDS
shows no item inside its partitions or of its own. Sign-off's antenna check
passed both levels in the same run. The pending row is closed.
