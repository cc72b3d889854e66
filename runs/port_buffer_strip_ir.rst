IR drop in the port-buffer strip
================================

The four partitions stand 30 um above the top's south edge. The strip under
them holds four rows of cells, where the port buffers and diodes of the 640
``chN_edge_*`` outputs stand. The plan gives the top 1.5% of the supply for
static IR drop, and sign-off's ``ir`` check judges the top's worst node as a
whole. This record takes the strip alone out of the same voltage maps, so that
the drop along its rails is written down with its figures.

Source
------

The figures come from the release build, as recorded at commit cb3e731. The
voltage maps were written by the top's sign-off in the ``make signoff`` run
over that build, and the strip's outline is read from the top's final
database:

================================================ =========================================
File                                             Content
================================================ =========================================
``build/signoff/baobab_tg/ir/VDD.voltage.csv``   voltage at every Metal1 supply pin, 41,637 nodes
``build/signoff/baobab_tg/ir/VSS.voltage.csv``   the same for VSS, 41,634 nodes
``build/baobab_tg/6_final.odb``                  core, partitions and the supply wires
================================================ =========================================

Sign-off analyses both nets at the typical corner's 1.20 V, at its own power
estimate of 200.7 mW. It feeds each net at the top's TopMetal2 straps, which
are the top's supply pins.

The check
---------

``scripts/strip_ir.tcl`` takes the strip as the core's width, from the core's
south edge up to the lowest partition, reads the share from the top's locked
limits and the supply from the kit's settings. It reads every line of both
maps, takes the drop as 1.20 V less the node's voltage on VDD and the node's
voltage on VSS, and reports the worst node in the strip for each supply with
its distance to the nearest via onto the Metal1 rails. It also counts those
vias and finds the longest stretch of rail without one, and lists the worst
drop in 20 stretches along x. It fails when the database has no partitions,
no row fits under them, a map is missing, a line can't be read, a supply has
no node or no via in the strip, or a supply's worst drop in the strip is over
the share. The run, with the script at commit a722412:

.. code-block:: text

   DB=build/baobab_tg/6_final.odb IR_DIR=build/signoff/baobab_tg/ir \
     openroad -exit -no_splash -threads 2 scripts/strip_ir.tcl

   strip_ir: strip (4.80 7.56) to (3024.96 30.00) um under 4 partitions, supply 1.20 V, share 1.5%
   strip_ir: VDD 118 vias onto Metal1 rails at 59 places along the strip, longest rail without one 51.38 um
   strip_ir: VSS 180 vias onto Metal1 rails at 60 places along the strip, longest rail without one 50.37 um
   strip_ir: VDD 4501 of 41637 nodes in the strip, whole top's worst drop 1.036 mV (0.086%)
   strip_ir: pass VDD worst drop in the strip 0.040 mV (0.0033%, share 1.5%) at FILLER_0_0 Metal1 (6.72 11.34), beside the partitions, 49.5 um from a via
   strip_ir: VSS 4501 of 41634 nodes in the strip, whole top's worst drop 1.989 mV (0.166%)
   strip_ir: pass VSS worst drop in the strip 0.036 mV (0.0030%, share 1.5%) at FILLER_0_460 Metal1 (226.08 7.56), under u_channel0, 23.6 um from a via
   strip_ir: PASS

Results
-------

====== ============= ================= ======================= ===============
Supply Worst in the  Share of 1.20 V   Where                   Whole top, for
       strip                                                   comparison
====== ============= ================= ======================= ===============
VDD    0.040 mV      0.0033% of 1.5%   (6.72, 11.34) um, west  1.036 mV
                                       end of the strip        (0.086%)
VSS    0.036 mV      0.0030% of 1.5%   (226.08, 7.56) um,      1.989 mV
                                       under ``u_channel0``    (0.166%)
====== ============= ================= ======================= ===============

