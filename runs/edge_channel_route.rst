First routed runs of edge_channel
=================================

The partition now goes through the whole flow, from synthesis to a GDS, with
``make final BLOCK=edge_channel``. The stages after placement are new: the
clock tree with its repair (``4_cts``), global routing with repair and
antenna diodes (``5_1_grt``), fill and detailed routing (``5_2_route``), and
the final database, DEF, netlist and extracted timing (``6_final``). Then
``flow/stream.py`` streams the GDS in KLayout from the DEF and the kit's
cell and SRAM layouts. It was run twice. The first run used the RTL before
the phase stage began loading the start offset one stage early, and the
second used the current RTL, with the two flow changes that the first run
called for.

Settings
--------

The tree clusters its leaves by eight, the kit's fanout limit, and puts a
buffer every 100 um on the trunk. The tree builder's dummy loads stopped it
(``CTS-0118`` on ``sg13g2_inv_8``), so they are off. It also gave the root of
the small gated tree ``u_tables.staging_clk`` all 16 of its leaf buffers, so
the flow splits any clock net over eight loads into one more level. After the
tree, ``::clock_tree_built`` is set and the SDC is read again, so that the
port budgets count from the built tree. Setup is then repaired with the
tree's margin of 0.15 ns at the slow corner and hold with 0.05 ns at the fast
corner (SRAM views at ``fast_1p32V_m55C``).

Global routing gives up 65% of the gcell capacity on Metal1 and Metal2, 50%
on Metal3 and 15% on Metal4 and Metal5, on tracks of 0.48 um by 0.42 um. It
then repairs slew, setup and hold on the routed wires, rerouting each time,
and adds antenna diodes. Fill (no decap cells) goes in before detailed
routing.

Results
-------

====================================== ============ ============
Figure                                 First run    Second run
====================================== ============ ============
Setup WNS after the tree (ns)          -0.283       0.105
Setup WNS at global routing (ns)       -0.887       -0.404
Setup WNS after routing, flow (ns)     -1.024       -0.788
Setup WNS after routing, sign-off (ns) -1.204       -1.053
Hold WNS after routing, sign-off (ns)  0.053        -0.008
Global routing overflow (tracks)       2            46
Router violations after routing        0            0
Antenna violations after routing       14           0
Slew violations in sign-off (slow)     261          73
Cells                                  18,263       18,118
Cell area (um2)                        382,608      380,202
Utilisation of the core                63.8%        64.0%
Detailed routing time                  15 min       31 min
====================================== ============ ============

All slacks are at the slow corner for setup and the fast corner for hold.
The flow's figures after routing come from the kit's OpenRCX rules, read at
both corners. Global routing in the second run ended with overflow at the
south corners of both tables:

.. code-block:: text

   Metal2           42009         32528           77.43%             0 /  0 /  0
   Metal3          106179         66742           62.86%             1 /  0 /  2
   Metal4          108191         65769           60.79%             0 /  2 / 34
   Metal5          166321         29570           17.78%             1 /  0 / 10
   Total           435002        199158           45.78%             2 /  2 / 46
   [INFO GRT-0018] Total wirelength: 1937779 um

The detailed router cleared it, then one round of antenna repair on the
routed wires added 24 diodes and routed again:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 11362.
   [INFO DRT-0199]   Number of violations = 2044.
   [INFO DRT-0199]   Number of violations = 1852.
   [INFO DRT-0199]   Number of violations = 47.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 21 net violations.
   [INFO GRT-0015] Inserted 24 diodes.
   [INFO DRT-0199]   Number of violations = 461.
   [INFO DRT-0199]   Number of violations = 26.
   [INFO DRT-0199]   Number of violations = 18.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 1402631 um.
   router_violations 0
   antenna_violations 0
   check_power_grid VDD: connected
   check_power_grid VSS: connected
   macro_supply_shapes_without_via 0

