Top through the clock tree and routing
======================================

``baobab_tg`` was taken from synthesis through placement, the clock tree,
global routing and detailed routing, with the four ``edge_channel`` copies
seen through views written from the routed partition
(``build/edge_channel/6_final.odb`` and its extraction). Each view was
written in a session of its own corner. The top's own chains (16 to 19) are
now stitched, and the tree is built against the partitions' insertion delay.
Slacks come from the flow's own timer with 5% derates, the flow's wire
estimate up to global routing and the kit's OpenRCX extraction after
routing. They rest on the partition's abstract and Liberty model, so they are
estimates until sign-off has run on the top.

What ran
--------

=============== =================================================================
Step            Command
=============== =================================================================
partition views ``make views`` (``ABSTRACT_SOURCE`` is now ``6_final``), one
                OpenROAD session for each of slow, typ and fast
place and tree  ``make cts BLOCK=baobab_tg``: synthesis, floorplan, global
                placement with scan stitching, repair and detailed placement,
                then ``blocks/baobab_tg/clock.tcl``
global route    ``make grt BLOCK=baobab_tg``
detailed route  ``make route BLOCK=baobab_tg``
final and GDS   ``make final BLOCK=baobab_tg``
=============== =================================================================

Every stage ran through the library with its constraint, macro and supply
checks, with no wrapper. The constraint check is clean at every stage now
that the partition's view has arcs to its ``scan_out`` pins. All runs used
four threads. The library changed twice while the top ran (below), each time
in a stage that had not been reached yet, so the later targets were given
``-o`` for the changed file and for the partition's views (rewritten
unchanged, byte for byte) instead of rebuilding the earlier stages.

Partition views
---------------

The views come from the routed partition with the flow's extraction read at
the view's corner. The clock tree paths that the Liberty gives at the
partition's ``clk`` pin, and the mean arrival at its registers that the
view's session now writes beside it (``edge_channel_CORNER_clock.txt``):

====== ======================== ======================== =================
Corner Earliest register (ns)   Latest register (ns)     Mean (ns)
====== ======================== ======================== =================
slow   1.517                    1.954                    1.804
typ    0.981                    1.361                    1.236
fast   0.688                    1.015                    0.908
====== ======================== ======================== =================

The mean is about 0.2 ns above the figures that the partition's own report
gives after its tree (1.597 and 0.704 ns), since it is taken on the routed
and extracted partition. The
abstract is 723.36 um by 1,160.46 um, 0.48 um narrower than the placed
partition's, so the row of four with channels of 29.76 um is 2,982.72 um
wide and the partitions now stand at x = 23.52, 776.64, 1,529.76 and
2,282.88 um.

Scan chains
-----------

``flow/scan_stitch.tcl`` now takes the chains by clock domain. The top names
``{clk 16 3} {pclk 19 1}``: chains 16 to 18 take the 2,368 flops on ``clk``
and chain 19 the 86 flops on ``pclk``, so no chain mixes domains. Every
flop must be clocked by exactly one of the named clocks, and each listed
synchroniser enters a chain of its own clock as a pair, first stage then
second. A flop named ``*stage1_reg`` that is not listed stops the flow, so
that a new synchroniser cannot end a chain by accident.

===== ===== ======= =================================================
Chain Clock Flops   Synchronisers in it
===== ===== ======= =================================================
16    clk   792     ``u_registers.u_request_sync``, ``u_word_reset``
17    clk   788
18    clk   788
19    pclk  86      ``u_apb_reset``, ``u_apb.u_irq_sync``,
                    ``u_apb.u_acknowledge_sync``, ``u_word_reset_apb``
===== ===== ======= =================================================

Each domain is cut into 24 columns a chain, west to east. With four columns
a chain the first run strung 149 mm of chain wire across 250 um wide
columns. With 24 it is 54 mm. Chains 0 to 15 stay inside the partitions and
reach the top's ``scan_in`` and ``scan_out`` ports straight.

Clock tree
----------

The first tree kept the partitions as sinks, with their Liberty insertion
delay, and hung the SRAMs' clock pins on leaf nets of the register tree.
The tree builder puts every macro on one tree beside the registers and
balances the two, and here it also took the 19 clock gates as macros
(``Clock net "clk" for macros has 23 sinks``), so the gated registers were
balanced against the partitions only coarsely. Hold repair stopped at its
buffer limit, with the worst misses at the FIFO macros' write pins:

