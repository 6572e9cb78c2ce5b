r03: clock tree, and the first routing attempts
===============================================

Commit 2690041, ``make gds`` on 8 threads, from the RTL of r02 with one
change to the flow's reading of the functional SDC. The route stage ran a
working form of flow/route.tcl between that commit and the next change of
that file. The clock tree stage of
the r02 placement had chased paths from ``test_mode`` and ``scan_en``: the
flow leaves both free so that repair sees their nets, and it had given them
the functional input budget of 4.8 ns. Both are static in every mode, so
they now start at the clock edge, in the flow's reading only::

   -0.903 clk u_lane_1.product_sum[1] -> u_lane_1.score[20]
   -0.872 clk scan_en -> u_variance.g_block[14].squares[56]

(global route of the r02 tree, before the change).

.. image:: r03_place.png
   :width: 100%

=====================================  ==========  ==========
figure                                 r02         r03
=====================================  ==========  ==========
placed cells, without taps and SRAMs   44,957      44,932
worst setup slack at placement         -0.052 ns   -0.009 ns
setup after the tree, ss               \-          0.000 ns
hold after the tree, ff                \-          +0.050 ns
skew of clk, ss / ff (0.7 ns)          \-          0.320 / 0.151 ns
skew of reg_clk, ss / ff               \-          0.007 / 0.004 ns
hold buffers (dlygate4sd3_1)           \-          296, 0.51% of area
global route overflow                  \-          0
=====================================  ==========  ==========

Timing after the tree is judged on placement estimates, so it is met only
in that reading. The skew and hold-share figures come from our own
scripts (scripts/clock_skew.tcl and scripts/hold_share.tcl), both of which
passed.

Global routing had no overflow and uses 15.5% of the resources (met1 18.6%,
met2 16.3%, met3 17.7%, met4 5.1%) over 4.95 m of wire. The antenna repair
then inserted 9,259 diodes in five rounds. The route stage stopped right
after that, at the estimate of global-route parasitics::

   [INFO GRT-0015] Inserted 3 diodes.
   [ERROR EST-0104] inconsistent parasitics state

So r03 has no repaired global route and no detailed route. Run r04 is an
experiment on the tree of the r02 placement in a separate build folder,
with an earlier form of the route stage that repairs on global-route
parasitics with incremental rerouting. It reached detailed routing, after
reading -0.822 ns of setup (TNS -18.0 ns) and -0.072 ns of hold at global
route. The detailed router still had 31,696 violations after its first
pass and 28,645 after its second, which is far from converging at this
point of the session.

Open for the next run: the order of antenna repair and parasitic estimation
in the route stage, the causes of the router's violations (its DRC report
names the layers and places), and the setup loss between the tree and
global route, which lies in the lanes' score paths.
