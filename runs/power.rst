Power
=====

In release 1.1 a partition takes 46.38 mW on the workload and the top
202.64 mW, of which 185.51 mW is the four partitions and 17.14 mW the top's
own cells and FIFO macros. This record breaks both figures down by class of
cell, so that the power measures of release 1.2 can be aimed and judged. It
reads only sign-off's per-instance power of the final run of release 1.1
(run record "Release 1.1", one ``make signoff`` from a clean clone of commit
5da16b9): typical corner (typ_1p20V_25C), ``func`` mode, the testbench's
sustained workload and sign-off's extraction. The tables were written by
``scripts/power_classes.tcl``.

How the classes are formed
--------------------------

The script reads a level's ``6_final.odb`` together with sign-off's
``power/instances.tsv``, ``report.json`` and ``activity/activity.tcl`` of
that level. It fails when the table holds an instance that the database
lacks or the other way round, when a cell differs between the two, when a
line or a report can't be read, when a pin has no activity, or when the
classes do not add up to sign-off's ``power_mw`` within 1 uW. At the top each
partition counts with the partition's own sign-off figure, as in sign-off's
total for the top.

* Clock tree. Every clock pin of a register, clock gate or macro is traced
  back through buffers, inverters and clock gates to a port. At both levels
  the trace finds exactly the cells whose output nets have the signal type
  CLOCK (563 and 1,358 with the gates). The database marks the cells that
  the tools added (source type TIMING). Of the tree builder's cells, a
  ``delaybuf_*`` is a delay buffer, a buffer that drives the clock pin of a
  register or macro is a leaf buffer, and the rest are other tree buffers.
  The flow's own clock cells are told apart by the names that the clock
  scripts give them (``clkfar_*``, ``clkfanout_*``, ``clk_*_root``,
  ``clk_*_repeater_*``, ``clock_delay_*``).
* Clock gates are the sequential cells on the trace, all ``sg13g2_slgcp_1``.
  Registers are the other sequential cells.
* A macro with a sign-off report of its own is a partition, any other an
  SRAM.
* Repair and hold buffers are the buffers outside the tree that the tools
  added, or that the ECO rounds added (``eco_*``), grouped by the prefix of
  their names.
* Every other cell (the synthesised gates and inverters, tie cells and
  antenna diodes) is traced forward through any cell to the inputs of
  registers, clock gates and macros, and to output ports. A register's unit
  is the first ``u_`` instance in its name, else the level's own module. A
  cell that reaches several units is split evenly between them. Output ports
  count to the level's own module, and partition inputs to "partitions".
* Fill cells carry no power and are counted apart.

The final run's ``build`` folder was kept as the run left it. From a folder
that holds it as ``build``:

.. code-block:: text

   POWER_DB=build/edge_channel/6_final.odb POWER_TABLE=build/signoff/edge_channel/power/instances.tsv \
     POWER_OUT=power/edge_channel openroad -exit -no_splash -threads 2 scripts/power_classes.tcl
   POWER_DB=build/baobab_tg/6_final.odb POWER_TABLE=build/signoff/baobab_tg/power/instances.tsv \
     POWER_OUT=power/baobab_tg openroad -exit -no_splash -threads 2 scripts/power_classes.tcl

   power_classes: edge_channel, 46551 instances in build/signoff/edge_channel/power/instances.tsv
   power_classes: clock tree: 563 cells traced from the clock ports, 563 cells drive nets of type CLOCK, 0 only by type, 0 only by tracing
   power_classes: classes add up to 46.3762 mW, sign-off's total is 46.3762 mW
   power_classes: PASS edge_channel, tables in power/edge_channel
   power_classes: baobab_tg, 41297 instances in build/signoff/baobab_tg/power/instances.tsv
   power_classes: clock tree: 1358 cells traced from the clock ports, 1358 cells drive nets of type CLOCK, 0 only by type, 0 only by tracing
   power_classes: classes add up to 202.6423 mW, sign-off's total is 202.6423 mW
   power_classes: PASS baobab_tg, tables in power/baobab_tg

Each session took about 5 s. The classes also agree with sign-off's own
groups: the tree and the gates with its clock group (12.654 against
12.655 mW in the partition, 9.553 mW at the top), the registers with its
sequential group, and repair, hold and logic with its combinational group
(8.572 mW in the partition, 1.642 against 1.643 mW at the top).

Partition
---------

