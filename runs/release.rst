Release 1.2
===========

Release 1.2 lowers the power of both levels by 15% or more on the same
workload, clock and outline, by building both clock trees of smaller
buffers (plan, section Power; run record "Power"). It rests on one ``make
signoff`` from a clean clone of commit ec56ceb, with ``build/`` empty,
started at 01:14 and ended at 04:11 (UTC) after 2 hours 57 minutes, on this
machine's 15 cores with four threads a stage. Against the first final run below, that commit puts the
far-sink clock buffers back below their leaf as ``sg13g2_buf_8`` (commit
e98a80c), and the rest of its changes since commit 799fd3a are records.
The run rebuilt both levels to GDS, wrote the partition's views, ran
``signoff run`` at both levels with ``--record`` and then every own check
and ``make handoff``. Commits after ec56ceb change only documents, records,
the pending list and the flat timing check's report (commit 172ee4d, two
more boundary groups, which was run again on this run's databases).

What ran
--------

.. code-block:: text

   === partition to GDS: pass
   === partition views: pass
   === top to GDS: pass
   SIGNOFF PASS edge_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   === sign-off edge_channel: pass
   SIGNOFF PASS baobab_tg: 30 passed; not applicable: frozen, rebuilt, faults, record
   === sign-off baobab_tg: pass
   xcheck: PASS (netlists only, RTL not simulated for 2 of 2 benches)
   === four-state check: pass
   scan_shift: PASS (4 chains, 2628 flops, 723 cycles, 1035429 flop checks)
   === scan shift, partition: pass
   scan_shift: PASS (20 chains, 12966 flops, 854 cycles, 6675007 flop checks)
   === scan shift, top: pass
   flat_timing: PASS
   === flat timing: pass
   rc_correlation: FAIL (10 misses)
   === RC correlation: FAIL
   stage_margins: PASS
   === stage margins, partition: pass
   stage_margins: PASS
   === stage margins, top: pass
   utilisation: PASS
   === utilisation, partition: pass
   utilisation: PASS
   === utilisation and channels, top: pass
   strip_ir: PASS
   === port-buffer strip IR: pass
   antenna: edge_channel: 0 items, 0 gates over the kit's limit, 0 more than 10% over
   antenna: PASS edge_channel
   === antennas, strict deck, partition: pass
   antenna: baobab_tg: 0 items, 0 gates over the kit's limit, 0 more than 10% over
   antenna: PASS baobab_tg
   === antennas, strict deck, top: pass
   handoff: build/handoff/edge_channel/manifest.tsv, 11 views from commit ec56ceb4b52bf974d00f7359ba7e0f51d5d21f9a (dirty, 2 changed or untracked files: runs/signoff.csv signoff.log)
   handoff: build/handoff/baobab_tg/manifest.tsv, 11 views from commit ec56ceb4b52bf974d00f7359ba7e0f51d5d21f9a (dirty, 2 changed or untracked files: runs/signoff.csv signoff.log)
   === hand-off views: pass
   make signoff: 1 steps failed

The one failed step is RC correlation (below). The hand-off manifests call
the checkout dirty only for the run record that sign-off rewrote and the
run's own log.

The partition took two ECO rounds (the first ended at -0.003 ns of hold on
a table input, the second at +0.030 ns) and the top one (+0.033 ns).

Both levels
-----------

=============================== =============== =============== =============== ===============
Figure                          edge_channel    edge_channel    baobab_tg       baobab_tg
                                release 1.1     release 1.2     release 1.1     release 1.2
=============================== =============== =============== =============== ===============
Power (mW)                      46.376          38.575 (-16.8%) 202.642         166.702 (-17.7%)
Clock power (mW)                12.655          5.144           9.553           4.844
Sequential power (mW)           17.696          17.441          5.817           5.764
Combinational power (mW)        8.572           8.537           1.643           1.669
Macro power (mW)                7.453           7.453           185.630         154.425
Setup slack, every corner (ns)  +0.059          +0.063          +0.081          +0.071
Hold slack, every corner (ns)   +0.031          +0.030          +0.030          +0.033
Cell area (um2)                 379,157         362,176         283,623         256,044
Wire length (um)                1,304,430       1,278,458       1,072,110       1,042,720
Mean clock arrival, slow (ns)   1.782           2.096           3.139           2.950
Port skew, slow (ns)            0.292           0.345           0.171           0.182
Clock-pin slew, typical (ps)    48.0            111.3           58.9            134.2
=============================== =============== =============== =============== ===============

Every other figure of the record is as in release 1.1: die areas 844,959
and 4,545,000 um2, latency 9 cycles, vector and word rate 1.0, 11,573 and
14,709 timed endpoints, 12,876 and 5,723 synthesised cells. The sign-off
figures are in ``runs/signoff.csv``, which the run rewrote.

Power by class
--------------