Clock tree of the second run (``report_clock_latency``, rising edge). The
mean over the registers, as the port budgets take it, was 1.597 ns at the
slow corner and 0.704 ns at the fast corner after the tree.

====================== ================= =================
Corner                 After the tree    After routing
====================== ================= =================
Slow                   1.37 to 1.76 ns   1.53 to 2.15 ns
Fast                   0.60 to 0.78 ns   0.68 to 1.10 ns
====================== ================= =================

The latest pins after the tree are the 256x32 table's clock pins. After
routing the spread at the slow corner has grown from 0.39 ns to 0.62 ns.
``report_clock_skew`` gave 1.64 ns for setup at the slow corner after the
tree, a figure set by the clock gate's own pin
(``u_datapath_gate.u_cell/CLK``, 0.30 ns into the tree) and not by the
registers.

The worst path of the second run after routing, in the flow:

.. code-block:: text

   Startpoint: u_phase.phase[5]_reg (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_phase.position_p6[49]_reg (rising edge-triggered flip-flop clocked by clk)
                      0.002    2.117 ^ u_phase.phase[5]_reg/CLK (sg13g2_sdfrbpq_2)
                                     9.648   data arrival time
                      0.001    9.313 ^ u_phase.position_p6[49]_reg/CLK (sg13g2_sdfrbpq_1)
                                    -0.788   slack (VIOLATED)

The launching flop is among the latest of the tree, so 0.30 ns of the miss
is skew (0.15 ns of it given back as reconvergence).

.. image:: edge_channel_route.png
   :width: 60%

Sign-off of the layout
----------------------

``signoff run signoff/edge_channel.toml --only timing,layout --out
build/edge_channel/so_layout`` on the second run's database:

.. code-block:: text

   PASS  placement    3 of 3 items passed, 7 s
   PASS  grid         7 of 7 items passed, 12 s
   PASS  macros       11 of 11 items passed, 15 s
   PASS  antenna      1 of 1 items passed, 21 s
   PASS  parasitics   3 of 3 items passed, 36 s
   PASS  corners      12 of 12 items passed, 36 s
   FAIL  slack        36 of 39 items passed, 36 s
           fail setup/func/slow_1p08V_125C: -1.0531 ns (at least 0), u_phase.phase[5]_reg/Q to u_phase.position_p6[49]_reg/D; 95 of 5376 endpoints miss, by 32.42 ns in all
           fail output_hold/func/fast_1p32V_m40C: -0.008073 ns (at least 0), start_offset_p0[0]_reg/Q to scan_out[2]; 1 of 166 endpoints miss, by 0.008073 ns in all
   FAIL  electrical   9 of 19 items passed, 36 s
           fail slew/func/slow_1p08V_125C: 73 pins over; worst u_offset.own[243]_reg/D 2.023 ns (at most 1), ANTENNA_23/A 2.023 ns (at most 1)
           fail capacitance/func/slow_1p08V_125C: 13 pins over; worst u_tables.u_deskew.u_macro/A_DOUT[20] 116 fF (at most 64), u_tables.u_precomp.u_macro/A_DOUT[0] 93.35 fF (at most 64)
   PASS  power        3 of 3 items passed, 63 s
   PASS  constrained  19 of 19 items passed, 68 s
   FAIL  clocks       8 of 10 items passed, 68 s
           fail slew/func/typ_1p20V_25C: 212.64 ps (at most 150), u_tables.precomp_enable_reg/CLK; 1 of 2628 pins over
   PASS  exceptions   3 of 3 items passed, 68 s
   PASS  sdc          22 of 22 items passed, 69 s
   PASS  ir           2 of 2 items passed, 91 s
   PASS  routing      6 of 6 items passed, 93 s
   SIGNOFF FAIL edge_channel (not signed off): 12 passed; failed: slack, clocks, electrical

The first run's database had failed antenna (14 nets, ratios up to 293
against 200), slack and electrical, and passed clocks.