=========================================== ====== ============= ============== ========== ======
Class                                       Cells  Internal (mW) Switching (mW) Total (mW) Share
=========================================== ====== ============= ============== ========== ======
Clock tree, all                             561    8.601         4.043          12.645     27.3%
Clock tree, leaf buffers                    361    5.381         1.923          7.304      15.7%
Clock tree, other tree buffers              155    2.438         1.963          4.402      9.5%
Clock tree, delay buffers                   36     0.695         0.145          0.840      1.8%
Clock tree, far-sink buffers (``clkfar_*``) 9      0.087         0.012          0.100      0.2%
Clock gates                                 2      0.006         0.003          0.009      0.0%
Registers, all                              2,628  15.932        1.763          17.696     38.2%
Registers, ``sg13g2_sdfrbpq_1``             2,530  15.509        1.620          17.131     36.9%
Registers, ``sg13g2_sdfrbpq_2``             98     0.422         0.143          0.565      1.2%
SRAMs                                       2      7.387         0.066          7.453      16.1%
Repair buffers, all                         3,447  0.672         2.888          3.561      7.7%
Repair buffers, ``place*``                  2,352  0.454         2.416          2.870      6.2%
Repair buffers, ``wire*``                   242    0.160         0.344          0.504      1.1%
Repair buffers, ``output*``                 166    0.031         0.062          0.092      0.2%
Repair buffers, ``input*``                  143    0.012         0.021          0.033      0.1%
Repair buffers, ``fanout*``                 485    0.005         0.027          0.032      0.1%
Repair buffers, ``load_slew*``              10     0.004         0.008          0.012      0.0%
Repair buffers, ``rebuffer*``               39     0.004         0.006          0.010      0.0%
Repair buffers, ``eco_load*``               9      0.004         0.003          0.007      0.0%
Repair buffers, ``eco_slew*``               1      0.000         0.000          0.000      0.0%
Hold buffers                                512    0.034         0.047          0.081      0.2%
Logic, all units                            10,804 2.817         2.111          4.930      10.6%
Fill cells                                  28,595 0.000         0.000          0.000      0.0%
Total                                       46,551 35.450        10.920         46.376     100.0%
=========================================== ====== ============= ============== ========== ======

Logic by unit, beside the unit's registers. The logic counts include 397 tie
cells and 163 antenna diodes, which draw no power.

=================== ========= ============== =========== ========== =========
Unit                Registers Registers (mW) Logic cells Logic (mW) Unit (mW)
=================== ========= ============== =========== ========== =========
``u_phase``         1,032     7.048          3,560       1.275      8.323
``u_crossbar``      628       4.320          4,915       2.153      6.473
``u_offset``        272       1.992          1,722       1.366      3.358
``edge_channel``    307       1.917          46          0.001      1.919
``u_output``        161       1.057          144         0.071      1.128
``u_tables``        171       1.007          258         0.012      1.019
``u_states``        55        0.343          144         0.048      0.391
``u_reset_sync``    2         0.012          0           0.000      0.012
``u_datapath_gate`` 0         0.000          14          0.003      0.003
=================== ========= ============== =========== ========== =========

The tree by the clock gate above each buffer, with the gate's enable duty
and its output transitions against its input clock's:

================================= ========= ======= ========== =========== =========
Part of the tree                  Registers Buffers Power (mW) Enable duty Clock out
================================= ========= ======= ========== =========== =========
``clk`` ungated                             82      2.034
below ``u_datapath_gate``         2,494     458     10.576     0.796       0.796
below ``u_tables.u_staging_gate`` 64        21      0.035      0.062       0.062
================================= ========= ======= ========== =========== =========

The buffers between ``clk`` and each kind of clock pin:

================= ===== ============ ============ ==================
Clock pins        Count Mean buffers Most buffers Mean delay buffers
================= ===== ============ ============ ==================
registers         2,628 11.1         16           0.4
clock gates       2     5.5          9            3.5
SRAMs (``A_CLK``) 2     16.0         16           14.0
================= ===== ============ ============ ==================

Top
---

================================================== ====== ============= ============== ========== ======
Class                                              Cells  Internal (mW) Switching (mW) Total (mW) Share
================================================== ====== ============= ============== ========== ======
Clock tree, all                                    1,338  6.402         3.097          9.501      4.7%
Clock tree, other tree buffers                     562    2.366         1.313          3.680      1.8%
Clock tree, leaf buffers                           431    2.053         0.995          3.049      1.5%
Clock tree, delay buffers                          56     1.035         0.297          1.331      0.7%
Clock tree, branch roots and repeaters (``clk_*``) 29     0.562         0.301          0.863      0.4%
Clock tree, far-sink buffers (``clkfar_*``)        245    0.311         0.044          0.355      0.2%
Clock tree, balance stages (``clock_delay_*``)     15     0.075         0.148          0.223      0.1%
Clock gates                                        20     0.047         0.005          0.052      0.0%
Registers, all                                     2,454  5.535         0.281          5.817      2.9%
Registers, ``sg13g2_sdfrbpq_1``                    2,343  5.365         0.240          5.607      2.8%
Registers, ``sg13g2_sdfrbpq_2``                    111    0.170         0.041          0.211      0.1%
Partitions                                         4      141.801       43.682         185.505    91.5%
SRAMs                                              3      0.124         0.000          0.125      0.1%
Repair buffers, all                                2,478  0.166         0.578          0.744      0.4%
Repair buffers, ``place*``                         988    0.055         0.433          0.487      0.2%
Repair buffers, ``output*``                        696    0.088         0.120          0.207      0.1%
Repair buffers, ``input*``                         240    0.020         0.019          0.039      0.0%
Repair buffers, ``wire*``                          64     0.003         0.007          0.010      0.0%
Repair buffers, ``rebuffer*``                      18     0.000         0.000          0.001      0.0%
Repair buffers, ``fanout*``                        457    0.000         0.000          0.000      0.0%
Repair buffers, ``load_slew*``                     2      0.000         0.000          0.000      0.0%
Repair buffers, ``eco_slew*``                      13     0.000         0.000          0.000      0.0%
Hold buffers                                       1,011  0.103         0.078          0.181      0.1%
Logic, all units                                   4,772  0.461         0.256          0.717      0.4%
Fill cells                                         29,217 0.000         0.000          0.000      0.0%
Total                                              41,297 154.639       47.977         202.642    100.0%
================================================== ====== ============= ============== ========== ======

