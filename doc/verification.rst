Verification of baobab-tg
=========================

baobab-tg is verified by two self-checking testbenches, one for the channel
partition (``edge_channel_tb``) and one for the top (``baobab_tg_tb``). Both
compare every output of the design in every cycle with a reference model,
the ``baobab_model`` package, which was written from the interface document
alone. Neither bench looks inside the design: they drive and watch the ports
that the interface document lists, and nothing else.

Both benches run under Verilator (``--binary --timing``) as the ``bench``
check of the sign-off command, once for each run listed below, with
``+period_ns=7.5`` added to every run::

    signoff run signoff/edge_channel.toml --only design,bench
    signoff run signoff/baobab_tg.toml --only design,bench

A run ends with ``BENCH PASS`` only when none of its checks failed and it
made the checks that it counts, so a run that checked nothing fails. A
watchdog ends a run that hangs with ``BENCH FAIL``.

Reference model
---------------

The model holds what the interface document specifies and no more:

* the edge arithmetic of one channel (pin states, classes, own offsets, the
  running phase, placement, the overflow register, collisions and the output
  word), as one function that takes the word presented in a cycle, or none,
  and returns the output word and the collision pulse of that cycle;
* the SSC profile generator;
* the word domain of the top: the registers that the datapath reads, the
  repeat expander, the sticky STATUS flags, the SSC generator and four
  channels, advanced one expander cycle at a time once the expander's choice
  for that cycle (take the next vector or not) is given;
* the register map (which addresses exist and which bits read back) and the
  interrupt level.

The tables are a separate object, written only where the design accepts a
write, so a word reset in the model clears everything but the tables.

Partition testbench
-------------------

The partition bench drives the ports of ``edge_channel`` half a cycle away
from the clock edges and runs the model on the inputs of each edge. The
model's output word for the inputs registered at edge e is expected on
``edge_*`` and ``status_collision`` after edge e + 9. ``status_busy`` must be
1 while ``ctrl_run`` has been 1 for three edges or a word is two to eight
edges into the pipeline, and 0 when neither run nor word has been seen for 14
edges, and always 0 in reset. The tables are written through the ``table_*``
ports while the channel is stopped, all 256 entries of both tables with
random contents (mostly offsets within half a slot, a few across the whole
16-bit range).

=========== =================================================================== ========================
Run         What it checks                                                      Rule or review case
=========== =================================================================== ========================
workload    One word into a drained channel gives ``FIGURE latency_cycles``      Channel partition ports;
            (edge that registers the word to edge that registers its first       O1
            edge). Random runs of 1 to 300 words with random formats, timing
            sets, SSC profiles, start offsets 0 to 31, gaps of one or more
            cycles with ``ctrl_run`` held or dropped. 600 words back to back
            give ``FIGURE word_rate``, counted over 500 output words that
            match the model.
deskew      400 words of a clock pattern (every slot an edge) with a constant   O2
            shift and deskew and s = 0. Every output word after the first
            must equal the second: same transitions, levels and fine codes.
collide     The worked example of the edge arithmetic, checked against the      R2, Collisions
            model and against its stated result (output slot 5 with fine code
            121, slot 4 empty, ``status_collision`` 1). Random runs with many
            collisions of every kind (in one word, current against overflow,
            two edges into the overflow register).
stop        Start offsets 16 to 18 with one to three words and an immediate     L1, R3, Placement
            stop: the overflow edges come out in the word after the last one,
            before the idle words. Runs stopped in mid-pattern and restarted
            with another start offset. Table writes while the channel runs
            and while it drains are ignored; a write with a word beside it is
            ignored; a word at the edge after a write reads the new entry.
reset       ``rst_n`` in mid-traffic, asserted 0.1 ns and 1.7 ns before a clk   R4, Resets
            edge and while a stopped channel still drains. Outputs are 0 in
            reset. Words offered during the two retiming edges are ignored,
            the word in the first cycle after them is taken, and the runs
            after the reset use the tables written before it. Last, table
            writes at each of the first four edges after a release, each to
            its own timing set: words on those timing sets show that only
            the fourth was written. Between these, two resets (0.1 ns and
            2.3 ns before a clk edge) cut a stream in which every word
            collides (a clock pattern on a timing set whose rising edges are
            1.1 slot late), with at least 12 collisions checked before each;
            ``status_collision`` must stay 0 for the clean words on timing
            set 0 that follow.
=========== =================================================================== ========================