The whole top's figures are those that sign-off's own log gives (0.09% and
0.17%). The maps give voltages to 1 uV, so the strip's figures carry that
step. The worst drop changes little along the strip:

=================== ============ ============
x (um)              VDD (uV)     VSS (uV)
=================== ============ ============
4.8 to 155.8        40           35
155.8 to 306.8      37           36
306.8 to 457.8      38           36
457.8 to 608.8      37           35
608.8 to 759.8      35           33
759.8 to 910.8      38           35
910.8 to 1061.9     38           36
1061.9 to 1212.9    38           36
1212.9 to 1363.9    37           36
1363.9 to 1514.9    35           34
1514.9 to 1665.9    37           33
1665.9 to 1816.9    36           34
1816.9 to 1967.9    36           34
1967.9 to 2118.9    36           34
2118.9 to 2269.9    34           32
2269.9 to 2420.9    37           33
2420.9 to 2571.9    36           34
2571.9 to 2722.9    36           34
2722.9 to 2874.0    36           34
2874.0 to 3025.0    37           32
=================== ============ ============

Neither supply reaches the strip only along Metal1 rails from the straps in
the channels. The top's grid puts one TopMetal2 strap of each net across the
strip (VDD from 7.5 to 9.5 um, VSS from 17.2 to 23.2 um), and the TopMetal1
straps of the even pattern stop on it and stack down to every rail, about
every 50 um. The longest stretch of rail without a via is 51.4 um, at the
west end of the VDD rails, where the worst VDD node stands. A rail of 750 um
fed from one end does not occur in this layout, and the drop along x is flat.

What the figures leave out
--------------------------

Sign-off feeds the top at every TopMetal2 strap as an ideal source, the two
over the strip among them. The figures therefore hold the drop through the
via stacks and the Metal1 rails only. The drop along those straps and from the
chip's grid into them belongs to the level above and is not in this map.

The current is sign-off's power estimate at the typical corner. The strip's
port buffers switch with the pattern, and a pattern that toggles the edge
outputs more often than that estimate draws more current in the strip. No
such case was analysed.

Failing cases
-------------

``tests/cases/strip_ir_drop_high.tcl`` copies both maps and lowers every VDD
node below 30 um and west of 100 um by 25 mV (2.1% of the supply). The check
fails on the copy:

.. code-block:: text

   strip_ir: FAIL VDD worst drop in the strip 25.040 mV (2.0867%, share 1.5%) at FILLER_0_0 Metal1 (6.72 11.34), beside the partitions, 49.5 um from a via
   strip_ir: FAIL (1 of 2 supplies over the share)

It also fails with a folder that holds no maps, on the partition's database,
which has no partitions to bound the strip, and on a map with a short line
(paths shortened):

.. code-block:: text

   strip_ir: FAIL (no voltage map .../empty/VDD.voltage.csv)
   strip_ir: FAIL (0 partitions in .../build/edge_channel/6_final.odb)
   strip_ir: FAIL (.../strip_ir_bad_line/VSS.voltage.csv line 101 not read: FILLER_9,VSS,Metal1,12.0)

Rows and offset of the strip
----------------------------

The utilisation check holds the partitions at the setup's offset of 30 um,
which it compares with the plan's, and counts the rows under them. On the
release build's final top, with the script at commit c0fc1cb:

.. code-block:: text

   utilisation: pass setup's partition offset 30.00 um (plan 30)
   utilisation: pass u_channel0 FIRM at (18.72 30.00) to (744.48 1194.24), 30.00 um above the south edge (30.00)
   utilisation: pass partition bottoms in one row: 30.000
   utilisation: pass 4 rows between the core's south edge at 7.56 um and the partitions at 30.00 um (plan 4)
   utilisation: PASS

The fault case that lifts ``u_channel1`` by 40 um on the placed top still
fails, now against the 30 um offset:

