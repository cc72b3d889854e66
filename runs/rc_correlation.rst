RC correlation on the routed partition
======================================

Before extraction the flow times and repairs ``edge_channel`` on its own
parasitics estimate. From global routing on, that estimate is built by
``estimate_parasitics -global_routing`` from the global routes and the
per-layer RC in ``flow/kit/rc.tcl``, which ``flow/kit/make_rc.py`` writes. The
statement of work asks that, on the routed partition, each layer's total net
capacitance before extraction matches extraction within 5%, and that the
slack of the 200 worst setup endpoints matches within 225 ps.

``make rc-correlation BLOCK=edge_channel`` copies the final database
(``6_final.odb``, or ``5_2_route.odb`` until it exists) into
``build/margins/edge_channel`` and runs ``scripts/rc_correlation.tcl`` on the
copy. The check reads that database, ``flow/kit/rc.tcl``, the function
constraints, the kit's slow Liberty, the technology LEF and the kit's OpenRCX
rules. It writes the estimator's wire list (``estimate_segments.log``, about
30 MB), the extracted SPEF and its log there, and exits non-zero on any miss.
A run takes about 50 s on four threads.

How the figures are made
------------------------

* Extraction is OpenRCX with the kit's ``IHP_rcx_patterns.rules``, with each
  cut layer at the technology LEF's resistance, as sign-off extracts. Sign-off
  times setup at the slow corner on this extraction with the capacitance
  raised 12% (max RC, the ``C_UNIT`` of its slow SPEF), so the check scales the
  extracted capacitance by 1.12 on both figures. ``CAP_SCALE`` sets another
  scale.
* For the layer figure the extraction runs with ``-max_res 0`` and
  ``-no_merge_via_res``, so that every wire shape has a segment of its own. A
  segment's capacitance is its ground capacitance plus every coupling
  capacitor at its node, and it counts on the layer of its shape. The segments
  of every net add up to the net's total in the SPEF, which the script checks.
* The estimate of a layer is the length of every wire that the estimator
  builds on that layer, times the capacitance per micrometre that the RC file
  gives the layer. The estimator reports these wires in its debug lines. They
  are the global route segments, from routing cell centre to routing cell
  centre, and one wire for each pin, from the pin to the centre of its routing
  cell on the layer above the pin. The detailed length of each layer is shown
  beside it.
* Slack is taken at slow_1p08V_125C with ``constraints/edge_channel/func.sdc``
  after ``set ::clock_tree_built 1``, with propagated clocks. The estimate is
  made on the global routes kept in the database, which is what the route
  stage repaired on. The extracted side is a second extraction with the usual
  merging of short segments. The 200 worst endpoints of each side are compared
  together, each allowed 0.225 ns.

Third attempt
-------------

The figures below are from the release build's partition (``6_final.odb`` of
commit 3a7937c), on copies in a scratch folder.

Diagnosis
~~~~~~~~~

The check of the second attempt compared the layer RC on the detailed wires
only, and its total for the global routes was summed from the estimate's
SPEF, which leaves out the half of each pin wire's capacitance that sits at
the pin. Counted from the estimator's own wires, its picture is this:

=========== =========== ================ =================== ===============
Layer       Detailed    Global routes    Pin wires           Old RC against
            (um)        (um)             (um)                max RC
=========== =========== ================ =================== ===============
Metal1      18,665      27,756           6,192               +81.9%
Metal2      316,296     292,450          238,357             +61.0%
Metal3      409,556     391,918          690                 -17.3%
Metal4      381,478     378,331          1,691               -15.3%
Metal5      150,891     152,705          607                 -11.1%
=========== =========== ================ =================== ===============

The global routes are 2.6% shorter than the detailed ones in all, not 6%
longer as the SPEF sum read. What the estimator adds is one wire for each of
the 67,078 pins, 3.7 um long on average (half a routing cell of 7.2 um, 15
tracks), nearly all on Metal2 because the pins are on Metal1. The pin wires
add 238 mm to the 292 mm of Metal2 routes. The last column gives the second
attempt's RC against extraction at max RC, counted this way. Metal2 reads 61%
heavy, and the short nets most of all.
Along the worst path of the second attempt (``u_phase.position_p6[61]_reg/D``)
almost every stage's load was heavier in the estimate. The net between
``_11908_/Y`` and ``_11910_/A2``, for example, had 3.23 fF in the estimate (one
7.2 um route on Metal3, one on Metal2 and two pin wires) against 1.42 fF
extracted. The cell delays along the path added up to 0.59 ns more in the
estimate of the second attempt, while the wire delays differed by 0.01 ns.

Resistance is not the cause. The estimate's cuts (Via1 to Via4: 125,094 with
the pin wires, 45,142, 14,507 and 3,720) are set against 69,147, 68,893,
15,983 and 4,448 single cuts in the detailed routes. The Via1 cuts of the
global routes at the pin cells end on Metal1 nodes that carry nothing, so the
path sees about one Via1 for each pin on both sides. Halving the cut
resistance, scaling Metal1 and Metal2 resistance by their length ratios
below, or scaling every wire's resistance by 1.3 moved the endpoint count by
at most two. The clock latency was 0.07 to 0.08 ns longer in the
estimate at both launch and capture, which cancels to about 0.01 ns.

Fix
~~~

``make_rc.py`` now derives each layer's capacitance in three steps.

