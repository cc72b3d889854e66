# baobab-tg

baobab-tg is the four-channel pattern edge generator of a tester pin-electronics
ASIC, in IHP SG13G2 at 133 MHz. It takes 192-bit test vectors on a valid/ready
stream, buffers them in a 256-deep FIFO of three SRAMs, expands their repeat
counts and sends each of four pin channels one 16-slot edge word every 7.5 ns
cycle, 2.13 Gb/s per pin. Each channel is a hardened partition, `edge_channel`,
placed four times in the top, `baobab_tg`. The partition reads a
pre-compensation and an edge-offset table by timing set, forms a running phase
with a spread-spectrum offset, and realigns the slots through a 16x16 crossbar
into transition, level, drive enable and 7-bit fine delay for its serializer.

![The top: four partitions (blue), three FIFO SRAMs (magenta) and the top's own cells (yellow)](runs/top_overview.png)

**Status: not signed off.** Release 1.5's final run, one `make signoff`
from a clean clone of commit 2f18c25, rebuilt both levels to GDS and ended
`SIGNOFF PASS edge_channel` (28 checks) and `SIGNOFF PASS baobab_tg` (29
checks; the lock check had no locked limits beside the clone, and `signoff
lock` and `signoff run --release` compared them), with the power, die-area
and timing goals met. One of the
project's own checks fails on it, RC correlation (Metal1 -11.2%; every
endpoint within 225 ps this time), as it has in every attempt, and it stands
in `signoff/pending`. Every other own check passes.

## Release 1.5

Release 1.5 is commit 2f18c25. It adds bench cases and changes no RTL,
constraint or flow file: in both benches a word reset cuts a stream in which
every word collides, and the run after it must report no collision. The
crossbar's P7 collision register without its reset now fails both benches
(verification plan, section Mutants). Its final run, one `make signoff` from
a clean clone of that commit with `build/` empty, rebuilt release 1.4's
layout exactly: the sign-off figures and the layout pictures are the same,
so the figures below hold for both releases. `signoff run --release` on both
levels of that build: `SIGNOFF PASS edge_channel: 30 passed` and `SIGNOFF PASS baobab_tg: 31
passed`, the lock check passed in each. Commits after 2f18c25 change
documents and records only ([release record](runs/release.rst)).

## Release 1.4

Release 1.4 is commit 5580d8c. Its figures come from the final run recorded
in [the release record](runs/release.rst), one `make signoff` from a clean
clone of that commit with `build/` empty. It mends one fault of the top's RTL
against the interface specification:

* TABLE_DATA_LO and TABLE_DATA_HI now clear synchronously, from a sampled
  copy of the word reset, at the second `clk` edge of the reset. A word
  reset that reached them before the edge that issued an accepted table
  write used to send a cleared or half-cleared entry to the partition.
* The word side's handshake registers now clear only towards no access. A
  reset that reached the request synchronizer before the acknowledge used to
  serve the previous access again, which could land a refused table write.

The partition's netlist is release 1.3's. Power is 38.485 mW in the
partition and 166.799 mW at the top, under the goals of 39.5 and 172.0 mW,
and both levels meet timing (setup +0.132 and +0.091 ns, hold +0.030 and
+0.027 ns). `signoff run --release` on both levels of that build:
`SIGNOFF PASS edge_channel: 30 passed` and `SIGNOFF PASS baobab_tg: 31
passed`. Commits after 5580d8c change documents and records only. No ECO or
metal-change script became unused: the flow's ECO rounds are stages of every
build. Release 1.3 (commit 1679a85) and the earlier releases stay in the
release record and buildable at their commits.

Still open, with its figure in `signoff/pending`: RC correlation on the
routed partition. Every layer but Metal1 is within 3.1% of extraction, and
Metal1 reads 11.2% light. Across the final runs since release 1.1 the count of
endpoints beyond 225 ps has moved with placement between 0 and 16, and the
Metal1 figure between -11.2% and +13.6%. Release 1.4's partition has release
1.3's netlist and flow, and read 0 endpoints where release 1.3 read 8. The
error comes from whole units' nets reading heavy or light together, which
one capacitance per layer cannot follow
([RC correlation](runs/rc_correlation.rst)).

## Release 1.3

Release 1.3 is commit 1679a85. Its figures come from the final run recorded
in [the release record](runs/release.rst), one `make signoff` from a clean
clone of that commit with `build/` empty. It mends three faults of the RTL
against the interface specification:

* The SSC offset that a word carries, and the move of the profile after it,
  now follow the CTRL value that decided the word. A CTRL write that set
  SSC_EN together with a change of RUN used to send the first word of the
  new value one step ahead, and a write that stopped the expander moved the
  profile once.
* Every input of a register that drives an SRAM pin now changes only at a
  `clk` edge. A word reset that reached the table registers at different
  times could write a table entry that no access addressed.
* The APB side reads its copy of the word reset only through a `pclk` flop,
  so a cut access ends refused or with its whole response, never a mixture.
  The copy now releases at the third `pclk` edge after `rst_n` rises.

The flow adds antenna diodes at the SRAM clock pins of both levels, which the
stricter antenna deck failed in the release's first final run (commit
4cb0086). Power is 38.454 mW in the partition and 166.569 mW at the
top, under the goals of 39.5 and 172.0 mW, and both levels meet timing
(setup +0.097 and +0.066 ns, hold +0.029 and +0.024 ns). Commits
after 1679a85 change documents and records only.
`signoff run --release` on both levels of that build: `SIGNOFF PASS
edge_channel: 30 passed` and `SIGNOFF PASS baobab_tg: 31 passed`.

Releases 1.2 (commit ec56ceb), 1.1 (commit 5da16b9) and 1.0 (commit
3a1cfc5) stay in the release record and buildable at their commits.
Release 1.3's RC correlation read Metal1 -7.0% and 8 of 221 endpoints beyond
225 ps.

## Sizes

The statement of work estimated 17,000 instances a partition and 12,000 for
the top's own logic, 80,000 in all. The final runs of releases 1.4 and 1.5 hold
84,143 placed standard cells and 11 SRAM macros (86,082 cells with the
antenna diodes, fill left out). The plan's section on levels and sizes gives
the reasons for the difference.

| Level | Synthesised cells | Standard cells, final | Antenna diodes | SRAM macros |
|---|---|---|---|---|
| `edge_channel`, each of four | 12,909 | 18,153 | 169 | 2 |
| `baobab_tg`, its own | 5,804 | 11,531 | 1,263 | 3 |
| Total | 57,440 | 84,143 | 1,939 | 11 |

## Targets and results

