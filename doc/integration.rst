Integration of baobab-tg
========================

baobab-tg is the pattern edge generator of a tester pin-electronics ASIC. It
reaches the chip as one hard block, ``baobab_tg``, 3,030 um by 1,500 um in
IHP SG13G2. The block takes 192-bit test vectors from the pattern memory
controller on its north edge and APB accesses on its west edge. Every 7.5 ns
cycle of ``clk`` it sends each of four serializers one edge word of 160 bits
on its south edge, where the serializers abut it. Inside stand four copies
of the hardened channel partition ``edge_channel`` (``u_channel0`` to
``u_channel3``, west to east) and the three SRAMs of the vector FIFO, so the
block holds 11 SRAM macros in all. It has one supply pair, ``VDD`` and
``VSS``.

Unless a table names another run, the figures here come from the final run
of release 1.1, commit 5da16b9. That run built both levels with one ``make
signoff`` from a clean clone of the commit and then ran sign-off and the
project's own checks over them. The run record Release 1.1 gives its steps
and results. Synthesis is repeatable (run record Synthesis repeatability),
and this run synthesised the partition to the same netlist of 12,876 cells
and the top to the same netlist of 5,723 cells as the runs of that record,
so a rebuild of the commit starts from the same netlists.

Ports
-----

The interface specification, section Top ports, defines what each port
carries. The table below adds what the chip needs for timing. A budget is the
maximum delay outside the block in nanoseconds, and the minimum is 0 ns on
all of them. The outside driver of an input is the cell that the constraints
assume (``set_driving_cell``), and all outputs are timed into 10 fF
(``set_load``). The last column gives the cell inside the block that meets
the port in the final run.

.. list-table::
   :header-rows: 1
   :widths: 26 6 10 10 12 14 22

   * - Port
     - Dir
     - Width
     - Clock
     - Budget (ns)
     - Outside driver or load
     - Cell at the port
   * - ``clk``
     - in
     - 1
     -
     - period 7.5
     - ``sg13g2_buf_8``
     - two ``sg13g2_buf_16`` branch roots and one ``sg13g2_buf_4`` delay
       stage
   * - ``rst_n``
     - in
     - 1
     - none
     - 7.5 to the first flops
     - ``sg13g2_buf_2``
     - ``sg13g2_buf_8``
   * - ``pclk``
     - in
     - 1
     -
     - period 20.0
     - ``sg13g2_buf_8``
     - two ``sg13g2_buf_16``
   * - ``presetn``
     - in
     - 1
     - none
     - 7.5 to the first flops
     - ``sg13g2_buf_2``
     - ``sg13g2_buf_1``
   * - ``vec_valid``, ``vec_data``
     - in
     - 1, 192
     - ``clk``
     - 3.4
     - ``sg13g2_buf_4``
     - ``sg13g2_buf_1``. Bits 191 to 177 are reserved and reach no cell.
   * - ``vec_ready``
     - out
     - 1
     - ``clk``
     - 3.4
     - 10 fF
     - ``sg13g2_buf_1``
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``,
       ``apb_pwdata``
     - in
     - 1, 1, 1, 12, 32
     - ``pclk``
     - 10.0
     - ``sg13g2_buf_2``
     - ``sg13g2_buf_1``. Bits 1 and 0 of ``apb_paddr`` reach no cell.
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``, ``apb_irq``
     - out
     - 32, 1, 1, 1
     - ``pclk``
     - 10.0
     - 10 fF
     - ``sg13g2_buf_1``
   * - ``chN_edge_transition``, ``chN_edge_level``, ``chN_edge_drive``,
       ``chN_edge_fine_delay`` (N = 0 to 3)
     - out
     - 16, 16, 16, 112
     - ``clk``
     - 2.7
     - 10 fF
     - ``sg13g2_buf_1`` port buffer in the rows under partition N
   * - ``scan_en``, ``scan_mode``
     - in
     - 1 each
     - both
     - constant in each mode
     - ``sg13g2_buf_2``
     - ``sg13g2_buf_16`` (``scan_en`` also an ``sg13g2_buf_4``)
   * - ``scan_in``
     - in
     - 20
     - see Scan test
     - 3.4 in function, 10.0 in shift
     - ``sg13g2_buf_2``
     - ``sg13g2_buf_1`` to ``sg13g2_buf_8``
   * - ``scan_out``
     - out
     - 20
     - see Scan test
     - 3.4 in function, 10.0 in shift
     - 10 fF
     - ``sg13g2_buf_1``