From ``scripts/power_classes.tcl`` on sign-off's per-instance power, which
adds up to sign-off's total at both levels (38.5752 and 166.7019 mW).
Release 1.1's column comes from its final run (run record "Power").

================================ ============ ============ ============ ============
Class (mW)                       edge_channel edge_channel baobab_tg    baobab_tg
                                 release 1.1  release 1.2  release 1.1  release 1.2
================================ ============ ============ ============ ============
Clock tree                       12.645       5.136        9.501        4.794
Clock gates                      0.009        0.008        0.052        0.049
Registers                        17.696       17.441       5.817        5.764
SRAMs                            7.453        7.453        0.125        0.125
Partitions                       \-           \-           185.505      154.301
Repair buffers                   3.561        3.491        0.744        0.742
Hold buffers                     0.081        0.154        0.181        0.217
Logic by unit                    4.930        4.893        0.717        0.709
Total                            46.376       38.575       202.642      166.702
================================ ============ ============ ============ ============

The clock tree class fell by 7.51 mW in the partition and 4.71 mW at the
top, and the partitions' own saving gives the top 31.2 mW more. The
partition's tree is 550 cells (327 ``sg13g2_buf_2`` leaves, 68
``sg13g2_buf_4`` and 155 ``sg13g2_buf_8``) against 552 ``sg13g2_buf_16``,
and the top's 1,049 cells (87 ``sg13g2_buf_4``, 962 ``sg13g2_buf_8``)
against 1,089 ``sg13g2_buf_16``. Hold buffers grew from 512 to 684 in the
partition and from 1,011 to 1,485 at the top, for 0.07 and 0.04 mW. Registers, logic and repair buffers barely
moved, as the plan expected.

Worst paths and congestion
--------------------------

Sign-off's worst paths in function mode, setup at slow_1p08V_125C and hold
at fast_1p32V_m40C, and the global router's final congestion report (no
overflow on any layer at either level):

.. code-block:: text

   edge_channel setup +0.063  level_p2[12]_reg -> u_offset.own[254]_reg
   edge_channel hold  +0.030  u_tables.staged_data[1]_reg -> u_tables.u_deskew.u_macro
   baobab_tg    setup +0.071  u_registers.ssc_step[0]_reg -> u_ssc.offset[3]_reg
   baobab_tg    hold  +0.033  u_vector_fifo.g_prefetch[0].data[133]_reg -> u_vector_fifo.g_prefetch[3].data[133]_reg

   edge_channel  Metal1 19.34%  Metal2 62.68%  Metal3 49.31%  Metal4 48.81%  Metal5 13.92%  total 37.26%, overflow 0
   baobab_tg     Metal1 13.81%  Metal2 22.97%  Metal3 36.86%  Metal4  5.18%  Metal5 21.44%  total 19.95%, overflow 0

The partition's worst setup now ends in the offset unit's own offsets (the
phase loop into P6 in release 1.1), and its worst hold is a table input,
which the ECO rounds hold at the 0.03 ns margin.

Layout
------

.. image:: edge_channel_route8.png
   :width: 300

.. image:: top_route6.png
   :width: 600

The partition and the top after their final stage, with the top supply
layers hidden; ``top_overview.png`` is the README's picture of the same top.
Utilisation of the partition's core is 61.3% after routing (55.8% at the
floorplan), the top's 87.5% with its macros.

Own checks
----------

=============================== =============================================== =======
Check                           Final run                                       Verdict
=============================== =============================================== =======
Four-state                      both netlists, every control output known       pass
Scan shift, partition           4 chains, 2,628 flops                           pass
Scan shift, top                 20 chains, 12,966 flops                         pass
Flat timing                     setup +0.063 ns (slow), hold +0.030 ns (fast)   pass
Boundary hold, flat / views     into partitions +0.115 / +0.155 ns (fast);      pass
                                from status +0.316 / +0.318 ns (fast)
RC correlation                  Metal1 +13.6%, others within 1.4%; 9 of 212     FAIL
                                endpoints beyond 225 ps
Stage margins, partition        5,786 of 5,787 met 0.30 ns at placement, none   pass
                                fails at sign-off
Stage margins, top              7,354 of 7,354 met 0.30 ns, none fails          pass
Utilisation, partition          cell density 0.532 outside the tables           pass
Utilisation and channels, top   partitions 30 um up, four rows, 29.76 um        pass
                                channels
Port-buffer strip IR            0.040 mV VDD, 0.036 mV VSS (share 1.5%)         pass
Antennas, strict deck           0 items at either level                         pass
=============================== =============================================== =======

The stage margins were checked with the clock-gate advance of 1.65 ns that
the plan re-derived for the new tree. The flat timing check of commit
172ee4d, run again on this run's databases, adds the partitions' edge and
scan outputs:

.. code-block:: text

   flat_timing: func slow boundary from_edges setup_slack_ns 3.351 (u_channel1/u_output.edge_drive[15]_reg/Q to ch1_edge_drive[15])
   flat_timing: func fast boundary from_edges hold_slack_ns 0.164 (u_channel2/u_output.edge_fine_delay[55]_reg/Q to ch2_edge_fine_delay[55])
   flat_timing: func fast boundary from_scan hold_slack_ns 0.286 (u_channel3/u_phase.prefix_p5[381]_reg/Q to scan_out[14])
   flat_timing: shift fast boundary from_edges hold_slack_ns 0.164 (u_channel2/u_output.edge_fine_delay[55]_reg/Q to ch2_edge_fine_delay[55])
   flat_timing: shift fast boundary from_scan hold_slack_ns 0.286 (u_channel3/u_phase.prefix_p5[381]_reg/Q to scan_out[14])

What failed
-----------

RC correlation missed again, and came out worse than its pending row
(Metal1 +8.2% and 4 of 211 endpoints in release 1.1):

.. code-block:: text

   Metal1        16584.1      27352.8       7603.1      0.07620      0.14136        2.664        2.344   +13.6% FAIL
   Metal2       327256.6     301356.0     236909.3      0.10603      0.17692       57.070       57.899    -1.4% pass
   Metal3       404362.5     386316.0        687.9      0.20705      0.19925       80.129       80.569    -0.5% pass
   Metal4       382055.0     379432.8       1982.9      0.20216      0.20180       77.106       77.099    +0.0% pass
   Metal5       148115.6     149479.2        314.8      0.17022      0.17122       25.498       25.361    +0.5% pass
   rc_correlation: 212 endpoints compared, worst slack 0.020 ns estimated and 0.063 ns extracted, difference from -0.266 to +0.483 ns, 9 beyond 0.225 ns

The run record "RC correlation on the routed partition" traces the cause on
the first final run: the data paths' error from one capacitance per layer,
as in every release, now with a wider clock term from the smaller tree
buffers (spread 0.039 ns against 0.014 ns), which pushed phase bits that
sat just inside the limit over it. Metal1 follows its ratio of detailed to
estimated length, 0.474 here against the 0.550 of its calibration. A layer
RC regenerated on the first final run's database did not bring the
endpoints within the limit on either release's database, so the layer RC
was kept. The item stays in ``signoff/pending`` with this run's figure.
Release 1.2 was to hold it no worse than that row, and it does not, though
earlier final runs spread as widely (16 endpoints in release 1.0).

Release sign-off
----------------

.. code-block:: text

   signoff run signoff/edge_channel.toml --release
   SIGNOFF PASS edge_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff run signoff/baobab_tg.toml --release
   SIGNOFF PASS baobab_tg: 31 passed; not applicable: frozen, rebuilt, faults

Both ran on this run's build, each with an output folder of its own, after
the run had rewritten the run record. The release bars hold at both levels.

Release 1.2, fourth RC correlation attempt (not adopted)
========================================================

After release 1.2, commits 9d0263a and e3380aa changed the partition's flow
to bring RC correlation back to its pending row: the layer RC was fitted to
release 1.2's final run, and global route buffers the long nets of drive-1
gates. One ``make signoff`` from a clean clone of commit e3380aa, with
``build/`` empty, ran as a final run in 189 minutes on four threads a stage
and ended "make signoff: 3 steps failed":

=============================== ============================================= =========
Step                            Result                                        Verdict
=============================== ============================================= =========
Sign-off, partition             27 passed; failed ``clocks``: port skew        FAIL
                                0.535 ns against 0.5 ns at slow_1p08V_125C
                                (``status_busy_reg``)
Sign-off, top                   28 passed; failed ``levels`` (the partition's  FAIL
                                verdict)
RC correlation                  Metal1 +8.6%, others within 2.2%; 7 of 215     FAIL
                                endpoints beyond 225 ps
Every other own check           four-state, scan shift, flat timing, stage    pass
                                margins, utilisation, strip IR, strict
                                antennas (no items), hand-off views
=============================== ============================================= =========

The clone had no copy of the locked limits beside it, and sign-off's
``lock`` check read "N/A". Power was 38.833 mW in the partition and
167.78 mW at the top, under both goals; setup +0.069 and +0.050 ns, hold
+0.033 and +0.023 ns. RC correlation came closer to its pending row
(Metal1 +8.2%, 4 of 211) but did not reach it, and the port skew failure is
the far-sink clock buffer of a port register hanging on a 715 um wire from
the far end of its tree. The run record "RC correlation on the routed
partition" has both. Commit f932ac4 put the flow files back to release
1.2's, and release 1.2 stays commit ec56ceb. The run's logs, reports and
picture were lost with the machine that ran it; its figures were noted from
them at the time, and a rebuild of the partition from the same commit
repeated its partition figures exactly.

Release 1.2, fifth and sixth RC correlation runs
================================================

