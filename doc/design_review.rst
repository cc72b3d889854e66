Design review
=============

The plan was reviewed against the statement of work before design work began,
by working concrete cases through it. A second review of the plan added five
more cases, a review of the changes after the first full pass added
three, and a review of the power plan of release 1.2 added seven. Each row below gives the failing case, its severity, the fix now
in the plan and the interface document (or the reason for none), and the run
that covers it. Run names are the bench runs listed in the verification plan.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - Three single-port 256x64 SRAMs move 192 bits a cycle, and a FIFO that
       stores and passes one vector a cycle needs 384. With 256 vectors
       preloaded and every repeat count 1, ``vec_ready`` stays low for 256
       cycles.
     - blocker, fixed in part
     - Bypass into a prefetch buffer while the SRAMs are empty, reads first,
       and the fill rule (backlog changes by at most 1 - 2/R a cycle) stated
       in the interface document and the README. Six two-port macros would
       lift the limit but change the macro set.
     - top ``workload`` (``vector_rate``, ``word_rate``) and ``drain``
   * - O2
     - Table offsets fed into the prefix sum accumulate: a +10 ps deskew in
       every increment moves slot k by (k+1) x 10 ps and the channel slips a
       slot every three words.
     - serious, fixed
     - Shift and deskew are added after the prefix sum, at P6, and never enter
       the running phase.
     - partition ``deskew`` (constant deskew, clock pattern, no drift)
   * - O3
     - A bypassed vector could overtake the last SRAM read in flight.
     - minor, fixed
     - Bypass only while the SRAMs are empty and no read is in flight.
     - top ``drain`` (drain ends as new vectors arrive, order checked)
   * - O4
     - Per-bit synchronizers on the FIFO level read 255 or 0 between 127 and
       128.
     - minor, fixed
     - Every register, the level included, is read through the handshake.
     - top ``drain`` (level reads during preload against the model)
   * - L1
     - Gating the datapath on stop froze nine words in the pipeline and sent
       the old tail at the next start.
     - serious, fixed
     - The gate stays enabled until the pipeline, overflow and output
       registers are empty, and the output registers load a word without
       transitions.
     - partition ``stop``, top ``stop``
   * - L2
     - A repeat count of zero left a cycle with a vector and nothing to send.
     - serious, fixed
     - The field is the count minus one, 1 to 65,536 words.
     - top ``repeat`` (fields 0 and 0xFFFF)
   * - L3
     - ``presetn`` during a handshake cleared the request's address and data
       after the word side had seen the request, so the write landed with
       reset values.
     - serious, fixed
     - Address, data and direction sit in flops without reset, loaded when the
       request rises.
     - top ``apb_reset`` (``presetn`` at each phase of a pending write)
   * - L4
     - Configuration in two copies was split by a one-domain reset.
     - serious, fixed
     - One copy of every register in the ``clk`` domain, PSLVERR while the
       word domain is in reset.
     - top ``word_reset`` and ``apb_reset``
   * - L5
     - With a backlog and R = 2 only one vector is accepted every two cycles,
       against the plan's claim of one a cycle.
     - minor, fixed
     - As O1: the fill rule is stated.
     - top ``drain``
   * - B1
     - Placing everything from P4 on below the strips gives about 69% local
       density there.
     - serious, fixed
     - The prefix sum takes the south half of the column.
     - first placed partition, density by region in its run record
   * - B2
     - The fallback outline does not fit the top, and access to the rotated
       tables' pins is unproved.
     - serious, fixed in the plan
     - A trial placement and route of the rotated tables on the partition's
       floorplan before the top's outline is fixed; fallback outline stated.
     - run record of the pin-access trial
   * - B3
     - Setting the phase width to reach a cell count.
     - minor, no change
     - The width is set once within 16 to 24 from the first synthesis; every
       width serves the function.
     - first synthesis record

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - After a backlog, the last SRAM read is in flight, so the bypass is
       barred and the waiting vector is written; the next cycle reads it, and
       the FIFO settles at one vector every two cycles with idle words in the
       pattern.
     - serious, fixed
     - With the SRAMs empty and a read in flight, the vector waits one cycle
       in the skid buffer and then bypasses. The prefetch buffer holds four
       vectors to cover the gap.
     - top ``drain`` (rate after the drain, no idle word)
   * - R2
     - Two edges can fall in one output slot, and no rule said what is sent.
     - serious, fixed
     - Stated rule: an edge of the current word beats the overflow, the higher
       slot index wins within a word, the others are dropped and a sticky
       COLLISION flag is set.
     - partition ``collide`` (the worked example and random cases)
   * - R3
     - Slots realigned past the end of their word had no storage, and a stop
       discarded them.
     - serious, fixed
     - Overflow register at P8 merged into the next output word; it counts as
       a held word for the clock gate and drains before the idle word.
     - partition ``stop`` (stop after an overflowing word)
   * - R4
     - An asynchronous word reset clears the table address register while the
       macros sample it, which can disturb stored words; simulation keeps the
       contents.
     - serious, fixed
     - Registers that drive SRAM pins have no asynchronous reset, and every
       input of theirs changes only at a clock edge, so tables survive a word
       reset as the interface states. TABLE_DATA_LO and TABLE_DATA_HI, whose
       values a table write carries, clear synchronously, and the word side's
       handshake registers clear only towards no access. Zero-delay
       simulation can't show the disturbance itself.
     - partition ``reset`` (reset 100 ps before an edge, run without
       rewriting the tables); the absence of reset pins on those registers is
       held by the scan and floorplan target check; the ``reset-skew`` check
       cuts a table write that the register block issues with a reset that
       reaches each register at its own time, and resets the word domain
       while the handshake is idle after a refused write
   * - R5
     - An APB write answered with PSLVERR during a word reset still reached the
       word side after its reset and started the pattern.
     - serious, fixed
     - After its reset the word side ignores the request until it has seen it
       low, and the APB side samples its copy of the word reset at the next
       pclk edge, so even a short pulse ends the access with PSLVERR.
     - top ``word_reset`` (reset pulse during a pending CTRL write); the
       ``reset-skew`` check cuts accesses with a copy of the word reset that
       reaches each APB register at its own time

