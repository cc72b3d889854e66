Scan shift through the partition's chains
=========================================

The partition's 2,649 flops are all scan flops, stitched after global
placement into four chains that start and end near the scan pins on the north
edge. The flow lists every chain in its chain report (chain, position, flop).
``make scan-shift BLOCK=edge_channel`` proves on the latest placed or routed
database that the chains are where the report says, that each is at most
1,000 flops long and that none mixes clock domains.

What the check does
-------------------

The script takes the block's latest database, from ``3_place`` up to
``6_final``, but stops at any stage that is older than the one before it,
because such a stage is left from an earlier run. It refuses a database older
than the chain report. In OpenROAD it then holds the report to the database:

* every ``scan_in`` bit has a chain, numbered from 0, with its positions in
  order;
* every flop of the database is a scan flop and stands in exactly one chain;
* no chain is longer than 1,000 flops;
* with the shift constraints read, all flops of a chain are clocked by one
  clock (the partition has only ``clk``).

It writes the netlist with ``write_verilog`` and two bench includes, the
chain lengths and one probe on the Q pin of every flop. Icarus Verilog then
simulates the netlist with the kit's cell and SRAM models. ``scan_mode`` and
``scan_en`` are 1, ``rst_n`` is held off, the clock runs at 40 ns and every
other input is X. Each chain gets its own pseudo-random sequence from a 32-bit
LFSR, 64 bits longer than the longest chain, so that a chain one flop short
or long, or joined to another, can't match it. Two things are checked:

* the delay at which ``scan_out`` repeats the sequence exactly to the end is
  measured, and must equal the chain's length in the report;
* in every cycle every flop must hold the bit that its reported position
  gives it, which catches flops out of order even where the length is right.

In the run-time copy of the cell models every flop output gets 100 ps, so
that a flop on a deeper branch of the zero-delay clock tree can't take its
neighbour's new value at the same edge. On the databases so far the shift
also passed without that delay. A run takes about 20 s, so Verilator was not
needed.

Results
-------

========== ============= ====================== ==================== =============== =======
Database   Chains        Lengths in the report  Lengths at scan_out  Flop mismatches Verdict
========== ============= ====================== ==================== =============== =======
3_place    4, clock clk  661, 662, 662, 664     661, 662, 662, 664   0               PASS
4_cts      4, clock clk  661, 662, 662, 664     661, 662, 662, 664   0               PASS
5_1_grt    4, clock clk  661, 662, 662, 664     661, 662, 662, 664   0               PASS
========== ============= ====================== ==================== =============== =======

.. code-block:: text

   scan_shift: build/edge_channel/4_cts.odb with build/edge_channel/reports/scan_chains.txt
   scan_shift: chain 3, 664 flops, clock clk
   scan_shift: chain 3 length 664 in the report, 664 at scan_out, 0 flop mismatches
   scan_shift: PASS (4 chains, 2649 flops, 728 cycles at 40 ns, 1049995 flop checks)

Failing cases
-------------

Two bad inputs are applied by a script in ``tests/cases`` that edits the
database or the chains read from the report before the netlist is written
(``make scan-shift BLOCK=edge_channel SCAN_CASE=...``).

``scan_shift_swap.tcl`` trades the names of the flops at positions 100 and 101
of chain 0, so every chain keeps its length but the netlist no longer holds
those two in the reported order. The length check passes and the flop probes
fail:

.. code-block:: text

   scan_shift: cycle 103 chain 0 position 100 holds 1, expected 0
   scan_shift: chain 0 length 661 in the report, 661 at scan_out, 665 flop mismatches
   scan_shift: FAIL (1 of 4 chains)

``scan_shift_moved_flop.tcl`` moves the last flop of chain 1 to the end of
chain 2 in the report, so both lengths are wrong while every flop is still
listed once:

.. code-block:: text

   scan_shift: chain 1 length 661 in the report, 662 at scan_out, 0 flop mismatches
   scan_shift: chain 2 length 663 in the report, 662 at scan_out, 28 flop mismatches
   scan_shift: FAIL (2 of 4 chains)

Not run
-------

The detail-routed databases (``5_2_route``, ``6_final``) do not exist yet. The check
picks them up once they do. The top's own chains are not covered:
``make scan-shift BLOCK=baobab_tg`` fails because the top has no chain report
yet, and its chains 0 to 15 would also need the partitions' netlists inside
the top's, which the script does not assemble.

Routed partition
----------------

On the second routed run's final database (``make scan-shift
BLOCK=edge_channel``), every chain shifts its pattern through with the length
of the chain report:

