Interface of baobab-tg
======================

baobab-tg takes 192-bit test vectors on a valid/ready stream, expands their
repeat counts and sends each of four pin channels one 16-slot edge word every
cycle of ``clk``. This document gives what is seen at the ports of the top
(``baobab_tg``) and of the channel partition (``edge_channel``), and at the
APB registers, fully enough to verify the block from it. The reference model
(``model/baobab_model.sv``) follows it line by line.

``PHASE_WIDTH`` (written F below) is a localparam of ``baobab_pkg``. It is 24.

Top ports
---------

All ports are sampled or driven on the rising edge of their clock.

======================== ===== ===== ======= ==============================================
Port                     Dir   Width Clock   Meaning
======================== ===== ===== ======= ==============================================
``clk``                  in    1             word clock, 7.5 ns
``rst_n``                in    1     async   word-domain reset, active low
``pclk``                 in    1             APB clock, 20 ns, asynchronous to ``clk``
``presetn``              in    1     async   APB-domain reset, active low
``vec_valid``            in    1     clk     a vector is offered
``vec_data``             in    192   clk     the vector (format below)
``vec_ready``            out   1     clk     registered; a transfer happens at an edge
                                             where ``vec_valid`` and ``vec_ready`` are 1
``apb_psel``             in    1     pclk    APB select
``apb_penable``          in    1     pclk    APB enable (access phase)
``apb_pwrite``           in    1     pclk    1 for a write
``apb_paddr``            in    12    pclk    byte address; bits 1:0 are ignored
``apb_pwdata``           in    32    pclk    write data
``apb_prdata``           out   32    pclk    read data, valid with ``apb_pready``
``apb_pready``           out   1     pclk    ends the access phase
``apb_pslverr``          out   1     pclk    error response, valid with ``apb_pready``
``apb_irq``              out   1     pclk    interrupt, level, active high
``chN_edge_transition``  out   16    clk     N = 0 to 3; bit k belongs to slot k
``chN_edge_level``       out   16    clk     pin level after the slot's edge
``chN_edge_drive``       out   16    clk     driver enable after the slot's edge
``chN_edge_fine_delay``  out   112   clk     bits 7k+6:7k, the slot's fine delay code
``scan_en``              in    1     both    scan shift enable, 0 in function
``scan_mode``            in    1     both    scan mode, 0 in function
``scan_in``              in    20    both    one bit a chain
``scan_out``             out   20    both    one bit a chain
======================== ===== ===== ======= ==============================================

Either clock may run slower than stated, at any ratio to the other. ``pclk``
may stop between accesses, and ``clk`` while the expander is stopped and no
access is pending. The block carries on when they resume.

Scan chains 0 to 15 are the partitions' (chain 4n+c is chain c of channel n),
chains 16 to 18 are the top's ``clk`` chains and chain 19 its ``pclk`` chain.
In function ``scan_en`` and ``scan_mode`` are 0 and ``scan_in`` is ignored.

Vector format
-------------

================= ========================================================
Bits              Field
================= ========================================================
``40n+31:40n``    channel n slot formats, slot k in bits ``40n+2k+1:40n+2k``
``40n+39:40n+32`` channel n timing-set index
``175:160``       repeat count minus one: the vector is sent for 1 to 65,536 words
``176``           marker: sets ``STATUS.MARKER`` when the vector's first word is sent
``191:177``       reserved, ignored
================= ========================================================

Slot format codes are 00 drive low, 01 drive high, 10 drive off and 11 hold.

Vector stream and FIFO
----------------------

A vector is accepted at every edge where ``vec_valid`` and ``vec_ready`` are
both 1. ``vec_valid`` may fall, and ``vec_data`` change, in a cycle without a
transfer. ``vec_ready`` is 0 while the word domain is in reset and until the
vector path can take a vector again. Accepted vectors are sent in order, never
lost, duplicated or reordered.

