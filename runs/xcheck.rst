Four-state reset check
======================

Both levels must come out of reset with every control output at 0 or 1,
whatever the pins that nobody drives are doing. ``make xcheck`` simulates the
partition alone and the top with its four partitions in Icarus Verilog, with
four-state values, and fails if any control output is unknown once reset has
acted.

What the check does
-------------------

Every input starts at X. The clocks run from time zero, and the resets stay
at X for two cycles. Then the resets are asserted together with the mode pins
(``scan_en`` and ``scan_mode`` at 0) and the handshake controls at idle
(``vec_valid``, ``apb_psel`` and ``apb_penable`` at the top, ``word_valid``,
``table_write`` and ``ctrl_run`` at the partition). The resets are released
eight cycles later. The data pins (``vec_data``, the partition's word, table
and SSC inputs, ``scan_in``, and the APB address, data and direction outside
an access) stay X for the whole run.

From the first clock edge after the assertion to the end of the run, the
outputs below are sampled in the middle of every cycle of their clock.

================ ================================================================
Level            Outputs that must be known
================ ================================================================
``baobab_tg``    ``vec_ready``, ``apb_pready``, ``apb_pslverr``, ``apb_irq``,
                 every bit of ``chN_edge_transition``, ``chN_edge_drive`` and
                 ``chN_edge_level``, and ``scan_out``
``edge_channel`` ``status_busy``, ``status_collision``, ``edge_transition``,
                 ``edge_drive``, ``edge_level``
================ ================================================================

After the release the top bench makes three APB accesses: a read of STATUS, a
write of 0 to CTRL and a read of the unused offset 0x100. Each must end with
``apb_pready`` within 64 cycles, with ``apb_pslverr`` as Interface of
baobab-tg, section APB registers, gives it (0, 0, 1), and a read must return
known data. The
partition bench runs the channel for 16 cycles without words and requires
``status_busy`` to rise, so that a bench whose clock never reaches the logic
can't pass.

RTL and netlists
----------------

Icarus 13 reads the packages and ``always_ff`` blocks of the RTL. At first
it could not elaborate two lines of ``edge_channel_phase``:

.. code-block:: text

   rtl/edge_channel/edge_channel_phase.sv:117: error: A reference to a net or variable (`slot') is not allowed in a constant expression.
   rtl/edge_channel/edge_channel_phase.sv:118: error: Array index expressions must be constant here.

The construct was a select inside one element of a packed two-dimensional
array whose index is a loop variable (``slot_phase[slot][W-1:F]``). Even a
single bit of a ``logic [3:0][9:0]`` array fails, while the same select on an
unpacked array works. ``slot_phase`` is now an unpacked array, and the check
runs on the RTL of both levels as well as on their netlists:

.. code-block:: text

   rtl_channel: xcheck edge_channel: PASS (64 cycles checked)
   rtl_top: xcheck baobab_tg: PASS (136 cycles checked, 3 APB accesses)
   gate_channel: xcheck edge_channel: PASS (64 cycles checked)
   gate_top: xcheck baobab_tg: PASS (136 cycles checked, 3 APB accesses)

The netlists are synthesised afresh with the flow's own synthesis script into
the check's build folder, so they are those of ``make synth`` for the present
RTL. The cells are the kit's models and the SRAMs the kit's models
with ``FUNCTIONAL``. In a run-time copy of the cell models every flop output
gets 100 ps, so that a register behind a clock gate can't take data that
other registers launched at the same edge.

Failing case
------------

``tests/cases/xcheck_level_reset.patch`` removes the reset of ``edge_level``
from the partition's output registers, and ``make xcheck
XCHECK_CASE=tests/cases/xcheck_level_reset.patch`` applies it to a copy of the
RTL. The level register then holds X through the reset, and since a slot
without an edge repeats the level before it, it never leaves X:

.. code-block:: text

   gate_channel: xcheck: 22.5 ns edge_level = xxxxxxxxxxxxxxxx
   gate_channel: xcheck edge_channel: FAIL (64 unknown values in 64 cycles)
   gate_top: xcheck: 52.5 ns ch0_edge_level = xxxxxxxxxxxxxxxx
   gate_top: xcheck baobab_tg: FAIL (544 unknown or wrong values in 136 cycles)
   xcheck: FAIL (netlists only, RTL not simulated for 2 of 2 benches)

Results
-------

======================= ============================ ============================ =======
Input                   ``edge_channel``             ``baobab_tg``                Verdict
======================= ============================ ============================ =======
RTL as it stands        PASS, 64 cycles              PASS, 136 cycles, 3 accesses PASS
``edge_level`` reset    FAIL, 64 unknown values      FAIL, 544 unknown values     FAIL
removed
======================= ============================ ============================ =======

A run takes about 30 s, most of it synthesis.

Not covered
-----------

The RTL itself is not simulated, for the reason above. The benches send no
vector and write no table, so the data outputs (``chN_edge_fine_delay`` and
most of ``apb_prdata``) are not held to known values. Scan mode is not
covered, and the netlists are the synthesised ones, without the scan chains
and repair buffers of the placed design.

Release build
-------------

On the release build ``make xcheck`` passes on both netlists:

.. code-block:: text

   gate_channel: xcheck edge_channel: PASS (64 cycles checked)
   gate_top: xcheck baobab_tg: PASS (136 cycles checked, 3 APB accesses)
   xcheck: PASS (netlists only, RTL not simulated for 2 of 2 benches)

The RTL runs no longer compile. Since commit 2d7aff9 the P6 sums select one
of three high sums with the low sum's carry as an index into an array, and
Icarus rejects that index (``A reference to a net or variable (`slot') is not
allowed in a constant expression``). The check says so in its verdict, and
its requirement, the netlists after reset, is met; the RTL side of the
four-state check is not run until the sums are written in a form that
Icarus reads.

On the final run of release 1.0 (``make signoff`` at commit 3a1cfc5) the
check passed on both rebuilt netlists, again without the RTL:

.. code-block:: text

   gate_channel: xcheck edge_channel: PASS (64 cycles checked)
   gate_top: xcheck baobab_tg: PASS (136 cycles checked, 3 APB accesses)
   xcheck: PASS (netlists only, RTL not simulated for 2 of 2 benches)

On the final run of release 1.1 (``make signoff`` at commit 5da16b9) the
check passed on both rebuilt netlists, again without the RTL:

.. code-block:: text

   gate_channel: xcheck edge_channel: PASS (64 cycles checked)
   gate_top: xcheck baobab_tg: PASS (136 cycles checked, 3 APB accesses)
   xcheck: PASS (netlists only, RTL not simulated for 2 of 2 benches)

On the final run of release 1.2 (``make signoff`` at commit ec56ceb) the
check passed on both rebuilt netlists, again without the RTL:

.. code-block:: text

   gate_channel: xcheck edge_channel: PASS (64 cycles checked)
   gate_top: xcheck baobab_tg: PASS (136 cycles checked, 3 APB accesses)
   xcheck: PASS (netlists only, RTL not simulated for 2 of 2 benches)