Review of the changes after the first full pass
-----------------------------------------------

This review read the requirements, the plan with its changes after the first
full pass, the constraints, the clock script and the run records. Nothing was
run for it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Hold into the partitions' P0 registers fails at fast_1p32V_m40C in
       flat timing. The broadcast register ``ctrl_start_offset[0]`` reaches
       ``u_channel0`` P0 with -0.109 ns, where the top's sign-off on the
       partition views reads +0.056 ns. The partitions hang on their own
       branch of the tree, and the balance to the views' mean of two corners
       leaves the broadcast registers early and P0 late at fast.
     - blocker, fixed
     - The top's clock branch to each partition was built backwards, so the
       partition's pin hung on a 300 um wire with 0.27 ns of slew, which a
       view written with an ideal clock edge cannot show. The branch now ends
       on a repeater beside the pin, the tree is balanced at the fast corner,
       and the top's hold repair keeps 0.15 ns beyond the uncertainty at
       every partition input and at the ``status_*`` captures. The views,
       flat timing and the flow read sign-off's extraction at each corner.
       The measured skew is in the plan.
     - flat timing, both modes, both corners, on the final run of release
       1.1: boundary hold +0.148 ns flat and +0.192 ns on the views at the
       fast corner, ``status_*`` +0.265 ns (run record "Flat timing across
       the hierarchy")
   * - C2
     - The 2.7 ns edge-output budget is spent twice. A partition's ``edge_*``
       path may end 4.575 ns after its mean clock arrival, and the top adds
       its port buffer (about 0.17 ns at the slow corner) against the same
       4.575 ns, so a partition path with zero slack fails at the top by
       about 0.17 ns. No such path fails on the release build.
     - minor, fixed
     - The partition's implementation constraint on ``edge_*`` is 2.9 ns,
       the 2.7 ns plus the port stage and the slow-corner lateness, with the
       split in the plan's budget table. The locked 2.7 ns stays as it is.
     - flat timing setup at the slow corner on the final run of release 1.1
       (+0.059 ns worst, inside a partition), and sign-off of the top on the
       ``chN_edge_*`` ports
   * - C3
     - The floorplan check held the partitions to 10 um above the south edge
       and failed all four at the plan's 30 um.
     - minor, fixed
     - The utilisation check holds every partition at the setup's partition
       offset, compares that offset with the plan's 30 um and counts the four
       rows under the partitions. The case that lifts ``u_channel1`` by 40 um
       fails against the 30 um.
     - ``make utilisation BLOCK=baobab_tg`` and the lifted-partition case of
       ``make margins-faults``, both shown in the run record of the
       port-buffer strip's IR drop

The review found one figure that passes sign-off without worked numbers: the
IR drop in the strip of port-buffer rows under the partitions, which it took
to be fed only along Metal1 rails from the straps in the channels. The run
record of the port-buffer strip's IR drop takes it from the release build
(commit cb3e731). The worst drop in the strip is 0.040 mV on VDD and 0.036 mV
on VSS, about 0.003% of the supply against the top's share of 1.5%. Both
supplies reach the strip's rails through vias about every 50 um from a
TopMetal2 strap across the strip.

Review of the power plan
------------------------

This review read only the requirements and the plan's power section with the
rest of the plan, and worked a mode change, a reset in mid-traffic, a gated
register at scan shift and hold across the boundary at the fast corner
through the new clock trees, with cell figures from the kit's Liberty. It
came after the first tree trials on release 1.1's placement and before the
final run of release 1.2. The mode change, the reset, the gated register at
scan shift and the 0.15 ns hold margin at the partition inputs showed no
fault: no gate is added, ``scan_en`` still opens every gate while shifting,
and about 0.095 ns of the hold margin is left after the view's missing
derate and the clock pin's slew.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - A ``sg13g2_buf_2`` leaf with eight registers and about 47 fF of load
       gives about 163 ps of slew at the slow corner, over 150 ps, and only
       22 fF of headroom at typical before routing.
     - major, no fault at sign-off's corner
     - Sign-off's 150 ps limit on clock-pin slew applies at the typical
       corner, and the constraints' 1.0 ns at every corner. The plan now
       states the corner and both figures. Routing's extra wire on the leaf
       nets is measured, not assumed.
     - sign-off's clocks check (``clock_slew_ps`` at typical) and the slew
       check at every corner on the final run of release 1.2: 111.3 ps in
       the partition and 134.2 ps at the top, no slew over at any corner
   * - P2
     - The partitions' insertion grows 0.36 ns at slow and 0.12 ns at fast,
       while the top's balance chain scales less between corners, so with
       the balance at the fast corner a partition can be clocked up to half
       a stage late at slow. The ``edge_*`` pins keep 0.2 ns beyond 2.7 ns,
       of which the port buffer takes about 0.17 ns.
     - minor, closed
     - Stated in the plan. The balance stays at the fast corner, where hold
       across the boundary binds.
     - the top's balance report and flat timing on the final run of release
       1.2: the partitions' registers within 0.018 ns of the top's mean at
       fast and 0.087 to 0.129 ns after it at slow, and the ``chN_edge_*``
       paths at +3.351 ns of setup at slow
   * - P3
     - The input budget's "insertion difference up to 0.5 ns" is really the
       partition's whole insertion less the offset, about 2.0 ns with the
       new tree, so the margin on the 4.0 ns input budget is about 0.84 ns,
       not 2.5 ns.
     - minor, no fault
     - The top's broadcast registers are balanced to the partition's
       registers, so the budget still holds with about 0.8 ns to spare.
     - flat timing setup at the slow corner on the final run
   * - P4
     - The dismissal of skipping repeated table reads rested on address
       toggles, which allow up to 43% of reads to repeat.
     - minor, fixed
     - The plan now gives the workload's rule: every word's timing set is
       drawn uniformly from 0 to 255, so one read in 256 repeats.
     - the sustained workload of the partition's testbench
   * - P5
     - The flow's estimate was compared with sign-off only in total, while
       the saving lies in the clock class.
     - minor, fixed
     - The plan and the run record "Power" give the comparison class by
       class on release 1.1's routed partition (clock 12.7 against
       12.65 mW).
     - the run record "Power"
   * - P6
     - A partition's ``scan_out`` feeds a top chain. Its view leaves out the
       5% early derate on the deeper tree, about 0.043 ns at fast, so hold
       in ``shift`` could end below zero if the top kept only the 50 ps
       uncertainty there.
     - minor, closed
     - No change before the final run. The scan paths across the boundary
       are timed flat.
     - flat timing in ``shift`` at the fast corner on the final run of
       release 1.2: +0.286 ns of hold from the partitions' ``scan_out``
   * - P7
     - Figures that did not agree: 15% under 46.38 mW is 39.42 mW, not
       39.5 mW; the tree buffers and hold buffers differed between the
       plan's sections; corners were missing on slack figures.
     - minor, fixed
     - The plan now holds to 39.42 mW and 172.24 mW beside the sign-off
       goals, and names the corner of every slack.
     - none needed