The FIFO level is the number of vectors accepted and not yet taken by the
repeat expander. The FIFO accepts at least 256 vectors while every channel is
stopped, and ``vec_ready`` stays 1 until then.

The FIFO stores vectors in three single-port SRAMs and has a small prefetch
buffer in flops at its output. Its throughput follows these rules.

* While the SRAMs hold no vector and no SRAM read is in flight, an accepted
  vector goes straight to the prefetch buffer. A stream with every repeat
  count 1 then runs at one vector accepted and one vector sent each cycle.
  Such a vector is in the prefetch buffer at once, and a running expander
  that owes no words of an earlier vector takes it two cycles after the edge
  that accepted it.
* While the SRAMs hold vectors, a read is issued whenever the prefetch buffer
  has room for its data, and a vector is written only in a cycle without a
  read. When the last stored vector has been read and its read is still in
  flight, a new vector waits one cycle in the skid buffer if the prefetch
  buffer has room for it, and then bypasses. With repeat count R the backlog then changes
  by at most 1 - 2/R vectors a cycle: it drains at R = 1, holds at R = 2 and
  fills from R = 3.
* Once the SRAMs have drained, the stream returns to one vector a cycle with no
  lasting loss of rate: after a drain with ``vec_valid`` held at 1 and every
  repeat count 1, every later cycle accepts one vector.
* The expander never sends an idle word while a vector that was accepted at
  least 3 cycles earlier has not been taken.

Repeat expander and words
-------------------------

The expander runs while any bit of ``CTRL.RUN`` is 1. Every cycle in which it
runs it sends one word to the channels. It takes the oldest vector from the
FIFO and sends that vector's channel fields for (repeat field + 1) consecutive
words, then takes the next vector. When no vector is available it sends an
idle word (every slot on hold, timing set 0) and sets ``STATUS.UNDERFLOW``.
The next vector is sent as soon as it is available.

Channel n receives the word only while ``CTRL.RUN[n]`` is 1. When every RUN
bit is cleared the expander stops after the current word. It keeps its place,
including the words still owed by the current vector, and continues from there
at the next run. The FIFO keeps its contents.

With an empty FIFO, a running channel and no backlog, the edges of a vector's
first word appear on ``chN_edge_*`` exactly 13 cycles after the edge that
accepted the vector. A later word of the same vector follows one cycle after
the word before it.

SSC profile generator
---------------------

The generator makes one signed 16-bit offset s a word, in units of 2^-F of a
slot. It is sent with every word to all four channels, which add it to every
slot's phase increment. While ``CTRL.SSC_EN`` is 0 the offset is 0 and the
direction is up. While it is 1, in every cycle in which the expander runs, the
word carries the present offset and the offset then moves by ``SSC_STEP``
(written STEP) toward ``+SSC_LIMIT`` or ``-SSC_LIMIT`` (written LIMIT):

* direction up: if s + STEP >= LIMIT, then s becomes LIMIT and the direction
  down; otherwise s becomes s + STEP.
* direction down: if s - STEP <= -LIMIT, then s becomes -LIMIT and the
  direction up; otherwise s becomes s - STEP.

The sums are formed without overflow (18-bit signed). Clearing ``SSC_EN``
returns s to 0 and the direction to up in the next cycle.

APB registers
-------------

Every register is held once, in the ``clk`` domain. Every access crosses to it
through a request and acknowledge handshake, so each access sees one
consistent value and accesses take effect in the order they complete. An
access takes several ``pclk`` cycles (wait states with ``apb_pready`` at 0).
Addresses not listed read 0 and end with PSLVERR. A write that ends with
PSLVERR has no effect.

=========== ================ ====== =========================================================
Offset      Name             Access Fields (reset value 0 everywhere)
=========== ================ ====== =========================================================
``0x000``   CTRL             RW     [3:0] RUN, one bit a channel; [8] SSC_EN;
                                    [20:16] START_OFFSET
