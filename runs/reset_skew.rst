Reset skew check
================

The word reset asserts asynchronously, so on silicon it reaches each register
at its own time. A register whose D input mixes signals that the reset clears
can then take old and cleared values at one clock edge. Zero-delay simulation
gives every register the same arrival time and never shows this. ``make
reset-skew`` simulates gate netlists in which every register sees the reset
through a delay of its own, and sweeps those delays around the clock edges of
a table write and of an APB access.

On the RTL of commit 77378b4 the check failed in both units: a table write cut
by the reset landed in the wrong entry, and a cut APB access ended with a
mixture of the refusal and the response. The RTL of commit 4cb0086 mended
both. The channel unit then drove the table write from its bench, so the
register block was not simulated. Since commit e4df1ad the register block
issues the write, and on the RTL of release 1.3 (commit 27b5921) the check
fails: a write cut at W carries a cleared or half-cleared TABLE_DATA, and a
reset that comes while the handshake is idle writes an earlier refused write.
On the RTL of commit b32553b, where TABLE_DATA clears synchronously and the
handshake clears only towards no access, it passes.

What the check does
-------------------

Two units are built from the RTL with small wrappers that wire them as the
top does.

=========== ==================================================== ============================================
Unit        Contents                                             Asynchronous nets
=========== ==================================================== ============================================
``channel`` ``register_block``, one ``channel_broadcast``        the unit's ``rst_n`` (the top's
            and one ``edge_channel`` with its reset              ``word_rst_n``) and the partition's retimed
            synchronizer, and the kit's models of both table     ``reset_n``
            macros
``apb``     ``apb_slave`` behind the reset synchronizer          the unit's ``rst_n`` and the synchronizer's
            ``u_word_reset_apb``                                 output ``word_reset_n``
=========== ==================================================== ============================================

Yosys reads the RTL with ``read_slang`` and synthesises each unit flat to
generic gates, with the clock gates and the macros as black boxes. Enables
and synchronous resets become gates, so three kinds of flop remain.
``reset_skew_netlist.py`` writes the netlist back as Verilog. Every register
input (a flop's D or clear, a clock gate's enable, a macro pin) whose cone
reads an asynchronous net reaches that net through a delay tap of its own, and
the gates between the net and the register are copied for that register, so
no two registers share an arrival time. The outputs of registers that those
nets clear also change between clock edges, so they get taps of their own at
every register that reads them. A named net without a sink stops the check.
Flop outputs move 100 ps after their clock or clear, and the kit's clock gate
and SRAM models run with ``FUNCTIONAL``.

For every pattern the bench sets each tap. ``rst_n`` falls 0.5 ns before the
chosen edge E, and the taps give these arrival times.

============================================ ============================================
Tap                                          Arrival
============================================ ============================================
``rst_n`` at a register                      uniform from 0.5 ns before E to 0.5 ns after
``rst_n`` at a reset synchronizer's output   from 0.5 ns before E to E
flop
the synchronizer's output at a register      0 to 0.5 ns after that output falls
a cleared register's output at a register    0 to 0.25 ns after it changes
============================================ ============================================

``rst_n`` is held for six ``clk`` edges in the channel and for three to four
``pclk`` periods in the APB unit, and released in mid-cycle.

Channel patterns
~~~~~~~~~~~~~~~~

The bench stands in for the APB side of the handshake and for the expander of
channel 0. Its request rises 100 ps after a ``clk`` edge with the address,
data and direction, and falls one edge after the acknowledge is seen. First
channel 0 runs ten words and drains. In each pattern the bench fills both
tables with known contents and writes entry 5 of one table to 0xAA through
the register block (TABLE_DATA_LO, TABLE_DATA_HI, TABLE_WRITE), and checks
that it landed. What follows depends on the kind of pattern.

* Cut write. TABLE_DATA_LO is loaded with 0x000000CC and TABLE_DATA_HI with
  0x11111111, and the request of a TABLE_WRITE to entry 5 rises 100 ps after
  edge W - 3. The register block serves it in the cycle before W, the
  broadcast registers take the write at W and the partition's SRAM pin
  registers at W + 1.
* Idle after a refused write. Channel 0 is started by a CTRL write,
  TABLE_DATA is loaded with 0x33333333_000000DD and the same TABLE_WRITE ends
  with PSLVERR. E is one to three edges after the acknowledge has fallen.