Commit ed438ac, on the fourth attempt's flow, feeds the partition's
far-sink clock buffers through buffer chains from the tree level that
clocks them nearest the mean, stops the clock stage on a port register more
than 0.28 ns from the mean, and gives Metal1's layer RC the fourth attempt's
length ratio. One ``make signoff`` from a clean clone of ed438ac, with
``build/`` empty and the locked limits beside it, ran as a final run:

=============================== ============================================= =========
Step                            Result                                        Verdict
=============================== ============================================= =========
Sign-off, partition             28 passed; failed ``electrical``: the deskew   FAIL
                                table's ``A_DOUT[18]`` net 64.03 fF against
                                64 fF at slow_1p08V_125C; port skew 0.310 ns
Sign-off, top                   29 passed; failed ``levels`` (the partition's  FAIL
                                verdict)
RC correlation                  every layer within 2.7% (Metal1 +0.3%); 12     FAIL
                                of 209 endpoints beyond 225 ps
=============================== ============================================= =========

The run took 91 minutes on four threads a stage. Every other step passed:
the four-state check, scan shift (4 chains of 2,628 flops, 20 chains of
12,966), flat timing, stage margins at both levels, utilisation and
channels, strip IR, the stricter antenna deck at both levels (no items) and
the hand-off views. The one capacitance miss is a pin that the timer's list
of violators leaves out, so the flow's ECO did not see it.

Power was 39.146 mW in the partition and 169.16 mW at the top, under both
goals; setup +0.088 and +0.054 ns, hold +0.016 and +0.018 ns. The run
record "RC correlation on the routed partition" has the clock changes, the
check and a stage-by-stage account of the endpoint error.

Commit 0a927e4 fixed the flow's count of electrical violations, and one
``make signoff`` from a clean clone of it, with ``build/`` empty, ran in 90
minutes: ``SIGNOFF PASS edge_channel: 29 passed`` and ``SIGNOFF PASS
baobab_tg: 30 passed``, power 39.147 mW and 169.04 mW, setup +0.088 and
+0.047 ns, hold +0.016 and +0.025 ns, port skew 0.309 and 0.329 ns. Every
other step passed but RC correlation (every layer within 2.7%, 12 of 209
endpoints beyond 225 ps). Its flow is main's now; release 1.2 stays commit
ec56ceb. ``signoff run --release`` was not run on this build, since it is
not a release.

Release 1.2, first final run
============================

Release 1.2 lowers the power of both levels by building both clock trees of
smaller buffers (plan, section Power; run record "Power"). Its first final
run is one ``make signoff`` from a clean clone of commit 799fd3a, with
``build/`` empty, started at 21:05 (UTC) on this machine's 15 cores, four
threads a stage, and ended at 23:49 after 2 hours 44 minutes (release 1.1's
took 4 hours 39 minutes, mostly because the partition now routes in one
ECO round). It met both power goals but failed sign-off of the partition on
one port register's clock skew, so it is not a release run.

.. code-block:: text

   === partition to GDS: pass
   === partition views: pass
   === top to GDS: pass
   SIGNOFF FAIL edge_channel (not signed off): 28 passed; failed: clocks; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF FAIL baobab_tg (not signed off): 29 passed; failed: levels; not applicable: frozen, rebuilt, faults, record
   xcheck: PASS (netlists only, RTL not simulated for 2 of 2 benches)
   scan_shift: PASS (4 chains, 2628 flops, 723 cycles, 1035429 flop checks)
   scan_shift: PASS (20 chains, 12966 flops, 854 cycles, 6675007 flop checks)
   flat_timing: PASS
   rc_correlation: FAIL (13 misses)
   === stage margins, partition: pass
   === stage margins, top: pass
   === utilisation, partition: pass
   === utilisation and channels, top: pass
   strip_ir: PASS
   antenna: PASS edge_channel
   antenna: PASS baobab_tg
   handoff: build/handoff/edge_channel/manifest.tsv, 11 views from commit 799fd3a511d21cbf0fe0ba0ad887e19b22feba47 (dirty, 2 changed or untracked files: runs/signoff.csv signoff.log)
   handoff: build/handoff/baobab_tg/manifest.tsv, 11 views from commit 799fd3a511d21cbf0fe0ba0ad887e19b22feba47 (dirty, 2 changed or untracked files: runs/signoff.csv signoff.log)
   make signoff: 3 steps failed

The partition's clocks check failed on port skew at the slow corner in
``func``:

.. code-block:: text

   fail port_skew/func/slow_1p08V_125C/clk: 0.66646 ns (at most 0.5), status_busy_reg/CLK at 2.81, mean 2.144; 1 of 297 port registers over