1. Rules in the measured context. The script reads the routed DEF, samples
   every signal wire at 0.24 um steps and finds, for each edge, the nearest
   metal beside it on its own layer (within six tracks, supply included) and
   the nearest metal below and above. Each edge takes the coupling and fringe
   of the rules' pattern for that context at that spacing. This gives 0.119,
   0.153, 0.171, 0.173 and 0.149 fF/um for Metal1 to Metal5, which is 2.6% to
   5.2% below extraction on every layer. One common factor (1.0368, fitted on
   the release build) covers what the tables leave out, such as the landing
   pads of the vias.
2. Length ratio. Each layer's value is multiplied by its detailed length over
   the estimator's length on it (pin wires included): 0.550, 0.596, 1.043,
   1.004 and 0.984. The ratio needs the check's lengths, which the check
   prints, so ``make_rc.py`` reads them from its log.
3. Max RC. The layer values are multiplied by 1.12, as sign-off times setup.
   The wire RC of the placement and clock tree estimates stays nominal,
   because the stage margins were set on it. It moved by 0.7% (signal) and
   3.3% (clock).

Via resistance stays at the technology LEF's values and wire resistance at
the rules' values. ``rc.tcl`` names the database and commit it was measured
on. Without arguments (``make kit-rc``) the script reads
``build/edge_channel/6_final.def`` and the check's log in
``build/margins/edge_channel``. The committed file was made with:

.. code-block:: text

   python3 flow/kit/make_rc.py --def <release build>/build/edge_channel/6_final.def \
     --lengths <scratch>/rc_correlation.log \
     --source "the release build's edge_channel 6_final.odb (commit 3a7937c)"

Layer adjustments
~~~~~~~~~~~~~~~~~

Global routing was run again on copies of the final partition, with its
detailed wires taken off, under four sets of adjustments. Each run's layer
capacitance was fitted to extraction in the same way, and its endpoints were
compared against the extraction of the detailed routes:

==================== ======== ======== ======== ======== ======== ===========
Global routes (um)   Metal1   Metal2   Metal3   Metal4   Metal5   Endpoints
                                                                  beyond
==================== ======== ======== ======== ======== ======== ===========
detailed routes      18,665   316,296  409,556  381,478  150,891  -
flow's routes        27,756   292,450  391,918  378,331  152,705  10 of 212
same adjustments     20,794   290,657  389,758  378,187  169,106  16 of 218
Metal1 0.8           15,372   287,791  394,229  381,154  167,674  34 of 216
Metal1 0.9           12,643   288,526  396,022  380,844  165,190  16 of 213
Metal2 0.35          20,333   338,242  392,378  332,719  134,611  24 of 224
==================== ======== ======== ======== ======== ======== ===========

With the present adjustments (Metal1 0.65, Metal2 and Metal3 0.5, Metal4 and
Metal5 0.15) the flow's global routes are within 5% of the detailed length on
Metal3 to Metal5, 7.5% short on Metal2 and 49% long on Metal1. With Metal1 at
0.8 or 0.9 global routing puts less on Metal1 than detailed routing did, and
Metal2 at 0.35 moves 48 mm onto Metal2 from Metal4 and Metal5, away from the
detailed lengths. Every rerun compared more endpoints beyond the limit. The
reruns are judged against detailed routes that followed the flow's own
routes, which favours those, but no set predicted the layer lengths better,
so the adjustments in ``flow/global_route.tcl`` are unchanged. The length
ratio of the layer RC takes up the rest.

Results
~~~~~~~

``scripts/rc_correlation.tcl`` on the release build's partition with the new
``rc.tcl``:

.. code-block:: text

   layer     detailed_um  estimate_um      pins_um   flow_fF/um extract_fF/um      flow_pF   extract_pF     diff
   Metal1        18665.5      27756.0       6191.7      0.07620      0.14096        2.587        2.631    -1.7% pass
   Metal2       316296.3     292449.6     238356.6      0.10603      0.17617       56.279       55.723    +1.0% pass
   Metal3       409555.8     391917.6        690.0      0.20705      0.20116       81.289       82.386    -1.3% pass
   Metal4       381478.1     378331.2       1690.8      0.20216      0.19953       76.824       76.115    +0.9% pass
   Metal5       150890.7     152704.8        606.9      0.17022      0.17378       26.097       26.222    -0.5% pass
   rc_correlation: total wire capacitance 243.077 pF extracted, 243.077 pF estimated on the global routes (-0.0%)
   endpoint                                         estimate_ns extract_ns    diff_ns
   u_phase.position_p6[21]_reg/D                         0.774      0.370     -0.404
   u_phase.position_p6[20]_reg/D                         1.005      0.636     -0.370
   u_phase.position_p6[10]_reg/D                         0.698      1.052     +0.354
   u_phase.position_p6[61]_reg/D                         0.611      0.959     +0.348
   rc_correlation: 212 endpoints compared, worst slack -0.000 ns estimated and -0.012 ns
     extracted, difference from -0.404 to +0.354 ns, 10 beyond 0.225 ns
   rc_correlation: FAIL (10 misses)

================================ ======== ======== ======== ======== ======== ===========
Run on the release build         Metal1   Metal2   Metal3   Metal4   Metal5   Endpoints
                                                                              beyond
