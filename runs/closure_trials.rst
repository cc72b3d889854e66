Closure trials after the first release build
============================================

Before the final run, the closure changes were tried on two scratch builds.
The top trial rebuilt the top from its clock tree on, on the release build's
partition and views, with the top's new clock script (commit 827a25b). The
partition trial rebuilt the partition from synthesis with the working tree of
commit 4853918 and the kit set-up of 0a6ce86. Each trial found faults that
the final run then carried fixed.

Flow against sign-off
---------------------

The flow's last report of the trial top read setup +0.207 ns in function
mode, where sign-off read +0.450 ns on the same database and extraction. The
worst path, ``u_expander.remaining[0]_reg`` to
``u_vector_fifo.counted[7]_reg``, gave the two figures in one session each,
with only the cell Liberty changed:

======================================================= ============
Cell Liberty                                            Slack (ns)
======================================================= ============
kit's ``libs.ref`` (revision 0.1.4), read by the flow   +0.207
flow platform's copy (revision 0.1.3), read by sign-off +0.450
======================================================= ============

The flow and every own check now read the platform's copy, the files that
sign-off reads. The SRAMs stay on ``libs.ref``, whose 256x64 view differs
from the platform's only in the output pins' ``max_capacitance``, which the
platform's copy writes as a string that OpenROAD reads as 6.4e-14 pF
(``RSZ-0169`` at global placement).

Clock gates at placement
------------------------

The first partition trial gave setup -2.243 ns and TNS -1,294 ns after the
clock tree, with "clock network delay (ideal)" on the gated registers. The
negative latency that placement puts on each clock gate's pins stayed in the
timer after the tree was built, and a latency set on a pin keeps the clock
ideal from there on. The tree stage now takes it off first, and the tree's
figures became +0.101 ns setup and +0.044 ns hold.

Far clock sinks
---------------

Sign-off of the partition trial failed the clock slew at the typical corner,
240.82 ps against 150 ps at ``status_busy_reg/CLK``. The far-sink buffer had
taken every register more than 150 um from a leaf driver, and they lay up to
1,000 um apart (``status_busy_reg`` at y = 127 um, ``format_p0[3]_reg`` at
y = 1,102 um), so the buffer at their centre drove 600 um each way. Far
registers are now grouped within 50 um, with one buffer a group. The top now
uses the same step, which the trial top needed too: its tree had hung
``u_vector_port.skid_second[108]_reg`` 866 um from its leaf buffer
(159.8 ps of clock slew at the typical corner).

ECO rounds
----------

After the partition trial's ECO round, sign-off read setup -0.011 ns on one
endpoint, ``u_phase.position_p6[58]_reg``, and five slew and one
capacitance violation (an SRAM output at 71.8 fF against 64 fF). The round's
repair had reached only +0.002 ns, by sizing: its buffering stopped on the
extracted nets (``RSZ-0075``), and in a second round it stopped the session
(``RSZ-0074``, a net whose global routes no longer reach all its pins). The
path runs through one-size gates on long nets:

.. code-block:: text

   1    0.044    0.609    0.547    4.196 ^ _12282_/Y (sg13g2_a22oi_1)
   1    0.038    0.512    0.461    8.522 ^ _12392_/X (sg13g2_xor2_1)
                  0.512    0.004    8.527 ^ u_phase.position_p6[58]_reg/D (sg13g2_sdfrbpq_1)
                                    -0.011   slack (VIOLATED)

The ECO stage now runs in rounds: sign-off extracts each round's result, and
the result is timed in both modes as sign-off times it, until setup, hold,
slew and capacitance all pass or three rounds have run. The setup repair
falls back to sizing when its buffering stops, and each one-size driver of a
net longer than 60 um on a path still short of the margin gets a buffer
beside it. A second round on the trial's database with that step:

================================= ============== ==============
Figure, sign-off's extraction     After round 1  After round 2
================================= ============== ==============
Setup, func (ns)                  -0.011         +0.055
Hold (ns)                         +0.025         +0.035
Slew violations                   5              0
Capacitance violations            1              1
================================= ============== ==============

The capacitance violation was the SRAM output, which the driver-side buffer
skipped for a macro driver. The final run has that buffer for macro drivers
too.

The partition's global-route setup margin also went from 0.05 ns to 0.20 ns,
since the RC correlation record shows the P6 sums' estimate there up to
0.4 ns better than extraction.