Every run also carries random runs, so that each one checks the arithmetic on
fresh data as well.

Top testbench
-------------

The top bench runs ``clk`` at 7.5 ns and ``pclk`` at 20.011 ns from a 3.3 ns
offset, so that the phase of ``pclk`` against ``clk`` moves through every
value during a run. It has an APB master, a vector source with the
valid/ready rule and a monitor on every channel.

The bench can't see the ``clk`` edge at which an APB write lands, and, when a
vector arrives at the FIFO just in time, whether the expander can already
take it. It therefore keeps a small set of candidate states of the word
domain. In each cycle every candidate is advanced with every choice that the
interface document allows, and the candidates whose four output words differ
from the design's are dropped. A run fails when no candidate is left, or
when more than 64 remain. The choices allowed are:

* a register write (CTRL, SSC_STEP, SSC_LIMIT, STATUS) lands at one edge
  between the setup phase of its access and three edges after its end;
* the expander takes the oldest vector if it was accepted three or more
  cycles before. If it was accepted exactly two cycles before, the expander
  must take it when it went straight to the prefetch buffer and the expander
  owed no words of an earlier vector (a vector then reaches the pins exactly
  13 cycles after it was accepted). The bench knows that a vector went
  straight there when the FIFO was empty at its arrival, and otherwise
  allows the expander to take it or to send an idle word. In every other
  case it sends an idle word.

A word taken by the expander at cycle t is expected on ``chN_edge_*`` after
edge t + 11. STATUS and FIFO_LEVEL reads are checked after the model has
caught up: each bit must lie between its lowest and highest model value over
the access, widened by two edges at either end (six before it for the BUSY
bits, 16 for the COLLISION bits, which the channel reports at the end of its
pipeline). A table write must end without PSLVERR when the channel was
stopped and empty over the whole access, and with PSLVERR when it ran over
the whole access. The other registers are checked against the last value
written.

=========== =================================================================== ========================
Run         What it checks                                                      Rule or review case
=========== =================================================================== ========================
workload    All four channels run from an empty FIFO with SSC on (an odd step,   O1, Vector stream and
            so the phase's low bits don't repeat), then the source offers a      FIFO, Repeat expander
            vector every cycle, every repeat count 1. Over a
            window of 2,000 cycles the bench prints ``FIGURE vector_rate``
            (vectors accepted per cycle) and ``FIGURE word_rate`` (vector
            words per channel per cycle that match the model). FIFO_LEVEL and
            STATUS are read while the stream runs.
drain       FIFO_LEVEL read 40 times while the FIFO fills slowly, then until    O1, O3, O4, L5, R1
            256 vectors are in; ``vec_ready`` must stay 1 until 256 vectors
            are accepted. A run at repeat count 1 with ``vec_valid`` held at
            1: the fill rule, no idle word, and once acceptance resumes every
            cycle accepts a vector. The fill rule again at R = 2 and R = 3.
            Then 26 drains of 12 vectors, each ending one cycle later against
            the arrival of 40 new vectors, with the order checked.
stop        Runs stopped and restarted in mid-vector (repeat fields 0 to 12),   L1, L2
            with and without SSC and with other start offsets; channels
            started and stopped one by one.
repeat      Repeat field 0 in a stream, then a vector with field 0xFFFF         L2, Edge arithmetic
            (65,536 words of a clock pattern) between short vectors. SSC
            steps by one unit up to 32,767, so the running phase at word n
            is 16 n (n - 1) / 2 units: it passes 16 and 32 units below a
            fine-code boundary (n = 7,572 and 8,102 among others), and
            positions wrap modulo 32 slots.
