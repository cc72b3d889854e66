RC correlation on the routed partition
======================================

Before extraction the flow times and repairs ``edge_channel`` on its own
parasitics estimate, built from the per-layer RC in ``flow/kit/rc.tcl``, which
``flow/kit/make_rc.py`` derives from the kit's OpenRCX rules. The statement of
work asks that, on the routed partition, each layer's total net capacitance
before extraction matches extraction within 5%, and that the slack of the 200
worst setup endpoints matches within 225 ps. ``make rc-correlation
BLOCK=edge_channel`` runs ``scripts/rc_correlation.tcl`` on a copy of the
final database (``6_final.odb``, or ``5_2_route.odb`` until it exists) in
``build/margins/edge_channel`` and exits non-zero on any miss. A run takes
about 40 s on four threads.

How the figures are made
------------------------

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

Results
-------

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

Cause
-----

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

Failing case
------------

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

Not checked
-----------

* Only the partition is routed, so the top has no figure yet.
* The layer figure judges the layer RC on the detailed routes. The global
  routes' own layer lengths are printed beside it but not judged.
* 81 endpoints are unconstrained and left out: 79 antenna diode inputs and
  the outputs of two repair buffers (``place6183``, ``place6184``) that drive
  nothing and so have no parasitics.

Release build
-------------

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
