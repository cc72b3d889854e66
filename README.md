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

![The routed top with its four partitions and three FIFO macros](runs/top_route2.png)

**Status: both levels signed off.** On the release build, `signoff run
signoff/edge_channel.toml` ends `SIGNOFF PASS edge_channel: 29 passed` and
`signoff run signoff/baobab_tg.toml` ends `SIGNOFF PASS baobab_tg: 30 passed`,
with their figures recorded in `runs/signoff.csv`; `make signoff` over the
same build then passes them again with the figures compared (30 and 31
checks). Four of the project's own
checks still fail and stand in `signoff/pending`: flat timing across the
levels (hold -0.109 ns at the fast corner into the partitions' input
registers), RC correlation, stage margins and the floorplan check of the
partitions' offset. The RTL is frozen (below).

## RTL freeze

The RTL of both levels is frozen at commit 2d7aff9, the last change to `rtl/`.
From here on an RTL change needs a reason from a report, a review or a
failing test. At freeze, from the release build:

| Figure | Value |
|---|---|
| `edge_channel` synthesised | 12,999 cells, 278,469 um2 of standard cells (2,628 flops, before scan) |
| `edge_channel` at the floorplan, with scan flops | 316,620 um2 of standard cells |
| `edge_channel` macros | 142,669 um2 (one 256x64 and one 256x32 SRAM) |
| `edge_channel` outline at 56% and 1.6:1 | core 716.16 x 1,149.12 um, die 725.76 x 1,164.24 um |
| `baobab_tg` outline | 3,030 x 1,500 um, partitions 30 um above the south edge, channels 29.76 um |

## Targets and results

Figures come from the release build (partition: fourth routed run; top:
second routed top) unless the run column says otherwise.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Vectors accepted per cycle, sustained | 1.0 | 1.0 | top bench `workload` |
| Words per channel per cycle, sustained | 1.0 | 1.0 | top and partition bench `workload` |
| Pin rate | 2.13 Gb/s | 2.133 Gb/s | sign-off figure `pin_rate_gbps` |
| Partition latency, input to output registers | at most 10 cycles | 9 cycles | partition bench `workload` |
| Placed setup slack, partition, slow corner | -0.375 ns or better | +0.152 ns | [partition route, fourth run](runs/edge_channel_route.rst) |
| Placed setup slack, top, slow corner | -0.375 ns or better | +0.088 ns (flow constraints) | [top route, second run](runs/top_route.rst) |
| Partition starting utilisation, outline | 56%, about 1.6:1 | 55.8%, 716.16 x 1,149.12 um core (1.60) | [partition route, fourth run](runs/edge_channel_route.rst) |
| Channels between partitions | at most 30 um | 29.76 um | [top route, second run](runs/top_route.rst) |
| Partition cells | 17,000 estimate | 12,999 synthesised, 17,889 routed | [partition route, fourth run](runs/edge_channel_route.rst) |
| Setup at sign-off, partition, every corner | 0 ns or better | +0.055 ns | [partition route, fourth run](runs/edge_channel_route.rst) |
| Hold at sign-off, partition, every corner | 0 ns or better | +0.040 ns | [partition route, fourth run](runs/edge_channel_route.rst) |
| Setup and hold at sign-off, top, every corner | 0 ns or better | setup +0.515 ns, hold +0.056 ns | [top route, second run](runs/top_route.rst) |
| Electrical limits, both levels | none over | none over, every port buffered | sign-off `electrical` |
| Static IR drop | 1.5% a level | passes sign-off's `ir` at both levels | sign-off `ir` |
| DRC, LVS, equivalence, both levels | clean | clean | sign-off `drc`, `lvs`, `equiv` |
| Flat timing across the levels | 0 ns or better | setup +0.283 ns, hold -0.109 ns (fast) | [flat timing](runs/flat_timing.rst) |
| RC correlation, partition | 5% per layer, 225 ps | Metal1 +12.0%, Metal2 +7.4%, others within 5%; 163 of 241 endpoints over | [RC correlation](runs/rc_correlation.rst) |
| Stage margins, partition | none that met its placement margin fails | 1 fails (clock-gate enable) | [stage margins](runs/stage_margins.rst) |
| Scan shift | every chain | 4 partition chains and all 20 top chains pass | [scan shift](runs/scan_shift.rst) |
| Control outputs known after reset | every one | pass on both netlists | [four-state check](runs/xcheck.rst) |