================================ ======== ======== ======== ======== ======== ===========
second attempt's RC and check    +12.0%   +7.4%    -3.4%    -4.8%    -2.0%    163 of 241
second attempt's RC, this check  +81.9%   +61.0%   -17.3%   -15.3%   -11.1%   36 of 224
new RC, this check               -1.7%    +1.0%    -1.3%    +0.9%    -0.5%    10 of 212
new RC, ``CAP_SCALE=1.0``        +10.1%   +13.1%   +10.5%   +13.0%   +11.5%   78 of 228
new RC, Metal3 20% low           -1.7%    +1.0%    -21.1%   +0.9%    -0.5%    55 of 216
================================ ======== ======== ======== ======== ======== ===========

Every layer now matches within 2%. Most of the drop in slack misses from 163
comes from comparing against the slow corner's extraction as sign-off times
it (36 with the old RC). The new RC takes it to 10, with the mean difference
at -0.015 ns. The layer figure passes and the slack figure still fails.

The ten misses are all ``u_phase.position_p6`` bits, in both directions.
Along the ``position_p6[21]`` path the global and detailed routes agree net
by net in length and layer (the net from ``_15224_/Y`` has 151 um of Metal2
and 22 um of Metal3 in global routing, 157 um and 24 um detailed), yet its
driver sees 24.8 fF in the estimate against 38.0 fF extracted. Metal2's
capacitance must carry the pin wires too, so at 0.106 fF/um a long Metal2
route is 40% light while a short net is still heavy (nets under 2 fF
extracted read 1.3 to 2.7 times heavy). Along ``position_p6[10]`` the net
from ``_15816_/X`` has 288 um of Metal5 in both routes, and its driver sees
54.5 fF against 39.0 fF because its neighbours differ from the layer's
average. One value per layer cannot follow such nets, and the spread over 25
to 30 stages reaches 0.4 ns. With Metal2 at its rules' value the estimate
turns 0.33 ns pessimistic on average (183 misses), and Metal2 5% higher or
lower gives 12 or 16 misses.

Other routed databases
~~~~~~~~~~~~~~~~~~~~~~

The same check and ``rc.tcl`` were run on two routed partitions that the
calibration did not see:

============================ ======== ======== ======== ======== ======== ===========
Database                     Metal1   Metal2   Metal3   Metal4   Metal5   Endpoints
                                                                          beyond
============================ ======== ======== ======== ======== ======== ===========
trial build, commit 8bce9c2  -2.9%    -0.2%    -0.8%    +1.1%    -1.8%    8 of 210
first attempt's database     +87.5%   +4.7%    +15.6%   +0.9%    +15.0%   131 of 210
============================ ======== ======== ======== ======== ======== ===========

The trial build was made from commit 8bce9c2 with local changes and the
present layer adjustments. The first attempt's database was routed with
Metal2's adjustment at 0.65 and placed at a density of 0.62.

Under the present layer adjustments the layer figure holds on another
placement. Under other adjustments the global routes put wire on other
layers (33 mm of Metal1 against 13 mm detailed), and the length ratios no
longer fit, so ``rc.tcl`` must be made again whenever the adjustments change.

Failing case
~~~~~~~~~~~~

``tests/cases/rc_correlation_metal3_low.tcl`` lowers Metal3's capacitance by
20%. On the release build the check fails on Metal3 (-21.1%) and on 55
endpoints, as in the table above. The second attempt's ``rc.tcl`` fails the
check on every layer.

Open
~~~~

* The slack figure misses on the release build (10 of 212 endpoints, up to
  0.404 ns). The pin wires share Metal2's capacitance with the Metal2 routes.
  Shorter pin wires need smaller global routing cells, which the layer RC and
  the layer adjustments cannot change, and ``global_route`` has no option
  for the cell size.
* The final build is judged with ratios measured on the release build.
  Metal1 is the least stable. Its detailed over global route length was 0.40
  in the first routed run and 0.67 in the release build, and the Metal1 figure may
  miss on a new build until ``make kit-rc`` is run on it.
* The layer RC carries max RC at every corner, so hold at the fast corner is
  estimated on more capacitance than sign-off's min RC, as it was before.

First two attempts
------------------

The first two attempts were judged by the check as it was then. It compared
the layer RC on the detailed wires against extraction at its nominal
capacitance, and the estimate on the global routes only through the slack.

How they were measured
~~~~~~~~~~~~~~~~~~~~~~

Both sides of the layer figure see the same routed wires, so it compares the
capacitance per micrometre of each layer and nothing else.

* Extraction is OpenRCX with the kit's ``IHP_rcx_patterns.rules``, the file
  that ``make_rc.py`` reads, that ``flow/final.tcl`` uses and that sign-off
  extracts with. Before it, each cut layer gets the technology LEF's
  resistance back (20 ohm for Via1 to Via4), because the flow's
  ``set_layer_rc`` (9 ohm) is kept in the database.
* For the layer figure the extraction runs with ``-max_res 0`` and
  ``-no_merge_via_res``, so that every wire shape has a segment of its own. A
  segment's capacitance is its ground capacitance plus every coupling
  capacitor at its node, and it counts on the layer of its shape. Vias carry
  none. The segments of every net add up to the net's total in the SPEF
  (ground plus coupling), which the script checks. Coupling counts on both
  nets, as it does when the timer grounds it.
* The estimate of a layer is its routed length (wire centre lines, the same
  figure as ``report_wire_length -detailed_route``) times the capacitance per
  micrometre that the RC file sets, read back from the estimator.
* Slack is taken at slow_1p08V_125C with ``constraints/edge_channel/func.sdc``
  after ``set ::clock_tree_built 1``, with propagated clocks. The estimate is
  ``estimate_parasitics -global_routing`` on the global routes kept in the
  database, which is what the route stage repaired on. The extracted side is
  a second extraction with the usual merging of short segments. The 200 worst
  endpoints of each side are compared together (207 endpoints), each allowed
  0.225 ns.

