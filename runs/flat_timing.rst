Flat timing across the hierarchy
================================

Sign-off times the top against the partition's Liberty view, which leaves out
the paths inside the partition and gives its port paths only as the view
models them. ``make flat-timing`` times the whole design flat in OpenSTA, with
the top's netlist and the partition's netlist linked into all four instances
(``u_channel0`` to ``u_channel3``).

What the check does
-------------------

For each level, OpenROAD reads the database, writes the netlist without fill
cells and writes the parasitics into ``build/checks/flat_timing/STAGE``. For
the final stage these are the expected inputs:

================ ==================================== =====================================
Level            Database                             Parasitics
================ ==================================== =====================================
``edge_channel`` ``build/edge_channel/6_final.odb``   extracted with the kit's OpenRCX rules
``baobab_tg``    ``build/baobab_tg/6_final.odb``      extracted with the kit's OpenRCX rules
================ ==================================== =====================================

Then four ``sta`` sessions run side by side, one for each mode (``func`` and
``shift``, from the top's own constraints) and corner (slow_1p08V_125C and
fast_1p32V_m40C). Each reads the kit's Liberty of its corner, both netlists,
links ``baobab_tg``, reads the top's SPEF and the partition's SPEF once for
each instance with ``-path``, and fails if any driver that has a load lacks
parasitics. Once the database is routed the clocks are propagated. A session
fails on negative setup or hold slack and leaves its worst paths in
``MODE/CORNER/setup.txt`` and ``hold.txt``.

The partition's own Liberty view is not read, so that its instances link to
its netlist. The kit has no SRAM view at -40 C, so the fast corner takes the
SRAMs' fast_1p32V_m55C view, as the flow does.

Trial on the placed databases
-----------------------------

``make flat-timing FLAT_STAGE=3_place`` runs the same script on both placed
databases. They have no wires, so the parasitics are estimated from placement
with the flow's layer RC and the clocks are ideal. The figures are a trial of
the script, not timing results. A run took 23 s.

.. code-block:: text

   flat_timing: 40 drivers without parasitics and 0 partly without, 0 of them with loads
   flat_timing: func slow setup -0.246 ns hold -0.707 ns (3_place)
   flat_timing: FAIL (negative slack in func at slow)

The 40 drivers without parasitics drive nothing (unused vector and address
bits, unused outputs of one FIFO SRAM and one buffer in the partition). The
flat figures agree with what each level's placement reported for its own
paths:

====== ====== ============= ============ ========================================
Mode   Corner Setup (ns)    Hold (ns)    Worst paths
====== ====== ============= ============ ========================================
func   slow   -0.246        -0.707       setup inside each partition (P5 to P6
                                         phase), hold at the FIFO SRAM data pins
func   fast   2.553         -0.294       hold at the FIFO SRAM data pins
shift  slow   3.303         -0.707       as in func
shift  fast   5.641         -0.294       as in func
====== ====== ============= ============ ========================================

The partition's placement report gives -0.246 ns of setup, and the top's
-0.707 ns of hold, both before the clock tree and hold repair, so the session
fails at every mode and corner, as it should on these databases.

Failing case
------------

``tests/cases/flat_timing_cut_spef.sh`` copies the trial's files and keeps
only the first half of the nets in the partition's SPEF. The session then
stops before timing:

.. code-block:: text

   edge_channel.spef cut from 16923 to 8461 nets
   flat_timing: 32644 drivers without parasitics and 1238 partly without, 33178 of them with loads
   flat_timing: FAIL (33178 loaded drivers without parasitics, first u_channel0/_09202_/Y)

Not run
-------

The final databases do not exist yet, so ``make flat-timing`` now fails with
``no database build/edge_channel/6_final.odb``, and no figure of the routed
design exists. The extraction commands were run once on the routed pin-access
trial database, where they extracted 2,076 nets, but never on either level.
The kit's OpenRCX rules hold one nominal model, so the final run reads one
extraction at both corners, where sign-off uses maximum RC at the slow corner
and minimum RC at the fast one.

Final databases
---------------

Once both levels were routed (the partition's second routed run and the
top's first), ``make flat-timing`` ran on their final databases in 56 s:

.. code-block:: text

   flat_timing: func slow setup -0.788 ns hold 0.092 ns (6_final)
   flat_timing: func fast setup 2.497 ns hold -0.044 ns (6_final)
   flat_timing: shift slow setup 2.972 ns hold 0.092 ns (6_final)
   flat_timing: shift fast setup 5.505 ns hold -0.044 ns (6_final)
   flat_timing: FAIL (6_final)

The setup miss is the partition's own P6 sums, as in its sign-off run. The
hold miss is at the top's vector port registers, which pass at sign-off's
minimum RC; this script reads one nominal extraction at both corners. The
40 drivers without parasitics drive no load.

Release build
-------------

``make flat-timing`` on the release build's final databases (the fourth
routed partition and the second routed top):

.. code-block:: text

   flat_timing: func slow setup 0.283 ns hold 0.144 ns (6_final)
   flat_timing: func fast setup 2.622 ns hold -0.109 ns (6_final)
   flat_timing: shift slow setup 2.513 ns hold 0.144 ns (6_final)
   flat_timing: shift fast setup 5.467 ns hold -0.109 ns (6_final)
   flat_timing: FAIL (6_final)

Setup now passes across the levels. Hold fails at the fast corner on 20
paths, all from the top's broadcast registers into a partition's P0 input
registers, by up to 0.109 ns:

.. code-block:: text

   Startpoint: g_broadcast[0].u_broadcast.ctrl_start_offset[0]_reg
   Endpoint: u_channel0/start_offset_p0[0]_reg
      0.002    1.261 ^ g_broadcast[0].u_broadcast.ctrl_start_offset[0]_reg/CLK (sg13g2_sdfrbpq_1)
      0.157    1.418 v g_broadcast[0].u_broadcast.ctrl_start_offset[0]_reg/Q (sg13g2_sdfrbpq_1)
      0.053    1.472 v u_channel0/hold9497/X (sg13g2_buf_1)
      0.096    1.568 v u_channel0/input8759/X (sg13g2_buf_1)
      0.007    1.574 v u_channel0/start_offset_p0[0]_reg/D (sg13g2_sdfrbpq_1)
      0.004    1.745 ^ u_channel0/start_offset_p0[0]_reg/CLK (sg13g2_sdfrbpq_1)
      0.050    1.795   clock uncertainty
     -0.112    1.683   library hold time
             -0.109   slack (VIOLATED)

At the fast corner the broadcast registers are clocked at 1.26 ns and the
partition's P0 registers at 1.75 ns. The top's tree was balanced to the
partition view's mean insertion delay, and the view's hold arcs at the
partition inputs let the top's sign-off pass these paths (+0.056 ns worst
hold), so neither the flow nor sign-off repaired them. This is the hazard
that the plan names for the fast corner. A hold margin at the partition
inputs in the top's flow, or delay at the broadcast registers' outputs,
would close it; neither was tried in this build. The 32 drivers without
parasitics drive no load.