The top's only miss is ``levels``, which reads the partition's verdict.
The placer put ``status_busy_reg`` 1,040 um south of its pin, beside its
fan-in at the end of the pipeline. It is the one register of the ungated
``clk`` tree there, so it sat far from every leaf of that tree. Commit
799fd3a fed its far-sink buffer from the leaf buffer's input, which made
that net 0.377 pF long at 0.60 ns of slew, later than the development run's
buffer below the leaf (0.551 ns). The same change left some of the top's
tree buffers without loads, since all their registers moved to far-sink
buffers (11 cells on clock nets that no clock pin is reached through). The
fix that was kept returns the far-sink buffers below their leaf as
``sg13g2_buf_8`` (commit e98a80c), and placing the status registers beside
their pins was tried and not kept (run record "Power").

=============================== =============== =============== =============== ===============
Figure                          edge_channel    edge_channel    baobab_tg       baobab_tg
                                release 1.1     first run 1.2   release 1.1     first run 1.2
=============================== =============== =============== =============== ===============
Power (mW)                      46.376          38.565 (-16.8%) 202.642         166.578 (-17.8%)
Clock power (mW)                12.655          5.105           9.553           4.704
Sequential power (mW)           17.696          17.439          5.817           5.762
Combinational power (mW)        8.572           8.570           1.643           1.725
Macro power (mW)                7.453           7.452           185.630         154.387
Setup slack, every corner (ns)  +0.059          +0.051          +0.081          +0.068
Hold slack, every corner (ns)   +0.031          +0.010          +0.030          +0.000055
Cell area (um2)                 379,157         363,285         283,623         256,289
Wire length (um)                1,304,430       1,279,907       1,072,110       1,047,263
Mean clock arrival, slow (ns)   1.782           2.144           3.139           3.038
Port skew, slow (ns)            0.292           0.666           0.171           0.244
Clock-pin slew, typical (ps)    48.0            111.4           58.9            84.3
=============================== =============== =============== =============== ===============

Power by class from ``scripts/power_classes.tcl`` on this run. At the top
its repair class also holds the 11 tree buffers left without loads
(0.019 mW), which no trace from a clock pin reaches.

================================ ============ ============ ============ ============
Class (mW)                       edge_channel edge_channel baobab_tg    baobab_tg
                                 release 1.1  first run    release 1.1  first run
================================ ============ ============ ============ ============
Clock tree                       12.645       5.097        9.501        4.635
Clock gates                      0.009        0.008        0.052        0.049
Registers                        17.696       17.439       5.817        5.762
SRAMs                            7.453        7.452        0.125        0.125
Partitions                       \-           \-           185.505      154.262
Repair buffers                   3.561        3.506        0.744        0.774
Hold buffers                     0.081        0.170        0.181        0.261
Logic by unit                    4.930        4.894        0.717        0.710
Total                            46.376       38.565       202.642      166.578
================================ ============ ============ ============ ============

Flat timing passed (setup +0.051 ns, hold +0.000 ns, the top's hold path;
boundary hold into the partitions +0.122 ns flat and +0.141 ns on the views
at the fast corner). RC correlation came out worse than its pending row:
Metal1 +19.0% (others within 1.5%), and 12 of 215 endpoints beyond 225 ps
(-0.341 to +0.274 ns), against Metal1 +8.2% and 4 of 211 in release 1.1.
Metal1's detailed length is now 0.60 of its estimated length, against the
0.55 that the flow's layer RC was calibrated to.

.. image:: edge_channel_route7.png
   :width: 300

.. image:: top_route5.png
   :width: 600

The partition and the top after their final stage in this run. Global
routing ended with no overflow at either level.

Release 1.1
===========

Release 1.1 rests on one ``make signoff`` from a clean clone of commit
5da16b9, with ``build/`` empty, started at 09:38 and ended at 14:17 (UTC) on
this machine's 15 cores, four threads a stage. The only change to the build
since release 1.0 is commit 78b5177, which puts a diode beside each table
input of the partition before global routing; 5da16b9 adds a paragraph to
the flow notes. The run rebuilt both levels to GDS, wrote the partition's
views, ran ``signoff run`` at both levels with ``--record`` and then every
own check and ``make handoff``. This record is the final run of release 1.1.
Commits after 5da16b9 change only documents, records and the pending list.

The machine was a new one of the same kind (2.0 GHz cores), on which the
partition's build to GDS took 2 hours 6 minutes, about twice as long as in
release 1.0's run, and the whole run 4 hours 39 minutes against 2 hours
6 minutes. Synthesis
gave the same partition netlist as every run since it was made repeatable
(12,876 cells, MD5 94113ac8).

What ran
--------

