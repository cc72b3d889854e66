Flat timing across the hierarchy
================================

Sign-off times the top against the partition's Liberty view, which leaves out
the paths inside the partition and gives its port paths only as the view
models them. ``make flat-timing`` times the whole design flat in OpenSTA, with
the top's netlist and the partition's netlist linked into all four instances
(``u_channel0`` to ``u_channel3``).

What the check does
-------------------

The check reads what sign-off itself timed. For each level it first makes
sure that sign-off's copy of the database, ``build/signoff/LEVEL/layout/
final.odb``, is the build's ``6_final.odb`` byte for byte. Then four ``sta``
sessions run side by side, one for each mode (``func`` and ``shift``, from
the top's own constraints) and corner (slow_1p08V_125C and fast_1p32V_m40C).
Each reads the Liberty that sign-off reads at its corner, sign-off's netlists
of both levels (``layout/final.v``), links ``baobab_tg``, and reads sign-off's
extraction of that corner: maximum RC at the slow corner and minimum RC at the
fast one, the partition's once for each instance with ``-path``. A session
fails if any driver with a load lacks parasitics, and on negative setup or
hold slack. It leaves its worst paths in ``MODE/CORNER/setup.txt`` and
``hold.txt``, and reports the worst setup and hold of the paths into the
partitions' inputs and out of their ``status_*`` outputs.

Beside the flat sessions, ``scripts/boundary_views.tcl`` times the same
boundary paths as sign-off's top sees them, on the partition's views with
sign-off's extraction of the top, so that the two figures can be compared.

Until this round the check wrote its own netlists and one nominal OpenRCX
extraction of each database and read that extraction at both corners, and it
read the cells' Liberty from the kit's ``libs.ref``, a later revision than
sign-off's (see the kit set-up in the flow library document).

Failing cases
-------------

``tests/cases/flat_timing_cut_spef.sh`` copies sign-off's files and keeps
only the first half of the nets in the partition's slow extraction. On the
top trial below:

.. code-block:: text

   edge_channel slow extraction cut from 18064 to 9032 nets
   flat_timing: 34916 drivers without parasitics and 1242 partly without, 35462 of them with loads
   flat_timing: FAIL (35462 loaded drivers without parasitics, first u_channel0/_09651_/Y)

The release build itself is a failing input: the new check fails it on hold
at the fast corner (below).

Release build
-------------

On the release build (partition routed at 04907f8 with its ECO round of
32b1b98, top at 32b1b98) the old check, with one nominal extraction, gave:

.. code-block:: text

   flat_timing: func slow setup 0.283 ns hold 0.144 ns (6_final)
   flat_timing: func fast setup 2.622 ns hold -0.109 ns (6_final)
   flat_timing: FAIL (6_final)

Hold failed at the fast corner on 20 paths from the top's broadcast registers
into a partition's P0 input registers, while sign-off's top passed them on the
views at +0.056 ns. The worst, in flat timing:

.. code-block:: text

   Startpoint: g_broadcast[0].u_broadcast.ctrl_start_offset[0]_reg
   Endpoint: u_channel0/start_offset_p0[0]_reg
      0.071    0.764 ^ clk_u_channel0_repeater_5/X (sg13g2_buf_16)
      0.272    1.036 ^ u_channel0/delaybuf_28_clk/X (sg13g2_buf_16)
      0.004    1.745 ^ u_channel0/start_offset_p0[0]_reg/CLK (sg13g2_sdfrbpq_1)
             -0.109   slack (VIOLATED)

Cause
-----

The partition's first clock buffer took 0.272 ns in flat timing and 0.04 ns
in the partition alone. The top's clock reached the partition's pin with
0.27 ns of slew, through 0.14 ns of wire from the last repeater of its
branch. The branch script put each repeater in just ahead of the pin, in
order from the pin towards the root, so the repeater placed at the pin ended
first in the chain and the one near the root drove the pin over 300 um. A
view is written with an ideal edge at its clock pin and its arcs are
scalar, so it could not show the slew's cost inside the partition, and the
top's tree and sign-off both saw the partitions' registers 0.14 ns earlier
than they are. The 5% derate on the partition's own tree, which the view's
arcs carry without derate, and the balance taken as the mean of both
corners made up the rest.

Fix
---

* The branch is built from the root's end, so the last repeater drives the
  pin from beside it.
* The top's tree is balanced at the fast corner, where hold across the
  boundary binds.
* The top's implementation constraints ask hold repair for 0.15 ns beyond
  the 50 ps uncertainty at every partition input and at the registers that
  capture ``status_*``, which covers the derate and what remains of the
  view's error.
* The partition's views, flat timing and the flow's last report read
  sign-off's extraction at each corner and the Liberty that sign-off reads.

Top trial
---------

The fix was tried on the release build's partition with the top rebuilt from
its clock tree on (``t_top``, commit 827a25b with the kit set-up of 0a6ce86
for the timing below). Worst hold of the boundary paths, func mode:

========== ====================== ============= ============ =================
Corner     Paths                  Views, before Flat, before Views / flat, after
========== ====================== ============= ============ =================
fast       into the partitions    +0.056        -0.078       +0.203 / +0.170
fast       from ``status_*``      not recorded  +0.353       +0.284 / +0.256
slow       into the partitions    not recorded  +0.389       +0.723 / +0.601
slow       from ``status_*``      not recorded  +0.677       +0.571 / +0.619
========== ====================== ============= ============ =================

The "before" flat figures are the new check on the release build (sign-off's
extraction at each corner, the older Liberty). After the fix the views and
flat timing agree within 0.04 ns at the fast corner, and the trial passes:

.. code-block:: text

   flat_timing: func slow setup 0.055 ns hold 0.221 ns
   flat_timing: func fast setup 2.778 ns hold 0.040 ns
   flat_timing: shift slow setup 2.536 ns hold 0.221 ns
   flat_timing: shift fast setup 5.640 ns hold 0.040 ns
   flat_timing: PASS

The setup figure at the slow corner is the partition's own clock-gate enable,
as at its sign-off.

Final run of release 1.0
------------------------

``make signoff`` at commit 3a1cfc5, with the partition rebuilt as well:

.. code-block:: text

   flat_timing: views func slow boundary into_partitions hold_slack_ns 0.582 (g_broadcast[2].u_broadcast.table_data[44]_reg/Q to u_channel2/table_data[44])
   flat_timing: views func slow boundary from_status hold_slack_ns 0.604 (u_channel0/status_collision to g_broadcast[0].u_broadcast.collision_reg/D)
   flat_timing: views func fast boundary into_partitions hold_slack_ns 0.178 (g_broadcast[1].u_broadcast.table_select_reg/Q to u_channel1/table_select)
   flat_timing: views func fast boundary from_status hold_slack_ns 0.251 (u_channel0/status_collision to g_broadcast[0].u_broadcast.collision_reg/D)
   flat_timing: func slow boundary into_partitions hold_slack_ns 0.459 (g_broadcast[2].u_broadcast.table_data[62]_reg/Q to u_channel2/u_tables.staged_data[62]_reg/D)
   flat_timing: func slow boundary from_status hold_slack_ns 0.679 (u_channel0/u_output.status_collision_reg/Q to g_broadcast[0].u_broadcast.collision_reg/D)
   flat_timing: func slow setup 0.018 ns hold 0.148 ns
   flat_timing: func fast boundary into_partitions hold_slack_ns 0.114 (g_broadcast[1].u_broadcast.table_select_reg/Q to u_channel1/u_tables.precomp_enable_reg/D)
   flat_timing: func fast boundary from_status hold_slack_ns 0.267 (u_channel0/u_output.status_collision_reg/Q to g_broadcast[0].u_broadcast.collision_reg/D)
   flat_timing: func fast setup 2.754 ns hold 0.027 ns
   flat_timing: shift slow setup 2.370 ns hold 0.148 ns
   flat_timing: shift fast setup 5.677 ns hold 0.027 ns
   flat_timing: PASS

The views read the boundary's fast-corner hold 0.064 ns better than flat
timing into the partitions and 0.016 ns worse out of ``status_*``, inside
the 0.15 ns that the top's hold repair keeps. The worst flat setup and hold
are paths inside a partition, equal to the partition's sign-off (+0.018 ns
and +0.027 ns). The top's tree clocks the partitions' registers 0.006 to
0.025 ns before its own at the fast corner and 0.07 to 0.09 ns before at the
slow corner (``build/baobab_tg/reports/4_cts_balance.txt``).