First attempt
~~~~~~~~~~~~~

The final database gives these layers:

.. code-block:: text

   layer       length_um   flow_fF/um extract_fF/um      flow_pF   extract_pF     diff
   Metal1        13203.9      0.11299      0.12391        1.492        1.636    -8.8% FAIL
   Metal2       288781.1      0.12543      0.14726       36.221       42.525   -14.8% FAIL
   Metal3       448308.3      0.13840      0.17395       62.045       77.984   -20.4% FAIL
   Metal4       459200.4      0.12578      0.18478       57.758       84.853   -31.9% FAIL
   Metal5       193053.8      0.13239      0.16054       25.558       30.992   -17.5% FAIL
   rc_correlation: total wire capacitance 237.991 pF extracted, 183.074 pF from layer RC
     on the routed wires (-23.1%), 206.762 pF from the global routes (-13.1%, not judged)

and these endpoints, the largest differences first:

.. code-block:: text

   endpoint                                         estimate_ns extract_ns    diff_ns
   u_datapath_gate.u_cell/GATE                           0.729      0.045     -0.683
   u_offset.own[48]_reg/D                                0.440     -0.168     -0.609
   u_offset.own[49]_reg/D                                0.123     -0.473     -0.596
   u_phase.position_p6[46]_reg/D                         0.129     -0.411     -0.540
   rc_correlation: 207 endpoints compared, worst slack -0.404 ns estimated and -0.788 ns
     extracted, difference from -0.683 to +0.197 ns, 80 beyond 0.225 ns
   rc_correlation: FAIL (85 misses)

The extracted worst slack agrees with the flow's own ``6_final`` report
(-0.788 ns). An earlier routed database of the same flow gave nearly the same
picture:

=================================== ==================== ====================
Figure                              earlier route        final database
=================================== ==================== ====================
layers, flow against extraction     -7.4% to -31.9%      -8.8% to -31.9%
worst slack, estimate / extraction  -0.887 / -1.024 ns   -0.404 / -0.788 ns
endpoints beyond 0.225 ns           80 of 211            80 of 207
largest difference                  -0.733 ns            -0.683 ns
=================================== ==================== ====================

Both parts of the requirement are missed.

Cause of the first misses
~~~~~~~~~~~~~~~~~~~~~~~~~

The rules give the capacitance of one edge of a wire: the coupling to a
neighbour at a given distance plus the fringe on that side. ``make_rc.py``
takes one edge with the neighbour one track away. A wire has two edges, so the
flow's values are about half of what OpenRCX gives in that context. The
extracted Metal3 average of 0.174 fF/um is above the largest single-edge value
of its table (0.141 fF/um at minimum spacing), and it lies between the two
edges of a lone wire (about 0.15 fF/um) and two edges at minimum spacing
(0.28 fF/um). Two edges at one fixed neighbour distance do not fit every layer
either (at 1.5 tracks Metal1 is 23% high and Metal4 6% low), because the
crossing layers and the neighbour distances differ by layer. The extracted
column above is the per-layer value that fits this partition.

The slack misses would remain with the layer capacitance fixed. With a
scratch copy of ``rc.tcl`` holding the extracted values (not kept in the
repository) every layer matches within 0.1%, but the estimate turns 0.8 ns
pessimistic (worst -1.206 ns against -0.788 ns, 199 of 207 endpoints beyond
0.225 ns). The global routes run 4% longer than the detailed ones and put
wire on other layers (Metal1 33,271 um against 13,204 um), and the estimate
on them carries 13% more capacitance than the same RC on the detailed wires.
On paths of 30 stages the per-net errors add up to several hundred
picoseconds in either direction. The largest single difference (0.683 ns) is
at the enable of the datapath clock gate.

At the slow corner sign-off reads the same rules with the capacitance raised
12% (max RC). With ``CAP_SCALE=1.12`` the layers are 19% to 39% light and the
worst endpoint is -1.191 ns extracted against -0.404 ns estimated, with 189
of 211 endpoints beyond 0.225 ns.

Failing case of the first check
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``tests/cases/rc_correlation_metal3_low.tcl`` sources the flow's RC and lowers
Metal3's capacitance by 20%. ``make margins-faults`` runs the check with it,
and Metal3 moves from -20.4% to -36.4%. Because the flow's own RC already
fails on every layer, the same damage was also applied to the scratch copy
with the extracted values, where Metal3 alone fails:

================== ======== ======== ======== ======== ======== ==============
RC file            Metal1   Metal2   Metal3   Metal4   Metal5   slack misses
================== ======== ======== ======== ======== ======== ==============
flow               -8.8%    -14.8%   -20.4%   -31.9%   -17.5%   80 of 207
flow, Metal3 low   -8.8%    -14.8%   -36.4%   -31.9%   -17.5%   154 of 217
extracted values   -0.0%    +0.0%    -0.0%    -0.0%    +0.0%    199 of 207
same, Metal3 low   -0.0%    +0.0%    -20.0%   -0.0%    +0.0%    150 of 204
================== ======== ======== ======== ======== ======== ==============

Not checked then
~~~~~~~~~~~~~~~~

* Only the partition is routed, so the top has no figure yet.
* The layer figure judges the layer RC on the detailed routes. The global
  routes' own layer lengths are printed beside it but not judged.