Logic by unit, beside the unit's registers. The logic counts include 274 tie
cells and 1,251 antenna diodes. The diodes on the nets between the partitions
and the output ports count to ``baobab_tg``.

==================== ========= ============== =========== ========== =========
Unit                 Registers Registers (mW) Logic cells Logic (mW) Unit (mW)
==================== ========= ============== =========== ========== =========
``u_broadcast``      556       1.765          274         0.000      1.766
``u_vector_fifo``    931       1.521          2,283       0.241      1.762
``u_vector_port``    535       1.513          278         0.043      1.556
``u_expander``       176       0.685          432         0.389      1.074
``u_ssc``            17        0.103          302         0.036      0.139
``u_registers``      151       0.104          194         0.006      0.110
``u_apb``            82        0.105          54          0.002      0.108
``u_word_reset``     2         0.012          0           0.000      0.012
``u_apb_reset``      2         0.004          0           0.000      0.004
``u_word_reset_apb`` 2         0.004          0           0.000      0.004
``baobab_tg``        0         0.000          656         0.000      0.000
partitions           0         0.000          298         0.000      0.000
==================== ========= ============== =========== ========== =========

The tree by the clock gate above each buffer:

================================================= ========= ======= ========== =========== =========
Part of the tree                                  Registers Buffers Power (mW) Enable duty Clock out
================================================= ========= ======= ========== =========== =========
``clk`` ungated                                             231     6.358
``pclk`` ungated                                            22      0.205
below ``u_expander.u_word_gate``                  160       130     1.507      0.452       0.452
below ``u_ssc.u_gate``                            17        5       0.057      0.452       0.452
below ``u_vector_fifo.g_prefetch[0].u_gate``      177       124     0.334      0.111       0.111
below ``u_vector_fifo.g_prefetch[1].u_gate``      177       118     0.316      0.111       0.111
below ``u_vector_fifo.g_prefetch[2].u_gate``      177       129     0.344      0.111       0.111
below ``u_vector_fifo.g_prefetch[3].u_gate``      177       126     0.338      0.111       0.111
below ``u_vector_fifo.u_write_gate``              177       148     0.000      0.000       0.000
below ``u_vector_port.u_first_gate``              177       71      0.000      0.000       0.000
below ``u_vector_port.u_second_gate``             177       86      0.000      0.000       0.000
below ``g_broadcast[0].u_broadcast.u_entry_gate`` 73        19      0.002      0.003       0.003
below ``g_broadcast[1].u_broadcast.u_entry_gate`` 73        19      0.002      0.003       0.003
below ``g_broadcast[2].u_broadcast.u_entry_gate`` 73        19      0.002      0.003       0.003
below ``g_broadcast[3].u_broadcast.u_entry_gate`` 73        21      0.002      0.003       0.003
below ``u_registers.u_response_gate``             33        13      0.011      0.034       0.034
below ``u_registers.u_low_gate``                  32        15      0.005      0.013       0.013
below ``u_registers.u_high_gate``                 32        12      0.002      0.006       0.006
below ``u_registers.u_step_gate``                 16        5       0.000      0.000       0.000
below ``u_registers.u_limit_gate``                15        5       0.000      0.000       0.000
below ``u_registers.u_control_gate``              10        3       0.000      0.001       0.001
below ``u_apb.u_request_gate`` (``pclk``)         43        17      0.015      0.088       0.090
================================================= ========= ======= ========== =========== =========

The cells between the clock port and each kind of clock pin. The delay cells
are the tree builder's ``delaybuf_*`` and the flow's ``clock_delay_*``
stages.

====================== ===== ============ ============ ================
Clock pins             Count Mean buffers Most buffers Mean delay cells
====================== ===== ============ ============ ================
registers on ``clk``   2,368 20.8         25           8.1
clock gates on ``clk`` 19    14.1         20           10.1
partitions             4     8.2          9            3.2
SRAMs (``A_CLK``)      3     4.7          7            0.0
registers on ``pclk``  86    7.1          9            2.0
clock gate on ``pclk`` 1     2.0          2            0.0
====================== ===== ============ ============ ================

Where the power goes
--------------------