``0x004``   STATUS           RO/W1C [3:0] BUSY (RO): channel n runs, or a word or
                                    overflow edge is in its pipeline before the
                                    output register; [4] UNDERFLOW; [5] MARKER;
                                    [11:8] COLLISION, one bit a channel. Bits 11:4 are
                                    sticky and cleared by writing 1.
``0x008``   FIFO_LEVEL       RO     [9:0] vectors accepted and not yet taken by the expander
``0x00C``   IRQ_ENABLE       RW     [0] underflow, [1] marker, [2] collision
``0x010``   SSC_STEP         RW     [15:0] STEP, unsigned
``0x014``   SSC_LIMIT        RW     [14:0] LIMIT
``0x020``   TABLE_DATA_LO    RW     [31:0] entry bits 31:0
``0x024``   TABLE_DATA_HI    RW     [31:0] entry bits 63:32
``0x028``   TABLE_WRITE      WO     [7:0] INDEX (timing set); [8] TABLE (0 pre-compensation,
                                    1 edge offset); [13:12] CHANNEL. Reads 0.
=========== ================ ====== =========================================================

Unused register bits read 0 and ignore writes. A write to FIFO_LEVEL, or to
the BUSY bits of STATUS, has no effect and ends OKAY. ``apb_prdata`` is
defined only in the cycle in which ``apb_pready`` ends a read, and must be
ignored at other times. ``apb_irq`` is 1 while (UNDERFLOW and enable 0) or
(MARKER and enable 1) or (any COLLISION bit and enable 2). It changes at the
second or third ``pclk`` edge after the ``clk`` edge that follows the change
of a flag or enable.

A write to TABLE_WRITE writes the pre-compensation entry {TABLE_DATA_HI,
TABLE_DATA_LO} or the edge-offset entry TABLE_DATA_LO of timing set INDEX in
channel CHANNEL. It is accepted only while that channel is stopped (RUN bit 0
and BUSY bit 0). Otherwise it ends with PSLVERR and has no effect. A run
started by a later access reads the new entry. The tables can't be read over APB.

Table contents are undefined after power-up and must be written before use.
They survive a word reset (see Resets).

Resets
------

Each domain has an active-low reset that asserts asynchronously and is
released through a two-flop synchronizer in its own domain. While
``scan_mode`` is 1 the synchronizers are bypassed.

``rst_n`` alone (word domain):

* clears every register, the FIFO (level 0), the expander, the SSC generator
  and every channel's state. TABLE_DATA_LO and TABLE_DATA_HI clear at the
  second ``clk`` edge after the assertion (the third if ``rst_n`` falls just
  before an edge). A channel's pin state returns to drive off
  (level 0, drive 0) and its outputs carry no transition. The tables keep
  their contents. Every SRAM input changes only at a ``clk`` edge, an access
  that was registered before the reset asserted may still complete, and
  every SRAM enable is 0 from the second ``clk`` edge after the assertion
  (the third if ``rst_n`` falls just before an edge).
* ``vec_ready`` is 0 from the reset's assertion until after its release. No
  vector is accepted while the word domain is in reset.
* The APB side samples the word reset at every ``pclk`` edge. Its copy
  asserts at the first ``pclk`` edge after ``rst_n`` falls (the second if
  ``rst_n`` falls just before that edge), even for a pulse shorter than a
  ``pclk`` period, and is released three ``pclk`` edges after ``rst_n``
  rises. An access that is in its access phase while that copy is asserted
  ends with PSLVERR after one wait state, has no effect and reads 0. An
  access that was waiting for the word domain when the copy asserted ends the
  same way. A table write among them may or may not have been written, even
  one to a running channel, and no other write survives the reset. A table
  entry that was written holds exactly the value that the write carried. A request that the word domain sees
  after its reset is ignored until it has been seen low, so a refused access
  never takes effect later.