A budget counts from the mean arrival of its clock at the block's
registers, not from the clock pin, and so does the minimum of 0 ns. That
arrival lies 3.14 ns behind the ``clk`` pin at the slow corner in the final
run (see Clocks).
The registers of the chip that exchange data with the block must therefore
be balanced against this mean arrival. A weaker driver on an input or more
than 10 fF on an output is outside what was timed.

The reset pins have no clock. Each is timed from the pin to its first flops
with a fixed bound of 7.5 ns that leaves out clock latency, and with no hold
check. Sign-off of the final run passes all port budgets at all three
corners in both modes, with a buffer at each port.

Clocks
------

The chip drives both clocks from its sources. ``clk`` and ``pclk`` are
asynchronous to each other. Each crossing between them inside the block
goes through the APB handshake or a two-flop synchronizer, so the chip needs
no phase relation between them. Both clocks are timed with 225 ps of setup
and 50 ps of hold uncertainty, and all paths with 5% early and late derates.

The last three columns give sign-off's mean arrival at the block's
registers on that clock in the final runs of releases 1.4 and 1.5, whose
builds are the same.

========== ========================= ======== ======= ====== ======= ======
Clock      Entry                     Function Shift   Slow   Typical Fast
                                     (ns)     (ns)    (ns)   (ns)    (ns)
========== ========================= ======== ======= ====== ======= ======
``clk``    north edge, x = 1,915.68  7.5      40.0    3.068  1.898   1.262
           um (133 MHz)
``pclk``   west edge, y = 1,202.04   20.0     40.0    0.792  0.497   0.336
           um (50 MHz)
========== ========================= ======== ======= ====== ======= ======

``clk`` enters at the west end of the east gap between the FIFO macros. From
its pin it drives the register tree behind a chain of balancing buffers, a
repeater branch to each partition's clock pin, and a branch that clocks the
FIFO SRAMs ahead of the registers. The SRAMs are clocked early because their
hold times reach 1.05 ns at the slow corner. The registers at the ports lie
within 0.171 ns of the mean on ``clk`` and within 0.136 ns on ``pclk`` at
the slow corner (sign-off's clocks check, final run). Delay stages in the
top's tree balance the partitions' registers against the same mean at the
fast corner, where hold across the boundary binds. The plan, section Budgets
between the levels, gives the offset at the other corners.

Clock insertion by release
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each release moves the arrivals that the chip balances against. The table
gives the partition's mean insertion behind its ``clk`` pin as its timing
views state it, the top's mean ``clk`` arrival at its registers and the port
skew (the latest or earliest port register against that mean, at the slow
corner), from sign-off of each run. Release 1.2's first final run (commit
799fd3a) failed sign-off on the partition's port skew, and its figures are
kept for the trace below. Release 1.0's views were not recorded, so its
partition column comes from a rebuild of its commit on this machine, which
reproduced its top figures to the picosecond.

================================== ====================== ====================== ====================== ====================== ====================== ======================
Figure (ns)                        Release 1.0            Release 1.1            Release 1.2,           Release 1.2            Release 1.3            Releases 1.4, 1.5
                                   (3a1cfc5)              (5da16b9)              first run (799fd3a)    (ec56ceb)              (1679a85)              (5580d8c, 2f18c25)
================================== ====================== ====================== ====================== ====================== ====================== ======================
Partition views, slow / typ / fast 1.613 / 1.050 / 0.735  1.670 / 1.090 / 0.763  2.058 / 1.273 / 0.833  2.008 / 1.243 / 0.813  1.967 / 1.219 / 0.801  2.022 / 1.253 / 0.821
Partition port skew, slow          not recorded           0.292                  0.666                  0.345                  0.094                  0.154
Top ``clk``, slow / typ / fast     2.820 / 1.793 / 1.230  3.139 / 1.990 / 1.365  3.038 / 1.876 / 1.244  2.950 / 1.827 / 1.213  2.993 / 1.850 / 1.228  3.068 / 1.898 / 1.262
Top ``pclk``, slow / typ / fast    0.851 / 0.544 / 0.375  0.939 / 0.602 / 0.416  0.812 / 0.509 / 0.343  0.809 / 0.508 / 0.343  0.825 / 0.518 / 0.350  0.792 / 0.497 / 0.336
Top port skew ``clk``, slow        0.132                  0.171                  0.244                  0.182                  0.140                  0.223
================================== ====================== ====================== ====================== ====================== ====================== ======================