In a partition, registers and the clock tree take two thirds of the power
(17.70 and 12.65 mW). A register takes 6.7 uW on average, and 90% of that is
internal power (15.93 of 17.70 mW), which a register draws on every clock
edge whether its output changes or not. The datapath registers change their
output only 0.1 to 0.36 times a cycle (tables below). The datapath clock gate
feeds 2,494 of the 2,628 registers and is enabled for 79.6% of the workload,
so its gated clock runs at 0.796 of the free clock. Below it stand 458 of the
tree's 561 buffers with 10.58 mW. The two tables take 7.45 mW (4.89 mW the
256x64 and 2.56 mW the 256x32), the logic 4.93 mW (mostly ``u_crossbar``,
``u_offset`` and ``u_phase``), and the repair buffers 3.56 mW, most of it
switching power. Hold buffers take 0.08 mW.

The tree builder's cells are all ``sg13g2_buf_16``, 552 in the partition and
1,049 at the top, and so are the top's 29 branch roots and repeaters. The
flow's far-sink buffers are ``sg13g2_buf_8`` (9 in the partition, 245 at the
top) and the top's balance stages are ``sg13g2_buf_4`` (15). In the
partition 361 leaf buffers take 7.30 mW (20.2 uW each) and 155 other tree
buffers 4.40 mW (28.4 uW each). Of the leaves, 329 carry the tree builder's
``clkbuf_leaf_`` names. The 36 delay buffers (0.84 mW) hold back the
tables' clocks: both tables' clock pins sit behind 16 buffers, on average 14
of them delay buffers, where a register sits behind 11.1 buffers and 0.4
delay buffers. A tree-builder buffer in the partition draws 15.4 uW of
internal power on average, and the figure varies little between buffers on
one clock. The largest cells of the tree, from the script's table of the ten
largest cells in each class:

.. code-block:: text

   class            instance                    cell            subclass or unit                 internal_uw switching_uw total_uw
   clock tree       clkbuf_4_13__f_clk_regs     sg13g2_buf_16   tree builder, other tree buffers       20.83        54.71    75.55
   clock tree       clkbuf_1_1_0_clk            sg13g2_buf_16   tree builder, other tree buffers       19.96        25.94    45.90
   clock tree       clkbuf_6_8_0_datapath_clk   sg13g2_buf_16   tree builder, other tree buffers       15.99        24.01    40.01