What failed
-----------

Setup misses by 1.05 ns at the slow corner in sign-off, on the phase sums,
which met timing after the tree with 0.105 ns to spare. From the tree to
sign-off the worst path lost 1.16 ns. Part of that is the routes' own length
and part is the growth of the tree's spread. The flow's wire estimate is
also light: sign-off's extraction reads the 256x32 table's ``A_DOUT[20]``
at 116 fF, where the repair at global routing kept it under 51 fF (the 64 fF
limit less its 20%). The estimate's per-layer values want checking against
extraction before the margins are raised further.

Electrical fails on 73 pins over the 1 ns slew limit at the slow corner and
13 over their capacitance limit, among them outputs of both tables.
Clocks fail on one register clock pin (``u_tables.precomp_enable_reg``,
212 ps at the typical corner against 150 ps). Hold fails by 8 ps on one
output, from the last flop of chain 2 to ``scan_out[2]``.

The kit's DRC deck (``signoff ... --only drc``) passes on the second run's
GDS. On the first run's GDS it found one marker, rule M1.e at (123.67,
1088.85): a router wire on Metal1 0.18 um from the 256x64 table's east edge,
where the table's Metal1 is wider than 0.15 um and the rule wants 0.22 um.
The router's rules from the LEF do not hold that case, so it can come back
in any run. A Metal1 keep-out about 1 um wide around the tables would stop
it, and has not been added.

Full sign-off of the second run
-------------------------------

The whole sign-off then ran on the second run's database and GDS
(``signoff run signoff/edge_channel.toml``, 9 minutes on six cores). Every
check of the bench, logic and layout groups passes except slack, electrical
and clocks above, and record, which has no recorded figures yet:

.. code-block:: text

   PASS  structure    6 of 6 items passed, 12 s
   PASS  crossings    4 of 4 items passed, 29 s
   PASS  equiv        6 of 6 items passed, 49 s
   PASS  rtl          6 of 6 items passed, 124 s
   PASS  lvs          11 of 11 items passed, 265 s
   PASS  gatesim      10 of 10 items passed, 282 s
   PASS  mutants      2 of 2 items passed, 456 s
   PASS  drc          3 of 3 items passed, 553 s
   SIGNOFF FAIL edge_channel (not signed off): 26 passed; failed: slack, clocks, electrical, record

So equivalence of the final netlist with the synthesised one and with the
RTL, LVS, DRC (main and extra rules), the gate-level benches and the
crossings hold on this layout. The density rules were not checked.

Third routed run
----------------

The RC correlation check on the second run found the flow's per-layer
capacitance 9 to 32% below extraction, which explains the repair that
stopped short (runs/rc_correlation.rst). Four changes followed, and the
third run (``make final BLOCK=edge_channel`` on a clean checkout of commit
2d7aff9, 31 minutes on four threads) has all of them:

* the RC generator adds both edges of a wire, with the neighbour 1.75 tracks
  away, and takes via resistance from the technology LEF;
* setup repair takes out chained rebuffer cells and repairs again without the
  buffering move (42, 29 and 10 chained cells at placement, tree and global
  route);
* global routing keeps half of Metal2's capacity instead of 35% (0 overflow
  regions, against 136 in a run with the corrected RC before this change);
* the P6 position sums are split below the fine code, the high part summed
  with each possible carry of the low part.

.. image:: edge_channel_route3.png
   :width: 300

Sign-off's timing and layout groups on the third run
(``signoff run signoff/edge_channel.toml --only timing,layout``):

.. code-block:: text

   PASS  placement, grid, antenna, macros, power, parasitics, corners, routing,
         constrained, exceptions, ir, sdc
   OPEN  electrical   17 of 19 items passed, 84 s
           fail slew/func/slow_1p08V_125C: 19 pins over; worst place6758/A 1.302 ns (at most 1)
   FAIL  slack        38 of 40 items passed, 84 s
           fail setup/func/slow_1p08V_125C: -0.60779 ns (at least 0), u_phase.phase[5]_reg/Q to u_phase.position_p6[44]_reg/D; 17 of 5376 endpoints miss, by 3.727 ns in all