Figures come from the final run of release 1.5, one `make signoff` from a
clean clone of commit 2f18c25 ([release record](runs/release.rst)), which
repeated release 1.4's figures exactly, unless the run column says
otherwise.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Vectors accepted per cycle, sustained | 1.0 | 1.0 | top bench `workload` |
| Words per channel per cycle, sustained | 1.0 | 1.0 | top and partition bench `workload` |
| Pin rate | 2.13 Gb/s | 2.133 Gb/s | sign-off figure `pin_rate_gbps` |
| Partition latency, input to output registers | at most 10 cycles | 9 cycles | partition bench `workload` |
| Partition starting utilisation, outline | 56%, about 1.6:1 | 55.8%, 716.16 x 1,149.12 um core (1.60) | final run |
| Die area, partition and top | at most 845,000 and 4,545,000 um2 | 844,959 and 4,545,000 um2 | sign-off `goals` |
| Channels between partitions | at most 30 um | 29.76 um | own check, utilisation |
| Setup and hold at sign-off, partition, every corner | 0 ns or better | setup +0.132 ns, hold +0.030 ns | sign-off `slack` |
| Setup and hold at sign-off, top, every corner | 0 ns or better | setup +0.091 ns, hold +0.027 ns | sign-off `slack` |
| Electrical limits, both levels | none over | none over, every port buffered | sign-off `electrical` |
| Static IR drop | 1.5% a level | passes at both levels, strip under the partitions 0.003% | sign-off `ir`, [strip record](runs/port_buffer_strip_ir.rst) |
| DRC, LVS, equivalence, both levels | clean | clean | sign-off `drc`, `lvs`, `equiv` |
| Flat timing across the levels | 0 ns or better | setup +0.091 ns, hold +0.027 ns | [flat timing](runs/flat_timing.rst) |
| Flow's last figure against sign-off | within 50 ps | equal at both levels | [release record](runs/release.rst) |
| RC correlation, partition | 5% per layer, 225 ps | Metal1 -11.2%, others within 3.1%; 0 of 214 endpoints over (release 1.1: +8.2%, 4 of 211) | [RC correlation](runs/rc_correlation.rst) |
| Stage margins, both levels | none that met its placement margin fails | none fails | [stage margins](runs/stage_margins.rst) |
| Scan shift | every chain | 4 partition chains and all 20 top chains pass | [scan shift](runs/scan_shift.rst) |
| Control outputs known after reset | every one | pass on both netlists | [four-state check](runs/xcheck.rst) |
| Antennas, stricter deck | ratio 220 at most | none at the partition; at the top 2 gates inside a FIFO macro at 203.8, under 220 | [antennas](runs/antenna_strict.rst) |
| Power on the workload, partition and top | at most 39.5 and 172.0 mW, 15% under release 1.1 | 38.485 and 166.799 mW, 17.0% and 17.7% under release 1.1 (46.376 and 202.642 mW) | sign-off `power`, [release record](runs/release.rst) |
| Placed instances | 80,000 estimate | 84,143 standard cells and 11 SRAMs | [sizes](#sizes) |

The FIFO passes one vector a cycle only while its SRAMs are empty (bypass).
Three single-port 256x64 macros move 192 bits a cycle, so with a backlog and
repeat count R the backlog changes by at most 1 - 2/R vectors a cycle: it
drains at R = 1, holds at R = 2 and fills from R = 3. The interface document
states the full rule.

### Known weaknesses

* Release 1.5 carries the open item above.
* The four-state check does not simulate the RTL: Icarus rejects the P6
  sums' variable index into an array of sums since commit 2d7aff9, and the
  check runs on the two netlists only.
* Sign-off times the top against the partition's Liberty views, which have
  scalar arcs. The top's implementation constraints keep 0.15 ns of extra
  hold margin at the partition boundary for that, and flat timing checks the
  result (boundary hold +0.125 ns flat against +0.181 ns on the views at the
  fast corner in release 1.4).
* The flow's figures before its last report time the scan controls at the
  function period, since the implementation constraints leave them free for
  hold repair in both modes. Only the last report, per mode, is comparable
  with sign-off.
* The top's own tree depth moves by a few tenths of a nanosecond between
  releases (mean `clk` arrival at the slow corner 2.82, 3.14, 2.95, 2.99 and
  3.07 ns in releases 1.0, 1.1, 1.2, 1.3 and 1.4). A rebuild of release 1.0's commit on this
  machine gave 2.82 ns again, so the partition's new views steered the
  top's placement and tree, not the tools. The integration notes give each
  release's figures.
* The smaller clock buffers of release 1.2 bring the clock-pin slew to
  107.9 ps in the partition and 112.2 ps at the top in release 1.4, against
  sign-off's 150 ps (48.0 and 58.9 ps in release 1.1).
* The flow's ECO rounds stop once sign-off's extraction shows no negative
  slack, not once their 0.03 ns hold margin is met. The first final run of
  release 1.2 ended the top's hold at +0.000055 ns. Release 1.4's final run
  ended at +0.030 ns in the partition and +0.027 ns at the top.
* Main's layer RC was fitted to release 1.2's final run, with Metal1 set
  to the fourth attempt's length ratio; Metal1's estimate follows each
  run's global routes, and its ratio fell in every run until only Metal1
  was changed. One capacitance per layer also leaves the estimate of single
  paths up to 0.48 ns off extraction either way (release 1.2's layer RC
  was calibrated on the first release build's database).
* In the fifth RC correlation attempt's final run, the flow's final timing
  and its ECO round counted no capacitance violation on sign-off's
  extraction, where sign-off read one SRAM output's net at 64.03 fF against
  64 fF: the timer's list of violators leaves out a pin that misses its
  limit by a hair. The flow adds the worst pin of the timer's verbose
  report, one for each kind and corner, so a second such pin at the same
  corner would still be left out.
* The clock stage's port register check holds the partition only; the top
  sets no limit for it, and its port skew is judged by sign-off alone.
* The router's antenna repair and sign-off's antenna check do not see the
  nets into the partition's tables or across the partitions' edges, since
  the macros' views carry no antenna areas. Diodes placed by script beside
  those pins, and beside every SRAM clock pin, keep them clear, and only the
  stricter deck checks them.
* The reset skew check simulates generic gate netlists of two units (the
  register block with one channel's broadcast registers and partition, and
  the APB slave) with ideal delays, and models no metastability. The vector
  FIFO's SRAM pin registers, which follow the same rule, are not simulated
  by it, and only the assertion of the word reset is swept. Only its named
  pattern catches the old handshake's replay of a refused table write; none
  of its random patterns did
  ([reset skew](runs/reset_skew.rst)).
* The channels' run and busy registers still clear asynchronously, so a
  word reset can let a table write that it cuts through to a channel that
  was running, with its whole entry. The interface allows it (Resets), and
  the reset skew check accepts it, but no random pattern produced it.
* The top bench can't see at which edge a CTRL write that clears SSC_EN
  with RUN unchanged lands, so that case is checked only within the edges
  at which it may land. One top mutant (the partition's table-write accept
  held open but for its word term) survives the top bench and is caught by
  the partition bench (verification plan, section Mutants).

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | plan (specification, floorplan, clocking, budgets, sizes), interface (ports, registers, arithmetic), integration notes, flow library, design review, verification plan |
| `rtl/` | SystemVerilog, one module per file: `common/` wrappers (SRAM, clock gate, synchronizers), `edge_channel/`, `baobab_tg/` |
| `model/` | reference model used by both benches |
| `tb/` | self-checking benches of the partition and the top |
| `constraints/` | SDC by level and mode (`func`, `shift`, and `flow` for implementation) |
| `flow/` | the Tcl flow library on Yosys and OpenROAD, with the kit set-up in `flow/kit/` |
| `blocks/` | per-block setup, floorplan, clock, global-route and ECO scripts |
| `signoff/` | sign-off configurations, the specification's limits and the pending list |
| `scripts/`, `mk/` | the project's own checks and their make targets |
| `runs/` | run records and the table of runs (`runs/runs.rst`) |
| `tests/cases/` | damaged inputs that the project's own checks must reject |

## Building and testing

The project needs the IHP SG13G2 kit under `$PDK_ROOT`, the OpenROAD flow
scripts' platform under `$FLOW_HOME` (its cell Liberty is the one that
sign-off reads), Yosys (with `read_slang`), OpenROAD and its `sta`,
Verilator, Icarus Verilog, KLayout and the machine's sign-off command
`signoff`, which judges every level. Only `SIGNOFF PASS` from that command
counts as signed off; the project writes no check of its own in its place.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off of design, bench, coverage and mutants at both levels, the reset skew check, the partition through placement with the flow's own stops, early sign-off of both levels, and the floorplan and scan target check with its own failing case |
| `make synth place BLOCK=edge_channel` | the partition through synthesis and placement (`BLOCK=baobab_tg` for the top) |
| `make final BLOCK=edge_channel` | the partition through clock tree, routing, the ECO rounds and GDS |
| `make views` | the partition's LEF and Liberty views for the top |
| `make xcheck` | four-state simulation: no control output unknown after reset |
| `make reset-skew` | a table write and an APB access cut by a word reset that reaches each register at its own time |
| `make scan-shift BLOCK=edge_channel` | shifts a pattern through every scan chain (`BLOCK=baobab_tg` for the top's 20) |
| `make flat-timing` | timing across the hierarchy on sign-off's netlists and extraction |
| `make rc-correlation stage-margins utilisation BLOCK=edge_channel` | RC correlation, stage margins, utilisation and channels |
| `make strip-ir`, `make antenna-strict BLOCK=edge_channel` | the port-buffer strip's IR drop, antennas by the stricter deck |
| `make check-targets BLOCK=edge_channel` | floorplan and scan targets on the placed partition |
| `signoff run signoff/edge_channel.toml` | the full sign-off of a level (`baobab_tg.toml` for the top) |
| `make handoff` | the hand-off views of both levels into `build/handoff/LEVEL/`, with a manifest |
| `make signoff` | every level to GDS, the sign-off command on both levels, every own check and the hand-off views |

`make ci` takes 8 to 15 minutes on this machine's 15 cores. `make signoff`
from a clean checkout took 1 hour 49 minutes on four threads a stage for release 1.5
(with a CI run beside it for its first 15 minutes), 1 hour 28 minutes for release 1.4,
1 hour 32 minutes for release 1.3,
2 hours 57 minutes for release 1.2,
and 4 hours 39 minutes for release 1.1 on a machine of the same kind on
which release 1.0's run had taken 2 hours 6 minutes.