* 81 endpoints are unconstrained and left out: 79 antenna diode inputs and
  the outputs of two repair buffers (``place6183``, ``place6184``) that drive
  nothing and so have no parasitics.

Second attempt, release build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make rc-correlation BLOCK=edge_channel`` on the release build's final
partition (the fourth routed run, with the RC generator that adds both edges
of a wire and the cut resistances of the technology LEF):

.. code-block:: text

   layer       length_um   flow_fF/um extract_fF/um      flow_pF   extract_pF     diff
   Metal1        18665.5      0.14098      0.12586        2.631        2.349   +12.0% FAIL
   Metal2       316296.3      0.16897      0.15730       53.446       49.753    +7.4% FAIL
   Metal3       409555.8      0.17357      0.17961       71.086       73.559    -3.4% pass
   Metal4       381478.1      0.16962      0.17815       64.706       67.960    -4.8% pass
   Metal5       150890.7      0.15201      0.15516       22.936       23.412    -2.0% pass
   rc_correlation: total wire capacitance 217.033 pF extracted, 214.806 pF from layer RC
     on the routed wires (-1.0%), 229.562 pF from the global routes (+5.8%, not judged)
   rc_correlation: 241 endpoints compared, worst slack 0.011 ns estimated and 0.283 ns
     extracted, difference from -0.045 to +0.620 ns, 163 beyond 0.225 ns
   rc_correlation: FAIL (165 misses)

The corrected RC brings Metal3 to Metal5, which carry most of the wire,
within 5%, and the total within 1%. Metal1 and Metal2 now read high, by 12%
and 7%: the generator's neighbour at 1.75 tracks on both sides is denser
than the short, sparse wires on those layers. The slack comparison fails
the other way from the first run: the estimate on the global routes is now
pessimistic, by up to 0.62 ns on the P6 sums and the running phase, because
the global routes are 6% longer than the detailed ones and the low layers
read high. Both misses stand in the pending list.

Final run of release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` at commit 3a1cfc5 ran the check on its own routed
partition, with the layer RC calibrated on the first release build:

.. code-block:: text

   layer     detailed_um  estimate_um      pins_um   flow_fF/um extract_fF/um      flow_pF   extract_pF     diff
   Metal1        17502.7      27338.4       6871.5      0.07620      0.14005        2.607        2.451    +6.3% FAIL
   Metal2       330614.6     304970.4     237368.5      0.10603      0.17781       57.502       58.785    -2.2% pass
   Metal3       413973.6     396050.4        744.6      0.20705      0.20120       82.156       83.292    -1.4% pass
   Metal4       387385.8     385056.0       1795.1      0.20216      0.20186       78.205       78.198    +0.0% pass
   Metal5       151676.0     153914.4        502.6      0.17022      0.17072       26.285       25.894    +1.5% pass
   rc_correlation: total wire capacitance 248.620 pF extracted, 246.755 pF estimated on the global routes (-0.7%)
   rc_correlation: 210 endpoints compared, worst slack -0.026 ns estimated and 0.018 ns extracted, difference from -0.339 to +0.246 ns, 16 beyond 0.225 ns
   rc_correlation: FAIL (17 misses)

The third attempt missed, and its best figure is this final run's. Four
layers and the total are within 2.2%. Metal1 reads 6.3% high: its layer RC
carries the release build's ratio of detailed to estimated length (0.550),
while in this run 17.5 mm of detailed Metal1 stands against 27.3 mm of
global routes and 6.9 mm of pin wires in the estimate (0.512). The worst endpoints are the phase loop's and the
slot states' registers, where the estimate is up to 0.34 ns optimistic
(extracted slack lower). The cause is the single capacitance per layer,
which the section on release 1.2 below traces. The row stands in the
pending list.

Final run of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` at commit 5da16b9 ran the check on its own routed
partition, which now has a diode beside each table input, with the same
layer RC:

.. code-block:: text

   layer     detailed_um  estimate_um      pins_um   flow_fF/um extract_fF/um      flow_pF   extract_pF     diff
   Metal1        17272.7      27007.2       6861.9      0.07620      0.13807        2.581        2.385    +8.2% FAIL
   Metal2       329980.0     304725.6     238021.8      0.10603      0.17754       57.545       58.584    -1.8% pass
   Metal3       412825.5     395496.0        720.6      0.20705      0.20112       82.037       83.027    -1.2% pass
   Metal4       389040.3     386776.8       1803.4      0.20216      0.20228       78.555       78.695    -0.2% pass
   Metal5       155223.1     156758.4        494.2      0.17022      0.17237       26.768       26.756    +0.0% pass
   rc_correlation: total wire capacitance 249.446 pF extracted, 247.485 pF estimated on the global routes (-0.8%)
   endpoint                                         estimate_ns extract_ns    diff_ns
   u_crossbar.collision_p7_reg/D                         0.667      0.206     -0.461
   u_phase.position_p6[20]_reg/D                         0.620      0.355     -0.265
   u_phase.position_p6[23]_reg/D                         0.476      0.240     -0.236
   u_phase.fine_p6[34]_reg/D                             1.146      0.914     -0.232
   u_phase.position_p6[24]_reg/D                         0.318      0.098     -0.220
   rc_correlation: 211 endpoints compared, worst slack 0.172 ns estimated and 0.059 ns extracted, difference from -0.461 to +0.202 ns, 4 beyond 0.225 ns
   rc_correlation: FAIL (5 misses)