.. code-block:: text

   [INFO RSZ-0046] Found 777 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% |  -1.050 | -173.902 | u_vector_fifo.u_sram2.u_macro/A_DIN[5]
       final |       1 |    1794 |            0 |    +0.3% |  -0.758 | -104.111 | u_vector_fifo.u_sram2.u_macro/A_DIN[19]
   [ERROR RSZ-0060] Max buffer count reached.

``blocks/baobab_tg/clock.tcl`` therefore takes the partitions' and the SRAMs'
clock pins off ``clk`` before the tree, so that the builder sees registers
and gates only. Afterwards a root buffer beside the tree's root drives a
repeater chain (at most 300 um a stage) to each partition's ``clk`` pin,
and another to each SRAM's ``A_CLK``. The partitions are then balanced by
delay stages (``sg13g2_buf_4``): ahead of the tree's root while any
partition is late, then ahead of each early partition's pin, until every
offset, averaged over both corners, is within half a stage. That took 23
stages. The partition's registers are taken to be clocked at its pin's
arrival plus the mean in its view.

The SRAMs are clocked early on purpose. Their hold times reach 1.05 ns at
the slow corner (``A_BM``, ``A_DIN``, 0.41 ns at the fast corner), against
setup times under 1 ns, while the register tree is about 3.4 ns deep there.
Clocked early, they pass hold, and the read starts sooner too. Hold repair
after the tree then needed 652 buffers for the whole top.

Balance after the tree (placement wires, ``4_cts_balance.txt``):

========== ====== ============ ============= ============= ===========
Partition  Corner clk pin (ns) Its registers Top registers Offset (ns)
                               (ns)          mean (ns)
========== ====== ============ ============= ============= ===========
u_channel0 slow   1.316        3.120         3.369         -0.250
u_channel1 slow   1.429        3.233         3.369         -0.136
u_channel2 slow   1.461        3.265         3.369         -0.104
u_channel3 slow   1.329        3.133         3.369         -0.237
u_channel0 fast   0.697        1.605         1.475         +0.130
u_channel1 fast   0.680        1.588         1.475         +0.114
u_channel2 fast   0.661        1.569         1.475         +0.094
u_channel3 fast   0.653        1.561         1.475         +0.087
========== ====== ============ ============= ============= ===========

The offsets were within 0.04 ns, averaged over the corners, when the
stages were placed. Legalisation and repair moved them, and the two corners
split by 0.2 to 0.4 ns because the top's tree scales from slow to fast by
0.44 and the partition's by 0.50. The partitions' registers are thus about
0.1 to 0.25 ns early at the slow corner and about 0.1 ns late at the fast
corner. The top's registers on ``clk`` spread from 3.258 to 3.528 ns (slow)
and 1.417 to 1.545 ns (fast). The SRAM clock pins arrive at 0.59 to
1.25 ns (slow) and 0.29 to 0.64 ns (fast).

The tree is deep. The builder gave each gated net its own H-tree over its
registers, up to 13 buffers deep for the FIFO write gate, whose registers
spread along the whole band, and used 908 buffers for 2,454 flops. The
mean of 3.37 ns at the slow corner carries about 0.17 ns of derate on each
side of a path beyond the common part.

Routing
-------

Global routing left no overflow, with 22.9% of the adjusted capacity used
(Metal3 41.3%, Metal5 24.6%, Metal2 27.8%). Its repair added 55 buffers, 34
hold buffers and 12 antenna diodes. The detailed router cleared its
violations in five passes, then three rounds of antenna repair each routed
again:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 4994.
   [INFO DRT-0199]   Number of violations = 420.
   [INFO DRT-0199]   Number of violations = 366.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 6 net violations.
   [INFO GRT-0015] Inserted 11 diodes.
   ...
   [INFO ANT-0002] Found 1 net violations.
   [INFO GRT-0015] Inserted 2 diodes.
   ...
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   router_violations 0
   antenna_violations 0
   check_power_grid VDD: connected
   check_power_grid VSS: connected
   macro_supply_shapes_without_via 0

Detailed routing took 21 minutes on four threads. ``make final`` then wrote
the final database, extracted it with the kit's OpenRCX rules (one typical
extraction read at both corners, as for the partition) and streamed the GDS.
The stream now takes each hardened block's abstract and the GDS of its own
final run, so the top's GDS holds the partition (cell ``edge_channel``,
723.36 um by 1,160.46 um) with its SRAMs.

Results
-------

The flow's constraints leave ``scan_en`` and ``scan_mode`` free, with 3.4 ns
of input delay from the tree's mean arrival at the function period, so that
shift paths get hold repair. Every setup miss in them starts at one of those
two ports (222 endpoints after the tree), and those paths exist in neither
sign-off mode. The function and shift figures below were timed with
``constraints/baobab_tg/func.sdc`` and ``shift.sdc`` on the same databases,
in a session of the flow's own set-up.