word_reset  ``rst_n`` alone in mid-traffic: ``vec_ready`` 0 in reset, outputs   L4, R5, Resets
            0, APB reads and writes in reset end with PSLVERR and read 0, an
            access with its setup at the first pclk edge after the release
            ends with PSLVERR, a vector is offered in the first cycle after
            the release, every register reads 0 afterwards (TABLE_DATA_LO,
            TABLE_DATA_HI and SSC_LIMIT non-zero before it) and the stored
            tables are used without being written again. A second reset 0.1
            ns before a clk edge, with the same three registers read
            afterwards. Then 14 reset pulses at different points of
            a pending CTRL.RUN write: the access ends with PSLVERR unless its
            response was registered by the pclk edge at which the APB side's
            copy of the word reset asserts, that error is registered one
            pclk cycle after that edge at the latest, and the channels never
            start (vectors are offered after each pulse). Then a reset just
            after a stop, while the channels' pipelines still hold words.
            Last, three resets around the release of the APB side's copy,
            each with an IRQ_ENABLE write read back: with its setup phase at
            the last pclk edge before ``rst_n`` rises, or at the second edge
            after it, the write must end with PSLVERR after one wait state
            and leave the register at 0. With its setup phase at the third
            edge it must complete and land. Then a reset cuts a stream in
            which every word of all four channels collides (as in the
            partition's ``reset`` run), after COLLISION has read 0xF and with
            at least five vectors still in the FIFO; COLLISION must read 0
            after the clean run on timing set 0 that follows.
apb_reset   ``presetn`` alone while the channels run: the channels go on,       L3, L4, Resets
            ``apb_pready``, ``apb_pslverr`` and ``apb_irq`` are 0 in reset,
            an access started in reset and one with its setup at the first
            pclk edge after it complete normally, the registers are kept and
            the interrupt returns. Then ``presetn`` at every half pclk cycle
            of a pending write to TABLE_DATA_LO: the register holds the old or
            the new value, never a mixture or 0.
registers   Every field read back, address bits 1:0 ignored, unmapped           Register map, Requests
            addresses read 0 with PSLVERR and ignore writes. Underflow sets      that meet
            UNDERFLOW and a W1C during underflow leaves it set. MARKER stays 0
            while the marked vector waits and is set once it is sent. A table
            write to a running channel ends with PSLVERR and leaves the
            entry, one to a stopped channel is accepted, and the next run
            reads it. Collisions on channel 0 alone set COLLISION bit 8 only.
            ``apb_irq`` follows each enable. Then each kind of collision
            (two edges of one word, an edge against the overflow register,
            two edges into the overflow register) on each channel alone, and
            two cases without one (clean edges, and an overflowing edge into
            a slot that holds), each followed by a STATUS read that must
            show exactly that channel's bit or none, and edges moved up to
            five slots either way, judged by the model alone. Last, SSC
            offsets of 1, 0 and -1 with clean tables put slot k exactly k
            units either side of a whole slot.
ssc_enable  One CTRL write sets SSC_EN together with a change of RUN while the   SSC profile generator,
            expander runs without SSC, on a stream of clock patterns (timing     APB registers
            set 0, clean tables, repeat count 1) with SSC_STEP and SSC_LIMIT
            at 0x7FFF: channel 1 starts beside channel 0, channel 1 stops,
            and every channel stops (RUN 0 with SSC_EN 1) before a later run
            starts. The first word sent with the new value must carry s = 0,
            so every fine code of its output word is 0, and the next word
            s = STEP, checked on the outputs directly as well as against the
            model. Then one CTRL write clears SSC_EN while the expander runs
            with SSC on (SSC_LIMIT 0x4000, so every offset after a run's
            first word is at least 0x3FFF from 0), with RUN kept at 3, with
            channel 1 starting, and with channel 1 stopping. The first word
            with the new value must carry s = 0: the edges of that word on
            every running channel share one fine code, and the next 12 words
            carry that code in every slot. The code is 0 on a starting
            channel, while a channel that runs through the write keeps the
            phase fraction that SSC gave it. With RUN kept, no output marks
            the edge at which the write lands, so that word is found by its
            fine codes and must fall within the cycles at which the write can
            land. A fourth case clears SSC_EN together with RUN = 0, and the
            next run with SSC_EN set must carry s = 0 and then +0x4000. Three
            rounds of each with start offsets 2, 5 and 1. The run fails
            unless all 21 cases were seen and at least 300 vector words with
            SSC on were compared.
=========== =================================================================== ========================

Figures
-------

============================= ======== ========== ==========================
Figure                        Measured Target     Run
============================= ======== ========== ==========================
partition ``latency_cycles``  9        at most 10 ``edge_channel`` workload
partition ``word_rate``       1.0      at least 1 ``edge_channel`` workload
top ``vector_rate``           1.0      at least 1 ``baobab_tg`` workload
top ``word_rate``             1.0      at least 1 ``baobab_tg`` workload
============================= ======== ========== ==========================

All partition runs together take under 0.2 s of simulation, and all top runs
about 2.4 s, most of it the 65,536-word vector of ``repeat``.

Mutants
-------

``signoff run signoff/edge_channel.toml --only mutants`` passes with the
partition bench, with 29 of 30 mutants over all modules and 18 of 20 in
control logic caught. Its survivors are the SRAM read enable held during
writes (two mutants) and the datapath clock gate held on. No output uses the
read data of a write cycle, and the gate only saves power.

``signoff run signoff/baobab_tg.toml --only mutants`` passes as well, with 27
of 30 mutants over all modules and 17 of 20 in control logic caught. The
survivors are ``apb_prdata`` without reset (the interface document sets no
value for it outside an access), two crossbar mutants of the collision
selection that the top's traffic doesn't reach, and three control mutants: a
pipeline valid flop without reset, a channel's run register stuck at 0 (the
expander always sends words to a running channel, so the pipeline is never
empty while it runs), and a partition's table-write accept stuck open except
for its word term. The top can't show the last one, because it raises
``table_write`` only for a write that it has accepted, so the partition can
only write the entry that it last wrote again. The partition bench catches that
mutant in its ``stop`` and ``reset`` runs.