The third attempt misses again. Four endpoints lie beyond 225 ps, against
16 in release 1.0, and Metal2 to Metal5 and the total stay within 1.8%.
Metal1 reads 8.2% high. The ratio of its detailed length to the estimator's
wires and pins is 0.510, as in release 1.0's run (0.512), while the layer RC
carries the first release build's 0.550, and the extracted capacitance per
micron fell 1.4% against release 1.0. The layer RC was not calibrated again
on this run. The worst endpoint, the crossbar's collision register, and the
phase positions at P6 read up to 0.46 ns optimistic, for the cause traced
in the section on release 1.2. The row stays in the pending list with this
run's figure.

Release 1.2
~~~~~~~~~~~

Release 1.2 builds the partition's clock tree of ``sg13g2_buf_2`` leaves
and ``sg13g2_buf_4`` trunk buffers in place of ``sg13g2_buf_16``. The layer
RC was not changed. The first final run of release 1.2 (commit 799fd3a) read
worse than release 1.1:

.. code-block:: text

   layer     detailed_um  estimate_um      pins_um   flow_fF/um extract_fF/um      flow_pF   extract_pF     diff
   Metal1        16482.1      27619.2       7594.1      0.07620      0.13679        2.683        2.255   +19.0% FAIL
   Metal2       328862.1     302997.6     237606.8      0.10603      0.17689       57.318       58.173    -1.5% pass
   Metal3       403609.8     385718.4        687.0      0.20705      0.19938       80.005       80.472    -0.6% pass
   Metal4       381541.5     378950.4       1969.5      0.20216      0.20124       77.006       76.781    +0.3% pass
   Metal5       149327.5     150926.4        328.2      0.17022      0.17324       25.747       25.870    -0.5% pass
   rc_correlation: total wire capacitance 243.550 pF extracted, 242.759 pF estimated on the global routes (-0.3%)
   rc_correlation: 215 endpoints compared, worst slack 0.086 ns estimated and 0.051 ns extracted, difference from -0.341 to +0.274 ns, 12 beyond 0.225 ns
   rc_correlation: FAIL (13 misses)

We timed the four worst endpoints of that database twice, on the estimate
and on the extraction, and split each difference into launch clock, capture
clock and data path (extraction less estimate, ns):

=============================== ======= ============ ============= ==========
Endpoint                        Total   Launch clock Capture clock Data, setup
=============================== ======= ============ ============= ==========
``u_crossbar.collision_p7_reg`` -0.341  +0.101       -0.124        -0.309
``u_phase.position_p6[4]_reg``  -0.285  +0.130       -0.125        -0.285
``u_phase.position_p6[7]_reg``  +0.274  +0.141       -0.131        +0.271
``u_offset.own[45]_reg``        -0.246  +0.117       -0.133        -0.221
=============================== ======= ============ ============= ==========

The clock reaches both ends 0.10 to 0.15 ns earlier on the extraction, and
the two sides cancel to within 0.03 ns. The trunk nets read heavy in the
estimate (``sg13g2_buf_4`` nets 15%, ``sg13g2_buf_8`` nets 13%), while the
``sg13g2_buf_2`` leaf nets read 4.7% light. Over the 128 endpoints whose
startpoint is the same in both timings, the clock term has a spread of
0.039 ns against 0.014 ns in release 1.1, and the data term 0.107 ns, as in
release 1.1. Eight of the twelve misses are phase and offset bits that sat
between 0.22 and 0.27 ns in release 1.1, and the wider clock term pushed
them over the limit.

The data term comes from the single capacitance per layer. Global and
detailed routes agree net by net, but Metal2's figure (0.106 fF/um against
0.177 fF/um extracted) also covers the pin wires, so a long Metal2 run
reads light: one net with 158 um of Metal2 in both routes reads 20.7 fF
estimated and 35.6 fF extracted. Some long Metal5 runs read heavy instead
(37.4 fF against 27.6 fF). Over 19 to 25 stages this adds up to about
0.3 ns, and at these endpoints the estimate is optimistic. The sections on
release 1.0 and 1.1 above called it pessimistic, and said short nets read
heavy. That was the wrong sign, and is corrected there.

Metal1's +19.0% is the drift of its ratio of detailed length to the
estimator's wires and pins: 0.550 at calibration, 0.510 in release 1.1 and
0.468 here (16.5 mm detailed against 27.6 mm of global routes and 7.6 mm of
pin wires). Clock nets carry 1.5% of the estimated Metal1. Metal1 holds under
1% of the wire capacitance (2.26 of 243.6 pF).

We regenerated the layer RC with ``flow/kit/make_rc.py`` on this run's
database and ran the check with it (``RC_FILE``) on this run's database and
on release 1.1's:

==================== =========== ======= ======= ======= ======= ======= ===========
Database             Layer RC    Metal1  Metal2  Metal3  Metal4  Metal5  Endpoints
                                                                         over
==================== =========== ======= ======= ======= ======= ======= ===========
1.2, first final run flow's      +19.0%  -1.5%   -0.6%   +0.3%   -0.5%   12 of 215
1.2, first final run regenerated -2.3%   +1.1%   -1.5%   +1.0%   -0.7%   8 of 215
1.1, final run       regenerated -11.1%  +0.8%   -2.1%   +0.5%   -0.1%   2 of 210
==================== =========== ======= ======= ======= ======= ======= ===========