.. code-block:: text

   === partition to GDS: pass
   === partition views: pass
   === top to GDS: pass
   SIGNOFF PASS edge_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   === sign-off edge_channel: pass
   SIGNOFF PASS baobab_tg: 30 passed; not applicable: frozen, rebuilt, faults, record
   === sign-off baobab_tg: pass
   xcheck: PASS (netlists only, RTL not simulated for 2 of 2 benches)
   === four-state check: pass
   scan_shift: PASS (4 chains, 2628 flops, 723 cycles, 1035429 flop checks)
   === scan shift, partition: pass
   scan_shift: PASS (20 chains, 12966 flops, 854 cycles, 6675007 flop checks)
   === scan shift, top: pass
   flat_timing: PASS
   === flat timing: pass
   rc_correlation: FAIL (5 misses)
   === RC correlation: FAIL
   === stage margins, partition: pass
   === stage margins, top: pass
   === utilisation, partition: pass
   === utilisation and channels, top: pass
   strip_ir: PASS
   === port-buffer strip IR: pass
   antenna: PASS edge_channel
   === antennas, strict deck, partition: pass
   antenna: PASS baobab_tg
   === antennas, strict deck, top: pass
   handoff: build/handoff/edge_channel/manifest.tsv, 11 views from commit 5da16b947a9fa0f01509f07c9fd03474a2d5d11b (dirty, 2 changed or untracked files: runs/signoff.csv signoff.log)
   handoff: build/handoff/baobab_tg/manifest.tsv, 11 views from commit 5da16b947a9fa0f01509f07c9fd03474a2d5d11b (dirty, 2 changed or untracked files: runs/signoff.csv signoff.log)
   === hand-off views: pass
   make signoff: 1 steps failed

The one failed step is RC correlation, an own check. Both sign-off runs
recorded their figures in ``runs/signoff.csv``, which is the only tracked
file that the run changed; the hand-off manifests name the tree dirty for
that file and the run's own log.

Both levels
-----------

The final run of release 1.0 (commit 3a1cfc5) is the "before" column.

================================ ================ ================ ================ ================
Figure                           edge_channel     edge_channel     baobab_tg        baobab_tg
                                 release 1.0      release 1.1      release 1.0      release 1.1
================================ ================ ================ ================ ================
Verdict                          PASS (29)        PASS (29)        PASS (30)        PASS (30)
Setup slack, every corner (ns)   +0.018           +0.059           +0.101           +0.081
Hold slack, every corner (ns)    +0.027           +0.031           +0.030           +0.030
Flow's last setup / hold (ns)    +0.018 / +0.027  +0.059 / +0.031  +0.101 / +0.030  +0.081 / +0.030
Synthesised cells                12,876           12,876           5,723            5,723
Standard cells, final            17,785           17,791           10,586           10,822
Antenna diodes, final            87               163              1,251            1,251
Cell area (um2)                  378,516          379,157          281,016          283,623
Die area (um2)                   844,959          844,959          4,545,000        4,545,000
Wire length (um)                 1,301,240        1,304,430        1,061,810        1,072,110
Power (mW)                       46.3             46.4             202.1            202.6
Timed endpoints                  11,574           11,573           14,709           14,709
================================ ================ ================ ================ ================

The flow's last report equals sign-off's setup and hold at both levels in
function mode, where both bind; in shift mode the flow reads +0.985 ns
(partition) and +2.580 ns (top) of setup. Of the partition's 163 diodes,
118 stand beside the tables' inputs and 45 come from the router's antenna
repair, which added 87 in release 1.0. The partition needed two ECO rounds and the top three, each round ending
with no routing violation. The top's tree came out deeper than in release 1.0:
sign-off's mean ``clk`` arrival at the top's registers is 3.139 ns at the
slow corner against 2.820 ns, and the ports' registers lie within 0.171 ns
of it against 0.132 ns. Sign-off's clocks and port budgets pass, and the
integration notes give the new arrival that the chip must balance against.
The cause was not traced.

Worst paths and congestion
--------------------------

Sign-off's worst paths in function mode, setup at slow_1p08V_125C and hold
at fast_1p32V_m40C, and the global router's final congestion report (no
overflow on any layer at either level):

.. code-block:: text

   edge_channel setup +0.059  u_phase.phase[5]_reg -> u_phase.position_p6[33]_reg
   edge_channel hold  +0.031  u_tables.staged_data[42]_reg -> u_tables.u_precomp.u_macro
   baobab_tg    setup +0.081  u_registers.ssc_step[0]_reg -> u_ssc.offset[4]_reg
   baobab_tg    hold  +0.030  u_vector_fifo.counted[1]_reg -> u_vector_fifo.g_prefetch[1].data[42]_reg

   edge_channel  Metal1 18.73%  Metal2 63.04%  Metal3 50.25%  Metal4 49.76%  Metal5 14.35%  total 37.89%, overflow 0
   baobab_tg     Metal1 13.61%  Metal2 23.13%  Metal3 36.57%  Metal4  5.94%  Metal5 21.48%  total 20.16%, overflow 0

The partition's worst setup is the phase loop into P6, as in every run
since the release build, and its worst hold is a table input, which the
ECO rounds hold at the 0.03 ns margin.

Layout
------

.. image:: edge_channel_route6.png
   :width: 300

.. image:: top_route4.png
   :width: 600