Release 1.2 builds both trees of smaller buffers for power (plan, section
Power). The partition's tree is about 0.34 ns deeper at the slow corner than
in release 1.1. The top's own tree came out 0.19 ns earlier on ``clk`` and
0.13 ns on ``pclk``, and the top balances the partitions' registers to its
own mean with delay stages at their clock pins, so the chip sees the
earlier top figures. The balance is set at the fast corner, where the
partitions' registers sit within 0.018 ns of the top's mean, and at the
slow corner they come 0.087 to 0.129 ns after it (``4_cts_balance.txt`` of
the top in the final run).

The move between releases 1.0 and 1.1 was traced with that rebuild. With
the same tools, release 1.0's commit gave 2.820, 1.793 and 1.230 ns on
``clk`` and 0.851, 0.544 and 0.375 ns on ``pclk`` again, so the tools did
not cause it. The only input of the top that changed in release 1.1 was the
partition's views, whose insertion grew by 0.057 ns at the slow corner after
the tables' diodes changed the partition's routing. From that input on, the
top's timing-driven placement differs (its placed database is no longer the
same), and its register tree came out deeper. ``pclk``, which has no path to
the partitions and no balance stages, moved by the same proportion. In
release 1.1 thirteen of the fifteen balance stages padded the partitions'
pins, so the top's mean followed its own tree and not the partitions'. The
chip therefore balances against the top's own tree, whose depth varies by a
few tenths of a nanosecond with placement between releases.

Resets
------

Each domain has an active-low reset that asserts asynchronously and is
released through a two-flop synchronizer clocked in that domain. The chip
may therefore release ``rst_n`` and ``presetn`` at any time relative to the
clocks, and in either order. Neither needs the other, and each may be
asserted alone in mid-traffic. A reset is released only by edges of its
clock, so the clock must run for the block to leave reset.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Reset
     - Released at
     - Effect while it is asserted alone
   * - ``rst_n``, top logic
     - the second ``clk`` edge after the pin rises
     - The registers, the FIFO (level 0), the expander and the SSC generator
       are cleared. ``vec_ready`` is 0. The SRAM contents are kept.
   * - ``rst_n``, in each partition
     - the fourth ``clk`` edge, after two more retiming flops in the
       partition
     - The channel state is cleared and its outputs carry no transition,
       with drive off. Words at the two retiming edges are ignored.
   * - ``rst_n``, the APB side's copy
     - the third ``pclk`` edge after the pin rises
     - APB accesses end with PSLVERR after one wait state, have no effect
       and read 0.
   * - ``presetn``
     - the second ``pclk`` edge after the pin rises
     - Only the APB slave is reset. ``apb_pready``, ``apb_pslverr`` and
       ``apb_irq`` are 0. The word domain runs on and keeps its registers.

The interface specification, section Resets, gives the outcome of each
access that meets a reset. The table contents are undefined after power-up
and must be written over APB before a channel runs. A word reset keeps
them.

While ``scan_mode`` is 1, the synchronizers above are bypassed, the
partitions' retiming flops included. ``rst_n`` and ``presetn`` then reach
every flop of their domains directly, and the tester must hold both high
while it shifts.

Outline and pins
----------------

The die is 3,030.00 um by 1,500.00 um, delivered in R0, with its north edge
toward the pattern memory controller and its south edge toward the
serializers. The core runs from (4.80, 7.56) um to (3,024.96, 1,489.32) um.
Pins sit at the die edge. On the north and south edges they are 0.30 um by
1.00 um on Metal4, and on the west and east edges 1.00 um by 0.30 um on
Metal3.

===== ===================================================== ====== ==============================
Edge  Ports                                                 Layer  Extent (um)
===== ===================================================== ====== ==============================
north ``vec_data`` bits 0 to 95                             Metal4 x = 798.72 to 1,113.12
north ``clk``, ``rst_n``, ``scan_en``, ``scan_mode``,       Metal4 x = 1,915.68 to 2,231.52
      ``vec_valid``, ``vec_ready``, ``vec_data`` bits 96
      to 191