The top's own 17.14 mW is mostly its clock: the tree and the gates take
9.55 mW, 55.7% of it, and the registers 5.82 mW. Its registers take 2.4 uW
each on average, because many of them stand behind gates that stay closed
for most or all of the workload (the FIFO's write register and the vector
port's skid buffer, 531 registers, never see a clock edge). The ungated part
of ``clk`` holds 231 buffers with 6.36 mW. A register of the top is 20.8
buffers from ``clk`` on average, 8.1 of them delay cells, against 8.2 to a
partition's clock pin and 11.1 more inside the partition. The top therefore
delays its own registers by about eight stages to meet the partitions'
insertion delay, and its 56 tree-builder delay buffers and 15 balance stages
take 1.55 mW. At the top, 431 leaf buffers take 3.05 mW and 562 other tree
buffers 3.68 mW. Only 70 of the leaves carry ``clkbuf_leaf_`` names, since
the tree builder clusters only the top's ungated registers and the last
trunk buffers of each gated net drive their registers directly (plan,
section "Power"). The FIFO's three SRAMs take 0.04 mW each, since the
workload never stores a vector.

The clock gates in place already cover most registers that hold their
value. Counted register by register, 44 registers of the partition
(0.19 mW) toggle less than 0.02 times a cycle, 9 of them (0.05 mW) on the
free clock. At the top 1,216 registers (1.41 mW) do, 154 of them (0.83 mW) on
the free clock.

Register groups
---------------

Registers are grouped by RTL name with bit and generate indices removed.
"Q per cycle" is the mean number of output toggles in a cycle of the
register's clock (a clock makes two transitions a cycle). "Clock pin" is the
mean activity at the clock pin against the free clock's.

The partition's ten largest groups, all on ``clk``:

================================ ===== =========== ========= ==========
Group                            Count Q per cycle Clock pin Power (mW)
================================ ===== =========== ========= ==========
``u_offset.own_reg``             272   0.3607      0.796     1.992
``u_phase.own_p4_reg``           272   0.3607      0.796     1.970
``u_phase.own_p5_reg``           272   0.3607      0.796     2.042
``u_phase.prefix_p5_reg``        151   0.2159      0.796     0.942
``u_crossbar.select_p7_reg``     128   0.0982      0.796     0.749
``u_crossbar.fine_p7_reg``       112   0.3610      0.796     0.934
``u_crossbar.fine_p8_reg``       112   0.3504      0.796     0.789
``u_crossbar.overflow_fine_reg`` 112   0.3594      0.796     0.805
``u_output.edge_fine_delay_reg`` 112   0.2275      0.796     0.728
``u_phase.fine_p6_reg``          112   0.3610      0.796     0.823
================================ ===== =========== ========= ==========

The partition's groups below 0.02 toggles a cycle:

=============================== ===== =========== ========= ==========
Group                           Count Q per cycle Clock pin Power (mW)
=============================== ===== =========== ========= ==========
``start_offset_p0_reg``         5     0.0075      1.000     0.023
``u_phase.start_offset_p1_reg`` 5     0.0075      0.796     0.019
``u_phase.start_offset_p2_reg`` 5     0.0075      0.796     0.020
``u_phase.start_offset_p3_reg`` 5     0.0075      0.796     0.019
``u_phase.start_offset_p4_reg`` 5     0.0075      0.796     0.019
``run_p0_reg``                  1     0.0093      1.000     0.005
``status_busy_reg``             1     0.0046      1.000     0.006
``u_reset_sync.stage1_reg``     1     0.0002      1.000     0.006
``u_reset_sync.stage2_reg``     1     0.0001      1.000     0.006
=============================== ===== =========== ========= ==========

The top's largest groups. The ten largest end in seven groups of 32, of
which the four below 0.02 toggles a cycle stand in the next tables.

=============================================== ======== ===== =========== ========= ==========
Group                                           Clock    Count Q per cycle Clock pin Power (mW)
=============================================== ======== ===== =========== ========= ==========
``u_vector_fifo.g_prefetch.data_reg``           ``clk``  708   0.0369      0.111     1.103
``g_broadcast.u_broadcast.table_data_reg``      ``clk``  256   0.0011      0.003     0.016
``u_vector_fifo.sram_write_data_reg``           ``clk``  177   0.0000      0.000     0.144
``u_vector_port.input_data_reg``                ``clk``  177   0.1472      1.000     1.199
``u_vector_port.skid_first_reg``                ``clk``  177   0.0000      0.000     0.144
``u_vector_port.skid_second_reg``               ``clk``  177   0.0000      0.000     0.148
``u_expander.word_reg``                         ``clk``  160   0.1632      0.452     0.591
``g_broadcast.u_broadcast.word_format_reg``     ``clk``  128   0.1658      1.000     0.868
``g_broadcast.u_broadcast.ssc_offset_reg``      ``clk``  64    0.1958      1.000     0.444
``g_broadcast.u_broadcast.word_timing_set_reg`` ``clk``  32    0.1526      1.000     0.218
``u_apb.apb_prdata_reg``                        ``pclk`` 32    0.0459      1.000     0.073
``u_apb.request_data_reg``                      ``pclk`` 32    0.0393      0.090     0.013
=============================================== ======== ===== =========== ========= ==========

The top's groups below 0.02 toggles a cycle, first those behind a clock
gate:

============================================ ======== ===== =========== ========= ==========
Group                                        Clock    Count Q per cycle Clock pin Power (mW)
============================================ ======== ===== =========== ========= ==========
``g_broadcast.u_broadcast.table_data_reg``   ``clk``  256   0.0011      0.003     0.016
``u_vector_fifo.sram_write_data_reg``        ``clk``  177   0.0000      0.000     0.144
``u_vector_port.skid_first_reg``             ``clk``  177   0.0000      0.000     0.144
``u_vector_port.skid_second_reg``            ``clk``  177   0.0000      0.000     0.148
``g_broadcast.u_broadcast.table_index_reg``  ``clk``  32    0.0004      0.003     0.005
``u_registers.response_data_reg``            ``clk``  32    0.0138      0.034     0.017
``u_registers.table_high_reg``               ``clk``  32    0.0031      0.006     0.006
``u_registers.table_low_reg``                ``clk``  32    0.0061      0.013     0.008
``u_registers.ssc_step_reg``                 ``clk``  16    0.0001      0.000     0.003
``u_registers.ssc_limit_reg``                ``clk``  15    0.0001      0.000     0.001
``u_apb.request_address_reg``                ``pclk`` 10    0.0109      0.090     0.002
``u_registers.start_offset_reg``             ``clk``  5     0.0002      0.001     0.000
``g_broadcast.u_broadcast.table_select_reg`` ``clk``  4     0.0030      0.003     0.001
``u_registers.run_reg``                      ``clk``  4     0.0004      0.001     0.000
``u_apb.request_write_reg``                  ``pclk`` 1     0.0021      0.090     0.000
``u_registers.response_error_reg``           ``clk``  1     0.0000      0.034     0.001
``u_registers.ssc_enable_reg``               ``clk``  1     0.0004      0.001     0.001
``u_ssc.falling_reg``                        ``clk``  1     0.0170      0.452     0.002
============================================ ======== ===== =========== ========= ==========

and then those on the free clock:

=================================================== ======== ===== =========== ========= ==========
Group                                               Clock    Count Q per cycle Clock pin Power (mW)
=================================================== ======== ===== =========== ========= ==========
``g_broadcast.u_broadcast.ctrl_start_offset_reg``   ``clk``  20    0.0002      1.000     0.111
``u_expander.remaining_reg``                        ``clk``  16    0.0000      1.000     0.094
``u_vector_fifo.counted_reg``                       ``clk``  9     0.0000      1.000     0.051
``u_vector_fifo.read_pointer_reg``                  ``clk``  9     0.0000      1.000     0.053
``u_vector_fifo.write_pointer_reg``                 ``clk``  9     0.0000      1.000     0.053
``u_vector_fifo.sram_address_reg``                  ``clk``  8     0.0000      1.000     0.046
``g_broadcast.u_broadcast.ctrl_run_reg``            ``clk``  4     0.0004      1.000     0.018
``g_broadcast.u_broadcast.partition_busy_seen_reg`` ``clk``  4     0.0004      1.000     0.018
``g_broadcast.u_broadcast.table_write_reg``         ``clk``  4     0.0063      1.000     0.023
``g_broadcast.u_broadcast.word_valid_reg``          ``clk``  4     0.0004      1.000     0.018
``u_registers.collision_flag_reg``                  ``clk``  4     0.0002      1.000     0.017
``u_registers.irq_enable_reg``                      ``clk``  3     0.0000      1.000     0.017
``u_vector_fifo.prefetch_count_reg``                ``clk``  3     0.0001      1.000     0.016
``u_vector_port.skid_count_reg``                    ``clk``  2     0.0000      1.000     0.012
``u_apb.apb_pslverr_reg``                           ``pclk`` 1     0.0000      1.000     0.002
``u_apb.u_irq_sync.q_reg``                          ``pclk`` 1     0.0000      1.000     0.002
``u_apb.u_irq_sync.stage1_reg``                     ``pclk`` 1     0.0000      1.000     0.002
``u_apb_reset.stage1_reg``                          ``pclk`` 1     0.0011      1.000     0.002
``u_apb_reset.stage2_reg``                          ``pclk`` 1     0.0005      1.000     0.002
``u_registers.irq_reg``                             ``clk``  1     0.0000      1.000     0.006
``u_registers.marker_flag_reg``                     ``clk``  1     0.0000      1.000     0.006
``u_registers.underflow_flag_reg``                  ``clk``  1     0.0002      1.000     0.004
``u_vector_fifo.read_issued_reg``                   ``clk``  1     0.0000      1.000     0.006
``u_vector_fifo.read_landing_reg``                  ``clk``  1     0.0000      1.000     0.006
``u_vector_fifo.sram_enable_reg``                   ``clk``  1     0.0000      1.000     0.006
``u_vector_fifo.sram_write_reg``                    ``clk``  1     0.0000      1.000     0.006
``u_vector_port.input_valid_reg``                   ``clk``  1     0.0004      1.000     0.004
``u_vector_port.vec_ready_reg``                     ``clk``  1     0.0002      1.000     0.006
``u_word_reset.stage1_reg``                         ``clk``  1     0.0004      1.000     0.006
``u_word_reset.stage2_reg``                         ``clk``  1     0.0002      1.000     0.006
``u_word_reset_apb.stage1_reg``                     ``pclk`` 1     0.0011      1.000     0.002
``u_word_reset_apb.stage2_reg``                     ``pclk`` 1     0.0005      1.000     0.002
=================================================== ======== ===== =========== ========= ==========

Most of the top's registers that hold do so because of the workload, not the
design: it keeps the FIFO in bypass and every repeat count at one, so the
FIFO's pointers, its SRAM path and the expander's count never move. A
pattern with repeats or a backlog moves them.

Failing cases
-------------

A copy of the partition's table with one made-up instance added, and a copy
in which the 256x64 table's total is halved, each with the other inputs as
above (``POWER_REPORT`` and ``POWER_ACTIVITY`` given):

.. code-block:: text

   power_classes: edge_channel, 46552 instances in cases/extra_instance/instances.tsv
   power_classes: FAIL (instance _99999_ of cases/extra_instance/instances.tsv is not in build/edge_channel/6_final.odb)
   exit status 1
   power_classes: edge_channel, 46551 instances in cases/halved_sram/instances.tsv
   power_classes: clock tree: 563 cells traced from the clock ports, 563 cells drive nets of type CLOCK, 0 only by type, 0 only by tracing
   power_classes: FAIL (classes add up to 43.9319 mW, sign-off's total is 46.3762 mW)
   exit status 1

Flow estimate against sign-off
------------------------------

The flow's power estimate (``flow/power.tcl``, ``make power-estimate``) was
run once on release 1.1's routed databases with sign-off's typical
extraction and the activity that sign-off simulated for them, to see how
far its figures can be trusted when it judges a stage before routing.

============================== ============= ============== ==========
Group                          Flow (mW)     Sign-off (mW)  Difference
============================== ============= ============== ==========
Partition, registers           17.6          17.70          -0.6%
Partition, clock               12.7          12.65          +0.4%
Partition, logic               8.20          8.57           -4.3%
Partition, tables              7.39          7.45           -0.8%
Partition, total               45.81         46.38          -1.2%
Top's own cells and SRAMs      16.92         17.14          -1.3%
============================== ============= ============== ==========

On the clock-tree databases of the same run the estimate read 45.1 mW for
the partition (clock 12.6 mW) and 17.0 mW for the top's own cells (clock
9.66 mW), using the placement's parasitics. Those are the starting points of
the trials below.

Clock tree trials
-----------------

Each trial ran the clock-tree stage (``flow/cts.tcl``) on release 1.1's
placed database with one change to the tree builder's cells or repeater
spacing, and was judged with the flow's estimate at the tree. Insertion is
the mean register arrival at the slow and fast corners, and slack is after
the tree's repair (setup at slow, hold at fast).

Partition, 2,494 registers below the datapath gate:

===== ====== =========== ====== ======= ======== ===== ============== ===============
Trial Leaf   Trunk       Root   Spacing Estimate Clock Insertion (ns) Setup/hold (ns)
                                        (mW)     (mW)
===== ====== =========== ====== ======= ======== ===== ============== ===============
1.1   buf_16 buf_16      buf_16 100 um  45.1     12.6  1.650 / 0.731  +0.103 / +0.044
a     buf_4  buf_4, 8    buf_8  100 um  38.5     6.13  1.723 / 0.740  +0.140 / +0.044
b     buf_2  buf_2, 4, 8 buf_8  100 um  37.8     5.50  1.729 / 0.743  +0.125 / +0.040
c     buf_2  buf_2, 4    buf_8  100 um  37.2     4.86  2.185 / 0.918  +0.035 / +0.044
d     buf_2  buf_2, 4    buf_8  150 um  37.3     5.05  2.013 / 0.849  +0.150 / +0.047
===== ====== =========== ====== ======= ======== ===== ============== ===============

The tree builder takes the last buffer of its list for every buffer above
the leaves, so trial b still built its trunk of ``sg13g2_buf_8``. In trials
c and d the flow's own clock cells were ``sg13g2_buf_4`` too. Trial d was
taken: it saves as much as c, and the wider repeater spacing keeps the tree
two levels shallower, with better setup. Its worst clock-pin slew at the
typical corner is 105 ps, against sign-off's limit of 150 ps.

Top, 2,454 registers, most of them below 20 clock gates:

===== ====== =========== ====== ======= ======== ===== ============== =============== ============
Trial Leaf   Trunk       Root   Spacing Estimate Clock Insertion (ns) Setup/hold (ns) Hold buffers
                                        (mW)     (mW)
===== ====== =========== ====== ======= ======== ===== ============== =============== ============
1.1   buf_16 buf_16      buf_16 100 um  17.0     9.66  2.965 / 1.308  -0.058 / +0.038 625
t1    buf_2  buf_2, 4    buf_8  150 um  stopped                                       1,916+
t2    buf_4  buf_4, 8    buf_16 100 um  14.6     7.14  3.287 / 1.425  -0.018 / +0.048 1,775
t3    buf_2  buf_2, 4, 8 buf_16 100 um  stopped                                       1,962+
t4    buf_4  buf_4, 8    buf_8  100 um  13.1     5.67  3.201 / 1.372  -0.092 / +0.050 1,662
t5    buf_4  buf_4, 8    buf_8  150 um  12.2     4.90  3.139 / 1.340  -0.102 / +0.050 1,121
===== ====== =========== ====== ======= ======== ===== ============== =============== ============

Trials t1 and t3 found 663 and 769 hold misses after the tree and stopped in
hold repair when the buffer count reached its limit (RSZ-0060). The tree
builder clusters only the top's ungated registers (522 sinks into 74
clusters). Each gated net (seven of 177 registers, one of 160, four of 73)
gets a tree whose last buffers drive the registers directly, 59 to 117
buffers a net, so with the partition's small buffers the gated branches
drift apart. In t2 and t3 the branches to the partitions and SRAMs, the
far-sink buffers and the balance stages kept release 1.1's cells; in t1, t4
and t5 they were ``sg13g2_buf_8``, ``sg13g2_buf_4`` and ``sg13g2_buf_4``.
Trial t5 was taken. It saves 4.8 mW, and its 1,121 hold buffers add about
0.1 mW.