Final run of release 1.1
------------------------

``make signoff`` at commit 5da16b9, with the partition rebuilt with its
table diodes:

.. code-block:: text

   flat_timing: views func slow boundary into_partitions hold_slack_ns 0.711 (g_broadcast[2].u_broadcast.table_data[52]_reg/Q to u_channel2/table_data[52])
   flat_timing: views func slow boundary from_status hold_slack_ns 0.546 (u_channel0/status_collision to g_broadcast[0].u_broadcast.collision_reg/D)
   flat_timing: views func fast boundary into_partitions hold_slack_ns 0.192 (g_broadcast[2].u_broadcast.ctrl_start_offset[3]_reg/Q to u_channel2/ctrl_start_offset[3])
   flat_timing: views func fast boundary from_status hold_slack_ns 0.248 (u_channel1/status_collision to g_broadcast[1].u_broadcast.collision_reg/D)
   flat_timing: func slow boundary into_partitions hold_slack_ns 0.582 (g_broadcast[2].u_broadcast.ssc_offset[8]_reg/Q to u_channel2/ssc_p0[8]_reg/D)
   flat_timing: func slow boundary from_status hold_slack_ns 0.624 (u_channel0/u_output.status_collision_reg/Q to g_broadcast[0].u_broadcast.collision_reg/D)
   flat_timing: func slow setup 0.059 ns hold 0.174 ns
   flat_timing: func fast boundary into_partitions hold_slack_ns 0.148 (g_broadcast[2].u_broadcast.ctrl_start_offset[3]_reg/Q to u_channel2/start_offset_p0[3]_reg/D)
   flat_timing: func fast boundary from_status hold_slack_ns 0.265 (u_channel1/u_output.status_collision_reg/Q to g_broadcast[1].u_broadcast.collision_reg/D)
   flat_timing: func fast setup 2.803 ns hold 0.030 ns
   flat_timing: shift slow setup 2.580 ns hold 0.174 ns
   flat_timing: shift fast setup 5.677 ns hold 0.030 ns
   flat_timing: PASS