============================================= ========== ========== ========== ==========
Figure                                        Placement  Tree       Global     Final
                                                                    route      (extracted)
============================================= ========== ========== ========== ==========
setup WNS, slow, flow constraints (ns)        +0.255     -1.665     -1.914     -1.789
setup WNS, slow, function (ns)                +0.275     +0.190     +0.045     +0.559
setup WNS, slow, shift (ns)                   n/a        +3.087     +2.819     +2.972
hold WNS, fast, function and shift (ns)       -0.530     +0.045     +0.050     -0.044
hold endpoints missing, fast                  842        0          0          33
slew, capacitance, fanout violations          0, 0, 0    0, 0, 0    0, 0, 0    2, 0, 0
global routing overflow                       n/a        n/a        0          n/a
router and antenna violations                 n/a        n/a        n/a        0, 0
top cells                                     7,838      9,545      9,656      9,671
top cell area (um2)                           210,654    263,533    265,432    265,514
utilisation with blocks (over the core)       86.0%      87.2%      87.2%      87.2%
cells over the core outside the macros        n/a        n/a        n/a        31.7%
============================================= ========== ========== ========== ==========

The placement column has ideal clocks. The worst function path after
extraction is the SSC generator's add (``u_ssc.falling_reg`` to
``u_ssc.offset[10]_reg``, +0.559 ns). The worst hold path is
``u_vector_port.input_data[114]_reg`` to ``u_vector_port.skid_second[121]_reg``
(-0.044 ns). All 33 hold misses (0.376 ns in all) start at the vector
port's ``input_data`` registers and end in its skid buffer (21 at D, 11 at
SCD) or at one FIFO write-data register's SCD. They met hold at global
routing, with the flow's estimate. The two slew
misses are ``A_ADDR[3]`` and ``A_ADDR[0]`` of ``u_vector_fifo.u_sram0`` at
0.62 and 0.61 ns against the macro's 0.60 ns.

Clock figures after extraction, rising edge, midway between early and late:

============================== ==================== ====================
Figure                         Slow (ns)            Fast (ns)
============================== ==================== ====================
top registers on clk, min      3.289                1.436
top registers on clk, mean     3.432                1.535
top registers on clk, max      3.590                1.607
top registers on pclk, mean    0.813 (0.795-0.829)  0.363 (0.355-0.371)
u_channel0 clk pin             1.447                0.823
u_channel1 clk pin             1.515                0.766
u_channel2 clk pin             1.514                0.716
u_channel3 clk pin             1.361                0.709
partition mean insertion       1.804                0.908
partition registers vs top     -0.27 to -0.11       +0.08 to +0.20
SRAM A_CLK pins                0.70 to 1.52         0.39 to 0.87
============================== ==================== ====================

The spread of the top's registers on ``clk`` is 0.30 ns at the slow corner
and 0.17 ns at the fast corner. The partitions' registers stand 0.11 to
0.27 ns ahead of the top's mean at the slow corner and 0.08 to 0.20 ns
behind it at the fast corner, so hold into the partitions loses up to
0.20 ns and setup into them up to 0.27 ns. Neither shows among the worst
paths above.

Sign-off timing
---------------

``signoff run signoff/baobab_tg.toml --only timing --out build/baobab_tg/so_timing``
on the final database and GDS, with the partition's views as given (not
flat):

