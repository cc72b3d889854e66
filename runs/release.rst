Release build
=============

The release build is the pair of layouts that both sign-off runs passed:
the fourth routed partition and the second routed top. It was made in
steps, each with the project's own make targets in a clone of the
repository, and this record says which commit each step ran.

============================ ========== ==================================================
Step                         Commit     What ran
============================ ========== ==================================================
partition, synthesis to      04907f8    ``make signoff`` in a clean clone, of which the
detailed routing                        partition's stages up to detailed routing were kept
partition, ECO round and     32b1b98    ``make final BLOCK=edge_channel`` on a copy of
final stage                             that routed database, the ECO round reworked
                                        four times on what sign-off found in between
partition views, top to GDS  32b1b98    ``make views`` and ``make final BLOCK=baobab_tg``
partition sign-off           3b2300f    ``signoff run signoff/edge_channel.toml --record``
top sign-off                 3a7937c    ``signoff run signoff/baobab_tg.toml --record``
own checks, both sign-offs   3a7937c    ``make signoff`` over the finished build
============================ ========== ==================================================

The commits after 32b1b98 change only the pending list and the records.
The flow's stages before the ECO round are the same in 04907f8 and
32b1b98, except that f6ab7b6 put a Metal1 keep-out beside the SRAMs into the
routing stage. The partition was routed without it, and its ECO round,
which adds the keep-out before it routes, cleared the two M1.e markers
that this left. A clean ``make signoff`` at the final commit would route the
partition with the keep-out from the start, and synthesis itself varies
slightly between runs (runs/edge_channel_route.rst), so such a rebuild is
not bit-for-bit this build.

Sign-off
--------

=============================== ================== ==================
Figure                          edge_channel       baobab_tg
=============================== ================== ==================
Verdict                         SIGNOFF PASS (29)  SIGNOFF PASS (30)
Setup slack, every corner (ns)  +0.055             +0.515
Hold slack, every corner (ns)   +0.040             +0.056
Timed endpoints                 11,573             14,711
Cell area (um2)                 377,158            273,479
Die area (um2)                  844,959            4,545,000
Wire length (um)                1,276,970          1,139,050
Power (mW)                      45.9               200.7
=============================== ================== ==================

The figures are in ``runs/signoff.csv``, which the two ``--record`` runs
wrote. Both runs compared the locked limits.

make signoff over the finished build
------------------------------------

``make signoff`` then ran in one piece in the same checkout (28 minutes).
It found every layout up to date, ran both sign-offs, which now compare
their figures with ``runs/signoff.csv``, and the project's own checks:

.. code-block:: text

   === partition to GDS: pass
   === partition views: pass
   === top to GDS: pass
   SIGNOFF PASS edge_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS baobab_tg: 31 passed; not applicable: frozen, rebuilt, faults
   xcheck: PASS (netlists only, RTL not simulated for 2 of 2 benches)
   scan_shift: PASS (4 chains, 2628 flops, 723 cycles, 1035429 flop checks)
   scan_shift: PASS (20 chains, 12966 flops, 856 cycles, 6700935 flop checks)
   flat_timing: func slow setup 0.283 ns hold 0.144 ns (6_final)
   flat_timing: func fast setup 2.622 ns hold -0.109 ns (6_final)
   flat_timing: shift slow setup 2.513 ns hold 0.144 ns (6_final)
   flat_timing: shift fast setup 5.467 ns hold -0.109 ns (6_final)
   === flat timing: FAIL
   rc_correlation: FAIL (165 misses)
   stage_margins: FAIL (1 endpoints met the placement margin and fail or have no slack at the end)
   === utilisation, partition: pass
   utilisation: FAIL (4 misses)
   make signoff: 4 steps failed

The four failing steps are the project's own checks, each in the pending
list with its figure and each explained in its record: flat timing
(runs/flat_timing.rst), RC correlation (runs/rc_correlation.rst), stage
margins (runs/stage_margins.rst) and the partitions' offset
(runs/top_route.rst).
