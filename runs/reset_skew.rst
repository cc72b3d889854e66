Reset skew check
================

The word reset asserts asynchronously, so on silicon it reaches each register
at its own time. A register whose D input mixes signals that the reset clears
can then take old and cleared values at one clock edge. Zero-delay simulation
gives every register the same arrival time and never shows this. ``make
reset-skew`` simulates gate netlists in which every register sees the reset
through a delay of its own, and sweeps those delays around the clock edges of
a table write and of an APB access.

On the RTL of commit 77378b4 the check fails in both units: a table write cut
by the reset lands in the wrong entry, and a cut APB access ends with a
mixture of the refusal and the response. On the RTL of commit 4cb0086, where
those registers read only signals that change at clock edges, it passes.

What the check does
-------------------

Two units are built from the RTL with small wrappers that wire them as the
top does.

=========== ==================================================== ============================================
Unit        Contents                                             Asynchronous nets
=========== ==================================================== ============================================
``channel`` one ``channel_broadcast`` and one ``edge_channel``   the unit's ``rst_n`` (the top's
            with its reset synchronizer, and the kit's models of ``word_rst_n``) and the partition's retimed
            both table macros                                    ``reset_n``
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

First the channel runs ten words and drains. In each pattern the bench fills
both tables with known contents, writes pre-compensation entries 0 = 0xBB and
5 = 0xAA through the broadcast ports as the register block does (``table_load``
for one cycle with ``entry_select``, ``entry_index`` and ``entry_data``), and
checks that they landed. Then it starts a write of 0xCC to entry 5
(TABLE_DATA_LO 0xCC, TABLE_DATA_HI 0). The broadcast registers take it at edge
W - 1 and the partition's SRAM pin registers at W.

* Pattern 0 has no reset and must write the entry.
* Pattern 1 is the known failure: the clear reaches the broadcast
  ``table_index`` 0.3 ns before W, and every other register that ``rst_n``
  clears, and every reader of the retimed ``reset_n``, 0.3 ns after W.
* The others draw every tap at random, with E at W - 1, W and W + 1 in turn,
  and cut a write to the edge-offset table in every other group of three.

After the reset, pre-compensation entry 0 must be 0xBB, the cut entry must
hold its old value or 0xCC, every other entry of both tables must be as
before, no bit may be unknown, and neither macro may be enabled at ``clk``
edges 4 to 6 of the reset. The interface allows an access up to the third
edge (Interface of baobab-tg, section Resets).

APB patterns
~~~~~~~~~~~~

The bench is the APB master and the word side of the handshake. The word side
follows the interface document: its request synchronizer and acknowledge
reset to 1, and it registers a response when it sees the request with the
acknowledge low. An address ending in 3 is answered with PSLVERR and data 0,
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

Seed 1, 2,000 patterns a unit. The two patches in ``tests/cases/`` put the
inputs of commit 77378b4 back into the present RTL, one unit each.

==================================== ===================================== ===================================== =======
RTL                                  ``channel``                           ``apb``                               Verdict
==================================== ===================================== ===================================== =======
commit 4cb0086 (present)             PASS, write landed in 1,761 and not   PASS, 974 refused and 1,026 answered  PASS
                                     in 238
commit 77378b4                       FAIL, 218 patterns                    FAIL, 523 patterns                    FAIL
``reset_skew_table_inputs.patch``    FAIL, 218 patterns                    PASS                                  FAIL
``reset_skew_apb_direct.patch``      PASS                                  FAIL, 523 patterns                    FAIL
==================================== ===================================== ===================================== =======

On commit 77378b4 the named channel pattern gives the failure as it was
reported, 0xCC written into entry 0, and the random patterns find writes to
other entries and entries with data bits from two values. Every failing
channel pattern has its reset at W:

.. code-block:: text

   reset_skew channel: pattern 1 (named, at W): pre-compensation entry 0 = 00000000000000cc, was 00000000000000bb
   reset_skew channel: pattern 7 (random, at W): pre-compensation entry 7 = 0000000000000084, was 5d5d5d5d5d5d5d5d
   reset_skew channel: pattern 16 (random, at W): edge-offset entry 5 = 000000000000008c, expected 00000000a0a0a0a0 or 00000000000000cc
   reset_skew channel: pattern 70 (random, at W): edge-offset entry 1 = 000000aa, was a4a4a4a4
   reset_skew channel: 0 failed of the patterns random, at W - 1
   reset_skew channel: 217 failed of the patterns random, at W
   reset_skew channel: 0 failed of the patterns random, at W + 1
   reset_skew channel: FAIL (2000 patterns, 218 failed, 1603 taps, 8 in the early group, seed 1)

In the APB unit both named patterns fail, and the random ones show OKAY for
an access that had no effect, read data with some bits cleared, and a request
raised with the previous access's contents:

.. code-block:: text

   reset_skew apb: pattern 0 (named, first access edge): cut access ended with apb_pslverr 0, apb_prdata 00000000; the word side served apb_pslverr 0, apb_prdata c0000002
   reset_skew apb: pattern 1 (named, response edge): cut access ended with apb_pslverr 0, apb_prdata 00000000; the word side served apb_pslverr 0, apb_prdata 98800004
   reset_skew apb: pattern 2 (random, response edge): cut access ended with apb_pslverr 0, apb_prdata 05800006; the word side served apb_pslverr 0, apb_prdata 8fc00006
   reset_skew apb: pattern 8 (random, request edge): request up with contents other than its access's own at 3 samples
   reset_skew apb: pattern 33 (random, first access edge): cut access ended with apb_pslverr 0, apb_prdata 00000000; the word side served apb_pslverr 1, apb_prdata 00000000
   reset_skew apb: FAIL (2000 patterns, 523 failed, 941 refused, 605 answered, 39 taps, seed 1)

On commit 4cb0086 the only tap into the tables' write logic is the D input of
the flop that samples ``reset_n``, and the only sink of ``word_reset_n`` is
the D input of the APB side's sampling flop:

.. code-block:: text

   reset_skew channel: PASS (2000 patterns, 0 failed, cut write landed in 1761 and not in 238, 1387 taps, 0 in the early group, seed 1)
   reset_skew apb: PASS (2000 patterns, 0 failed, 974 refused, 1026 answered, 4 taps, seed 1)
   reset_skew: PASS (RTL rtl)

Seeds 2 to 5 with 4,000 patterns a unit also pass on it. A run of the
default 2,000 patterns takes 35 to 42 s, about 12 s of it synthesis.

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
  pin registers the same change concerns, and the register block are not
  simulated; the bench stands in for the word side.
* One write is cut in each pattern, always to entry 5, and one APB access.