* Write to the running channel. As the cut write, with channel 0 running and
  TABLE_DATA at 0x33333333_000000DD, so that the write would be refused.

The patterns are these.

============================= ================================================
Pattern                       Reset
============================= ================================================
0, cut write                  none, the entry must be written
1, cut write, named           TABLE_DATA_LO and TABLE_DATA_HI see the reset
                              0.3 ns before W, and every other register that
                              ``rst_n`` clears, and every reader of the
                              retimed ``reset_n``, 0.3 ns after W
2, idle, named                the request synchronizer's output, ``run[0]``,
                              the broadcast's registered busy and the
                              partition's ``run_p0`` see the reset 0.3 ns
                              before the first idle edge, every other
                              register 0.3 ns after it
3 on, in turn                 every tap at random: cut write at W - 1, W,
                              W + 1 and W + 2, idle, and write to the running
                              channel at W - 1 to W + 1; a write to the
                              edge-offset table in every other group of six
============================= ================================================

After the reset the cut entry must hold its old value or the value that the
cut write carried, all 64 bits of it (the interface allows a cut table write
to land or not, even to a running channel). After a refused write it must be
unchanged. Every other entry of both tables must be as before, no bit may be
unknown, neither macro may be enabled at ``clk`` edges 4 to 6 of the reset
(the interface allows an access up to the third edge), and TABLE_DATA_LO and
TABLE_DATA_HI must read 0 with OKAY (Interface of baobab-tg, section Resets).

APB patterns
~~~~~~~~~~~~

The bench is the APB master and the word side of the handshake. The word side
follows the interface document: its acknowledge resets to 1 and stays 1 until
it has seen the request low after the reset, and it registers a response when
it sees the request with the acknowledge low. An address ending in 3 is answered with PSLVERR and data 0,
any other with non-zero data that holds the address and a serial number. Each
pattern makes one access with random direction, address and data, and puts E
at one of these edges.

* The request edge, the first ``pclk`` edge after the setup phase.
* The first edge of the access phase.
* The response edge, the third ``pclk`` edge after the acknowledge rises.
* A later edge, three to six edges after the setup phase.

Patterns 0 and 1 are named. At the first access edge the taps of
``apb_pready``, and at the response edge those of ``apb_prdata``, see
``word_reset_n`` 0.3 ns before the edge and every other tap 0.4 ns after it.
The others draw every tap at random.

The cut access must end within 64 cycles either refused (``apb_pslverr`` 1,
``apb_prdata`` 0) or with exactly the response that the word side registered
for it, with no unknown bit. While an access is under way,
``request_address``, ``request_data`` and ``request_write`` must equal its own
values whenever ``request`` is 1, sampled at every falling ``pclk`` edge and
every rising ``clk`` edge. Six ``pclk`` cycles after the release a second
access must end with its own response.

Results
-------

Seed 1, 2,000 patterns a unit, with the bench of commit e4df1ad. The patches
in ``tests/cases/`` each put one old input back into the present RTL.

========================================= =================================== =================================== =======
RTL                                       ``channel``                         ``apb``                             Verdict
========================================= =================================== =================================== =======
commit b32553b (present)                  PASS, cut write landed in 772 and   PASS, 974 refused and 1,026         PASS
                                          not in 560, to the running channel  answered
                                          in 0 and not in 333
commit 27b5921 (release 1.3)              FAIL, 174 patterns                  PASS                                FAIL
``reset_skew_table_data_async.patch``     FAIL, 97 patterns                   PASS                                FAIL
``reset_skew_request_set.patch``          FAIL, 1 pattern (named, idle)       PASS                                FAIL
``reset_skew_table_inputs.patch``         FAIL, 106 patterns                  PASS                                FAIL
``reset_skew_apb_direct.patch``           PASS                                FAIL, 523 patterns                  FAIL
========================================= =================================== =================================== =======

On commit 27b5921 the named cut write gives the failure as reported, entry 5
written with 0 instead of keeping 0xAA or taking 0x11111111_000000CC, and the
random patterns find entries with bits of both TABLE_DATA values. Failures at
W - 1 come from the request synchronizer. Its reset value of 1 can serve the
access one edge early, while TABLE_DATA is being cleared. The named idle
pattern writes the refused entry:

.. code-block:: text

   reset_skew channel: pattern 1 (named, cut write at W): pre-compensation entry 5 = 0000000000000000, expected 00000000000000aa or 11111111000000cc
   reset_skew channel: pattern 2 (named, idle after a refused write): pre-compensation entry 5 = 33333333000000dd after a refused write, was 00000000000000aa
   reset_skew channel: pattern 6 (random, cut write at W - 1): edge-offset entry 5 = 00000000000000c0, expected 00000000000000aa or 00000000000000cc
   reset_skew channel: pattern 13 (random, cut write at W): pre-compensation entry 5 = 01111011000000c8, expected 00000000000000aa or 11111111000000cc
   reset_skew channel: 40 failed of 333 patterns random, cut write at W - 1
   reset_skew channel: 132 failed of 333 patterns random, cut write at W
   reset_skew channel: FAIL (2000 patterns, 174 failed, 1750 taps, 64 in the early group, 6 in the idle group, seed 1)

``reset_skew_table_data_async.patch`` restores only TABLE_DATA's asynchronous
clear and fails the named cut write and 96 random cuts at W.
``reset_skew_request_set.patch`` restores only the old handshake (synchronizer
reset to 1, acknowledge following it at once) and fails the named idle
pattern alone. ``reset_skew_table_inputs.patch`` (the broadcast and table
inputs of commit 77378b4) now fails at W + 1, the edge of the partition's pin
registers.

On the present RTL TABLE_DATA has no reset pin, so the early group is empty
and the named cut write sees every register late. The only tap into the
tables' write logic is the D input of the flop that samples ``reset_n``:

.. code-block:: text

   reset_skew channel: PASS (2000 patterns, 0 failed, cut write landed in 772 and not in 560, to the running channel in 0 and not in 333, 1560 taps, 0 in the early group, 6 in the idle group, seed 1)
   reset_skew apb: PASS (2000 patterns, 0 failed, 974 refused, 1026 answered, 4 taps, seed 1)
   reset_skew: PASS (RTL rtl)

Seeds 2 to 5 with 4,000 patterns a unit also pass on it. A run of the
default 2,000 patterns takes about 43 s, about 12 s of it synthesis.

Channel unit without the register block
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Until commit e4df1ad the channel unit was one ``channel_broadcast`` and one
``edge_channel``, and the bench drove ``table_load``, the entry and its index
as the register block does. Its named pattern cleared the broadcast
``table_index`` 0.3 ns before the pin registers' edge. With that bench,
commit 77378b4 failed 218 channel and 523 APB patterns (0xCC written into
entry 0, and entries with data bits from two values), and commit 4cb0086
passed. That bench never reset the registers that issue the write, so it
passed on release 1.3.

The check stops with FAIL when Yosys (or its ``read_slang``), Python, Icarus
or a kit model is missing, when a named net is absent from a netlist or has
no sink, when a bench does not compile or prints no result line, and when
fewer than three patterns are asked for. Of these we ran two: with a ``PATH``
without Yosys it ends ``reset_skew: FAIL (yosys not found)``, and with a copy
of the APB slave that no longer reads ``word_reset_n`` it ends ``no net
u_apb.word_reset_n in the netlist``. A copy of the tables that enables the
pre-compensation macro during reset fails the enable check at edge 4 in every
pattern with a reset.

Not covered
-----------

* A flop whose D input changes at its clock edge takes the old or the new
  value. Metastability and the settling time of the two sampling flops are
  not modelled.
* The netlists come from generic synthesis, not from the flow, so their gate
  structure and sharing differ from the placed design, and the delays are
  ideal transport delays. Every register input gets its own arrival time,
  which covers any sharing the flow might choose.
* That the tapped netlist equals the synthesised one was not proved. Yosys's
  equivalence check stopped at the black-box clock gates. With no reset, the
  channel runs and drains, the set-up writes land and the write of pattern 0
  lands, and every APB access outside a reset gets its own response.
* Only the word reset is swept, and only its assertion. ``presetn``, the
  release of either reset and scan mode are not. The vector FIFO, whose SRAM
  pin registers the same change concerns, is not simulated. The expander is
  not simulated either; the bench drives ``sent`` and the word.
* The random idle patterns never wrote the refused entry on the old
  handshake (0 of 333); only the named idle pattern catches it, because it
  needs four registers to see the reset early and two late. Likewise no
  random write to the running channel landed (0 of 333), so the case that the
  interface allows was not seen.
* One write is cut in each pattern, always to entry 5, and one APB access.