The other items failing there were pending rows of the second run under
which nothing fails now (hold and clock slew); they are gone. The whole
sign-off on the third run, with those rows removed, ends open, not failed:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 42 s
   PASS  gatesim      10 of 10 items passed, 116 s
   PASS  lvs          11 of 11 items passed, 262 s
   PASS  rtl          6 of 6 items passed, 284 s
   PASS  mutants      2 of 2 items passed, 334 s
   PASS  drc          3 of 3 items passed, 586 s
   SIGNOFF OPEN edge_channel (not signed off): 26 passed; open: slack, electrical, record

This run had no copy of the locked limits beside its checkout, so lock was
not compared in it (CI compares it).

======================================= ============ ============
Figure                                  Second run   Third run
======================================= ============ ============
Setup WNS after the tree, flow (ns)     0.105        0.041
Setup WNS at global route, flow (ns)    -0.404       -1.556
Setup WNS, sign-off (ns)                -1.053       -0.608
Failing setup endpoints, sign-off       95           17
Hold WNS, sign-off (ns)                 -0.008       +0.019
Slew violations, sign-off (slow)        73           19
Capacitance violations, sign-off        13           0
Clock pins over the slew limit          1            0
Global route overflow regions           46           0
======================================= ============ ============

The flow's own figure at global route is now pessimistic (-1.556 ns against
-0.608 ns at sign-off), as the RC correlation record foresaw: the global
routes are longer than the detailed ones. The worst path is still the P6
position sum, from the running phase through 46 cells to a slot position.
The section below shows that the adder structure was not the cause.

The scan chains were not shifted in simulation on the routed database, and
the GDS was streamed with the kit's layer map, which puts pins on the drawing
purpose and on the pin purpose (for example 50/0 and 50/2 on Metal4) and
their labels on purpose 25. A pin copy from purpose 16 to purpose 20 was not
needed with this map.

Why the phase sums missed, and the density study
------------------------------------------------

The third run's worst path was read on its routed database with the
instances' locations. It left the running-phase register at (547, 847) um,
went down the partition to (524, 121) um and came back up to the position
register near (322, 779) um: 2,170 um of Manhattan length between successive
cells of one 31-cell path, in a partition 726 um wide. The carry chain runs
from the fine bits of a slot's sum to its position bits, and the placer had
pulled the fine registers south along their pipeline to the edge pins while
the position registers stayed beside the crossbar. At a target density of
0.62, just above the utilisation, the placer spreads everything evenly, and
a chain of two-pin pipeline nets has no preferred spot on its line.

Two changes to the logic were measured first and dropped:

* The P6 module synthesised and placed alone (no wires to speak of) met
  7.5 ns with 2.0 ns to spare, so the sums' logic depth is not the limit.
* Adding the slot's own offset at P5, so that P6 adds two operands instead
  of three, gained 0.04 ns on P6 alone and made the P5 sums the worst path
  at placement (-0.279 ns). The RTL was left as it was.

Raising the timing-driven placer's net weights (maximum 5, worst 20% of
nets) made the placed path longer (2,204 um) and the placement slack
-0.593 ns. Raising the target density did what was wanted. Each line below
is ``make final BLOCK=edge_channel`` on a clean checkout of commit 8bce9c2
(the flow of the third run, commit 2d7aff9) with only the density changed, then sign-off's slack, electrical and clocks
checks (``--only slack,electrical,clocks``) on the final database:

======================================= ========== ========== ==========
Figure                                  0.62 (run  0.75       0.85
                                        3)
