Flow library
============

Both levels of baobab-tg are built from RTL to GDS by the project's own flow,
a small Tcl library on Yosys and OpenROAD driven by make. The stage scripts in
``flow/`` are the same for every block. Everything that belongs to one block
lives in ``blocks/LEVEL/``, where LEVEL is ``edge_channel`` or ``baobab_tg``,
and the block's sources and implementation constraints are named in
``designs/LEVEL.json``. A stage reads the database of the stage before it from
``build/LEVEL/``, writes its own database there, and leaves its log in
``build/LEVEL/logs/`` and its reports in ``build/LEVEL/reports/``. The top
reads the partition as a hardened block, through views that the partition's
own final database gives.

Organisation
------------

Kit set-up
~~~~~~~~~~

``flow/kit/`` holds the set-up of the IHP SG13G2 kit that synthesis and every
stage read: paths, corners, cell lists, layers and the RC of the estimates.

==================== ==========================================================
File                 Contents
==================== ==========================================================
``kit.tcl``          Kit paths from ``$PDK_ROOT``, the two SRAM macros, the
                     corners and their Liberty files (``corner_libs``), and the
                     cell lists: dont-use cells with a reason for each, tie,
                     fill, buffer, clock buffer, hold buffer, antenna and clock
                     gate cells, and each flop's scan twin. It also sets the
                     site, row height, routing layers (signals Metal1 to
                     Metal5, clocks Metal3 to Metal5), track pitches and supply
                     voltages.
``rc.tcl``           Per-layer and per-via RC for the flow's parasitic
                     estimates before extraction. It is generated.
``make_rc.py``       Writes ``rc.tcl`` (``make kit-rc``) from the kit's OpenRCX
                     rules and a routed partition, and takes via resistance
                     from the technology LEF.
``tracks.tcl``       Routing tracks on the cells' pin grid, 0.48 um in x and
                     0.42 um in y on Metal1 to Metal5.
``unbuffer.v``       The kit's buffers as plain wires, which synthesis maps
                     ABC's remaining buffers onto.
==================== ==========================================================

The kit's own tracks miss the cells' pins, so every floorplan sources
``tracks.tcl`` right after ``initialize_floorplan``. Decap cells are left out
of the fill list because they break rule M1.b. The kit has no SRAM Liberty at
-40 C, so the fast corner takes the SRAMs' ``fast_1p32V_m55C`` view beside the
cells' ``fast_1p32V_m40C``.

Sign-off times the cells with the Liberty that the flow scripts' platform
ships with the kit (``$FLOW_HOME/platforms/ihp-sg13g2/lib``), whose tables
differ from those in the kit's ``libs.ref`` (one path of the top read 0.24 ns
apart). ``corner_libs`` therefore takes the cells' Liberty from the platform,
so that every stage and check times them as sign-off does, and the SRAMs'
from ``libs.ref``.

``make_rc.py`` measures on a routed partition how each layer's wires are
surrounded (the layers below and above, and the distance to the nearest
neighbour wire) and takes the rules' capacitance for that mix. One factor,
fitted to extraction of the same database, scales every layer, because the
rules' tables leave out via landing pads and diagonal terms. Each layer is
then scaled by its detailed routed length over the length that the estimator
sees, and by 1.12 for the slow corner's maximum RC, with which sign-off times
setup. The default wire RC of placement and clock tree estimates stays
nominal, because the stage margins were set on it. The script reads
``build/edge_channel/6_final.def`` and the RC correlation check's log of the
same database, so ``rc.tcl`` is written again after ``make rc-correlation``
on a new routed partition, and the same check then holds it against
extraction. The present ``rc.tcl`` names the database it was measured on.
``make_rc.py --rescale rc.tcl --layer NAME --length-ratio R --ratio-source
TEXT`` gives one layer of an existing ``rc.tcl`` a new length ratio, scaling
its capacitance by the new ratio over the one its comment states, and adds a
header line naming the run the ratio came from; it stops on a file without
that layer's comment and setting. Metal1 was set so to the fourth RC
correlation attempt's ratio, 0.441, since that layer does not enter the
placement's wire RC and a change there leaves placement as it was.