The partition and the top after their final stage, with the top supply
layers hidden; ``top_overview.png`` is the README's picture of the same top.
Utilisation of the partition's core is 63.4% after routing (55.8% at the
floorplan), the top's 88.1% with its macros.

Own checks
----------

=============================== =============================================== =======
Check                           Final run                                       Verdict
=============================== =============================================== =======
Four-state                      both netlists, every control output known       pass
Scan shift, partition           4 chains, 2,628 flops                           pass
Scan shift, top                 20 chains, 12,966 flops                         pass
Flat timing                     setup +0.059 ns (slow), hold +0.030 ns (fast)   pass
Boundary hold, flat / views     into partitions +0.148 / +0.192 ns (fast);      pass
                                from status +0.265 / +0.248 ns (fast)
RC correlation                  Metal1 +8.2%, others within 1.8%; 4 of 211      FAIL
                                endpoints beyond 225 ps
Stage margins, partition        5,781 of 5,787 met 0.30 ns at placement, none   pass
                                fails at sign-off
Stage margins, top              7,354 of 7,354 met 0.30 ns, none fails          pass
Utilisation, partition          cell density 0.557 outside the tables           pass
Utilisation and channels, top   partitions 30 um up, four rows, 29.76 um        pass
                                channels
Port-buffer strip IR            0.040 mV VDD, 0.036 mV VSS (share 1.5%)         pass
Antennas, strict deck           0 items at either level                         pass
=============================== =============================================== =======

Flat timing's worst setup at the slow corner is the partition's own, as at
its sign-off. The boundary paths and the clock balance are in the flat
timing record.

What failed
-----------

RC correlation missed on its third attempt (run record "RC correlation on
the routed partition"). Four endpoints lie beyond 225 ps, against 16 in
release 1.0, but Metal1's estimate came out 8.2% high, against 6.3%. Its
layer RC still carries the first release build's ratio of detailed to
estimated length, 0.550, where this run has 0.510, and the short nets of the
phase loop and the crossbar read heavy because each pin's wire to its
routing cell is estimated at Metal2's mean capacitance. It stands in
``signoff/pending`` with this run's figure.

The stricter antenna deck passes at both levels, with the diodes beside the
tables' inputs (run record "Antennas by the stricter deck"), and its pending
row is closed.

Release sign-off
----------------

``signoff run --release`` ran on both levels of this build, in folders of
their own:

.. code-block:: text

   SIGNOFF PASS edge_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS baobab_tg: 31 passed; not applicable: frozen, rebuilt, faults

With ``--release`` the record is compared as well, against the figures that
the final run wrote (``runs/signoff.csv``), and both levels pass every
release bar. The open item is one of the project's own checks, which
sign-off does not judge.

Release 1.0
===========

Release 1.0 rests on one ``make signoff`` from a clean clone of commit
3a1cfc5, with ``build/`` empty, started at 05:27 and ended at 07:34 (UTC) on
this machine's 15 cores, four threads a stage. It rebuilt both levels to GDS,
with their ECO rounds, wrote the partition's views, ran ``signoff run`` at
both levels with ``--record`` and then every own check and ``make handoff``.
This record is the final run of release 1.0. Commits after 3a1cfc5 change
only documents, records and the pending list.

What ran
--------

.. code-block:: text

   === partition to GDS: pass
   === partition views: pass
   === top to GDS: pass
   SIGNOFF PASS edge_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   === sign-off edge_channel: pass
   SIGNOFF PASS baobab_tg: 30 passed; not applicable: frozen, rebuilt, faults, record
   === sign-off baobab_tg: pass
   xcheck: PASS (netlists only, RTL not simulated for 2 of 2 benches)
   scan_shift: PASS (4 chains, 2628 flops, 723 cycles, 1035429 flop checks)
   scan_shift: PASS (20 chains, 12966 flops, 854 cycles, 6675007 flop checks)
   flat_timing: PASS
   rc_correlation: FAIL (17 misses)
   === RC correlation: FAIL
   === stage margins, partition: pass
   === stage margins, top: pass
   === utilisation, partition: pass
   === utilisation and channels, top: pass
   strip_ir: PASS
   antenna: FAIL (4 gates of edge_channel more than 10% over the limit)
   === antennas, strict deck, partition: FAIL
   antenna: FAIL (4 gates of baobab_tg more than 10% over the limit)
   === antennas, strict deck, top: FAIL
   handoff: build/handoff/edge_channel/manifest.tsv, 11 views from commit 3a1cfc57b7b03229aea0f54117a467b40268be7a (dirty, 2 changed or untracked files: runs/signoff.csv signoff.log)
   handoff: build/handoff/baobab_tg/manifest.tsv, 11 views from commit 3a1cfc57b7b03229aea0f54117a467b40268be7a (dirty, 2 changed or untracked files: runs/signoff.csv signoff.log)
   === hand-off views: pass
   make signoff: 3 steps failed

The run took 2 hours 6 minutes. Both sign-off runs recorded their figures in
``runs/signoff.csv`` (``record`` is not applicable to a run that writes the
record), which is the only tracked file that the run changed; the hand-off
manifests name the tree dirty for that file and the run's own log. The three
failed steps are two own checks, RC correlation and the strict antenna deck
on each level's GDS, which find the same two nets.

Both levels
-----------

The first release build (commit cb3e731, made in steps) is the "before"
column.

================================ ================ ================ ================ ================
Figure                           edge_channel     edge_channel     baobab_tg        baobab_tg
                                 before           final run        before           final run
================================ ================ ================ ================ ================
Verdict                          PASS (29)        PASS (29)        PASS (30)        PASS (30)
Setup slack, every corner (ns)   +0.055           +0.018           +0.515           +0.101
Hold slack, every corner (ns)    +0.040           +0.027           +0.056           +0.030
Flow's last setup / hold (ns)    not comparable   +0.018 / +0.027  -0.546 / -       +0.101 / +0.030
Synthesised cells                12,999           12,876           5,723            5,723
Cell area (um2)                  377,158          378,516          273,479          281,016
Die area (um2)                   844,959          844,959          4,545,000        4,545,000
Wire length (um)                 1,276,970        1,301,240        1,139,050        1,061,810
Power (mW)                       45.9             46.3             200.7            202.1
Timed endpoints                  11,573           11,574           14,711           14,709
================================ ================ ================ ================ ================

The flow's last report now times each mode with its own constraints on
sign-off's extraction and the Liberty that sign-off reads, and equals
sign-off's setup and hold at both levels. Before, the top's flow timed the
scan controls at the function period and the cells with a later Liberty
revision (run record "Closure trials after the first release build").

Layout
------

.. image:: edge_channel_route5.png
   :width: 300

.. image:: top_route3.png
   :width: 600

The partition and the top after their final stage, with the top supply
layers hidden; ``top_overview.png`` is the README's picture of the same top.
Utilisation of the partition's core is 63.3% after routing (55.8% at the
floorplan), the top's 88.1% with its macros.