* An access whose setup phase is at the first ``pclk`` edge after ``rst_n``
  rises ends with PSLVERR. An access whose response was registered on the
  APB side no later than the ``pclk`` edge at which the copy asserts ends as
  that response says.

``presetn`` alone (APB domain):

* resets the APB slave. The word domain keeps running and keeps every
  register. ``apb_pready``, ``apb_pslverr`` and ``apb_irq`` are 0 while the
  APB side is in reset.
* A write whose request was already raised lands whole or not at all, because
  its address, data and direction are held in flops without reset.
* An access that starts while the APB side is still in reset, including in the
  first cycle after ``presetn`` rises, waits (``apb_pready`` 0) until the APB
  side leaves reset. It then ends with PSLVERR if the APB side's copy of the
  word reset is asserted in its access phase, and completes normally
  otherwise. So a master that holds an access across ``presetn`` alone sees
  it completed once after the reset, and a write that had already landed
  before the reset lands a second time.

Channel partition ports
-----------------------

Every port of ``edge_channel`` is registered inside it.

======================= ===== ===== ==================================================
Port                    Dir   Width Meaning
======================= ===== ===== ==================================================
``clk``                 in    1     word clock
``rst_n``               in    1     the top's synchronized word reset, retimed inside
``word_valid``          in    1     a word is sent this cycle
``word_format``         in    32    slot formats, slot k in bits 2k+1:2k
``word_timing_set``     in    8     timing set (table index)
``ssc_offset``          in    16    signed SSC offset s of this word
``table_write``         in    1     write the staged entry (one-cycle pulse)
``table_select``        in    1     0 pre-compensation, 1 edge offset
``table_index``         in    8     timing set to write
``table_data``          in    64    entry; the edge-offset table takes bits 31:0
``ctrl_run``            in    1     the channel runs (CTRL.RUN bit)
``ctrl_start_offset``   in    5     slot offset loaded at the start of a run
``status_busy``         out   1     the channel runs or a stage holds a word
``status_collision``    out   1     one-cycle pulse for each output word with a collision
``edge_transition``     out   16    as the top's ``chN_edge_*``
``edge_level``          out   16
``edge_drive``          out   16
``edge_fine_delay``     out   112
``scan_en``             in    1
``scan_mode``           in    1
``scan_in``             in    4
``scan_out``            out   4
======================= ===== ===== ==================================================

A word presented with ``word_valid`` at 1 before edge e has its edges on
``edge_*`` after edge e + 9. The partition accepts one word every cycle.
The partition leaves reset two ``clk`` edges after its ``rst_n`` rises, and
words presented at those edges are ignored. A table write presented at one
of the first three edges after ``rst_n`` rises is ignored too. ``status_collision`` is 1 in the
same cycle as the output word that had the collision. ``ctrl_start_offset`` is
taken with the first word of a run.
A run starts with the first word whose ``word_valid`` follows a cycle with
``word_valid`` at 0. ``table_write`` is ignored while ``status_busy`` is 1
or ``word_valid`` is 1, because the single-port tables can't take a write and
a read in one cycle. An accepted write reaches the table one edge after it is
registered, so a word presented at the next edge reads the new entry.

Edge arithmetic of a channel
----------------------------

This is the arithmetic that the model and the RTL share, for one channel. All
phase quantities are integers in units of 2^-F of a slot.

**Pin states.** A pin state is LOW (drive 1, level 0), HIGH (drive 1, level
1) or OFF (drive 0, level 0). The channel keeps the state after its last slot,
OFF after reset, and the levels of its last three slots, 0 after reset. Both
carry from word to word and across stops. For slot k of a word, in order:

* state(k) is state(k-1) if the format is hold, else the format's state. A
  hold after drive off stays OFF. state(-1) is the kept state.
* level(k) is 1 only for HIGH; drive(k) is 0 only for OFF.
* transition(k) is 1 when state(k) differs from state(k-1).
* class(k) is the 3-bit number {level(k-1), level(k-2), level(k-3)}, with
  levels before slot 0 taken from the kept levels.

