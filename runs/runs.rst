Runs
====

One line for each run that decided something. Slack is at slow_1p08V_125C
with 5% derates and 225 ps of setup uncertainty; hold at fast_1p32V_m40C.
Before the clock tree both are with ideal clocks and placement parasitics, so
they are estimates. A dash means the run did not reach that figure.

======================= =============== ======== ======== ========= ========= ===== ========== =======================
Run                     Stage reached   WNS (ns) TNS (ns) Hold (ns) Overflow  DRC   Area (um2) Record
======================= =============== ======== ======== ========= ========= ===== ========== =======================
B2 pin-access trial     detailed route  -        -        -         0         0     -          b2_pin_access_trial.rst
first synthesis         synthesis       -        -        -         -         -     277,661    first_synthesis.rst
partition placement 1   placement       -0.180   -0.522   -         -         -     347,521    edge_channel_place.rst
partition placement 2   placement       +0.230   0.000    -         -         -     357,141    edge_channel_place.rst
top placement           placement       +0.367   0.000    -         0 (trial) -     213,228    top_place.rst
partition route 1       final           -1.204   -        +0.053    2         0 (1) -          edge_channel_route.rst
partition route 2       final, sign-off -1.053   -32.42   -0.008    46        0     380,200    edge_channel_route.rst
partition route 3       final, sign-off -0.608   -3.727   +0.019    0         0     385,230    edge_channel_route.rst
top route               final, timing   +0.617   0.000    +0.013    0         0     265,514    top_route.rst
density 0.75            final, timing   -0.415   -        -0.046    0         0     379,741    edge_channel_route.rst
density 0.85            final, timing   -0.138   -        -0.014    0         0     376,129    edge_channel_route.rst
partition route 4       sign-off PASS   +0.055   0.000    +0.040    0         0     377,158    edge_channel_route.rst
top route 2             sign-off PASS   +0.515   0.000    +0.056    0         0     273,479    top_route.rst
top trial               sign-off timing +0.450   0.000    +0.063    0         -     -          closure_trials.rst
partition trial         sign-off FAIL   -0.011   -0.011   +0.025    0         0     378,050    closure_trials.rst
partition, release 1    sign-off PASS   +0.018   0.000    +0.027    0         0     378,516    release.rst
top, release 1          sign-off PASS   +0.101   0.000    +0.030    0         0     281,016    release.rst
partition, release 1.1  sign-off PASS   +0.059   0.000    +0.031    0         0     379,157    release.rst
top, release 1.1        sign-off PASS   +0.081   0.000    +0.030    0         0     283,623    release.rst
power by class, 1.1     sign-off power  -        -        -         -         -     -          power.rst
partition, 1.2 first    sign-off FAIL   +0.051   0.000    +0.010    0         0     363,285    release.rst
top, 1.2 first          sign-off FAIL   +0.068   0.000    +0.000    0         0     256,289    release.rst
partition, release 1.2  sign-off PASS   +0.063   0.000    +0.030    0         0     362,176    release.rst
top, release 1.2        sign-off PASS   +0.071   0.000    +0.033    0         0     256,044    release.rst
power by class, 1.2     sign-off power  -        -        -         -         -     -          release.rst
partition, RC attempt 4 sign-off FAIL   +0.069   0.000    +0.033    0         0     367,180    rc_correlation.rst
top, RC attempt 4       sign-off FAIL   +0.050   0.000    +0.023    0         0     255,400    rc_correlation.rst
partition, RC attempt 5 sign-off FAIL   +0.088   0.000    +0.016    0         0     367,890    rc_correlation.rst
top, RC attempt 5       sign-off FAIL   +0.054   0.000    +0.018    0         0     258,220    rc_correlation.rst
partition, main 0a927e4 sign-off PASS   +0.088   0.000    +0.016    0         0     367,908    rc_correlation.rst
top, main 0a927e4       sign-off PASS   +0.047   0.000    +0.025    0         0     255,204    rc_correlation.rst
partition, 1.3 first    sign-off PASS   +0.100   0.000    +0.029    0         0     365,212    release.rst
top, 1.3 first          sign-off FAIL   +0.037   0.000    +0.030    0         0     258,149    release.rst
partition, release 1.3  sign-off PASS   +0.097   0.000    +0.029    0         0     365,099    release.rst
top, release 1.3        sign-off PASS   +0.066   0.000    +0.024    0         0     260,089    release.rst
partition, release 1.4  sign-off PASS   +0.132   0.000    +0.030    0         0     365,331    release.rst
top, release 1.4        sign-off PASS   +0.091   0.000    +0.027    0         0     262,671    release.rst
partition, release 1.5  sign-off PASS   +0.132   0.000    +0.030    0         0     365,331    release.rst
top, release 1.5        sign-off PASS   +0.091   0.000    +0.027    0         0     262,671    release.rst
======================= =============== ======== ======== ========= ========= ===== ========== =======================