================================= ============= ============= =============
Boundary hold, fast corner (ns)   Views         Flat          Views - flat
================================= ============= ============= =============
Into the partitions, release 1.0  +0.178        +0.114        +0.064
Into the partitions, release 1.1  +0.192        +0.148        +0.044
From ``status_*``, release 1.0    +0.251        +0.267        -0.016
From ``status_*``, release 1.1    +0.248        +0.265        -0.017
================================= ============= ============= =============

The views read the boundary's fast-corner hold 0.044 ns better than flat
timing into the partitions, inside the 0.15 ns that the top's hold repair
keeps, and the worst boundary path is now into ``u_channel2``, whose
registers the top's tree clocks 0.012 ns after its own at the fast corner
and the others 0.028 to 0.038 ns before (``build/baobab_tg/reports/4_cts_balance.txt``).
The worst flat setup equals the partition's sign-off (+0.059 ns), and the
worst flat hold (+0.030 ns) lies within 1 ps of both levels' sign-off
(+0.031 and +0.030 ns). The run also reported 32 drivers without
parasitics, none of which has a load.

Final run of release 1.2
------------------------

``make signoff`` at commit ec56ceb passed the check. Its partition and top
have the smaller clock trees of release 1.2, and the top's balance puts the
partitions' registers within 0.018 ns of its own mean at the fast corner.
The check of commit 172ee4d, which also reports the paths from the
partitions' edge and scan outputs, was run again on that run's databases
and sign-off results, with these lines among others (hold only, and the
totals):

