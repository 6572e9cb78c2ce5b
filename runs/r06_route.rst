r06: placement on calibrated wires and split history gates, through routing
===========================================================================

Commit aaa3f7b, 8 threads, ``make route`` from
the floorplan and grid of r05. It changes two things against r05:

- Global placement, timing-driven, and the placement stage's repair estimate
  wires with the values scaled to extraction (flow/calibrated_rc.tcl) in
  place of the LEF's, which are about half.
- The tree stage copies each clock gate with more than 150 sinks, one copy
  for each k-means cluster of about 150 sinks, before the tree is built:
  the generator's two history gates became 13 each (24 copies).

Global placement ran before ``clock_gate_split_sinks`` was added to
flow/settings_back.tcl, which the placement stages read for the wire values
and do not otherwise use; its stamp was then taken again for the file's new
content and the placement stage rerun.

The run reached a routed database. Its ECO round (``make gds``) was still
routing when the session's time for landing came, so there is no final
database, GDS or whole sign-off run of r06. The routed database was judged
by ``signoff run -D flow=... -D stage=route --only
slack,clocks,electrical,antenna`` and by our own skew and hold-share
scripts on the flow's extraction of it.

.. image:: r06_place.png
   :width: 100%

============================================  ==========  ==========
figure                                        r05         r06
============================================  ==========  ==========
placed cells, without taps and SRAMs          44,932      47,198
worst setup at placement                      -0.009 ns   +0.571 ns
setup after the tree, ss (estimate)           -0.526 ns   -0.176 ns
hold after the tree, ff (estimate)            +0.050 ns   +0.046 ns
skew of clk after the tree, ss (estimate)     0.457 ns    0.423 ns
insertion delay of clk, ss (estimate)         5.19-5.65   4.56-4.98
skew pads                                     787         665
global route overflow                         0           0
setup at global route, after antennas         -2.609 ns   -2.156 ns
hold at global route, ff / ss                 -0.943 /    -0.414 /
                                              -2.134 ns   -0.526 ns
detailed route, first pass and three          148 min     128 min
antenna rounds
sign-off setup at ss                          -4.428 ns   -4.016 ns
                                              (852)       (731)
sign-off hold at ff / ss                      -0.573 /    -0.506 /
                                              -1.534 ns   -1.141 ns
sign-off slew failures at ss                  4,023       889
sign-off capacitance failures at ss           404         144
sign-off clock-pin slew at tt                 2,303 ps    3,051 ps
sign-off port-register skew at ss             0.36 ns     1.24 ns
                                              (passes)    (137 of 167
                                                          over 0.5)
minimum pulse width                           passes      -1.52 ns (14
                                                          clock pins)
antenna nets                                  3           3
own skew script, clk at ss / ff               2.980 /     2.525 /
                                              1.045 ns    1.207 ns
hold-buffer share                             2.63%       1.59% (before
                                                          fill)
============================================  ==========  ==========

The r05 column is the final database after fill; r06's is the routed
database before the ECO round and before fill. Neither had an ECO round.

With calibrated wires in placement the design got more buffers (5,851 of
the 47,198 cells) and more slack at every stage up to the routed database,
with half the hold misses at ff (132 endpoints against 267). With the
history gates split, the tree's insertion delay was about 0.6 ns shorter.
The variance unit's 16 gates, 148 sinks each, were not split, and their
gated leaf nets still reach across the channel: the latest clock pin
(``u_variance.g_block[11].sums[32]``) has a 3.05 ns transition at tt, which
also breaks its minimum pulse width, and the port registers of the results
unit now sit 1.24 ns after the mean clock arrival.

.. image:: r06_congestion.png
   :width: 100%

Next: split gates by the span of their sinks as well as by their count, so
that the variance unit's gates get copies where their sinks lie, and
balance the port registers against the mean arrival; then finish the ECO
round and run the whole sign-off.