Route 1's DRC count is the router's; the kit's deck found one M1.e marker
on its GDS. Route 2's figures are sign-off's (extracted, slow corner for
setup, fast for hold), and its overflow is the global router's count before
repair. The top's route figures are sign-off's timing group (slow setup, fast hold, both modes). The top's area is its own cells; its slack is in function mode (+0.196 ns
with the flow constraints, which also time the scan controls at the function
period).

The density runs are the third run's flow with only the placement density
changed, judged by sign-off's slack, electrical and clocks checks alone.
Partition route 4 and top route 2 are the first release build, made in
steps and signed off with ``SIGNOFF PASS`` at both levels; its record is
``runs/release.rst`` as of commit cb3e731, which the record of release 1.0
has replaced.

The top trial rebuilt the top from its clock tree on the release build's
partition, and was judged by sign-off's timing groups only. The partition
trial ended after one ECO round. Partition and top "release 1" are the final
run of release 1.0, one ``make signoff`` from a clean clone of commit 3a1cfc5
(``runs/release.rst``). Partition and top "release 1.1" are the final run of
release 1.1, one ``make signoff`` from a clean clone of commit 5da16b9, with a
diode beside each of the partition's table inputs (same record).

Partition and top "1.2 first" are the first final run of release 1.2, one
``make signoff`` from a clean clone of commit 799fd3a with both clock trees
built of smaller buffers. The partition failed sign-off on one port
register's clock skew, and the top only on the partition's verdict; its
hold was +0.000055 ns. Partition and top "release 1.2" are the final run of
release 1.2, one ``make signoff`` from a clean clone of commit ec56ceb,
with the far-sink clock buffers back below their leaf.

Partition and top "RC attempt 4" are a final run of commit e3380aa, the
fourth attempt at the RC correlation figure (layer RC fitted to release 1.2,
long gate nets buffered at global route). The partition failed sign-off on
one port register's clock skew, the top only on the partition's verdict,
and RC correlation missed; the attempt was not adopted.

Partition and top "RC attempt 5" are a final run of commit ed438ac, the
fifth attempt (far-sink clock buffers fed through buffer chains, a port
register check at the clock stage, Metal1 at the fourth attempt's length
ratio). Every layer of RC correlation passed and 12 endpoints missed; the
partition failed sign-off on one SRAM output's capacitance (64.03 fF
against 64 fF), the top only on the partition's verdict. It was not
adopted.

Partition and top "main 0a927e4" are a final run of commit 0a927e4, the
fifth attempt with the flow's count of electrical violations fixed. Both
levels passed sign-off and RC correlation missed on 12 endpoints; its flow
is main's, and the release stays commit ec56ceb.

Partition and top "1.3 first" are a final run of commit 4cb0086, release
1.3's RTL with the benches of commit 77378b4. The top failed sign-off only
on its bench runs, which still held the old reset count, and the stricter
antenna deck failed at both levels on SRAM clock pins. "Release 1.3" is the
final run of commit 1679a85, which adds diodes at those pins (run record
"Release 1.3").

Partition and top "release 1.4" are the final run of commit 5580d8c, whose
top RTL clears TABLE_DATA synchronously and whose word-side handshake
clears only towards no access (run record "Release 1.4"). The partition's
netlist is release 1.3's. Partition and top "release 1.5" are the final run
of commit 2f18c25, which adds bench cases only; its build repeated release
1.4's exactly (run record "Release 1.5").
