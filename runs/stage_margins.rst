Stage margins
=============

Each block's setup file carries a setup margin for every stage that repairs
timing. Both ``edge_channel`` and ``baobab_tg`` use 0.30 ns at placement
and 0.15 ns after the clock tree. After global routing the top keeps
0.05 ns and the partition 0.20 ns, for its P6 sums' estimate error (since
commit c7e89c3). The statement
of work asks that no endpoint that met its placement margin fails at
sign-off. ``make stage-margins BLOCK=edge_channel`` (or ``BLOCK=baobab_tg``)
runs ``scripts/stage_margins.tcl`` on copies of the block's databases in
``build/margins/BLOCK``. It times the placement, clock tree and route stages
itself and takes each endpoint's final setup slack from sign-off's timing of
the same final database. Every endpoint's slack goes to ``slack_STAGE.tsv``,
and the run fails when an endpoint whose placement slack was at least the
placement margin has negative slack at sign-off, or has no slack there. The
clock tree and route margins are reported in the same way but do not fail
the run. With two threads a run takes about 20 s on the partition and 15 s
on the top.

How each stage is timed
-----------------------

The placement, clock tree and route stages are timed at slow_1p08V_125C
with the level's ``func.sdc``, with ``set ::clock_tree_built 1`` from the
clock tree on. At the top the partitions are read through their slow
Liberty view (``build/edge_channel/views/edge_channel_slow.lib``), as
sign-off reads them. The four databases must come from one run of the flow,
so make stops when a stage is newer than the next one.

=========== ================ ========================================== ============
Stage       Database         Parasitics                                 Clocks
=========== ================ ========================================== ============
place       ``3_place``      placement estimate, flow layer RC          ideal
cts         ``4_cts``        placement estimate, flow layer RC          propagated
route       ``5_2_route``    estimate on the global routes kept in the  propagated
                             database, flow layer RC
final       ``6_final``      sign-off's own timing run, read from its   sign-off's
                             output
=========== ================ ========================================== ============

Final slack from sign-off
-------------------------

The check first took the final slack from its own extraction of the final
database (the kit's rules, via resistance from the technology LEF,
capacitance raised 12%). On the release build's partition this gave the
datapath clock gate's enable (``u_datapath_gate.u_cell/GATE``) -0.012 ns,
where sign-off reads +0.055 ns on the same database, and the check failed on
a figure that sign-off does not share. The 67 ps between the two were not
traced. The check now reads sign-off's figure directly, so the extraction,
the RC corner, the derates and the clock handling are sign-off's own.

After ``signoff run signoff/LEVEL.toml``, the file
``build/signoff/LEVEL/timing/func/slow_1p08V_125C/sta.tsv`` holds a
``slack max`` row for every timed endpoint, once per path group, and sign-off's
worst setup slack. The check takes the least slack of each endpoint.
``SIGNOFF_DIR`` replaces ``build/signoff/LEVEL``. The final stage fails in
any of these cases:

* sign-off's database copy (``layout/final.odb``), its timing log or its
  table is missing
* the copy differs from the final database of the check, which is the case
  for a sign-off run older than the last flow run
* the timing log does not end with the run's closing line, or the table has
  no end line
* a slack row cannot be read
* the table holds no setup slack, or its endpoints do not reach the worst
  setup slack that the same table states

Release build
-------------