Development run of the partition
--------------------------------

The partition of commit 743d147, which carries both trees, was built to GDS
in one development run (about 1 h 20 min, against 2 h for release 1.1,
since detailed routing took 20 minutes and one ECO round closed it) and
signed off on its own:

=========================== ===================== ===========================
Figure                      Release 1.1           Commit 743d147, development
=========================== ===================== ===========================
``power_mw``                46.376                38.577
``clock_power_mw``          12.655                5.091
``sequential_power_mw``     17.696                17.433
``combinational_power_mw``  8.572                 8.602
``macro_power_mw``          7.453                 7.452
setup / hold (ns)           +0.059 / +0.031       +0.060 / +0.017
``clock_latency_ns``        1.782                 2.063
``clock_slew_ps`` (typical) 48                    109
``port_skew_ns``            0.292                 0.551
views' mean insertion,      1.670 / 1.090 / 0.763 1.969 / 1.219 / 0.799
slow / typical / fast (ns)
=========================== ===================== ===========================

Sign-off passed 28 of its 30 checks. The record check failed only on the
figures that the release run rewrites (power, cell area and the endpoints
that the exceptions cover, 540 against 520), and the clocks check failed on
port skew:

.. code-block:: text

   fail port_skew/func/slow_1p08V_125C/clk: 0.55137 ns (at most 0.5), status_busy_reg/CLK at 2.615, mean 2.063; 1 of 297 port registers over