.. code-block:: text

   utilisation: FAIL u_channel1 FIRM at (774.24 70.00) to (1500.00 1234.24), 70.00 um above the south edge (30.00)
   utilisation: FAIL partition bottoms in one row: 30.000, 70.000
   utilisation: FAIL (2 misses)

Final run of release 1.0
------------------------

``make strip-ir`` in the final run (``make signoff`` at commit 3a1cfc5), on
that run's own top and sign-off maps:

.. code-block:: text

   strip_ir: strip (4.80 7.56) to (3024.96 30.00) um under 4 partitions, supply 1.20 V, share 1.5%
   strip_ir: VDD 118 vias onto Metal1 rails at 59 places along the strip, longest rail without one 51.38 um
   strip_ir: VSS 180 vias onto Metal1 rails at 60 places along the strip, longest rail without one 50.37 um
   strip_ir: pass VDD worst drop in the strip 0.040 mV (0.0033%, share 1.5%) at FILLER_0_0 Metal1 (6.72 11.34), beside the partitions, 49.5 um from a via
   strip_ir: pass VSS worst drop in the strip 0.036 mV (0.0030%, share 1.5%) at FILLER_0_460 Metal1 (226.08 7.56), under u_channel0, 23.6 um from a via
   strip_ir: PASS

Final run of release 1.1
------------------------

``make strip-ir`` in the final run (``make signoff`` at commit 5da16b9), on
that run's own top and sign-off maps:

.. code-block:: text

   strip_ir: strip (4.80 7.56) to (3024.96 30.00) um under 4 partitions, supply 1.20 V, share 1.5%
   strip_ir: VDD 118 vias onto Metal1 rails at 59 places along the strip, longest rail without one 51.38 um
   strip_ir: VSS 180 vias onto Metal1 rails at 60 places along the strip, longest rail without one 50.37 um
   strip_ir: VDD 4501 of 41300 nodes in the strip, whole top's worst drop 0.703 mV (0.059%)
   strip_ir: pass VDD worst drop in the strip 0.040 mV (0.0033%, share 1.5%) at FILLER_0_0 Metal1 (6.72 11.34), beside the partitions, 49.5 um from a via
   strip_ir: VSS 4501 of 41297 nodes in the strip, whole top's worst drop 1.230 mV (0.103%)
   strip_ir: pass VSS worst drop in the strip 0.036 mV (0.0030%, share 1.5%) at FILLER_0_460 Metal1 (226.08 7.56), under u_channel0, 23.6 um from a via
   strip_ir: PASS

The strip's drops equal release 1.0's, since the partitions' change lies
inside their outline and the top's grid is unchanged.

Final run of release 1.2
------------------------

``make strip-ir`` in the final run (``make signoff`` at commit ec56ceb), on
that run's own top and sign-off maps:

.. code-block:: text

   strip_ir: strip (4.80 7.56) to (3024.96 30.00) um under 4 partitions, supply 1.20 V, share 1.5%
   strip_ir: VDD 118 vias onto Metal1 rails at 59 places along the strip, longest rail without one 51.38 um
   strip_ir: VSS 180 vias onto Metal1 rails at 60 places along the strip, longest rail without one 50.37 um
   strip_ir: VDD 4501 of 44398 nodes in the strip, whole top's worst drop 0.529 mV (0.044%)
   strip_ir: pass VDD worst drop in the strip 0.040 mV (0.0033%, share 1.5%) at FILLER_0_0 Metal1 (6.72 11.34), beside the partitions, 49.5 um from a via
   strip_ir: VSS 4501 of 44395 nodes in the strip, whole top's worst drop 1.412 mV (0.118%)
   strip_ir: pass VSS worst drop in the strip 0.036 mV (0.0030%, share 1.5%) at FILLER_0_451 Metal1 (221.76 7.56), under u_channel0, 22.5 um from a via
   strip_ir: PASS

The strip's drop is as in release 1.1, since its rails, vias and port
buffers did not change.
