Plan of baobab-tg
=================

baobab-tg is the pattern edge generator of a tester pin-electronics ASIC. It
takes 192-bit test vectors from the pattern memory controller, expands their
repeat counts and turns every word into timed edges for four pin channels.
Every 7.5 ns cycle of the word clock each channel sends its serializer one
word of 16 slots, which is 2.13 Gb/s per pin. The block is built in IHP
SG13G2 as a top level, ``baobab_tg``, that places one hardened channel
partition, ``edge_channel``, four times (``u_channel0`` to ``u_channel3``).

What is seen at the ports and registers, and the exact edge arithmetic, is in
the interface document. This plan covers how it is built.

Levels and sizes
----------------

========= ================ ====== =====================================
Level     Module           Copies SRAM macros
========= ================ ====== =====================================
top       ``baobab_tg``    1      three RM_IHPSG13_1P_256x64_c2_bm_bist
                                  (vector FIFO)
partition ``edge_channel`` 4      RM_IHPSG13_1P_256x64_c2_bm_bist
                                  (pre-compensation) and
                                  RM_IHPSG13_1P_256x32_c2_bm_bist
                                  (edge offset)
========= ================ ====== =====================================

``PHASE_WIDTH`` is the fraction width of the running phase, in units of one
slot. The statement of work allows 16 to 24 bits once trial synthesis gives
the area. The first synthesis (run record "First synthesis and the phase
width") gave 12,506, 12,595 and 12,773 cells at 16, 20 and 24 bits, because
the width only reaches the phase adds at P6 and the phase loop. It is set to
24, a step of 2^-24 slot or about 0.06 ppm of the slot period, the finest in
that range. The pin rate does not depend on it.

The statement of work estimates 17,000 instances for a partition and 12,000
for the top's own logic, 80,000 in all. The design holds every function that
the specification asks for, and no logic is added or left out to reach a
count, so the planned sizes are those of the design as built. The table gives
them for the final run of release 1.1 (run record "Release 1.1", commit
5da16b9). The synthesised cells come from each level's synthesis report, and
the final counts were read with OpenROAD from each level's ``6_final.odb``.

================================= ========= =============== =======
Figure                            Top's own Partition, each Total
================================= ========= =============== =======
Estimate in the statement of work 12,000    17,000          80,000
Synthesised cells                 5,723     12,876          57,227
Standard cells, final             10,822    17,791          81,986
Antenna diodes, final             1,251     163             1,903
Fill cells, final                 29,217    28,595          143,597
SRAM macros                       3         2               11
All instances, final              41,293    46,551          227,497
================================= ========= =============== =======

The total is the top's own count plus four partitions. The top's database
holds 41,297 instances, of which four are the partitions. Standard cells are
the cells of LEF class CORE, which are logic, flops, clock gates, tie cells
and every buffer. Fill cells (``sg13g2_fill_1`` to ``sg13g2_fill_8``, class
CORE SPACER) are left out of that count because they are physical only and
fill whatever row space the cells leave. Antenna diodes (``sg13g2_antennanp``,
class CORE ANTENNACELL) are counted apart because they have no logic function
and their number follows the routing. The kit has no tap cell and the flow
places no decap cells, so neither appears. The design therefore holds 81,986
placed standard cells and 11 SRAM macros against the estimate of 80,000, or
83,889 cells with the diodes. Release 1.0 held 81,726 and 83,325, before the
partition got a diode beside each table input. The first release build, made in steps, held
81,563 standard cells from a partition netlist of 12,999 cells, before
synthesis was made repeatable (run record "Synthesis repeatability").

Both levels synthesise to fewer cells than their estimates. The partition's
phase datapath is smaller than a general one. Its prefix sum is built from
the multiples 1, 3 and 4 of the one increment that every slot of a word
shares, not from a general prefix network, and only the phase adds at P6 and
the phase loop carry the full width. The top keeps
the vectors of its FIFO in the three SRAM macros, and its own logic is mostly
registers with little arithmetic between them. Of its 5,723 cells 2,454 are
flops, with 77% of its cell area. They are the vector port's input and skid
registers (3 x 177 data bits), the FIFO's SRAM write register and four-entry
prefetch buffer (5 x 177 bits), the four broadcast register sets (556 flops)
and the expander's word (160 bits). The arithmetic is a 16-bit repeat count,
the SSC generator's 16-bit offset and the FIFO's 9-bit pointers, and the APB
slave and register block hold 233 flops.

The final counts come close to the estimates because the flow adds tie cells,
port buffers, the clock tree, hold buffers and repair buffers after synthesis.
The table groups the final standard cells by the names that the tools give
the cells they add.

==================================================== ========= ===============
Final standard cells                                 Top's own Partition, each
==================================================== ========= ===============
from synthesis, without its two tie cells            5,721     12,997
tie cells, one for at most eight loads               275       398
port buffers                                         935       309
clock tree                                           996       550
hold buffers                                         754       511
other buffers of placement, repair and the ECO round 1,590     3,058
total                                                10,271    17,823
==================================================== ========= ===============

Clocks, resets and modes
------------------------

======== ======== ================ ========= ==========================================
Clock    Port     ``func``         ``shift`` Loads
======== ======== ================ ========= ==========================================
``clk``  ``clk``  7.5 ns (133 MHz) 40 ns     FIFO, expander, SSC generator, registers,
                                             all four partitions
``pclk`` ``pclk`` 20 ns (50 MHz)   40 ns     APB slave and its side of the handshake
======== ======== ================ ========= ==========================================

The two clocks are asynchronous. Every clock has 225 ps of setup and 50 ps of
hold uncertainty in both modes, and every path has 5% early and late derates
on cells and nets. Setup is closed at slow_1p08V_125C with maximum RC and hold
at every corner, including fast_1p32V_m40C with minimum RC.

In ``func`` both ``scan_en`` and ``scan_mode`` are 0. In ``shift`` both are 1
and both clocks run at 40 ns. Every flop is a scan flop. Chains never mix the
two clock domains, hold at most 1,000 flops and never end on a synchronizer's
first stage. A partition has four chains of its own.

Each domain's reset asserts asynchronously and is released by a two-flop
synchronizer in its own domain, bypassed while ``scan_mode`` is 1. A partition
receives the synchronized word reset and retimes it through two flops of its
own, with the same bypass. The registers that drive SRAM pins have no reset,
and every input of theirs changes only at a clock edge. Their logic reads the
reset through a sampling flop, and the registers it reads clear synchronously
or have no reset. The same holds one stage earlier for the registers whose
values a table write carries (TABLE_DATA_LO and TABLE_DATA_HI), which clear
through a sampling flop of their own. So a reset can't move an SRAM input
between clock edges or mix old and cleared inputs at one edge. For the same
reason the APB side reads its copy of the word reset only through a ``pclk``
flop. The word side's handshake registers clear asynchronously, but each of
them clears towards no access (the synchronized request to 0, the
acknowledge to 1), so a reset can cut an access short and never serves one.
The channels' run and busy registers clear asynchronously as well, so a reset
can let a table write that it cuts through to a channel that was running,
with its whole entry.

Clock gates are one wrapper around ``sg13g2_slgcp_1``, whose test enable is
``scan_en``. The partition gates its datapath while the channel is stopped and
empty, and its table-write staging registers between writes. The top gates
its register groups and the SSC generator.

Every crossing between ``clk`` and ``pclk`` goes through the APB handshake:
the request and acknowledge each pass a two-flop synchronizer, and the
address, data and direction are held stable in flops without reset while the
request is up. The interrupt and the APB side's copy of the word reset pass
two-flop synchronizers, and that copy is sampled once more before use.

Top pipeline
------------

===== ==================================================================
Stage Work
===== ==================================================================
T0    vector port registers (``vec_valid``, ``vec_data``); ``vec_ready`` is
      registered from the skid buffer's room
T1    two-entry skid buffer; FIFO write to the SRAMs, or bypass into the
      prefetch buffer; SRAM read data captured into the prefetch buffer
T2    repeat expander: the present vector and its remaining count, and the
      SSC offset that the word carries, taken with the same CTRL value
T3    broadcast registers: each channel's word, word valid, the SSC offset
      and the table-write bus, one set per channel, placed near its partition
===== ==================================================================

The partition's P0 is the cycle after T3, so a vector accepted at edge e in
bypass shows its first word's edges at edge e + 13.

The FIFO is three single-port 256x64 SRAMs, each holding one third of every
vector. One access a cycle moves 192 bits, while passing one vector a cycle
through the SRAMs would need a write and a read, 384 bits. So the FIFO has a
bypass: while the SRAMs are empty and no read is in flight, a vector goes
straight into the prefetch buffer. With a backlog, reads come first and a
vector is written only in a cycle without a read. When the last stored vector
has been read and its read is still in flight, the next vector waits one
cycle in the skid buffer instead of being written, provided the prefetch
buffer has room for it, and then bypasses. Holding it without that condition
would stop the FIFO from ever filling at R = 3. The
prefetch buffer holds four vectors, which covers that cycle and the read
latency, so the stream returns to one vector a cycle after every drain.

Partition pipeline
------------------

Every port is registered. The latency bound of 10 cycles counts from the input
registers (P0) to the output registers (P9).

===== ==========================================================================
Stage Work
===== ==========================================================================
P0    input registers: word, timing set, SSC offset, run control, table-write bus
P1    both tables read at the timing-set address; slot states, transitions and
      data-history classes formed from the formats and the kept state
P2    table data captured from the macro pins, with no logic in between
P3    each slot's shift chosen by its class and added to its deskew (own offset);
      the slot increment 2^F + s formed
P4    prefix sum of the increments: 1 x inc and 3 x inc formed
P5    prefix sum: k x inc for every slot, as 4 x one multiple plus another
P6    running phase and own offset added to every slot, in two parts split
      below the fine code; phase update P + 16 s, a one-cycle loop of F + 5
      bits
P7    positions decoded into crossbar selects
P8    16x16 crossbar with the overflow register for positions 16 to 31;
      collisions resolved
P9    transition, level, drive and fine delay formed; output registers
===== ==========================================================================

That is 9 cycles, with one in reserve. Every increment of a word is the same
(2^F + s), so the prefix sum of slots 0 to k-1 is k x inc, and the two stages
build it from the multiples 1, 3 and 4 of the increment instead of a general
prefix network. The result is the same number.

The SRAM read takes 5.2 ns at the slow corner, 5.5 ns with derates, which
leaves about 1.6 ns of the 7.5 ns period for the wire to the P2 registers and
any skew between macro and flop. P2 therefore takes the data straight from
the macro pins, and the P2 registers are placed along the pin edges.

The phase loop at P6 is the only feedback in the datapath. Its add is F + 5
bits wide and its operand 16 s is ready a stage earlier, so it fits one cycle.
The sixteen position sums at P6 are split below the fine code: only the slot
offset and the fine code (the top 12 bits) are used, so the low F - 7 bits are
summed apart for their carry of 0 to 2, while the high part is summed three
times, once with each carry, and the carry picks one. A single sum over all
F + 5 bits missed the period by about 1 ns on the first routed partition, and
adding the carry at P7 instead made the P7 collision logic the worst path.

A stop lets the pipeline drain. The datapath clock gate is enabled while the
channel runs or any stage, the overflow register or the output register holds
a word, so a stopped channel sends words without transitions and the next run
starts with its own first word.

Floorplan
---------

A partition is a rectangle of about 1.6:1, taller than wide, sized at RTL
freeze for 56% utilisation (standard cells and macros over the core), and
its outline stays fixed from then on, so that a change of cell count moves no
edge. The 256x64 table stands along the west edge rotated R90, so that its
pins face east, and the 256x32 table along the east edge rotated R270, its
pins facing west. Both are flush with the north edge. Input pins sit on the
north edge between the two strips, and the 160 ``edge_*`` pins on the south
edge in slot order, slot 0 at the west. P0 to P3 are placed in the north half
of the column between the strips, with the P2 registers along the pin edges,
the prefix sum in the south half of the column, and P6 to P9 below the
strips. The placer packs the logic at a target density of 0.85, not
spread evenly over the core: spread evenly, a slot's fine registers drifted
toward the edge pins and the P6 carry path crossed the partition twice.

The frozen outline comes from the netlist at RTL freeze, which the final run
of release 1.1 still synthesised (12,876 cells, run record "Release 1.1").
At that run's floorplan its cells and the tables (142,669 um2, run record
"First routed runs of edge_channel") filled 55.8% of the 822,954 um2 core
(the run's sign-off figures), about 459,000 um2 in all. At 56% that calls
for about 819,600 um2 of core. At 1.6:1 the width comes to 715.7 um, which
rounds up to the 0.48 um track pitch as 716.16 um (1,492 tracks). The height
of 1.6 times that width, 1,145.86 um, rounds up to the 3.78 um row as
1,149.12 um (304 rows, 1.605:1). Margins of ten tracks (4.80 um) at either
side and two rows (7.56 um) at the bottom and top make the die 725.76 um by
1,164.24 um, the 844,959 um2 of the release record. The block's setup file
states these figures and the floorplan takes them as given. It reports the
netlist's cell and macro area with the utilisation they give in the frozen
core, and stops with an error above 56% instead of growing the die. There is
little room above that, because release 1.1 went from 55.8% at the floorplan
to 63.4% after routing with no overflow, while the first routed runs ended
at 63.8% and 64.0% and overflowed in global routing. The floorplan and scan
target check holds the database's die and core to the frozen figures,
exactly in database units.

The top is 3,030 um by 1,500 um, fixed at RTL freeze like the partition. Its
core is the 6,292 sites by 392 rows that fit inside margins of ten tracks and
two rows. The floorplan stops with an error if the partition row is wider
than the core, or if the top's own cells would fill more than 56% of the band
between the partitions and the FIFO macros. The four partitions stand in a
row on the south edge, 30 um above it, with channels of at most 30 um
between them.
The strip under them holds four rows of cells, where each ``chN_edge_*``
output has its port buffer.
The three FIFO macros stand along the north edge in R0, pins facing south,
with two gaps between them that carry the ``vec_*`` pins. The top's logic
fills the band between the FIFO macros and the partitions, with the APB slave
and the register block at its west end, where the APB pins enter on the west
edge. ``clk`` enters on the north edge and ``pclk`` on the west edge. The
``chN_edge_*`` ports sit on the south edge under each partition's ``edge_*``
pins.

Signals use Metal1 to Metal5 at both levels. A partition's grid is Metal5 and
TopMetal1, with TopMetal1 as its supply pins, and its TopMetal1 straps reach
the tables' Metal4 supply pins through via stacks. The top's grid is
TopMetal1 and TopMetal2, joins the partitions from TopMetal2 and reaches the
FIFO macros through a local Metal5 grid. Static IR drop is shared as 1.5% for
a partition and 1.5% for the top.

Budgets between the levels
--------------------------

The partition's inputs come from the top's broadcast registers (T3), which
stand in the band above their partition, and its ``status_*`` outputs go to
registers in the same band. Both paths cross at most about 300 um of wire and
the partition's own side is a port register. We give each side of such a path
about half the period after the setup uncertainty:

================================ ========== ==========================================
Partition port                   Budget     Derivation
================================ ========== ==========================================
inputs (``word_*``, ``ssc_*``,   4.0 ns in  top clock-to-output 0.6 ns, 300 um of
``table_*``, ``ctrl_*``)                    buffered wire 0.4 ns, insertion difference
                                            up to 0.5 ns, margin 2.5 ns; the partition
                                            keeps 3.5 ns - 0.225 ns for pin to register
``status_*``                     4.0 ns out the top's side: wire 0.4 ns and its register
``edge_*``                       2.7 ns out the serializer's budget at sign-off; 2.9 ns
                                            in the partition's implementation
                                            constraints, since the top adds its port
                                            buffer (about 0.17 ns at the slow corner)
                                            and may clock a partition a few tens of ps
                                            after its own mean
================================ ========== ==========================================

Hold at the partition inputs is checked with a minimum delay of 0 ns. The
broadcast registers and the P0 registers do not sit on one tree, though. The
partitions hang on their own branch of the top's clock, which is balanced so
that the mean arrival at a partition's registers meets the mean of the top's
registers at the fast corner, where hold across the boundary binds. The two
trees scale differently between corners (the top's tree is deeper) and the
four branches differ in length. In the final run of release 1.1 the
partitions' registers are clocked from 0.124 ns before to 0.019 ns after the
top's at the slow corner, and from 0.038 ns before to 0.012 ns after at the
fast corner (the top's tree report at the clock-tree stage, ``u_channel2``
latest). A partition's view gives scalar arcs, so it leaves out the
5% derate on the partition's own tree and any slew at its clock pin. The
top's implementation constraints therefore ask hold repair for 0.15 ns beyond
the 50 ps uncertainty at every partition input and at the registers that
capture ``status_*``, and flat timing checks the result.

Power
-----

Release 1.1 takes 46.38 mW in a partition and 202.64 mW at the top on the
workload (typical corner, ``func``), of which 185.51 mW is the four
partitions and 17.14 mW the top's own cells and FIFO macros. Release 1.2
must take at least 15% less at both levels with the clock, the outline and
every other figure held. The sign-off goals are 39.5 mW and 172.0 mW, and we
hold ourselves to the stricter 15% figures, 39.42 mW and 172.24 mW. The
power by class is in the run record "Power". In short, a partition spends
12.6 mW in its clock tree, 17.7 mW in its 2,628 registers, 8.6 mW in logic
and 7.5 mW in its two tables, and the top's own 17.1 mW is 9.5 mW of clock
tree and 5.8 mW of registers. The tree builder built both trees of
``sg13g2_buf_16``, and only the flow's far-sink buffers and the top's
balance stages are smaller. A partition has 552 of them, 329 as leaves of up
to eight registers and the rest as trunk and delay buffers, each taking
about 15 uW of internal power. Since the top's figure holds four partitions, most of its
goal comes with the partition's: at 39.42 mW a partition leaves the top's own
cells 14.5 mW.

We judge each measure with the flow's power estimate (``make
power-estimate``) at the clock tree stage. It times the stage at the typical
corner with the placement's parasitics, takes the pin activity that sign-off
simulated on the workload for the last build (registers, ports and macro
pins keep their names), and gives each pin below a clock gate the gate's
output activity. On release 1.1's routed partition with sign-off's
extraction it read 45.81 mW against sign-off's 46.38 mW, and class by class
17.6 against 17.7 mW for registers, 12.7 against 12.65 mW for the clock,
8.2 against 8.6 mW for logic and 7.39 against 7.45 mW for the tables. On
the top it read 16.92 mW for the top's own cells against 17.14 mW. Both
totals are 1.2 to 1.3% low.

======================================= =============== ====================================
Measure                                 Saving, flow    Effect on the other figures
                                        estimate at the
                                        tree on release
                                        1.1's placement
======================================= =============== ====================================
Partition tree: ``sg13g2_buf_2``        7.8 mW          insertion delay from 1.65 ns to
leaves of at most eight registers,      (45.1 to        2.01 ns at the slow corner and from
``sg13g2_buf_4`` trunk with a repeater  37.3 mW)        0.73 ns to 0.85 ns at the fast one;
every 150 um, ``sg13g2_buf_8`` root,                    worst clock-pin slew 105 ps at
the flow's fanout splits at                             typical, where sign-off's limit of
``sg13g2_buf_4``                                        150 ps applies (about 160 ps at the
                                                        slow corner, inside the 1.0 ns
                                                        limit of the constraints); setup
                                                        +0.150 ns at slow and hold +0.047 ns
                                                        at fast after the tree's repair;
                                                        about 18,000 um2 less cell area;
                                                        scan unchanged; the views'
                                                        insertion delay and the clock-gate
                                                        advance (1.5 ns to 1.65 ns) move
                                                        with it
Top tree: ``sg13g2_buf_4`` leaves,      4.8 mW          mean register arrival 3.14 ns at
``sg13g2_buf_4`` and ``sg13g2_buf_8``   (17.0 to        slow and 1.34 ns at fast against
trunk with a repeater every 150 um,     12.2 mW)        2.97 ns and 1.31 ns; 1,121 hold
``sg13g2_buf_8`` root and branches to                   buffers against 625; setup -0.102 ns
the partitions and SRAMs, balance                       before routing against -0.058 ns;
delays at ``sg13g2_buf_4``                              partition offsets within 0.03 ns at
                                                        the fast corner
======================================= =============== ====================================

At both levels a register more than 150 um from its leaf buffer gets an
``sg13g2_buf_8`` of its own below that leaf, as in release 1.1. In the first
final run of release 1.2 that buffer was fed from the leaf's input instead,
and ``status_busy_reg``, which the placer puts 1,040 um south of its pin and
far from every other register of the ungated ``clk`` tree, was clocked
0.666 ns after the mean at the slow corner against sign-off's port skew limit
of 0.5 ns. Below the leaf as an ``sg13g2_buf_8`` it came within 0.345 ns in a
development run.

The top takes one size more than the partition. The tree builder clusters
only the top's ungated registers, so the last buffers of each gated net
drive their registers directly across the band. With the partition's sizes
the gated branches drifted apart until hold repair ran out of buffers
(RSZ-0060) at 663 and 769 endpoints. Together the two measures bring a
partition to about 38.6 mW and the top to about 166.7 mW by the estimate,
17% and 18% under release 1.1. Routing adds wire to the leaf nets, which the
estimate at the tree does not see, and the margin to 39.42 mW is kept for
it.

The partitions' insertion delay grows by more at the slow corner than at the
fast one (a ratio of about 3, against 2.35 for the top's ``sg13g2_buf_4``
balance chain). The top balances at the fast corner, where hold across the
boundary binds, so at the slow corner a partition can be clocked up to half
a balance stage (about 0.06 ns) after the top's mean. That comes out of the
0.2 ns that the partition keeps in hand at its ``edge_*`` pins beyond the
2.7 ns budget, next to the top's port buffer (about 0.17 ns). The final run's
balance report and flat timing of the ``chN_edge_*`` paths show whether it
holds.

Measures considered and not taken:

* Clock gating of registers that hold their value. In the workload the
  partition's datapath clock runs 80% of the time, and its data registers
  toggle about 0.36 times a cycle. The registers that hold are the 25 start
  offset registers (0.007 toggles a cycle, 0.1 mW in all), less than a gate
  and its enable logic would cost back. The top's broadcast, expander,
  prefetch, skid and register-block flops already sit under 20 gates.
* Placement and hold repair buffers. The partition's 2,015 ``sg13g2_buf_1``
  from placement repair take 2.3 mW, but nearly all of it is the switching of
  the loads they drive, which stays without them. Their own internal power is
  0.4 mW, and the hold buffers take under 0.1 mW.
* The table SRAMs' enables. A table is enabled only for a valid word's read
  or an accepted write (duty 0.75 in the workload, against 0.72 for valid
  words). Skipping a read whose timing set repeats the last one would need
  repeats, and the workload draws every word's timing set uniformly from 0
  to 255, so one read in 256 repeats.
* A shallower partition tree for the top's sake. Each extra nanosecond of
  partition insertion is matched by the top with one chain of delay cells at
  the root of its register tree, which costs far less than larger buffers
  across the partition's 329 leaves.

Hazards
-------

* The prefix sum and crossbar carry 16 slots of phase down the column between
  the two strips at 56% utilisation.
* The north band of the top carries the 192-bit FIFO path and the four channel
  broadcasts.
* The rotated tables' Metal2 pins are 0.26 um squares as close as 0.51 um, and
  the macro's Metal3 obstruction covers the pin strip, so each pin is reached
  by a short wrong-way Metal2 stub. Pin access and the grid's via stacks are
  tried on the partition's own floorplan before the top's outline is fixed. If
  they fail, the partition becomes 1,162 um by 726 um with the 256x64 table in
  R0 along its north edge and the 256x32 table mirrored below it, so that both
  pin rows face one channel, and the top grows to about 4,780 um by 1,065 um.
* The partitions' clock insertion delay must be balanced against the top's
  broadcast registers, or hold fails at the fast corner.