Shared scripts
~~~~~~~~~~~~~~

``flow/design.tcl`` is read by synthesis and by every OpenROAD stage. It
sources ``kit.tcl`` and the block's ``setup.tcl``, takes the top module and
the source files from the design file, and the constraints too unless the
setup file names them, and sets the build folder. A trial can replace the
constraints (``SDC_FILES``), the netlist (``DESIGN_FILES`` and
``DESIGN_TOP``, which also drops the scan chains) or the build folder
(``BUILD_DIR``) from the environment.

``flow/design.tcl`` also holds the clock gates' predicted latency. The tree
puts a clock gate near its root and the registers that it feeds far below, so
a gate's enable has less of the period than ideal clocks show. A block that
sets ``clock_gate_advance`` gets that advance as a negative latency on every
gate's clock pin until the tree is built, and the clock stage takes it off
before it builds the tree.

``flow/common.tcl`` adds what the OpenROAD stages share. ``load_stage`` reads a
stage's database with the Liberty of the slow and fast corners, the hardened
blocks' views and the constraints, and propagates clocks from the clock tree
on (before it, it applies the clock gates' predicted latency). The other
procedures write the stage report (setup and hold slack,
electrical violations counted from the checker's list, cell count and
utilisation), picture the layout, report density by horizontal band, and check
that every macro supply shape has a grid via. Four of them stop the flow:

* ``read_constraints`` stops on any timer warning while the constraints are
  read, because the timer only warns about a name that matches nothing.
* ``check_constraints`` stops on unclocked registers, unconstrained endpoints,
  combinational loops and clock faults.
* ``check_supply`` stops on a supply pin that is on no net of its kind, and on
  a grid that leaves shapes or rails unconnected.
* ``check_macros`` stops on a macro that is not fixed, lies outside the core,
  is off the manufacturing grid or overlaps another.

``repair_setup`` runs the setup repair, then takes out chains of rebuffer
cells and repairs again without the rebuffering move. After global routing
the chains stay, because ``remove_buffers`` crashes in the global router
there. ``buffer_far_clock_sinks``, which both clock scripts call, gives a
register far from its clock driver a buffer of its own. The partition's
clock script runs two more steps around it. ``rehome_far_clock_sinks`` first
moves a far register to the nearest leaf of its own tree that lies within
150 um and has room under the fanout limit of 8. ``retap_far_clock_buffers``
then feeds each far-sink buffer through a chain of trunk buffers, one every
150 um, from the net of its tree (its own or one above it) that clocks its
registers nearest the mean arrival at the slow corner; each choice is timed
on placement parasitics with its chain built. Without it, a far-sink buffer
hung on a wire of up to 715 um from a leaf at the other end of the die.
``check_port_register_skew`` gives each register on a port path its clock
arrival against the mean of all registers, in the way sign-off's clock check
counts them; the clock stage stops where one is further from the mean than
the block's ``cts_port_skew_limit`` at either corner, and the final timing
reports the figure on sign-off's extraction in function against sign-off's
0.5 ns. The top sets no such limit and is not checked by the flow.
``scripts/port_skew.tcl`` runs the same check on a database after the clock
tree.
``electrical_violations`` counts slew, capacitance and fanout violations
corner by corner for the stage reports, the ECO rounds' stop and the ECO's
buffers beside drivers still over a limit. The timer's list of violators
leaves out a pin that misses its limit by a hair (a table output's net at
64.03 fF against 64 fF, which sign-off failed), while its verbose report of
the worst pin shows it violated, so the worst pin of each kind is added from
that report.
``buffer_long_gate_nets``, which global routing calls on a level that sets
``long_net_capacitance``, puts a buffer beside every combinational gate of
drive 1 whose net carries more estimated wire capacitance than that, so that
a long wire hangs on a stronger output. The estimate's one capacitance per
layer misreads a long wire by up to 40%, and on the weakest gates that error
is a large part of the stage's delay (RC correlation record).
``sram_metal1_keepout`` puts a 0.3 um Metal1 obstruction around every SRAM,
because the tables' wide Metal1 at their edges needs more space (rule M1.e)
than their LEF tells the router.

Block files
~~~~~~~~~~~

==================== ========================= ============================================
File                 Read by                   Contents
==================== ========================= ============================================
``setup.tcl``        ``flow/design.tcl``       design file, hardened blocks, constraints,
                                               clock, scan chains, outline, stage margins,
                                               clock gates' advance, placement density
``floorplan.tcl``    ``flow/floorplan.tcl``    outline, macros, pins and power grid
``clock.tcl``        ``flow/cts.tcl``          clock tree and the repair against it
``global_route.tcl`` ``flow/global_route.tcl`` preparation before global routing (optional)
``eco.tcl``          ``flow/eco.tcl``          the block's own settings for the ECO round
==================== ========================= ============================================

The floorplan and clock scripts are written for their block and find every
object by query. Both outlines are fixed figures in the setup files, frozen
at RTL freeze, and the floorplan stops if the netlist no longer fits in them
rather than moving the die. Both blocks have a
``global_route.tcl`` that puts antenna diodes beside pins of hard blocks
whose views carry no antenna areas that the router weighs: the top's beside
every partition input and every gate that a partition drives, the partition's
beside every table input that one of its cells drives. ``flow/eco.tcl``
is the ECO round itself and the same for every block, while each block's
``eco.tcl`` sets the round's margins and its number of antenna rounds, with a
reason where a value is the block's own.

Stages
------

Each stage is a make target that runs one tool session on the database of the
stage before it. The Makefile lists the scripts, block files and constraints
that each stage reads, so a change reruns the stages from the first one that
reads it. A stage that fails leaves no database behind, and make shows the
tail of its log.

============= =============================== =================== ============================================
Target        Scripts                         Database            What the stage adds
============= =============================== =================== ============================================
``synth``     ``flow/synth.tcl`` (Yosys)      ``1_synth.v``       flat netlist mapped for delay at the clock
                                                                  period at the slow corner, flops under their
                                                                  RTL names, no buffers
``floorplan`` ``flow/floorplan.tcl``,         ``2_floorplan.odb`` every flop swapped for its scan twin, then
              ``flow/scan_swap.tcl``,                             outline, macros, pins and power grid
              ``floorplan.tcl``
``gpl``       ``flow/global_place.tcl``,      ``3_1_gpl.odb``     timing and routability driven global
              ``flow/scan_stitch.tcl``                            placement, scan chains stitched by location
``place``     ``flow/detail_place.tcl``,      ``3_place.odb``     tie cells beside their loads, port buffers,
              ``flow/ties.tcl``                                   electrical and setup repair, legal placement
``cts``       ``flow/cts.tcl``, ``clock.tcl`` ``4_cts.odb``       clock tree, setup and hold repair against it
``grt``       ``flow/global_route.tcl``,      ``5_1_grt.odb``     global routes, repair on them, antenna
              ``global_route.tcl``                                diodes
``route``     ``flow/detail_route.tcl``       ``5_2_route.odb``   fill, Metal1 keep-out at the SRAMs, detailed
                                                                  routes, up to three antenna rounds
``eco``       sign-off extraction,            ``5_3_eco.odb``     repair on sign-off's extraction, the changed
              ``flow/eco.tcl``, ``eco.tcl``                       nets routed again
``final``     ``flow/final.tcl``,             ``6_final.odb``,    DEF, netlist without fill and pictures, then
              sign-off extraction,            ``6_final.gds``     timing of each mode on sign-off's
              ``flow/final_timing.tcl``,                          extraction, GDS from the kit's layouts
              ``flow/stream.py`` (KLayout)
============= =============================== =================== ============================================

Block files are in ``blocks/LEVEL/``. Synthesis writes its counts to
``reports/synth_cells.txt``. The stages from the floorplan to global routing
write ``reports/STAGE.txt`` with the slack, electrical violations, cell count
and utilisation, and the final stage writes the same for each mode
(``6_final_func.txt`` and ``6_final_shift.txt``). Detailed routing and the
ECO round report router and antenna violations and the grid's connection. The
stages from the floorplan to global routing check their constraints at the
end. The floorplan stage also stops on an illegal macro, an open supply or a
macro supply shape without a grid via, and global placement checks the same
again on its input. The scan swap stops on a flop without a scan twin, global
routing stops at more than 100 overflow regions, and the GDS writer stops on
any cell without a layout.

The ECO round starts with sign-off's own extraction of ``5_2_route.odb``
(``signoff run signoff/LEVEL.toml --only parasitics``), so it needs the
block's sign-off configuration. The repair then reads that extraction at both
corners. Cells that the repair does not touch keep their place and their
wires, and only the nets of new, resized or moved cells are routed again.
Sign-off then extracts the round's result, which is timed in both modes, and
while setup, hold, slew or capacitance still misses, another round starts
from that database, up to three rounds.
The final stage has sign-off extract ``6_final.odb`` the same way, into
``build/LEVEL/final_parasitics/``, and times each mode on it at the three
corners with that mode's own constraints, so that the flow's last figure is
taken as sign-off takes it.

Synthesis parses the sources on one thread and splits the bus nets one at a
time in name order. Otherwise the netlist changed with the order of the nets
in memory and with the parser's threads, and the same sources of the
partition gave between 12,879 and 12,999 cells (run record "Synthesis
repeatability").

Stage margins
~~~~~~~~~~~~~

Each level's ``setup.tcl`` carries the setup margins that the repair of each
stage works to, and the hold margin. Both levels use the same values except
at global routing.

====================== ============== =========== =====================================================
Variable               edge_channel   baobab_tg   Used by
====================== ============== =========== =====================================================
``place_setup_margin`` 0.30 ns        0.30 ns     setup repair in ``flow/detail_place.tcl``
``cts_setup_margin``   0.15 ns        0.15 ns     setup repair in the block's ``clock.tcl``
``route_setup_margin`` 0.20 ns        0.05 ns     setup repair in ``flow/global_route.tcl``
``hold_margin``        0.05 ns        0.05 ns     hold repair in ``clock.tcl`` and ``flow/global_route.tcl``
``clock_gate_advance`` 1.65 ns        not set     clock gates' predicted latency before the tree
====================== ============== =========== =====================================================

Placement sees ideal clocks and Steiner wires, so its margin leaves room for
about 100 ps of clock skew, 100 ps of detours and 100 ps of legalisation and
hold buffers. After the tree only the detours and the hold buffers remain.
At global routing the top keeps 0.05 ns. The partition keeps 0.20 ns,
because there its P6 position sums read up to 0.4 ns better than their
extraction, and one ECO round could only size gates on such a path. The stage
margin check below holds the three setup margins to the final slack. The
partition's clock gates sit two buffers below its clock port and their
registers about 1.65 ns below them at the slow corner, which is the advance
that placement gives the gates' enables.

The partition's ``setup.tcl`` also sets ``long_net_capacitance`` (30 fF,
about 150 um of wire) and ``long_net_buffer`` (``sg13g2_buf_4``) for
``buffer_long_gate_nets`` at global routing; the top sets neither.

The implementation constraints (``flow.sdc``) add what only the flow needs.
At the top they ask hold repair for 0.15 ns beyond the 50 ps uncertainty at
every partition input and at the registers that capture the partitions'
status outputs, because the partition's views leave out the slew at its clock
pin and the derate on its own tree. The partition's constraints hold its edge
outputs to 2.9 ns instead of 2.7 ns, to leave room for the top's port buffer.

The ECO round's margins are set in each block's ``eco.tcl``, again with the
same values at both levels. The round repairs on sign-off's own extraction,
so its setup margin only has to cover the new wires' estimate. Its second
pass repairs on the placement estimate, which reads long nets about a fifth
lower than extraction, so that pass keeps a quarter of the slew limit in
hand.

============================ ============== =========== ===============================================
Variable                     edge_channel   baobab_tg   Used by
============================ ============== =========== ===============================================
``eco_setup_margin``         0.05 ns        0.05 ns     setup repair on sign-off's extraction
``eco_hold_margin``          0.03 ns        0.03 ns     hold repair in both passes
``eco_slew_margin``          10%            10%         slew and capacitance repair on the extraction,
                                                        capacitance in the second pass
``eco_estimate_slew_margin`` 25%            25%         slew repair on the placement estimate
``eco_load_paths``           20             20          worst paths still short of the setup
                                                        margin after the repair, whose
                                                        one-size drivers of long nets get a
                                                        buffer beside them
``eco_load_span_um``         60 um          60 um       least span of a net whose driver gets
                                                        that buffer
``eco_antenna_rounds``       3              3           antenna rounds after the round's routing
============================ ============== =========== ===============================================

Views and the top
~~~~~~~~~~~~~~~~~

``make views`` writes the partition's hand-off views into
``build/edge_channel/views/`` with ``flow/abstract.tcl``, one corner a session
because with several corners loaded every view got the slow corner's
clock-to-output. The views are taken from ``6_final.odb`` with sign-off's
extraction of each corner, which the final stage left in
``build/edge_channel/final_parasitics/``, unless ``ABSTRACT_SOURCE`` names an
earlier stage, which gives an estimate.

================================= =======================================================
File                              Contents
================================= =======================================================
``edge_channel.lef``              abstract of the partition (written by the slow session)
``edge_channel_CORNER.lib``       timing model at slow, typ and fast
``edge_channel_CORNER_clock.txt`` mean insertion delay of the registers, from a database
                                  with a tree
``edge_channel_model.sdc``        the constraints that the model is written against,
                                  without driving cells
================================= =======================================================

The top runs through the same stage targets with ``BLOCK=baobab_tg``.
``mk/top.mk`` makes every top stage from the floorplan on depend on the views,
and gives the shortcuts ``top-synth``, ``top-floorplan``, ``top-gpl`` and
``top-place``. Yosys keeps the partition as a black box. The top's
``clock.tcl`` reads the mean insertion delays to balance its tree against the
partitions, and the GDS writer takes the partition's layout from its own
``6_final.gds``. So the partition is built to its final stage and its views
are written before the top's floorplan.

Hand-off
~~~~~~~~

``make handoff`` (``mk/handoff.mk``) writes the views of both levels for chip
integration into ``build/handoff/LEVEL/``. They are the GDS, the LEF abstract,
Liberty at slow, typ and fast, the netlist without fill, sign-off's SPEF at
each corner and a stand-alone SDC for each mode, with a manifest of the
commit and of the command that made each file. The target rebuilds no level.
It stops unless each level's final database and GDS, sign-off's extraction of
that database and the partition's views are there and newer than what they
come from. ``flow/handoff.tcl`` writes the Liberty, one corner a session, by
running ``flow/abstract.tcl`` on the final database with sign-off's
extraction, and ``flow/handoff_sdc.tcl`` writes each mode's SDC and reads it
back alone on the hand-off netlist. ``make handoff-faults`` holds two damaged
inputs on which the hand-off must stop, a sign-off folder without extraction
and a copy of the partition's views without its netlist and with an empty
SPEF. The integration notes describe the views.

The project's checks
--------------------

The targets below are the project's own checks, for what sign-off does not
measure. Each has a damaged input on which it must fail, kept in
``tests/cases/`` or made by the make target named in the last column.

================== ============================== ========================================== ========================================
Target             Script                         What it judges                             Damaged input
================== ============================== ========================================== ========================================
``xcheck``         ``scripts/xcheck/``            no control output unknown after reset, in  ``tests/cases/xcheck_level_reset.patch``
                                                  Icarus on both levels' netlists
``reset-skew``     ``scripts/reset_skew/``        a table write and an APB access cut by a   ``tests/cases/reset_skew_*.patch``
                                                  word reset that reaches each register at
                                                  its own time, on gate netlists in Icarus
``scan-shift``     ``scripts/scan_shift/``        a pattern through every scan chain of the  ``tests/cases/scan_shift_*.tcl``
                                                  latest placed or routed database
``flat-timing``    ``scripts/flat_timing.tcl``    the top with its four partitions on        ``tests/cases/flat_timing_cut_spef.sh``
                                                  sign-off's netlists and extraction, both
                                                  modes, both corners, and the boundary
                                                  paths' hold on the views
``rc-correlation`` ``scripts/rc_correlation.tcl`` each layer's wire capacitance from         ``make margins-faults``
                                                  ``rc.tcl`` within 5% of extraction, the
                                                  200 worst setup endpoints within 225 ps
``stage-margins``  ``scripts/stage_margins.tcl``  no endpoint that met its placement margin  ``make margins-faults``
                                                  fails at sign-off, for each stage's
                                                  margin, at either level
``utilisation``    ``scripts/utilisation.tcl``    utilisation against the setup file, and at ``make margins-faults``
                                                  the top the partition row's channels, its
                                                  offset and the port-buffer rows under it
``check-targets``  ``scripts/check_targets.tcl``  floorplan and scan targets of the placed   ``make check-targets-selftest``
                                                  partition
``flow-faults``    ``flow/faults.tcl``            that global placement stops on each of six the six cases themselves
                                                  faults
``strip-ir``       ``scripts/strip_ir.tcl``       static IR drop in the port-buffer rows     ``tests/cases/strip_ir_drop_high.tcl``
                                                  under the partitions, from the top's
                                                  sign-off voltage maps, against the top's
                                                  1.5% share
``antenna-strict`` ``scripts/antenna_report.py``  antenna ratios on the block's GDS by a     ``tests/cases/antenna_ratio_high.sh``
                                                  copy of the kit's deck without its credit
                                                  for a driver that only a higher metal
                                                  joins
================== ============================== ========================================== ========================================

``mk/checks.mk`` holds the four-state, scan shift, flat timing, strip IR and
antenna targets, ``mk/margins.mk`` the correlation, margin and utilisation
checks with ``margins-faults``, and ``mk/ci.mk`` the target check with its
self-test. Flat timing, the strip IR check and the stage margin check read
sign-off's output, and fail unless sign-off read the build's final database. The margin checks work on
copies of the databases in ``build/margins/LEVEL/``. The stage margin check
first records every endpoint's slack at placement, after the tree and after
global routing, as the flow estimated it, and then reads sign-off's slack
table of the final database in function at the slow corner. It also fails
unless each stage's database is older than the next, so that all four come
from one run. ``flow-faults`` copies the floorplan
or the constraints with one fault each (an unconstrained endpoint, a
constraint that matches nothing, a macro off the grid, overlapping macros, a
macro outside the core, an open supply pin) and fails if global placement
passes any of them. Its two constraint cases are written for the partition's
``status_*`` outputs. The strict antenna check runs a copy of the kit's
KLayout antenna deck, edited at run time so that a driver which only a higher
metal joins earns no credit, and stops if the edit did not take. A ratio up
to a tenth over the kit's limit stands, as the kit's own deck passes those
nets.

Sign-off and CI
---------------

Sign-off is the machine's ``signoff`` command, configured for each level in
``signoff/LEVEL.toml``, which reads ``1_synth.v``, ``6_final.odb`` and
``6_final.gds``. Its misses that are still open stand in ``signoff/pending``,
with the project's own checks under keys without a colon.

``make signoff`` (``mk/signoff.mk``) builds the partition to GDS, writes its
views, builds the top to GDS and runs the sign-off command on both levels,
which records their figures. It then runs the four-state check, the reset
skew check, scan shift at both levels, flat timing, RC correlation, stage margins and utilisation at
both levels, the strip IR check, the strict antenna check at both levels and
the hand-off. It runs every step even after one has failed, so that one run
shows all misses, and fails if any step failed. It takes hours from a clean
checkout and runs outside CI.

CI starts at ``.ci/run``. It installs make, Tcl and Python if they are
missing, stops unless Yosys, OpenROAD, OpenSTA, Verilator, Icarus and
``signoff`` are installed and the kit is found under ``$PDK_ROOT``, and then
runs ``make ci`` (``scripts/ci.sh``):

#. sign-off of both levels' sources (lock, design, bench, coverage and
   mutants)