A lost reset outside the draw, the crossbar's P7 collision register
(``collision_p7``) without its reset, keeps the collision of a word that a
reset cuts while the datapath clock is gated, and raises ``status_collision``
for one cycle when the next run starts. The collision streams cut by a reset in
the partition's ``reset`` run and the top's ``word_reset`` run catch it.

Run record: a clone of commit 2f18c25 with line 60 of
``edge_channel_crossbar.sv`` (``collision_p7 <= 1'b0;``) replaced by an empty
statement, then ``signoff run signoff/edge_channel.toml --only design,bench``
and ``signoff run signoff/baobab_tg.toml --only design,bench``:

.. code-block:: text

   FAIL  bench        7 of 8 items passed, 19 s
           fail run/test=reset: BENCH FAIL (2 errors), after: ERROR 16590000 edge 2212: status_collision 1, expected 0
   FAIL  bench        11 of 12 items passed, 42 s
           fail run/test=word_reset: BENCH FAIL (2 errors), after: ERROR 50925000 clk 6790: run without collisions after a word reset that cut colliding words: COLLISION reads f

Readings of the specification
-----------------------------

The benches rest on these readings where the interface document leaves
room:

* The partition's reset ends two ``clk`` edges after its ``rst_n`` rises,
  because the plan retimes it through two flops. Words registered at those
  two edges are ignored, and table writes at those and the next edge.
* A response that the APB side registers at the ``pclk`` edge at which its
  copy of the word reset asserts was decided before that edge, so it may
  end OKAY. A later response must be PSLVERR. The copy asserts at the first
  ``pclk`` edge after ``rst_n`` falls, and the bench also allows the second
  when ``rst_n`` falls within 1 ns of the first.
* The copy is asserted until the third ``pclk`` edge after ``rst_n`` rises.
  An access whose setup phase is at the second edge has its access phase
  between the second and third edges, while the copy is still asserted, so
  it ends with PSLVERR after one wait state. One whose setup phase is at the
  third edge begins its access phase after the release and completes
  normally.
* ``status_collision`` pulses in the cycle in which its output word is on
  ``edge_*``.
* ``ctrl_start_offset`` is taken with the first word of a run. The partition
  bench holds it for 13 cycles after a run starts and changes it within runs
  after that.
* A CTRL write takes effect at one edge for both the expander and the
  channels' RUN bits.
* SSC steps, limits and offsets are given for a 20-bit phase and scaled by
  2^(F-20), so that the profiles move the phase by the same fraction of a
  slot at any ``PHASE_WIDTH``.

Misses and weaknesses
---------------------

* A table write at the top while its channel drains after a stop is not
  tested, because an APB access is longer than the drain. The partition bench
  covers that case at the partition ports.
* Writes cut by ``presetn`` are tested on TABLE_DATA_LO only, with the
  channels stopped. A cut write to CTRL would leave the model unable to tell
  whether the channels should run.
* A master that holds its access across ``presetn`` (so that a landed write
  lands a second time) is not tested; the bench's master abandons an access
  when ``presetn`` asserts.
* Scan shift is not exercised by these benches, and they have not yet been
  run on netlists (the sign-off ``gatesim`` check).
* Reads of STATUS and FIFO_LEVEL are checked against a window of model
  values, so an error of one or two cycles in when a flag is set is not
  seen.
* A CTRL write that clears SSC_EN and leaves RUN as it is can't show the
  edge at which it lands, because no output marks that edge. A design whose
  first word after such a write still carried the old offset would look the
  same as one in which the write landed a cycle later, so only the cases in
  which RUN changes with SSC_EN catch that fault.