**Tables.** For timing set t, PRE = pre-compensation entry t (64 bits) and
EO = edge-offset entry t (32 bits).

* shift(k) = PRE[8 class(k) + 7 : 8 class(k)], signed, in units of 2^-10 slot.
* deskew(k) = EO[15:0] if level(k) is 1, else EO[31:16], signed, in units of
  2^-12 slot. The low half is the rising-edge deskew, the high half the falling
  and drive-off one.
* own(k) = shift(k) x 2^(F-10) + deskew(k) x 2^(F-12).

**Phase.** Every slot's increment is inc = 2^F + s. The running phase P is an
unsigned (F+5)-bit number: its top five bits are the slot offset, the rest the
fraction. At the first word of a run P is set to START_OFFSET x 2^F before it
is used. For each word, with all sums taken modulo 2^(F+5):

* pos(k) = P + k x inc + own(k), the sum of the running phase, the prefix sum
  of the increments of slots 0 to k-1, and the slot's own offset.
* after the word, P becomes P + 16 x inc - 16 x 2^F, that is P + 16 s.

The shift and deskew are added to each slot alone and never enter P, so they
can't move later slots.

**Placement.** A slot with transition(k) = 1 is an edge. Its position
p(k) = pos(k) >> F (0 to 31) and its fine delay code is bits F-1 to F-7 of
pos(k). Positions 0 to 15 fall in the output word of this word, slot p(k).
Positions 16 to 31 fall in the next output word, slot p(k) - 16; they are held
in an overflow register until then. So a slot offset of 16 or more delays the
edges by one whole word. Software keeps START_OFFSET, the SSC profile and the
table offsets such that every position stays within 0 to 31. Outside that
window positions wrap modulo 32 slots.

**Collisions.** When several edges fall in one output slot, one wins: an edge
of the current word beats an edge held in the overflow register, and among
edges of one word the higher slot index wins. The others are dropped and
``status_collision`` pulses with that output word.

**Output word.** For each output slot j = 0 to 15, in order:

* with an edge: transition 1, the edge's level and drive, and its fine delay.
* without: transition 0, fine delay 0, and the level and drive of output slot
  j-1 (slot 15 of the previous output word for j = 0; OFF after reset).

An output word is produced every cycle. In a cycle with no valid word the
output word holds only what the overflow register carries, so the last edges
of a run come out after its last word. When a channel stops, its pipeline and
overflow register drain, and then its outputs carry no transition and hold the
last level and drive.

Example
~~~~~~~

F = 24, s = 0, P = 0.95 slot, slot 4 rises (format 01 after 00) with own
offset +0.10 slot and slot 5 falls with own offset 0. Then pos(4) = 5.05 slots
and pos(5) = 5.95 slots. Both fall in output slot 5. Slot 5 wins: output slot
5 carries transition 1, level 0, drive 1 and fine code 121 (0.95 x 128,
rounded down), output slot 4 carries no transition, and ``status_collision``
pulses.

Requests that meet
------------------

============================================== ==============================================
Case                                           Outcome
============================================== ==============================================
table write while the channel runs or drains   PSLVERR, no effect
partition ``table_write`` with ``word_valid``  the write is ignored
table write, then a run started by a later     the run reads the new entry
access
FIFO read and write in one cycle               read first; the vector waits in the skid buffer
APB access while the word domain is in reset   PSLVERR after one wait state, no effect
APB write cut by ``presetn``                   lands whole or not at all
stop in mid-pattern                            the words in flight and the overflow come out,
                                               then words without transition; the next run
                                               starts with its own first word
underflow                                      idle word, UNDERFLOW set, next vector as soon
                                               as it is available
two edges on one output slot                   see Collisions
status flag set by hardware in the cycle of    the flag stays set (set wins)
a W1C write
============================================== ==============================================