Both levels were run on the release build as recorded at commit cb3e731
(the fourth routed partition and the second routed top, with the sign-off
output that the release record's last runs left). The build was read from a scratch
area holding a copy of the repository with this check, whose ``build``
folder linked to the release build's ``edge_channel``, ``baobab_tg`` and
``signoff`` folders::

   make stage-margins BLOCK=edge_channel MARGINS_RUN="openroad -exit -no_splash -threads 2"
   make stage-margins BLOCK=baobab_tg MARGINS_RUN="openroad -exit -no_splash -threads 2"

Both pass. On the partition:

.. code-block:: text

   stage_margins: place from build/margins/edge_channel/3_place.odb, 5787 constrained endpoints (0 unconstrained), worst slack 0.152 ns
   stage_margins: cts from build/margins/edge_channel/4_cts.odb, 5787 constrained endpoints (0 unconstrained), worst slack 0.149 ns
   stage_margins: route from build/margins/edge_channel/5_2_route.odb, 5787 constrained endpoints (63 unconstrained), worst slack -0.009 ns
   stage_margins: final from build/signoff/edge_channel/timing/func/slow_1p08V_125C/sta.tsv, 5787 constrained endpoints, worst slack 0.055 ns
   stage  margin_ns endpoints met_margin   failing   missing worst_final_ns needed_ns
   place      0.300      5787      5785         0         0          0.055 any
   cts        0.150      5787      5786         0         0          0.055 any
   route      0.050      5787      5779         0         0          0.308 any
   stage_margins: PASS

On the top:

.. code-block:: text

   stage_margins: place from build/margins/baobab_tg/3_place.odb, 7354 constrained endpoints (15 unconstrained), worst slack 0.330 ns
   stage_margins: cts from build/margins/baobab_tg/4_cts.odb, 7354 constrained endpoints (15 unconstrained), worst slack 0.251 ns
   stage_margins: route from build/margins/baobab_tg/5_2_route.odb, 7355 constrained endpoints (1253 unconstrained), worst slack 0.034 ns
   stage_margins: final from build/signoff/baobab_tg/timing/func/slow_1p08V_125C/sta.tsv, 7355 constrained endpoints, worst slack 0.515 ns
   stage  margin_ns endpoints met_margin   failing   missing worst_final_ns needed_ns
   place      0.300      7354      7354         0         0          0.515 any
   cts        0.150      7354      7354         0         0          0.515 any
   route      0.050      7355      7353         0         0          0.515 any
   stage_margins: PASS

=========================================== ============== ==============
Figure                                      edge_channel   baobab_tg
=========================================== ============== ==============
Endpoints timed at placement                5,787          7,354
Met the 0.30 ns placement margin            5,785          7,354
Of those, failing at sign-off               0              0
Of those, without a sign-off slack          0              0
Worst setup slack at sign-off               +0.055 ns      +0.515 ns
Worst setup slack at placement              +0.152 ns      +0.330 ns
=========================================== ============== ==============

Every timed endpoint of the top met its placement margin. The one endpoint
that sign-off times and placement did not is an antenna diode on the
``rst_n`` net, added during routing and timed through the reset's maximum
delay (+7.160 ns).

The partition's worst endpoint at sign-off is still the datapath clock
gate's enable:

=================================== ==========
Stage                               Slack
=================================== ==========
place (ideal clocks)                +2.484 ns
cts                                 +0.517 ns
route (estimate on global routes)   -0.009 ns
sign-off                            +0.055 ns
the check's own extraction, earlier -0.012 ns
=================================== ==========

Placement times the enable with ideal clocks, so it sees none of the 1.2 ns
by which the gate's clock leads the registers'. Its slack falls from
+2.484 ns to +0.517 ns once the tree is built, so the placement margin is not
what holds it, and no placement margin is a fair measure for it.

Failing cases
-------------

``make margins-faults`` runs the check on two damaged inputs, and the check
fails on both. The first points ``SIGNOFF_DIR`` at an empty folder, as if
sign-off had not run:

.. code-block:: text

   stage_margins: FAIL (no sign-off output build/margins/faults/signoff_missing/signoff/layout/final.odb)

The second, ``tests/cases/stage_margins_gate_late.tcl``, writes a copy of the
partition's sign-off timing in which the clock gate's enable has -0.012 ns
of setup slack, with the stated worst slack lowered to match, beside a link
to sign-off's database copy. The check reads it with the partition's own
setup file:

.. code-block:: text

   place      0.300      5787      5785         1         0         -0.012 above 2.484
     u_datapath_gate.u_cell/GATE                    place +2.484 ns, final -0.012 ns
     u_datapath_gate.u_cell/GATE                    cts +0.517 ns, final -0.012 ns
   stage_margins: FAIL (1 endpoints met the placement margin and fail or have no slack at the end)

By hand, outside ``make margins-faults``, the final stage also failed on a
table cut before its end line and on the route stage's database given as the
final one. The earlier case with a placement margin of -1 ns
(``tests/cases/stage_margins_negative.tcl``) now passes, because no endpoint
fails at sign-off whatever the margin, so it is no longer a damaged input.

First routed partition
----------------------

The check's first run, on the first routed partition (commit e110868), still
took the final slack from its own extraction with the capacitance raised
12%. It failed with 129 endpoints that met the 0.30 ns placement margin and
failed at the end (worst -1.191 ns, -0.788 ns with nominal capacitance):

.. code-block:: text

   stage  margin_ns endpoints met_margin   failing   missing worst_final_ns needed_ns
   place      0.300      5787      5786       129         0         -1.191 above 3.553
     u_phase.position_p6[49]_reg/D                  place +0.335 ns, final -1.191 ns
     u_phase.position_p6[48]_reg/D                  place +0.347 ns, final -1.117 ns
   cts        0.150      5787      5787       130         0         -1.191 above 1.535
   route      0.050      5787      5749        92         0         -0.833 above 0.729
     u_offset.own[49]_reg/D                         route +0.123 ns, final -0.833 ns
   stage_margins: FAIL (129 endpoints met the placement margin and fail or have no slack at the end)

Most of them were in the phase stage (70 ``u_phase.position_p6``, 36
``u_offset.own`` and 14 ``u_phase.prefix_p5`` registers). Their slack held
through the clock tree and fell during routing, where the flow's estimate on
the global routes was 0.4 to 0.7 ns optimistic against extraction on these
paths (see the RC correlation record). A larger placement margin alone would
not have covered this, since the loss arose after the clock tree. On the
release build every one of these endpoints passes at sign-off.

Not checked
-----------

* Only setup in function at slow_1p08V_125C is compared. Sign-off judges
  the other modes and corners itself.
* The check does not run sign-off. It reads the output of the last
  ``signoff run`` and fails when that run timed another database. ``make
  signoff`` runs both sign-offs before the project's own checks.
* At the top the partitions are timed through their Liberty views, so the
  endpoints inside a partition are checked by the partition's run only.
* The placement stage is timed with ideal clocks and ``func.sdc``, with the
  same predicted early clock at the clock gates that the flow's placement
  uses (``clock_gate_advance`` in the setup file).
* The flow repairs with ``flow.sdc``, which also times the scan controls at
  the function period. The check's earlier stages use the function
  constraints, as sign-off does.
* Endpoints that are unconstrained at an earlier stage are left out (none on
  the partition at placement, 15 on the top). An endpoint that met the
  placement margin but has no slack at sign-off fails the check. There were
  none at either level.

Final run of release 1.0
------------------------

``make signoff`` at commit 3a1cfc5 ran the check at both levels, with the
gates' predicted clock at placement and the final slack from sign-off:

.. code-block:: text

   stage  margin_ns endpoints met_margin   failing   missing worst_final_ns needed_ns
   place      0.300      5787      5781         0         0          0.018 any
   cts        0.150      5787      5787         0         0          0.018 any
   route      0.200      5787      5769         0         0           0.07 any
   stage_margins: PASS
   stage  margin_ns endpoints met_margin   failing   missing worst_final_ns needed_ns
   place      0.300      7354      7354         0         0          0.101 any
   cts        0.150      7354      7354         0         0          0.101 any
   route      0.050      7354      7354         0         0          0.101 any
   stage_margins: PASS

The first table is the partition, the second the top. The data-path clock
gate's enable, which met the placement margin at +2.484 ns with ideal clocks
on the first release build, is now timed at placement with its clock 1.5 ns
early, so its placement figure is no longer optimistic by the gated tree's
depth. No endpoint of either level that met its placement margin fails at
sign-off.

Final run of release 1.1
------------------------

``make signoff`` at commit 5da16b9 ran the check at both levels:

.. code-block:: text

   stage  margin_ns endpoints met_margin   failing   missing worst_final_ns needed_ns
   place      0.300      5787      5781         0         0          0.059 any
   cts        0.150      5787      5787         0         0          0.059 any
   route      0.200      5787      5770         0         0           0.09 any
   stage_margins: PASS
   stage  margin_ns endpoints met_margin   failing   missing worst_final_ns needed_ns
   place      0.300      7354      7354         0         0          0.081 any
   cts        0.150      7354      7354         0         0          0.081 any
   route      0.050      7354      7354         0         0          0.081 any
   stage_margins: PASS

The first table is the partition, the second the top. No endpoint of either
level that met its placement margin fails at sign-off. After detailed
routing 17 of the partition's endpoints were short of the 0.20 ns route
margin (worst -0.097 ns, before the ECO rounds), and every endpoint passes
at sign-off (worst +0.059 ns).

Final run of release 1.2
------------------------

``make signoff`` at commit ec56ceb ran the check at both levels. Placement
assumed the clock-gate advance of 1.65 ns that the plan derives for the
smaller tree (section Power), and no endpoint that met its placement margin
fails at sign-off:

.. code-block:: text

   stage  margin_ns endpoints met_margin   failing   missing worst_final_ns needed_ns
   place      0.300      5787      5786         0         0          0.063 any
   cts        0.150      5787      5787         0         0          0.063 any
   route      0.200      5787      5779         0         0          0.063 any
   stage  margin_ns endpoints met_margin   failing   missing worst_final_ns needed_ns
   place      0.300      7354      7354         0         0          0.071 any
   cts        0.150      7354      7354         0         0          0.071 any
   route      0.050      7354      7354         0         0          0.071 any

The first block is the partition, the second the top.