west  ``pclk``, ``presetn`` and the ``apb_*`` ports         Metal3 y = 1,202.04 to 1,362.90
east  ``scan_in``, ``scan_out``                             Metal3 y = 1,203.72 to 1,360.80
south the 640 ``chN_edge_*`` outputs                        Metal4 x = 27.84 to 3,001.92
===== ===================================================== ====== ==============================

Within each bus the pins follow bit order, bit 0 at the west end on the
north and south edges and at the south end on the west and east edges. On
the north edge ``vec_data`` bits 0 to 95 fill the west gap between the FIFO
macros. The east gap holds, from the west, ``clk``, ``rst_n``, ``scan_en``,
``scan_mode``, ``vec_valid``, ``vec_ready`` and bits 96 to 191. The west
edge holds, from the south, ``pclk``, ``presetn``, ``apb_psel``,
``apb_penable``, ``apb_pwrite``, ``apb_paddr``, ``apb_pwdata``,
``apb_prdata``, ``apb_pready``, ``apb_pslverr`` and ``apb_irq``. On the east
edge the 20 ``scan_in`` pins lie below the 20 ``scan_out`` pins. Pins have
been placed in this order since commit 4853918. Before it the bits of a bus
were not in order, so a LEF abstract of an older build does not match. The
chip takes each pin position from the LEF abstract. The edge outputs are in
slot order (see Serializers).

The large objects inside the block stand as follows.

=========================== ============================================ ===========
Instance                    Lower left to upper right (um)               Orientation
=========================== ============================================ ===========
``u_channel0``              (18.72, 30.00) to (744.48, 1,194.24)         R0
``u_channel1``              (774.24, 30.00) to (1,500.00, 1,194.24)      R0
``u_channel2``              (1,529.76, 30.00) to (2,255.52, 1,194.24)    R0
``u_channel3``              (2,285.28, 30.00) to (3,011.04, 1,194.24)    R0
``u_vector_fifo.u_sram0``   (4.80, 1,370.46) to (789.28, 1,489.24)       R0
``u_vector_fifo.u_sram1``   (1,122.24, 1,370.46) to (1,906.72, 1,489.24) R0
``u_vector_fifo.u_sram2``   (2,240.16, 1,370.46) to (3,024.64, 1,489.24) R0
=========================== ============================================ ===========

The block sets no keep-out outside its die. Inside, each partition and FIFO
macro has a 6 um halo without rows, and the 29.76 um channels between the
partitions and the strips beside the row carry no cells. Each SRAM has a
0.3 um strip of Metal1 keep-out along each side, because the macros' edge
metal needs more space than their LEF states (kit rule M1.e). Four rows
between the south core edge and the partitions hold the port buffers and
antenna diodes of the edge outputs.

Signals use Metal1 to Metal5. The grid covers the core on TopMetal1 and
TopMetal2, so no layer is free over the block, and chip signals must be
routed around it. Inside the block, a partition's abstract obstructs Metal1
to TopMetal1 over its whole area and leaves only TopMetal2, which the top's
grid uses.

Serializers
-----------

The serializer of channel N abuts the south edge under ``u_channelN``. Its
160 pins leave the block straight under the partition's ``edge_*`` pins,
in slot order from the west, slot 0 first. Each slot k takes ten pins,
west to east, in this order: ``chN_edge_transition[k]``,
``chN_edge_level[k]``, ``chN_edge_drive[k]``, then ``chN_edge_fine_delay``
bits 7k to 7k+6. The pitch is 4.32 um or 4.80 um on the 0.48 um track grid.

======= ============== ===================== ============= ==============
Channel Partition      Pins, west to east    Slot 0 from   Slot 15 from
                       (um)                  x (um)        x (um)
======= ============== ===================== ============= ==============
0       ``u_channel0`` 27.84 to 735.36       27.84         695.04
1       ``u_channel1`` 783.36 to 1,490.88    783.36        1,450.56
2       ``u_channel2`` 1,538.88 to 2,246.40  1,538.88      2,206.08
3       ``u_channel3`` 2,294.40 to 3,001.92  2,294.40      2,961.60
======= ============== ===================== ============= ==============