.. code-block:: text

   flat_timing: views func slow boundary into_partitions hold_slack_ns 0.407 (scan_in[15] to u_channel3/scan_in[3])
   flat_timing: views func slow boundary from_status hold_slack_ns 0.920 (u_channel0/status_collision to g_broadcast[0].u_broadcast.collision_reg/D)
   flat_timing: views func fast boundary into_partitions hold_slack_ns 0.155 (scan_in[15] to u_channel3/scan_in[3])
   flat_timing: views func fast boundary from_status hold_slack_ns 0.318 (u_channel0/status_collision to g_broadcast[0].u_broadcast.collision_reg/D)
   flat_timing: func slow setup 0.063 ns hold 0.162 ns
   flat_timing: func fast boundary into_partitions hold_slack_ns 0.115 (g_broadcast[1].u_broadcast.table_index[2]_reg/Q to u_channel1/u_tables.address[2]_reg/D)
   flat_timing: func fast boundary from_status hold_slack_ns 0.316 (u_channel0/u_output.status_collision_reg/Q to g_broadcast[0].u_broadcast.collision_reg/D)
   flat_timing: func fast boundary from_edges hold_slack_ns 0.164 (u_channel2/u_output.edge_fine_delay[55]_reg/Q to ch2_edge_fine_delay[55])
   flat_timing: func fast boundary from_scan hold_slack_ns 0.286 (u_channel3/u_phase.prefix_p5[381]_reg/Q to scan_out[14])
   flat_timing: func fast setup 2.747 ns hold 0.030 ns
   flat_timing: shift slow setup 2.530 ns hold 0.162 ns
   flat_timing: shift fast boundary into_partitions hold_slack_ns 0.115 (g_broadcast[1].u_broadcast.table_index[2]_reg/Q to u_channel1/u_tables.address[2]_reg/D)
   flat_timing: shift fast boundary from_status hold_slack_ns 0.316 (u_channel0/u_output.status_collision_reg/Q to g_broadcast[0].u_broadcast.collision_reg/D)
   flat_timing: shift fast boundary from_edges hold_slack_ns 0.164 (u_channel2/u_output.edge_fine_delay[55]_reg/Q to ch2_edge_fine_delay[55])
   flat_timing: shift fast boundary from_scan hold_slack_ns 0.286 (u_channel3/u_phase.prefix_p5[381]_reg/Q to scan_out[14])
   flat_timing: shift fast setup 5.729 ns hold 0.030 ns
   flat_timing: PASS

================================= ============= ============= =============
Boundary hold, fast corner (ns)   Views         Flat          Views - flat
================================= ============= ============= =============
Into the partitions, release 1.1  +0.192        +0.148        +0.044
Into the partitions, release 1.2  +0.155        +0.115        +0.040
From ``status_*``, release 1.1    +0.248        +0.265        -0.017
From ``status_*``, release 1.2    +0.318        +0.316        +0.002
================================= ============= ============= =============

The views still read hold into the partitions about 0.04 ns better than
flat timing, inside the 0.15 ns that the top's hold repair keeps. The
partitions' edge outputs have +3.351 ns of setup at the slow corner and
+0.164 ns of hold at the fast one, and their scan outputs +0.286 ns of hold
at the fast corner in ``shift``. The worst flat setup equals the
partition's sign-off (+0.063 ns) and the worst flat hold (+0.030 ns) the
partition's (+0.030 ns). The run reported 32 drivers without parasitics,
none of which has a load.