======================================= ========== ========== ==========
Worst P6 path length, placed (um)       2,170      1,081      1,561
Setup WNS after placement, flow (ns)    +0.182     +0.219     +0.265
Setup WNS after the tree, flow (ns)     +0.041     +0.110     +0.023
Setup WNS at global route, flow (ns)    -1.556     -0.258     -0.078
Global route overflow regions           0          0          0
Setup WNS final, flow extraction (ns)   -0.414     -0.135     -0.008
Setup WNS, sign-off (ns)                -0.608     -0.415     -0.138
Failing setup endpoints, sign-off       17         3          1
Hold WNS, sign-off (ns)                 +0.019     -0.046     -0.014
Slew violations, sign-off (slow)        19         17         5
Clock pins over the slew limit          0          1          0
Cell area after routing (um2)           385,232    379,741    376,129
======================================= ========== ========== ==========

At 0.85 the P6 sums meet timing. The one setup miss left is the enable of
the data-path clock gate (``u_crossbar.overflow_edge[14]_reg`` to
``u_datapath_gate.u_cell/GATE``): the gate sits at the root of its tree,
so its clock comes about 1.2 ns before the registers' and the enable has
that much less time. The hold misses are six writes into the 256x32
table's ``A_DIN`` at the fast corner, by up to 14 ps. Both are left to the
ECO round, which repairs on sign-off's own extraction. At 0.75 the ungated
tree hung ``u_tables.precomp_enable_reg`` on a leaf net 575 um from its
buffer (226 ps of clock slew at the typical corner), the case that the
tree stage now mends with a buffer of its own beside any register more than
150 um from its driver.

Fourth routed run: the release build
------------------------------------