Each edge output starts at the partition's output register (stage P9) and
its port buffer inside the partition. It then crosses the 30 um strip to an
``sg13g2_buf_1`` port buffer of the top with an antenna diode beside it. The
outputs are timed for 2.7 ns outside into 10 fF, so the serializer's input
pin and the abutting wire must stay within that load. The partition's
implementation holds its ``edge_*`` outputs to 2.9 ns outside, so that the
top's port buffer fits within the block's 2.7 ns (plan, section Budgets
between the levels). Sign-off holds the partition to 2.7 ns.

Power
-----

The block has two supply pins, ``VDD`` and ``VSS``, in one domain at 1.20 V
(1.08 V at the slow corner and 1.32 V at the fast one). The SRAMs' array
supply (``VDDARRAY!``) is joined to ``VDD`` inside, so there is no separate
array supply.

The pins are the top's TopMetal2 straps. They run east to west across the
core from x = 4.80 um to 3,024.96 um and are 6.0 um wide, one every 50.4 um
for each net. ``VSS`` has 30 straps from y = 20.16 um. ``VDD`` has 29 straps
from y = 45.36 um and a 2.0 um shape at y = 8.545 um. TopMetal2 is the top
layer of the kit and the block uses it in full, so the chip's grid must meet
these straps on TopMetal2 at the block's west and east edges. Sign-off fed
each net at all 30 of its shapes, so the measured drops below assume that the
chip reaches every strap.

========= ========== =========== ================ ================================
Level     Layer      Direction   Width, pitch     Role
========= ========== =========== ================ ================================
top       Metal1     east-west   0.44 um, 7.56 um cell rails
top       TopMetal1  north-south 4.0 um in pairs, a VDD and VSS pair centred in
                                 50.37 um         each channel between partitions
top       TopMetal2  east-west   6.0 um, 50.4 um  supply pins, where the chip joins
top       Metal5     east-west   2.0 um, 15.12 um local grid over the FIFO SRAMs'
                                                  Metal4 supply bars
partition Metal5     east-west   1.8 um, 75.6 um  mesh under TopMetal1
partition TopMetal1  north-south 4.0 um, 25.2 um  partition supply pins, met by
                                                  the top's TopMetal2 straps
========= ========== =========== ================ ================================

Each pitch above is that of one net.

The statement of work allows 3% static IR drop per rail, split as 1.5% for
a partition and 1.5% for the top, since the drops of the two levels add. The
measured drops come from sign-off's ir check of the final run. It is a
static analysis at the typical corner, with the power of the workload bench
and ideal supplies at the level's pins. The top counted each partition with
the power of the partition's sign-off run (46.4 mW).

========= ====== ======================= =======================
Level     Share  VDD drop                VSS drop
========= ====== ======================= =======================
partition 1.5%   0.031% (0.38 mV)        0.026% (0.31 mV)
top       1.5%   0.059% (0.70 mV)        0.103% (1.23 mV)
sum       3.0%   0.090% (1.08 mV)        0.128% (1.54 mV)
========= ====== ======================= =======================

The top's worst points on both nets lie just inside the ``clk`` entry on the
north edge, at buffers of the balancing chain behind the pin, the ``VDD``
point at (1,938.70, 1,486.03) um and the ``VSS`` point at (1,918.80,
1,488.93) um. In the rows of port buffers under the partitions the worst
drop is 0.040 mV on ``VDD`` and 0.036 mV on ``VSS`` (the port-buffer strip
check of the final run, run record Release 1.1). The drop of the chip's grid
up to the TopMetal2 straps is not in these figures.

Scan test
---------

All 12,966 flops of the block are scan flops, in 20 chains.
``scan_in[c]`` feeds chain c and ``scan_out[c]`` leaves it. Chains 0 to 15
run inside the partitions, where chain 4n+c is chain c of partition n.
Chains 16 to 18 hold the top's flops on ``clk`` and chain 19 those on
``pclk``. No chain mixes the two clocks, and none ends on the first stage of
a synchronizer. The lengths come from the scan stitch's chain reports of the
final run. In that run ``make scan-shift`` shifted a pattern through all 20
chains of the top's final netlist, with the partition's final netlist in
each instance, and found these lengths at ``scan_out`` and no flop out of
place (run record Release 1.1).