.. code-block:: text

   OPEN  electrical   16 of 19 items passed, 20 s
           fail slew/func/slow_1p08V_125C: 7 pins over; worst u_vector_fifo.u_sram0.u_macro/A_ADDR[3] 0.684 ns (at most 0.5952), ...
           fail port_buffers: 640 ports meet logic with no buffer or pad between: ch0_edge_drive[0], ...
   FAIL  slack        39 of 40 items passed, 20 s
           fail pending/*: nothing fails under the pending row baobab_tg:slack: remove the row
   PASS  constrained  19 of 19 items passed, 49 s
   PASS  exceptions   3 of 3 items passed, 49 s
   PASS  sdc          23 of 23 items passed, 50 s
   figures: period_ns=7.5 setup_slack_ns=0.61747 hold_slack_ns=0.012868 timed_endpoints=14705 ...

Slack, corners, parasitics and clocks fail only on their pending rows, which
describe a top without a final database. Sign-off's own figures:

=================================== ======== ======== ========
Figure                              Slow     Typical  Fast
=================================== ======== ======== ========
setup slack, function (ns)          +0.617   +2.028   +2.478
hold slack, function (ns)           +0.107   +0.088   +0.013
setup slack, shift (ns)             +2.809   +4.739   +5.804
hold slack, shift (ns)              +0.107   +0.088   +0.013
mean arrival at clk registers (ns)  3.502    2.209    1.507
=================================== ======== ======== ========

Clock skew reads 0.323 ns, port skew 0.155 ns and clock slew 90 ps. The
33 hold misses of the flow's typical extraction pass with the minimum RC
of sign-off. Two items stay open. Seven FIFO macro pins (``A_ADDR`` of
``u_sram0`` the worst, 0.684 ns) break the macro's slew limit at the slow
corner, and the 640 ``ch*_edge_*`` ports have no buffer between the
partition's output and the port. The floorplan keeps those nets untouched
because no rows lie under the partitions, so the port buffers need rows in
the 10 um strip below them or a change to that rule.

.. image:: top_route.png
   :width: 80%

The picture was drawn from ``build/baobab_tg/6_final.odb`` in the OpenROAD
GUI with the supply nets, TopMetal1, TopMetal2 and the fill hidden. The
partitions show as their abstracts.

What failed or was not checked
------------------------------

* The 640 edge ports have no port buffer, which sign-off's electrical
  group fails. FIFO macro address pins break the macro's slew limit
  (2 pins in the flow, 7 in sign-off, worst 0.684 ns against 0.595 ns).
  The flow has no repair after routing, and the flow's typical extraction
  reads 33 hold misses of up to 44 ps that sign-off does not.
* The routed database was made with ``flow/global_route.tcl`` as it stood
  before Metal2 kept half of its capacity (0.65 held back, not 0.5). The
  top had no overflow at 0.65, and the run was not repeated. ``make final``
  was run with ``-o flow/global_route.tcl`` so that it did not route again.
* The shared setup repair takes out chained rebuffer cells with
  ``remove_buffers``. After global routing that command crashed the top's
  run (signal 11 in ``GlobalRouter::removeNet``) with the repair inside or
  outside an incremental route and after a full reroute alike. The repair
  now leaves the chains in place at that stage (40 cells at the top). The
  earlier stages of this run were built before that change, which touches
  only the global routing stage, so they were not rebuilt
  (``-o flow/common.tcl``).
* The tree is about 3.4 ns deep at the slow corner, with 908 tree buffers
  for 2,454 flops, because the builder gave each gated net its own tree
  across the band. A tree built with the gates placed near their registers
  or with fewer, wider gated nets would be shallower.
* Only sign-off's timing group was run on the top (no layout, DRC, LVS
  or IR), and no flat timing was run across the levels. Every slack here
  rests on the partition's Liberty model. The stricter antenna deck
  for block inputs was not run, and no antenna cells were put beside the
  partitions' inputs.
* The scan chains were not shifted in simulation.
* The first stream of the top read the partition's LEF by a relative path,
  which the reader takes from the DEF's folder. It created a dummy macro,
  wrote no GDS and still returned success, so the make rule passed. The
  paths are now absolute, and the stream was run again.
* Setup repair after the tree takes out its own chains of rebuffer cells in
  ``clock.tcl``. The shared ``repair_setup`` arrived while the top ran, and
  the tree file has not been moved to it.

Full sign-off
-------------

The whole sign-off then ran on this top (``signoff run
signoff/baobab_tg.toml``, about 13 minutes on six cores, the partition as a
black box by its views and its own report). Everything passes but the items
that stay open:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 40 s
   PASS  clocks       16 of 16 items passed, 104 s
   PASS  bench        11 of 11 items passed, 151 s
   PASS  ir           2 of 2 items passed, 230 s
   FAIL  drc          3 of 4 items passed, 732 s
           fail pending/*: nothing fails under the pending row baobab_tg:drc: remove the row
   OPEN  electrical   16 of 19 items passed, 40 s
   OPEN  levels       0 of 1 items passed, 0 s

The failures of crossings, equivalence, gate-level simulation, LVS and DRC
were only pending rows written before the run, under which nothing failed;
those rows are gone. One structure item, the inputs that the interface
ignores, is now listed with its reason. Electrical stays open (no port buffer
on the 640 edge outputs, seven FIFO address pins over the SRAM's slew limit),
and so does levels, because the partition's own run does not pass and its RTL
has changed since. The density rules were not checked.

Second routed top: the release build
------------------------------------

The second routed top was built with ``make views`` and ``make final
BLOCK=baobab_tg`` at commit 32b1b98 on the release build's partition (the
fourth routed partition, which passes its own sign-off), each view written
in a session of its own. Against the first routed top it has:

* four rows of cells in the strip under the partitions (the partitions 30 um
  above the south edge instead of 10 um), where each of the 640
  ``chN_edge_*`` outputs gets its port buffer;
* a diode beside each of the 576 partition inputs and beside each of the 664
  gates that a partition drives, put in before global routing, since the
  partition's abstract carries no antenna areas;
* the TopMetal1 straps in VDD/VSS pairs at 50.37 um, a divisor of the
  partition pitch, so that a pair stands in every channel. With the 2.4 um
  wider partition the even pattern left no strap in a channel, and the whole
  VSS grid over the partitions was apart from the band's;
* flow constraints that time the scan controls against each domain's own
  clock only (the copy launched by the other clock was the worst flow path,
  -1.61 ns after the tree);
* the ECO round on sign-off's extraction, as for the partition.

=============================== ========= ========== ========== =========
Stage (flow, slow corner)       WNS (ns)  Hold (ns)  Overflow   Cells
=============================== ========= ========== ========== =========
placement                       +0.088    -          -          8,451
clock tree                      -0.488    +0.048     -          -
global route                    -0.573    +0.049     0          -
detailed route                  -         -          0 DRC      -
ECO, before (extraction)        -0.651    -0.025     -          -
ECO, after                      -0.477    +0.049     -          -
final (flow extraction)         -0.546    -0.001     -          11,520
=============================== ========= ========== ========== =========

The flow's setup figures from the tree on are the scan controls into the
partitions' pins (``scan_en`` and ``scan_mode`` with 3.4 ns of input delay
after a 3.1 ns tree at the function period), which the flow constraints keep
so that shift paths get hold repair and which sign-off holds constant. The
mean insertion delay of the top's registers is 3.071 ns at the slow corner
and 1.349 ns at the fast one.

Global routing, with the diodes in:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal1           48103          7223           15.02%             0 /  0 /  0
   Metal2          108413         24484           22.58%             0 /  0 /  0
   Metal3          139269         55296           39.70%             0 /  0 /  0
   Metal4          186280         11872            6.37%             0 /  0 /  0
   Metal5          234445         58327           24.88%             0 /  0 /  0

.. image:: top_route2.png
   :width: 80%

``make utilisation BLOCK=baobab_tg`` on the release build's top:

.. code-block:: text

   utilisation: baobab_tg 6_final.odb, 11520 cells 273479 um2, 7 macros 3659377 um2, core 4475152 um2
   utilisation: cells and macros over the core 87.9%, cells over the core outside the macros 33.5%
   utilisation: pass channel u_channel0 to u_channel1 29.76 um (0 to 30)
   utilisation: FAIL u_channel0 FIRM at (18.72 30.00) to (744.48 1194.24), 30.00 um above the south edge (at most 10, one row)
   utilisation: FAIL (4 misses)

The channels meet the 30 um limit. The partitions stand 30 um above the
south edge, where the plan's floorplan and this check allow 10 um, because
four rows of port buffers stand under them. One row would hold a
partition's 160 buffers and 160 diodes in about 540 um of its 726 um width,
with the core margin cut to one row and no halo under the partitions, which
would keep the 10 um; that was not tried in this build, and the check fails
as a listed miss.

Sign-off of the second routed top
---------------------------------

``signoff run signoff/baobab_tg.toml --record`` on the second routed top,
after the partition's own run had passed, with the top's rows taken off the
pending list, passes every check that applies (14 minutes on this machine):

.. code-block:: text

   PASS  lock, design, size, placement, structure, grid, bench, antenna, crossings,
         parasitics, corners, electrical, slack, coverage, macros, equiv, clocks,
         constrained, exceptions, sdc, gatesim, rtl, mutants, power, ir, routing,
         lvs, drc, levels, goals
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_vector_rate=1 bench_word_rate=1 synth_cells=5723 die_area_um2=4.545e+06
            core_area_um2=4.4752e+06 cell_area_um2=2.7348e+05 wire_length_um=1.139e+06
            power_mw=200.75 period_ns=7.5 setup_slack_ns=0.51502 hold_slack_ns=0.056325
            timed_endpoints=14711 pin_rate_gbps=2.1333
   SIGNOFF PASS baobab_tg: 30 passed; not applicable: frozen, rebuilt, faults, record

Every edge output now has its port buffer, and the FIFO macros' address
pins meet the SRAM's slew limit, so electrical passes. Levels passes on the
partition's own passing run. The sign-off checks read the partitions through
their views; the project's flat timing across the levels fails on hold at
the fast corner (runs/flat_timing.rst), and the stricter antenna deck for
the partitions' edges was not run.
