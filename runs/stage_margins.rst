Stage margins on the partition
==============================

Each block's setup file carries a setup margin for every stage that repairs
timing. For ``edge_channel`` they are 0.30 ns at placement, 0.15 ns after the
clock tree and 0.05 ns after global routing. The statement of work asks that
no endpoint that met its placement margin fails at sign-off. ``make
stage-margins BLOCK=edge_channel`` runs ``scripts/stage_margins.tcl`` once for
each stage on copies of the databases in ``build/margins/edge_channel``,
writes every endpoint's setup slack to ``slack_STAGE.tsv`` and fails when an
endpoint whose placement slack was at least the placement margin has negative
slack at the end. The clock tree and route margins are reported in the same
way but do not fail the run. The four runs take about 40 s.

How each stage is timed
-----------------------

Every stage is timed at slow_1p08V_125C with
``constraints/edge_channel/func.sdc``, with ``set ::clock_tree_built 1`` from
the clock tree on. The four databases must come from one run of the flow, so
make stops when a stage is newer than the next one.

=========== ================ ========================================== ============
Stage       Database         Parasitics                                 Clocks
=========== ================ ========================================== ============
place       ``3_place``      placement estimate, flow layer RC          ideal
cts         ``4_cts``        placement estimate, flow layer RC          propagated
route       ``5_2_route``    estimate on the global routes kept in the  propagated
                             database, flow layer RC
final       ``6_final``      OpenRCX with the kit's rules, LEF via      propagated
                             resistance, capacitance raised 12%
=========== ================ ========================================== ============

Sign-off reads the kit's nominal rules with the capacitance raised 12% at the
slow corner (max RC), so the final slack is taken the same way. ``CAP_SCALE``
changes the factor.

Results
-------

The last column is the largest earlier slack of an endpoint that fails at the
end, so a margin above it would have held.

.. code-block:: text

   stage  margin_ns endpoints met_margin   failing   missing worst_final_ns needed_ns
   place      0.300      5787      5786       129         0         -1.191 above 3.553
     u_phase.position_p6[49]_reg/D                  place +0.335 ns, final -1.191 ns
     u_phase.position_p6[48]_reg/D                  place +0.347 ns, final -1.117 ns
   cts        0.150      5787      5787       130         0         -1.191 above 1.535
   route      0.050      5787      5749        92         0         -0.833 above 0.729
     u_offset.own[49]_reg/D                         route +0.123 ns, final -0.833 ns
   stage_margins: FAIL (129 endpoints met the placement margin and fail or have no slack at the end)

The requirement is missed: 129 endpoints met the 0.30 ns placement margin and
fail at the end. With nominal extraction (``CAP_SCALE=1``) the final worst
slack is -0.788 ns and 78 endpoints fail:

=============================== ================ ================
Figure                          nominal RC       max RC (1.12)
=============================== ================ ================
final worst slack               -0.788 ns        -1.191 ns
placement margin met, failing   78               129
clock tree margin met, failing  79               130
route margin met, failing       43               92
placement margin needed         above 1.493 ns   above 3.553 ns
=============================== ================ ================

Cause
-----

Most of the failing endpoints are in the phase stage: 70 of the 129 are
``u_phase.position_p6`` registers, 36 ``u_offset.own`` and 14
``u_phase.prefix_p5``. Their slack holds through the clock tree and falls
during routing (``u_phase.position_p6[49]`` from +0.185 ns after the tree to
-0.249 ns on the route stage's estimate and -1.191 ns at the end). Of the 129,
30 were already negative on the route stage's estimate and 7 more were below
its 0.05 ns margin, so the route repair did not close them. The other 92 met
the route margin on that estimate, which on these paths is 0.4 to 0.7 ns
optimistic against extraction (see the RC correlation record). Sign-off's max
RC then costs another 0.4 ns at the worst endpoint. A larger placement margin
alone does not cover this, since the loss arises after the clock tree and the
flow's estimates do not see it.

The largest value in the last column comes from the enable of the datapath
clock gate (``u_datapath_gate.u_cell/GATE``): +3.553 ns with ideal clocks,
+1.535 ns after the tree and -0.323 ns at the end. Before the tree the gating
check sees none of the insertion delay (about 1.6 ns at the slow corner) that
the enable's launching registers get later, so no placement margin is a fair
measure for it.

Failing case
------------

``tests/cases/stage_margins_negative.tcl`` is the partition's setup file with
a placement margin of -1 ns. ``make margins-faults`` runs the check with it,
and every one of the 5,787 endpoints then counts as having met the margin:

.. code-block:: text

   place     -1.000      5787      5787       130         0         -1.191 above 3.553
   stage_margins: FAIL (130 endpoints met the placement margin and fail or have no slack at the end)

The check already fails on the real setup file, so this case shows the
count following the margin rather than a change from pass to fail.

Not checked
-----------

* Only the partition is routed. The top's margins are in its setup file but
  are not checked yet.
* The flow repairs with ``flow.sdc``, which also times the scan controls at
  the function period. This check uses the function constraints, as sign-off
  does.
* Endpoints that are unconstrained at a stage (79 antenna diode inputs and
  two unloaded buffer outputs at the end) are left out. An endpoint that met
  the placement margin but has no final slack would fail the check; there
  were none.

Release build
-------------

``make stage-margins BLOCK=edge_channel`` on the release build's partition
(the fourth routed run, after its ECO round):

.. code-block:: text

   stage  margin_ns endpoints met_margin   failing   missing worst_final_ns needed_ns
   place      0.300      5787      5785         1         0         -0.012 above 2.484
     u_datapath_gate.u_cell/GATE                    place +2.484 ns, final -0.012 ns
   cts        0.150      5787      5786         1         0         -0.012 above 0.517
     u_datapath_gate.u_cell/GATE                    cts +0.517 ns, final -0.012 ns
   route      0.050      5787      5779         0         0          0.122 above -0.009
   stage_margins: FAIL (1 endpoints met the placement margin and fail or have no slack at the end)

The one endpoint is the data-path clock gate's enable. Placement times it
with ideal clocks, so it sees none of the 1.2 ns by which the gate's clock
leads the registers', and no placement margin covers that. The script's own
final timing reads it at -0.012 ns, where sign-off reads +0.055 ns on the
same database with its own extraction. The 67 ps between the two were not
traced. The check fails and stands in the pending list.