#. ``make place BLOCK=edge_channel``, which stops on the flow's own checks
   above
#. early sign-off of the placed partition
#. ``make synth BLOCK=baobab_tg`` and early sign-off of the top's netlist
#. ``make check-targets`` and ``make check-targets-selftest`` on the placed
   partition

Every step runs, and CI fails if any failed.

Bringing up a new block
-----------------------

A new block needs a design file, constraints and its files in
``blocks/NAME/``, and it is brought up one stage at a time, each stage's
report read before the next is written. We write the files in this order:

#. ``designs/NAME.json`` with the top module, the source files and
   ``flow.sdc`` as the flow's constraints. Sign-off reads the same file.
#. ``constraints/NAME/``: ``body.sdc`` for what every mode shares,
   ``flow.sdc`` for implementation, ``func.sdc`` and ``shift.sdc`` for
   sign-off. The flow stops on any timer warning while it reads them, so
   every name in them must match. ``body.sdc`` sources the sign-off command's
   SDC helper (``/opt/signoff/sdc.tcl``) for budgets from the mean clock
   arrival. The flow's clock stage and the views call that helper's
   ``mean_clock_arrival`` too, so the clock stage fails for a block whose
   constraints do not source it.
#. ``blocks/NAME/setup.tcl`` with the settings of the existing blocks: design
   file, hardened blocks, constraints, clock port and period, scan enable,
   scan chains and synchronisers, outline, the four margins, the clock
   gates' advance for a block with clock gates, and the placement density.