===== ================================== ======== ====== ============================
Chain Ports                              Clock    Length Flops
===== ================================== ======== ====== ============================
0     ``scan_in[0]``, ``scan_out[0]``    ``clk``  656    ``u_channel0``, its chain 0
1     ``scan_in[1]``, ``scan_out[1]``    ``clk``  657    ``u_channel0``, its chain 1
2     ``scan_in[2]``, ``scan_out[2]``    ``clk``  656    ``u_channel0``, its chain 2
3     ``scan_in[3]``, ``scan_out[3]``    ``clk``  659    ``u_channel0``, its chain 3
4     ``scan_in[4]``, ``scan_out[4]``    ``clk``  656    ``u_channel1``, its chain 0
5     ``scan_in[5]``, ``scan_out[5]``    ``clk``  657    ``u_channel1``, its chain 1
6     ``scan_in[6]``, ``scan_out[6]``    ``clk``  656    ``u_channel1``, its chain 2
7     ``scan_in[7]``, ``scan_out[7]``    ``clk``  659    ``u_channel1``, its chain 3
8     ``scan_in[8]``, ``scan_out[8]``    ``clk``  656    ``u_channel2``, its chain 0
9     ``scan_in[9]``, ``scan_out[9]``    ``clk``  657    ``u_channel2``, its chain 1
10    ``scan_in[10]``, ``scan_out[10]``  ``clk``  656    ``u_channel2``, its chain 2
11    ``scan_in[11]``, ``scan_out[11]``  ``clk``  659    ``u_channel2``, its chain 3
12    ``scan_in[12]``, ``scan_out[12]``  ``clk``  656    ``u_channel3``, its chain 0
13    ``scan_in[13]``, ``scan_out[13]``  ``clk``  657    ``u_channel3``, its chain 1
14    ``scan_in[14]``, ``scan_out[14]``  ``clk``  656    ``u_channel3``, its chain 2
15    ``scan_in[15]``, ``scan_out[15]``  ``clk``  659    ``u_channel3``, its chain 3
16    ``scan_in[16]``, ``scan_out[16]``  ``clk``  790    top
17    ``scan_in[17]``, ``scan_out[17]``  ``clk``  790    top
18    ``scan_in[18]``, ``scan_out[18]``  ``clk``  788    top
19    ``scan_in[19]``, ``scan_out[19]``  ``pclk`` 86     top
===== ================================== ======== ====== ============================

In function both ``scan_en`` and ``scan_mode`` are held at 0. To shift, the
tester sets both to 1, holds ``rst_n`` and ``presetn`` high and runs both
clocks at 40 ns (25 MHz). ``scan_en`` selects the scan input of each flop
and is also the test enable of each clock gate (``sg13g2_slgcp_1``), so
the gated clocks run while shifting. ``scan_mode`` bypasses the reset
synchronizers (see Resets). Because no chain crosses between the clocks, the
two may shift at any phase to each other. The longest chains take 790 shift
cycles.

SRAM tie-offs
-------------

The 11 SRAMs sit behind two wrappers, one for the 256x64 macro and one for
the 256x32. Both tie the same pins, through ``sg13g2_tiehi`` and
``sg13g2_tielo`` cells that serve at most eight loads each. ``A_REN`` is not
tied. It is driven as the inverse of ``A_WEN``.

=============================================== ======== ==============================================
Pin                                             Tied to  Reason
=============================================== ======== ==============================================
``A_DLY``                                       1        the kit's data sheet recommends 1 for the
                                                         macro's internal timing
``A_BM``                                        all 1    every write writes the whole word
``A_BIST_EN``                                   0        the BIST port is not used
``A_BIST_CLK``                                  0
``A_BIST_MEN``, ``A_BIST_WEN``, ``A_BIST_REN``  0
``A_BIST_ADDR``, ``A_BIST_DIN``, ``A_BIST_BM``  all 0
=============================================== ======== ==============================================

With the BIST port tied off, the block gives the chip no direct test access
to its SRAMs, and the scan chains do not reach the arrays. The tables can be
written over APB but not read back, as the interface specification states in
section APB registers.

Hand-off views
--------------

``make handoff`` writes the views of each level into
``build/handoff/LEVEL/`` (``LEVEL`` is ``edge_channel`` or ``baobab_tg``),
with a manifest that lists its files.