``status_busy_reg`` sat 290 um from its leaf buffer, so the flow's far-sink
step hung it on an ``sg13g2_buf_4`` of its own below that leaf, one stage
deeper than every other register. The far-sink buffer now takes the leaf
buffer's input where that net's fanout allows (commit 799fd3a), so far
registers keep the leaf's depth. The final run of release 1.2 is built with
that change.

Development runs after the first final run
------------------------------------------

The first final run of release 1.2 (commit 799fd3a, run record "Release
1.2, first final run") failed the partition's port skew. Three variants of
the partition were rebuilt from that run's placed database (the third from
its floorplan) and signed off on their own:

======= ============================================== ========= ====== =============== ===========================
Variant Far-sink buffer, status registers              Port skew Power  Setup / hold    Sign-off misses
                                                       (ns)      (mW)   (ns)
======= ============================================== ========= ====== =============== ===========================
799fd3a ``sg13g2_buf_4`` fed from the leaf's input     0.666     38.565 +0.051 / +0.010 clocks
X       ``sg13g2_buf_8`` below the leaf, at the sinks  0.345     38.575 +0.063 / +0.030 none but record
Y       as X, placed halfway to the leaf               0.341     38.546 +0.052 / +0.023 none but record
P       as X, status registers fixed beside their pins passed    \-     \-              electrical: 64.52 fF on
                                                                                        ``u_deskew`` ``A_DOUT[20]``
                                                                                        against 64 fF