The FIFO passes one vector a cycle only while its SRAMs are empty (bypass).
Three single-port 256x64 macros move 192 bits a cycle, so with a backlog and
repeat count R the backlog changes by at most 1 - 2/R vectors a cycle: it
drains at R = 1, holds at R = 2 and fills from R = 3. The interface document
states the full rule.

### Known weaknesses

* The release build was not made by one `make signoff` from a clean
  checkout. The partition's stages up to routing come from a clean checkout
  of 04907f8; its ECO round was reworked on that routed database until
  sign-off passed, and the final stage ran with the ECO round of 32b1b98.
  Commit f6ab7b6 later added a Metal1 keep-out beside the SRAMs to the
  routing stage, which the partition's routing did not have (its ECO round
  adds it). The top was built whole at 32b1b98. `make signoff` was then run
  in one piece over that build, which it found up to date
  ([release record](runs/release.rst)).
* Synthesis of the partition gave 12,998 cells in runs started four at a
  time and 12,999 in later runs of the same commit, so a rebuild is not
  bit-for-bit the recorded one. The cause was not found.
* The top's hold at the partitions' inputs passes at sign-off on the
  partition's views but fails by 0.109 ns in flat timing at the fast corner.
* The four-state check no longer simulates the RTL: Icarus rejects the P6
  sums' variable index into an array of sums since commit 2d7aff9, and the
  check runs on the two netlists only.
* The stricter antenna deck for the partitions' edges was not run; the top
  has diodes at every partition input and beside every gate that a partition
  drives.
* The flow's constraints time the scan controls at the function period, so
  the flow's own setup figure at the top (-0.546 ns) is not sign-off's.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | plan (specification, floorplan, clocking, budgets), interface (ports, registers, arithmetic), design review, verification plan |
| `rtl/` | SystemVerilog, one module per file: `common/` wrappers (SRAM, clock gate, synchronizers), `edge_channel/`, `baobab_tg/` |
| `model/` | reference model used by both benches |
| `tb/` | self-checking benches of the partition and the top |
| `constraints/` | SDC by level and mode (`func`, `shift`, and `flow` for implementation) |
| `flow/` | the Tcl flow library on Yosys and OpenROAD, with the kit set-up in `flow/kit/` |
| `blocks/` | per-block setup, floorplan, clock and ECO scripts |
| `signoff/` | sign-off configurations, the specification's limits and the pending list |
| `scripts/`, `mk/` | the project's own checks and their make targets |
| `runs/` | run records and the table of runs (`runs/runs.rst`) |
| `tests/cases/` | damaged inputs that the project's own checks must reject |

## Building and testing

The project needs the IHP SG13G2 kit under `$PDK_ROOT`, Yosys (with
`read_slang`), OpenROAD and its `sta`, Verilator, Icarus Verilog, KLayout and
the machine's sign-off command `signoff`, which judges every level. Only
`SIGNOFF PASS` from that command counts as signed off; the project writes no
check of its own in its place.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off of design, bench, coverage and mutants at both levels, the partition through placement with the flow's own stops, early sign-off of both levels, and the floorplan and scan target check with its own failing case |
| `make synth place BLOCK=edge_channel` | the partition through synthesis and placement (`BLOCK=baobab_tg` for the top) |
| `make final BLOCK=edge_channel` | the partition through clock tree, routing, the ECO round and GDS |
| `make views` | the partition's LEF and Liberty views for the top |
| `make xcheck` | four-state simulation: no control output unknown after reset |
| `make scan-shift BLOCK=edge_channel` | shifts a pattern through every scan chain (`BLOCK=baobab_tg` for the top's 20) |
| `make flat-timing` | timing across the hierarchy on the final databases |
| `make rc-correlation stage-margins utilisation BLOCK=edge_channel` | RC correlation, stage margins, utilisation and channels |
| `make check-targets BLOCK=edge_channel` | floorplan and scan targets on the placed partition |
| `signoff run signoff/edge_channel.toml` | the full sign-off of a level (`baobab_tg.toml` for the top) |
| `make signoff` | every level to GDS, the sign-off command on both levels and every own check |

`make ci` takes about 8 minutes on this machine's 15 cores. `make signoff`
rebuilds every level to GDS, runs the sign-off command on each level and
then the project's own checks. From a clean checkout it should take about two
and a half hours on four threads a stage, by the stages' times in the run
records; over an up-to-date build it took 28 minutes.
