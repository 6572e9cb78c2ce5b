Runs r24 and r25: wire estimates calibrated per layer
=====================================================

Run r24 is ``make route-global`` of commit 5ed4b9f on 8 threads in its
own build folder: r23's RTL and flow with the wire estimates calibrated
per layer to r23's extraction (runs/r23_route.rst). It was stopped in the
global route stage, after the tree; run r25 (commit 4ff68d3) adds the
functional SDC's reset start points (DR36) and runs the same stages.

r24: placement and tree
-----------------------

==========================================  ==================  ==================
figure                                      r23                 r24
==========================================  ==================  ==================
placement: electrical repair                5,357 buffers,      6,132 buffers,
                                            528 resized         652 resized
setup before the placement repair           -1.221 ns,          -1.653 ns,
                                            84 endpoints        574 endpoints
setup after the placement repair            +0.215 ns           +0.227 ns
skew pads                                   1,914               2,191
mean clock arrival at ss (estimate)         8.1 ns              11.6 ns
setup before the tree's repair              -3.191 ns           -6.407 ns
setup after the tree's repair               +0.367 ns           -2.221 ns
                                                                (TNS -781.0)
hold buffers at the tree                    41                  1,568
==========================================  ==================  ==================

The placement estimates now hold about 30% more capacitance a micron, and
the placement repair buffered accordingly. At the tree, every clock sink
arrives 3.5 ns later than in r23 (11.0 to 11.9 ns at ss, where r23 had
7.8 to 8.5 ns): the root path carries 12 skew pads (r23: 8) and a chain
of 9 delay buffers where r23 had 5. The tree's setup repair then ended at
-2.205 ns on the reset paths from ``rst_n``: the flow's own reading of the
functional SDC leaves ``test_mode`` free, so it times the reset bypass to
every register, and the port's start point held the 11.6 ns mean clock
arrival (DR36). The functional SDC took the same change as the shift SDC
(commit 4ff68d3) and r24 was stopped in its global route stage.

Why the tree is 3.5 ns slower with the new estimates was tried once:
the tree stage of commit b0e71c5 run by hand on r25's placed database,
with only the clock wire estimates set back to r23's (not committed),
built an 8.5 ns tree with 1,935 skew pads and ended at +0.168 ns of setup
and +0.049 ns of hold at ff (859 hold buffers). The builder makes the
slower tree from the higher clock wire capacitance; what the tree should
be on the calibrated estimates is open (design review DR38).

r25
---

r25 is ``make route-global`` and then ``make route`` of commit 4ff68d3 on
8 threads in its own build folder. Stage times: synthesis 34 s,
placement 220 s, tree 540 s, global route 810 s. Its placement and tree
are r24's but for the reset paths: the tree's setup repair starts at
-1.239 ns on 503 endpoints, all in the variance unit and the lanes, and
ends at +0.386 ns; after its hold repair (258 buffers) the tree stage
reads +0.030 ns at ss and +0.043 ns of hold at ff.

At global route the first pass ends with no overflow. The repair then
works on estimates that now hold each layer's extracted capacitance: it
starts at -0.360 ns (805 endpoints under its 1.0 ns margin, the worst
``g_lane[1].u_lane.sum[16]``) and ends at +0.460 ns on its estimates
(585 cells resized, 238 buffers, 210 pin swaps); the hold repair goes
from -0.275 to +0.037 ns. The second pass ends with no overflow at 22.40%
demand and 7.127 m of wire (r23: 22.20%, 7.054 m). The stage summary
after antenna repair::

   setup_wns_ss_ns  -0.019
   setup_tns_ss_ns  -0.019
   hold_wns_ff_ns   -0.066
   hold_wns_ss_ns   0.120
   antenna_diodes   2365

The one failing endpoint is ``u_variance.block_squares[38]``. The
congestion map (runs/r25_congestion.png) crowds the classifier column as
r23's does. Hold at ff
falls from +0.037 to -0.066 ns between the repair and the summary, over
the second pass and the antenna diodes; where was not read. The diode
pass repeated 554 violations over its last iterations without change.

``make route`` took 3,136 s (r23: 4,120 s). The first route reached no
violation after 14 passes (68,700 after the first); the antenna check
then found 217 nets, and the three rounds left 19, 1 and 1, each reroute
ending with no violation. One net stays over the ratio.

The routed database, extracted by ``REPAIR_ROUNDS=0 make repair`` (the
repair stage's own extraction and summary, 98 s; no repair round was
run on r25)::

   before   setup -0.504 ns (TNS -8.0) at ss, hold -0.102 ns at ff,
            0.088 ns at ss, 281 slew and 38 capacitance violations

against r23's -1.128 ns (TNS -137.9), 1,188 slew and 149 capacitance
violations on the same kind of database. Detailed routing now takes
0.49 ns of setup (r23: 1.10 ns). Over the 617 endpoints among the 300
worst of each group at both stages (the same queries as in r23's
record), the slack fell by 0.095 ns on average (r23: 0.588 ns), the data
delay grew by 0.117 ns (r23: 0.609 ns) and the clock latencies moved by
under 0.03 ns.

What remains is one path into each ``u_variance.g_block[*].squares[44]``
(-0.504 to -0.302 ns): from ``u_variance.g_column[0].square_term[19]``
through a chain of twelve buffers (buf_4, buf_12 and one buf_6) that
fans the term out (6.5 ns of the path's 10.3 ns of data; how synthesis
and the placement repair split that fanout was not read) into an xnor2_4 that drives 97 fF
at 1.09 ns of slew; its data delay grew by 0.83 ns from global route.
Its launch clock arrives at 12.299 ns and its capture clock at
10.648 ns, so 1.65 ns of the period goes to the clock skew between the
two (DR38). r25 is not taken further in this run.