=============== ==================================================================
View            Content
=============== ==================================================================
GDS             the final layout, with the kit's cell and SRAM layouts and, in
                the top, the partitions' layout
LEF             abstract with the outline, pins and obstructions
Liberty         slow, typical and fast, each written in a session with only that
                corner loaded, from the level's constraints with no driving cell
                on the clock port
Netlist         final gate-level Verilog
SPEF            one file for each RC corner that sign-off uses (maximum RC at
                slow, nominal at typical, minimum RC at fast)
SDC             the modes ``func`` and ``shift``
=============== ==================================================================

In the final run ``make handoff`` wrote these 11 files for each level from
commit 5da16b9. The top's LEF abstract places its 962 signal pins exactly
where the layout (``6_final.def``) has them, compared pin by pin. The
manifests mark the checkout as changed, because sign-off's record file
``runs/signoff.csv`` and the run's log had been written into it. Neither is
an input to the views.

Estimates and open items
------------------------

Both levels pass sign-off in the final run. Of the project's own checks,
RC correlation fails and the others pass. A failing check of the project's
own stands in the project's pending list with its figure. The points below
were estimated, were not checked, or still fail.

* RC correlation on the partition fails on its third attempt. Metal1 reads
  8.2% above extraction, where 5% is allowed, and 4 of the 211 endpoints
  compared differ by more than 225 ps, by up to 0.461 ns. Metal2 to Metal5
  lie within 1.8%. The layer RC was measured on the first release build's
  partition and was not measured again on this one (run record RC
  correlation on the routed partition). The check stands in the pending list.
  The figure concerns the flow's estimate before extraction. Sign-off times
  the extracted layout.
* Flat timing across the levels passes in both modes at the slow and fast
  corners, with +0.059 ns worst setup and +0.030 ns worst hold. It was not
  run at the typical corner. On the paths from the top's broadcast registers
  into the partitions, the partition's views read +0.192 ns of hold at the
  fast corner and flat timing +0.148 ns. The top's sign-off rests on the
  views, and the top's implementation asks 0.15 ns of hold margin at these
  pins to cover the difference.
* The partition's Liberty views give each input's setup and hold and the
  clock-tree paths as single scalar values, which do not follow input or
  clock slew, and each output as a table of load alone. Each top-level
  slack at a partition pin therefore rests on this model. A top-level view
  written the same way has the same limit.
* The kit's extraction rules are nominal only. Sign-off, flat timing and
  the hand-off SPEF take maximum and minimum RC as the nominal capacitance
  times 1.12 and 0.88, so the corner extractions are estimates.
* The kit has no SRAM Liberty at -40 C, so the fast corner takes the SRAMs'
  view at -55 C.
* Power (top 202.6 mW, partition 46.4 mW) and IR drop were computed at the
  typical corner only, with activity from a simulation without cell delays,
  which leaves out glitch power. The IR figures are static. No dynamic drop
  was analysed.
* Only the shift mode is timed for test. No capture mode (``scan_mode`` 1,
  ``scan_en`` 0) is constrained, and no test patterns were generated. The
  chains were proved by a shift simulation alone. Sign-off's equivalence
  check compares RTL and netlists with ``scan_en`` and ``scan_mode`` at 0
  only, and its crossing check does not search the shift mode.
* The four-state reset check runs on the two netlists only, since Icarus does
  not accept the RTL of the partition's P6 sums. It passes on both.
* The stricter antenna deck, in which only a diode on the net itself
  protects a gate, passes at both levels. It reports no gate over the kit's
  limit of 200, either in the partition or in the top. In the final run of
  release 1.0 (commit 3a1cfc5) it failed on two nets into the partition's
  256x64 table, whose gates inside the macro reached Metal4 ratios of 249.3
  and 243.6. The diodes beside the table inputs were the fix. The partition
  now places one beside each table input that a cell drives, before global
  routing (118 diodes, of 163 in its final layout). Sign-off's antenna check
  passes both levels as well. At the top it does not see the partitions'
  input gates, because the partition's LEF abstract gives no gate area, so
  the top has a diode at each partition input and beside each gate that a
  partition drives.
* Sign-off's DRC did not check metal density. DRC and LVS take the kit's
  SRAM macros as black boxes, and at the top also the partitions, which
  pass in their own run.

The README gives a short list in its section Known weaknesses.