======= ============================================== ========= ====== =============== ===========================

The record check fails in every development run, because the run record
still holds release 1.1's figures until a release run rewrites it. Variant
X is release 1.1's far-sink rule with the partition's new tree, and was kept
(commit e98a80c). Variant P moved the whole placement, and one table output
net then came out 0.5 fF over its limit at the slow corner, which the
flow's ECO round did not report. Why the flow and sign-off differ on that
net has not been traced yet.

Final run of release 1.2
------------------------

The final run of release 1.2 (commit ec56ceb, run record "Release 1.2")
rebuilt variant X's partition from an empty ``build/`` and gave its figures
again: 38.575 mW, port skew 0.345 ns, setup +0.063 ns and hold +0.030 ns
(after a second ECO round). The top came to 166.702 mW. Both levels signed
off, and the record holds the power by class before and after at both
levels. Against release 1.1 the partition saves 7.80 mW, of which the clock
tree gives 7.51 mW, and the top 35.94 mW, of which the partitions give
31.20 mW and the top's own tree 4.71 mW.

Trace of the top's clock arrival
--------------------------------

Release 1.1's top came out with its mean ``clk`` arrival at 3.139 ns at the
slow corner, against 2.820 ns in release 1.0, although only the partition's
table diodes had changed. Release 1.0's commit (3a1cfc5) was rebuilt on this
machine: the partition to GDS and its views, the top to GDS, and sign-off's
clocks check on the top (``signoff run ... --only clocks``). The rebuild
gave the release 1.0 figures again:

=========================== ================== ================== ==================
Figure                      Release 1.0 record Rebuild of 3a1cfc5 Release 1.1
=========================== ================== ================== ==================
Top ``clk``, slow (ns)      2.820              2.820              3.139
Top ``clk``, typ (ns)       1.793              1.793              1.990
Top ``clk``, fast (ns)      1.230              1.230              1.365
Top ``pclk``, slow (ns)     0.851              0.851              0.939
Partition views, slow (ns)  not recorded       1.613              1.670
Top at the tree stage, slow \-                 2.861              2.965
=========================== ================== ================== ==================

The partition's placed database of the rebuild is byte for byte release
1.1's, and the top's synthesised netlist is the same, but the top's placed
database differs. The tools therefore did not move the arrival. The
partition's views did: the diodes changed the partition's routing, its mean
insertion grew by 0.057 ns at the slow corner, and the top's timing-driven
placement and tree followed. Thirteen of release 1.1's fifteen balance
stages pad the partitions' pins, so the top's mean is its own tree's, and
``pclk``, which never meets the partitions, moved by the same 10%.

What is left out
----------------

Every cell of both levels fell into a class. No logic cell failed to reach a
register, clock gate, macro or port, no clock cell had an unknown name, and
no combinational loop was met. The SRAMs' ``A_BIST_CLK`` pins trace to no
port. Synthesised inverters (286 in the partition, 241 at the top) count as
logic, not as buffers.

The figures are sign-off's at the typical corner on one workload. Sign-off
takes the activity from a run without cell delays, so glitch power is left
out. At the top the four partitions count with the one figure of the
partition's own run, so differences between channels are not seen. The
SRAM figures come from the kit's typical Liberty of the macros.