Own checks
----------

=============================== =============================================== =======
Check                           Final run                                       Verdict
=============================== =============================================== =======
Four-state                      both netlists, every control output known       pass
Scan shift, partition           4 chains, 2,628 flops                           pass
Scan shift, top                 20 chains, 12,966 flops                         pass
Flat timing                     setup +0.018 ns (slow), hold +0.027 ns (fast)   pass
Boundary hold, flat / views     into partitions +0.114 / +0.178 ns (fast);      pass
                                from status +0.267 / +0.251 ns (fast)
RC correlation                  Metal1 +6.3%, others within 2.2%; 16 of 210     FAIL
                                endpoints beyond 225 ps
Stage margins, partition        5,781 of 5,787 met 0.30 ns at placement, none   pass
                                fails at sign-off
Stage margins, top              7,354 of 7,354 met 0.30 ns, none fails          pass
Utilisation, partition          as the plan                                     pass
Utilisation and channels, top   partitions 30 um up, four rows, 29.76 um        pass
                                channels
Port-buffer strip IR            0.040 mV VDD, 0.036 mV VSS (share 1.5%)          pass
Antennas, strict deck           partition: 2 nets at 249.3 and 243.6            FAIL
                                (ratio over 220); top: the same nets inside
                                its partitions, none of its own
=============================== =============================================== =======

Flat timing's worst setup at the slow corner is the partition's own P6 path,
as at its sign-off, and its worst hold at the fast corner is inside the
partition too. The boundary paths and the clock balance are in the flat
timing record.

What failed
-----------

RC correlation missed on its third attempt (run record "RC correlation on
the routed partition"). Metal1's estimate came out 6.3% high, where the
release build's database, on which the layer RC was calibrated, gave -1.7%:
the estimator's Metal1 length follows each run's global routes, and this run
routed 17.5 mm of Metal1 in detail against 27.3 mm of global routes. The
slack figure misses on 16 endpoints of the phase loop and the slot states,
whose short nets read heavy because each pin's wire to its routing cell is
estimated at Metal2's mean capacitance.

The stricter antenna deck found two nets into input pins of a partition's
256x64 table at ratios of 249.3 and 243.6. The first release build had none
above 204, so it follows the routing. The router's repair and sign-off's
antenna check both pass these nets. Diodes beside the table's input pins,
as the top has beside the partitions' inputs, are the fix, and need a new
run.

Both stand in ``signoff/pending``.

Release sign-off
----------------

``signoff run --release`` ran on both levels of this build, in folders of
their own:

.. code-block:: text

   SIGNOFF PASS edge_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS baobab_tg: 31 passed; not applicable: frozen, rebuilt, faults

With ``--release`` the record is compared as well, against the figures that
the final run wrote (``runs/signoff.csv``), and both levels pass every
release bar. The two open items are the project's own checks, which
sign-off does not judge.