The fourth run is the partition of the release build. Its stages up to
detailed routing come from ``make signoff`` on a clean checkout of commit
04907f8 (density 0.85, the tree's far-sink buffers). The ECO round was then
reworked four times on that routed database, each time on what sign-off
found, and the final stage and sign-off were run with the ECO round of
commit 32b1b98. The flow's stages before routing are the same in both
commits. Commit f6ab7b6 added a Metal1 keep-out beside the SRAMs to the
routing stage, which this run's routing did not have; the ECO round adds the
same keep-out before its own routing, and that cleared the two M1.e markers.

=============================== ========= ========== ========== =========
Stage (flow, slow corner)       WNS (ns)  Hold (ns)  Overflow   Cells
=============================== ========= ========== ========== =========
synthesis                       -         -          -          12,999
placement                       +0.152    -          -          -
clock tree                      +0.149    +0.041     -          -
global route                    -0.011    +0.045     0          -
detailed route                  -         -          0 DRC      -
ECO, before (extraction)        -0.188    -0.035     -          -
ECO, after                      +0.300    +0.051     -          -
final (flow extraction)         +0.147    +0.038     -          17,889
=============================== ========= ========== ========== =========

The ECO round read sign-off's own extraction of the routed database
(``5_3_eco.txt``):

.. code-block:: text

   eco before: setup -0.188 ns (tns -0.735), hold -0.035 ns, 20 slew and 0 capacitance violations
   eco after repair on the extraction: setup -0.035 ns (tns -0.035), hold 0.030 ns, 2 slew and 0 capacitance violations
   eco: 1 buffers beside drivers whose nets were still over the slew limit
   eco legalised, placement estimate: setup 0.300 ns (tns 0.000), hold 0.051 ns, 2 slew and 0 capacitance violations
   eco after repair on the placement estimate: setup 0.300 ns (tns 0.000), hold 0.051 ns, 0 slew and 0 capacitance violations
   eco: 102 cells new or resized, 0 removed, 225 nets to route again
   router_violations 0
   antenna_violations 0

The flow's figures before the ECO round count the scan controls at the
function period, which sign-off does not, so its setup figure there is
lower than sign-off's. Each rework of the round came from a sign-off
finding on this database:

* Diodes made some nets break the fanout limit in the timer, and the repair
  split such a net of the reset bypass with small buffers whose new wires
  it could not see (recovery -0.81 ns in shift mode). The diodes are now
  taken off such nets during the repair.
* Hold buffers on the 256x64 table's ``A_DIN`` pins sat beside their
  registers, 500 um from the table, and drove the pins at 0.91 ns against
  the SRAM's 0.595 ns. Sign-off's extraction has no wires for new nets, so a
  second pass repairs slews and hold on the legalised placement's estimate.
* A 185 um net behind an ``sg13g2_xor2_1``, which has no larger size, read
  1.065 ns and passed the repair's own wire model. Each net still over the
  limit on the extraction now gets a buffer beside its driver.
* Two router wires 0.09 um from the 256x64 table's edge broke M1.e. The
  Metal1 keep-out now stands beside every SRAM.

Sign-off of the fourth run, ``signoff run signoff/edge_channel.toml
--record`` (11 minutes, in the release build's checkout, beside the locked
limits), with the partition's rows taken off the pending list, passes:

.. code-block:: text

   PASS  lock, design, size, placement, structure, grid, bench, antenna, crossings,
         parasitics, corners, electrical, slack, coverage, macros, equiv, clocks,
         constrained, exceptions, sdc, gatesim, rtl, mutants, power, ir, routing,
         lvs, drc, goals
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_latency_cycles=9 bench_word_rate=1 synth_cells=12999 die_area_um2=8.4496e+05
            core_area_um2=8.2295e+05 cell_area_um2=3.7716e+05 wire_length_um=1.277e+06
            power_mw=45.931 period_ns=7.5 setup_slack_ns=0.054646 hold_slack_ns=0.040211
   SIGNOFF PASS edge_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The figures are in ``runs/signoff.csv``, written by that run, and later runs
are held to them. The worst setup path is the enable of the data-path
clock gate, which gets its clock about 1.2 ns ahead of the registers:

.. code-block:: text

   Startpoint: u_crossbar.overflow_edge[14]_reg (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_datapath_gate.u_cell (rising clock gating-check end-point clocked by clk)
                       0.0023    1.8472 ^ u_crossbar.overflow_edge[14]_reg/CLK (sg13g2_sdfrbpq_1)
        1   35.0116    0.7055    0.6593    4.5129 v _19313_/Y (sg13g2_nand4_1)
                       0.1079    0.0137    7.3824 v u_datapath_gate.u_cell/GATE (sg13g2_slgcp_1)
                       0.0144    7.8378 ^ u_datapath_gate.u_cell/CLK (sg13g2_slgcp_1)
                                           0.0546   slack (MET)

Global routing used 61% of Metal2 and no layer overflowed:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal1           17770          3481           19.59%             0 /  0 /  0
   Metal2           65660         40239           61.28%             0 /  0 /  0
   Metal3          106610         53383           50.07%             0 /  0 /  0
   Metal4          108954         52587           48.27%             0 /  0 /  0
   Metal5          166640         22356           13.42%             0 /  0 /  0

.. image:: edge_channel_route4.png
   :width: 300

Utilisation after routing is 63.2% with the macros (cells 377,158 um2,
macros 142,669 um2, core 822,954 um2), and the cell density outside the
macros is 55.4%.

Weaknesses of this run:

* The result of synthesis varies between runs of the same commit: four
  runs started together gave 12,998 cells and later single runs 12,999,
  with ABC's mapping the only difference in the log. The cause was not
  found, so a rebuild is not bit-for-bit the run recorded here.
* The ECO round's second pass repairs slews and hold only. Its setup repair
  stopped the top on a net without global routes (GRT-0703), so setup is
  repaired on the extraction alone.
* The flow's own final timing reads the clock-gate enable at -0.012 ns
  where sign-off reads +0.055 ns; the stage-margins check counts it
  (runs/stage_margins.rst).