.. code-block:: text

   scan_shift: chain 0 length 656 in the report, 656 at scan_out, 0 flop mismatches
   scan_shift: chain 1 length 657 in the report, 657 at scan_out, 0 flop mismatches
   scan_shift: chain 2 length 656 in the report, 656 at scan_out, 0 flop mismatches
   scan_shift: chain 3 length 659 in the report, 659 at scan_out, 0 flop mismatches
   scan_shift: PASS (4 chains, 2628 flops, 723 cycles at 40 ns, 1035429 flop checks)

The top's own chains (16 to 19) are not shifted by this script yet.

Top level
---------

The top has 20 chains. Chains 0 to 15 run inside the four partitions, and
the top only buffers them between its own ``scan_in`` and ``scan_out`` bits
and the partition pins. Chains 16 to 18 hold the top's flops on ``clk`` and
chain 19 those on ``pclk``. ``make scan-shift BLOCK=baobab_tg`` now shifts all
20 through the routed top with the partitions' own routed netlist inside it.

Any block instance with scan pins is taken as a partition. Its netlist is
``build/edge_channel/6_final.v`` and its chains come from the chain report in
the same build folder, which must not be newer than the netlist. The script
follows the scan nets through repeaters to find which top bit feeds which
partition chain, and it fails unless ``scan_in[c]`` and ``scan_out[c]`` meet
the same partition chain. The partition's clock pin is traced the same way
to a clock port. The partition netlist is also held to its report, so every
flop of it is a scan flop listed exactly once. Every flop in the partitions
gets its own probe, so chains 0 to 15 have both checks, not just the length.

Each clock of the shift constraints now has its own clock in the bench, at
its own period (40 ns for both). ``pclk`` lags ``clk`` by a quarter period,
because a chain with a flop on the wrong clock still shifts cleanly when both
clocks have the same edges. To see this, we moved ``u_apb.apb_prdata[9]_reg``
(chain 19, position 40) onto ``clk`` in a copy of the written netlist. With
the lag the run failed at position 41 of chain 19. With both clocks in phase
the same netlist passed.

========= ======================= ====================== ==================== =============== =======
Chains    Netlist                 Lengths in the report  Lengths at scan_out  Flop mismatches Verdict
========= ======================= ====================== ==================== =============== =======
0 to 15   edge_channel 6_final.v  656, 657, 656, 659     656, 657, 656, 659   0               PASS
          (four times)
16 to 18  baobab_tg 6_final, clk  792, 788, 788          792, 788, 788        0               PASS
19        baobab_tg 6_final, pclk 86                     86                   0               PASS
========= ======================= ====================== ==================== =============== =======

.. code-block:: text

   scan_shift: build/baobab_tg/6_final.odb with build/baobab_tg/reports/scan_chains.txt
   scan_shift: partition edge_channel from build/edge_channel/6_final.v with build/edge_channel/reports/scan_chains.txt
   scan_shift: chain 5, 657 flops, clock clk, u_channel1 chain 1
   scan_shift: clock pclk on port pclk, period 40 ns, 10 ns late
   scan_shift: chain 16 length 792 in the report, 792 at scan_out, 0 flop mismatches
   scan_shift: chain 19 length 86 in the report, 86 at scan_out, 0 flop mismatches
   scan_shift: PASS (20 chains, 12966 flops, 856 cycles, 6700935 flop checks)

The full chip (the top and four partitions, 12,966 flops) takes about 2 min
in Icarus, almost all of it simulation. The partition check is unchanged
and still passes on its routed database with the same 1,035,429 flop checks
as before. The PASS line no longer gives the period, because each clock
prints its own.

Two bad inputs show that the top's check fails. ``scan_shift_top_swap.tcl``
trades the names of the flops at positions 100 and 101 of chain 17 in the top
database:

.. code-block:: text

   scan_shift: cycle 102 chain 17 position 100 holds 0, expected 1
   scan_shift: chain 17 length 788 in the report, 788 at scan_out, 723 flop mismatches
   scan_shift: FAIL (1 of 20 chains)

``scan_shift_top_partition_moved_flop.tcl`` moves the last flop of partition
chain 1 to the end of partition chain 2 in the partition's report, so eight
top chains have the wrong length:

.. code-block:: text

   scan_shift: chain 5 length 656 in the report, 657 at scan_out, 0 flop mismatches
   scan_shift: chain 6 length 657 in the report, 656 at scan_out, 90 flop mismatches
   scan_shift: FAIL (8 of 20 chains)

The commands were:

.. code-block:: text

   make scan-shift BLOCK=baobab_tg
   make scan-shift BLOCK=baobab_tg SCAN_CASE=tests/cases/scan_shift_top_swap.tcl
   make scan-shift BLOCK=baobab_tg SCAN_CASE=tests/cases/scan_shift_top_partition_moved_flop.tcl

The top database and ``build/edge_channel/6_final.v`` come from different
runs of the partition. The simulation only needs the partition's ports to
match by name, and the shift itself shows that the chains of that netlist
agree with its report. It does not show that the partition abstract placed
in the top is the netlist simulated. The clock domain of a partition's flops
is checked by the partition's own run only, since the partition has a single
clock. ``SCAN_DB`` and ``SCAN_REPORT`` replace the top's database and report.
The partition's netlist and report are always taken from
``build/edge_channel``.

Release build
-------------

On the release build's final databases both levels pass:

.. code-block:: text

   make scan-shift BLOCK=edge_channel
   scan_shift: chain 0 length 656 in the report, 656 at scan_out, 0 flop mismatches
   scan_shift: chain 1 length 659 in the report, 659 at scan_out, 0 flop mismatches
   scan_shift: chain 2 length 656 in the report, 656 at scan_out, 0 flop mismatches
   scan_shift: chain 3 length 657 in the report, 657 at scan_out, 0 flop mismatches
   scan_shift: PASS (4 chains, 2628 flops, 723 cycles, 1035429 flop checks)

   make scan-shift BLOCK=baobab_tg
   scan_shift: chain 16 length 792 in the report, 792 at scan_out, 0 flop mismatches
   scan_shift: chain 17 length 788 in the report, 788 at scan_out, 0 flop mismatches
   scan_shift: chain 18 length 788 in the report, 788 at scan_out, 0 flop mismatches
   scan_shift: chain 19 length 86 in the report, 86 at scan_out, 0 flop mismatches
   scan_shift: PASS (20 chains, 12966 flops, 856 cycles, 6700935 flop checks)

Here the top and the partition netlist inside it come from the same build,
so the partition simulated is the one whose abstract the top placed.

Final run of release 1.0
------------------------

``make signoff`` at commit 3a1cfc5 shifted every chain of both levels on its
own rebuilt databases:

.. code-block:: text

   scan_shift: PASS (4 chains, 2628 flops, 723 cycles, 1035429 flop checks)
   scan_shift: chain 16 length 790 in the report, 790 at scan_out, 0 flop mismatches
   scan_shift: chain 17 length 790 in the report, 790 at scan_out, 0 flop mismatches
   scan_shift: chain 18 length 788 in the report, 788 at scan_out, 0 flop mismatches
   scan_shift: chain 19 length 86 in the report, 86 at scan_out, 0 flop mismatches
   scan_shift: PASS (20 chains, 12966 flops, 854 cycles, 6675007 flop checks)

The partition's chains hold 656, 657, 656 and 659 flops, the top's own
chains 790, 790, 788 and 86 (on ``pclk``).

Final run of release 1.1
------------------------

``make signoff`` at commit 5da16b9 shifted every chain of both levels on its
own rebuilt databases:

.. code-block:: text

   scan_shift: PASS (4 chains, 2628 flops, 723 cycles, 1035429 flop checks)
   scan_shift: chain 16 length 790 in the report, 790 at scan_out, 0 flop mismatches
   scan_shift: chain 17 length 790 in the report, 790 at scan_out, 0 flop mismatches
   scan_shift: chain 18 length 788 in the report, 788 at scan_out, 0 flop mismatches
   scan_shift: chain 19 length 86 in the report, 86 at scan_out, 0 flop mismatches
   scan_shift: PASS (20 chains, 12966 flops, 854 cycles, 6675007 flop checks)

The chains are as in release 1.0: 656, 657, 656 and 659 flops in the
partition, and 790, 790, 788 and 86 (on ``pclk``) in the top's own chains.

Final run of release 1.2
------------------------

``make signoff`` at commit ec56ceb shifted every chain of both levels on
its own rebuilt databases, with the smaller clock trees of release 1.2:

.. code-block:: text

   scan_shift: PASS (4 chains, 2628 flops, 723 cycles, 1035429 flop checks)
   scan_shift: chain 16 length 790 in the report, 790 at scan_out, 0 flop mismatches
   scan_shift: chain 17 length 790 in the report, 790 at scan_out, 0 flop mismatches
   scan_shift: chain 18 length 788 in the report, 788 at scan_out, 0 flop mismatches
   scan_shift: chain 19 length 86 in the report, 86 at scan_out, 0 flop mismatches
   scan_shift: PASS (20 chains, 12966 flops, 854 cycles, 6675007 flop checks)

The chains are as in release 1.1.