A regenerated layer RC passes Metal1 only on the database that it was
fitted to, and the endpoints fail in every case, so we kept the flow's
layer RC. A clock-only change cannot move this check either, since
``set_wire_rc -clock`` enters only the placement and tree estimates, and
the clock nets are already held to Metal3 to Metal5.

The final run of release 1.2 (``make signoff`` at commit ec56ceb), whose
partition differs from the first run's only in its far-sink clock buffers,
missed as well:

.. code-block:: text

   layer     detailed_um  estimate_um      pins_um   flow_fF/um extract_fF/um      flow_pF   extract_pF     diff
   Metal1        16584.1      27352.8       7603.1      0.07620      0.14136        2.664        2.344   +13.6% FAIL
   Metal2       327256.6     301356.0     236909.3      0.10603      0.17692       57.070       57.899    -1.4% pass
   Metal3       404362.5     386316.0        687.9      0.20705      0.19925       80.129       80.569    -0.5% pass
   Metal4       382055.0     379432.8       1982.9      0.20216      0.20180       77.106       77.099    +0.0% pass
   Metal5       148115.6     149479.2        314.8      0.17022      0.17122       25.498       25.361    +0.5% pass
   rc_correlation: total wire capacitance 243.272 pF extracted, 242.467 pF estimated on the global routes (-0.3%)
   endpoint                                         estimate_ns extract_ns    diff_ns
   u_phase.position_p6[7]_reg/D                          0.299      0.782     +0.483
   u_phase.position_p6[8]_reg/D                          0.206      0.581     +0.374
   u_phase.position_p6[5]_reg/D                          0.651      1.017     +0.366
   u_phase.position_p6[9]_reg/D                          0.217      0.565     +0.348
   u_phase.position_p6[6]_reg/D                          0.588      0.926     +0.338
   u_phase.prefix_p5[395]_reg/D                          0.791      0.525     -0.266
   rc_correlation: 212 endpoints compared, worst slack 0.020 ns estimated and 0.063 ns extracted, difference from -0.266 to +0.483 ns, 9 beyond 0.225 ns
   rc_correlation: FAIL (10 misses)

Here the worst endpoints read pessimistic (extracted slack higher), five
phase positions at P6 by 0.34 to 0.48 ns, and Metal1's ratio is 0.474. The
row stays in the pending list with this run's figure. Release 1.2 was to
keep the check no worse than release 1.1's figure, and it does not.

Development trial with the layer RC fitted to release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After the final run, the layer RC was regenerated with
``flow/kit/make_rc.py`` on the final run's partition and the partition was
rebuilt from that run's clock-tree database with it: global route, detailed
route, ECO rounds and the final stage, since the route stage repairs setup
on this estimate. The new file lowers Metal1 by 13.6% and moves the other
layers by -1.3% to +2.6%. The build closed as the final run did, in two ECO
rounds (setup +0.074 ns, hold +0.032 ns in ``func`` on sign-off's
extraction, against +0.063 and +0.030 ns). Sign-off was not run on it.

.. code-block:: text

   layer     detailed_um  estimate_um      pins_um   flow_fF/um extract_fF/um  diff
   Metal1        15754.4      27360.0       7723.6      0.06582      0.13812   +6.1% FAIL
   Metal2       326149.1     301420.8     236604.2      0.10877      0.17693   +1.4% pass
   Metal3       401383.4     382449.6        653.8      0.20521      0.19941   -1.8% pass
   Metal4       382307.8     378475.2       2018.5      0.20410      0.20156   +0.8% pass
   Metal5       144798.7     146109.6        279.1      0.16798      0.17371   -2.2% pass
   rc_correlation: 212 endpoints compared, worst slack 0.127 ns estimated and 0.074 ns extracted, difference from -0.248 to +0.357 ns, 8 beyond 0.225 ns
   rc_correlation: FAIL (9 misses)

Metal1 missed again, because its ratio of detailed to estimated length fell
once more on the rebuild, from the 0.474 it was fitted at to 0.449. The
same phase paths at P5 and P6 miss as in the final run, by less. A fitted
layer RC alone therefore does not pass the check, and it was not adopted.

Fourth attempt: fitted layer RC and buffered long gate nets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Commit 9d0263a combined two changes in the partition's flow. The layer RC
was regenerated with ``flow/kit/make_rc.py`` on release 1.2's final run
(Metal1 length ratio 0.474, Metal1 0.0658 fF/um), and the global route stage
gained ``buffer_long_gate_nets``: every combinational gate of drive 1 whose
net carries more than 30 fF of estimated wire gets an ``sg13g2_buf_4``
beside it. The cause that the second change aims at was read on release
1.2's routed partition. The estimate's single capacitance per layer misreads
single nets by up to 40%: the gate ``_15725_`` (``sg13g2_o21ai_1``) drives
about 180 um of Metal4 that the estimate gives 44.7 fF and extraction
26.1 fF, and on a drive-1 gate that error is a large part of the stage's
delay. Nets under 5 fF of extracted capacitance read 21 to 23% heavy in the
estimate, since every pin's wire to the centre of its routing cell is costed
at Metal2's fitted figure; nets of 5 to 30 fF read 2 to 5% light, and nets
of 30 fF and more within 1%. A buffer beside a weak gate moves a long net's
error onto a stronger output.