#. ``make synth BLOCK=NAME``, then ``reports/synth_cells.txt`` for the cell,
   flop and macro counts. A macro that the kit set-up does not list is added
   to ``sram_macros`` in ``kit.tcl``, which the GDS writer reads too.
#. ``blocks/NAME/floorplan.tcl``, then ``make floorplan`` and its picture in
   ``reports/2_floorplan.png``.
#. ``make place``, then the early sign-off on ``3_place.odb``. The
   ``flow-faults`` cases show that the stops work on the new block once
   their constraint cases are adapted to its ports. Its macro cases need a
   block with two macros at least.
#. ``blocks/NAME/clock.tcl`` after the existing ones: the tree, then
   ``set ::clock_tree_built 1`` and the constraints read again, so that the
   port budgets count from the built tree, propagated clocks, and the repair
   with ``cts_setup_margin`` and ``hold_margin``.
   Then ``make cts``, and ``make route`` through global and detailed
   routing, with a ``global_route.tcl`` only if the block needs one.
#. ``signoff/NAME.toml``, which the ECO round needs for its extraction, and
   ``blocks/NAME/eco.tcl``. Then ``make final`` and the sign-off run.

A block that holds a hardened block lists it in ``hardened_blocks`` in its
setup file, and that block's views are written first. A new level also goes
into the steps of ``mk/signoff.mk``, and its sign-off of sources and its early
sign-off into ``scripts/ci.sh``.