A development trial rebuilt the partition with both changes from the clock
tree database of an earlier final run of this attempt's commit line: global
route buffered 329 nets, and the final database had setup +0.107 ns and hold
+0.025 ns in function on sign-off's extraction. Its check read Metal1 +8.5%
and 3 of 212 endpoints beyond 225 ps (differences from -0.265 to
+0.244 ns). Its logs were lost with the machine that ran it, and only these
figures, noted at the time, remain.

Final run of the fourth attempt
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``make signoff`` from a clean clone of commit e3380aa (9d0263a with its flow
notes), with ``build/`` empty, ran in 189 minutes on four threads a stage.
The clone had no copy of the locked limits beside it, so sign-off's ``lock``
check read "N/A" in that run. Global route buffered 335 nets and read setup
-0.172 ns on its estimate; one ECO round closed the partition (setup
+0.069 ns, hold +0.028 ns in function on sign-off's extraction, 18,476 cells,
62.0% of the core). The check on its final partition:

.. code-block:: text

   layer     detailed_um  estimate_um      pins_um   flow_fF/um extract_fF/um      flow_pF   extract_pF     diff
   Metal1        15666.1      27028.8       8480.8      0.06582      0.13742        2.337        2.153    +8.6% FAIL
   Metal2       325785.9     301428.0     239087.3      0.10877      0.17649       58.790       57.498    +2.2% pass
   Metal3       399422.7     382572.0        734.2      0.20521      0.19956       78.659       79.707    -1.3% pass
   Metal4       389155.1     386395.2       1886.8      0.20410      0.20273       79.248       78.892    +0.5% pass
   Metal5       151464.8     154396.8        410.9      0.16798      0.17361       26.004       26.296    -1.1% pass
   rc_correlation: total wire capacitance 244.546 pF extracted, 245.038 pF estimated on the global routes (+0.2%)
   endpoint                                         estimate_ns extract_ns    diff_ns
   u_phase.position_p6[54]_reg/D                         0.353      0.670     +0.317
   u_phase.position_p6[52]_reg/D                         0.315      0.627     +0.312
   u_phase.position_p6[53]_reg/D                         0.515      0.782     +0.268
   u_phase.fine_p6[108]_reg/D                            0.756      0.995     +0.239
   u_states.kept_levels[1]_reg/D                         0.708      0.948     +0.239
   u_offset.own[64]_reg/D                                0.820      1.055     +0.235
   u_phase.position_p6[32]_reg/D                         0.355      0.584     +0.230
   rc_correlation: 215 endpoints compared, worst slack 0.055 ns estimated and 0.069 ns extracted, difference from -0.193 to +0.317 ns, 7 beyond 0.225 ns
   rc_correlation: FAIL (8 misses)

215 endpoints were compared, worst slack 0.055 ns on the estimate and
0.069 ns extracted, differences from -0.193 to +0.317 ns, and 7 beyond
225 ps: ``u_phase.position_p6[54]`` +0.317, ``position_p6[52]`` +0.312,
``position_p6[53]`` +0.268, ``fine_p6[108]`` +0.239, ``kept_levels[1]``
+0.239, ``u_offset.own[64]`` +0.235 and ``position_p6[32]`` +0.230 ns. The
negative side, where the estimate is optimistic, shrank from -0.266 to
-0.193 ns, as the buffering meant it to; the misses are now on the
pessimistic side, phase positions at P6 whose carry chains run through
short nets that read heavy. Metal1's ratio fell again, from the 0.474 it
was fitted at to 0.441, the fourth fall in a row (0.550, 0.510, 0.474,
0.449 on the development rebuild, 0.441), so a ratio fitted on one run does
not hold on the next.

Sign-off failed at the partition on one figure: ``clocks``, port skew
0.535 ns at slow_1p08V_125C against 0.5 ns (``status_busy_reg`` at
2.721 ns against a mean of 2.185 ns, 1 of 297 port registers). The top
failed only on the partition's verdict. Every other step passed: the
four-state check, scan shift (4 chains of 2,628 flops, 20 chains of
12,966), flat timing, stage margins at both levels, utilisation, strip IR,
the stricter antenna deck at both levels (no items) and the hand-off
views. Power was 38.833 mW and 167.78 mW, setup +0.069 and +0.050 ns, hold
+0.033 and +0.023 ns, cell area 367,180 and 255,400 um2.

``status_busy_reg`` is a port register near the bottom edge (428 um,
64 um) on the ungated tree, whose leaf buffers all stand above y = 700 um.
The tree builder gave it to the branch buffer ``clkbuf_4_9__f_clk_regs`` at
(359 um, 779 um), and the far-sink buffer ``clkfar_5`` that the flow put
beside it hung on that buffer's net, 715 um long and 0.375 pF with two more
far-sink buffers on it. On the clock stage's placement parasitics the
register was 0.30 ns from the mean, and the flow had no check on port
registers before sign-off. Release 1.2's final run had passed the same check
with 0.345 ns, so the far-sink structure passes or fails on small changes
of placement, and the layer RC change moved the placement.

The attempt was not adopted: commit f932ac4 put the flow files back to
release 1.2's. The final run's logs, reports and picture were lost with the
machine that ran it. A later rebuild of the partition alone from a clean
clone of e3380aa (``make final``, four threads a stage) repeated it
exactly: the same clock stage (far-sink buffers ``clkfar_4`` to ``clkfar_6``
on ``clknet_4_9__leaf_clk_regs``), global route at -0.172 ns, one ECO
round, 18,476 cells, setup +0.069 and hold +0.028 ns in function, and the
check above line for line, which is copied from that rebuild. Its picture
is ``edge_channel_route9.png``.
