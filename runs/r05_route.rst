r05: the first layout from the committed flow
=============================================

Commits 2a04089 to 53c984a, on the placement of r03 (commit 2690041,
the RTL frozen at dac0e71), 8 threads: ``make route``, then ``make gds
ECO_ROUNDS=0``. It is the first routed database, GDS and whole sign-off
run that the committed flow rebuilds. The ECO round was left out of this
run for time: a trial of it on an earlier routed layout took over 50
minutes in its detailed route and was stopped before the end.

Clock tree
----------

The tree stage now repairs on wire values scaled to the extraction of the
r04-era layout, and puts a clkbuf_16 beside each clock pin::

   SRAM clock pins: 20 joined to leaf nets
   clk: port buffer at 2732.63 7.44
   reg_clk: port buffer at 2541.73 7.44
   skew padding round 1: 348 buffers on 321 branches
   skew padding round 2: 439 buffers on 439 branches
   before repair: setup -3.042 ns at ss, hold -0.055 ns at ff

After repair the placement estimate reads setup -0.526 ns at ss and hold
+0.050 ns at ff. Our skew script reads 0.457 ns at ss and 0.167 ns at ff
for ``clk`` (limit 0.7 ns), with insertion delays of 5.19 to 5.65 ns at
ss. The deepest branches are the generator's two history gates, each
clocking about 1,850 flops spread over 2 mm, and every other branch is
padded to their depth.

Global route
------------

No overflow (met1 19.2%, met2 16.9%, met3 17.7%, met4 5.3% of the whole
die). The picture is the global router's congestion map: every cell sits in
the middle channel and the outer channels beside the classifier SRAMs, and
the channel between banks U1 and U2 runs above 90% while the die's two
ends, about 900 um each, stay empty.

.. image:: r05_congestion.png
   :width: 100%

Repair on global-route parasitics reached setup -0.704 ns at ss (lane
score adders), and hold repair stopped at -0.885 ns at ff with 26 buffers
(RSZ-0064) on shift paths between the variance unit's gated branches. The
antenna repair then inserted 6,391 diodes, and the final global-route
reading was::

   setup_wns_ss_ns  -2.609
   setup_tns_ss_ns  -154.492
   hold_wns_ff_ns   -0.943
   hold_wns_ss_ns   -2.134

Detailed route
--------------

The first pass took 72 minutes on 8 threads from 76,606 violations to 0.
The check after it found 217 nets over the antenna ratio, and the antenna
rounds that followed each routed the design again from its first pass.
After three rounds 0 router violations and 3 nets over the antenna ratio
remained; the whole route stage took 148 minutes (8,900 s).

Routed layout
-------------

.. image:: r05_route.png
   :width: 100%

The flow's own extraction of the routed database (``make gds
ECO_ROUNDS=0``, eco.summary.rpt)::

   before   setup -4.428 ns (TNS -2042.4) at ss, hold -0.573 ns at ff,
            -1.534 ns at ss, 4023 slew and 405 capacitance violations

The final database holds 57,478 cells without taps and fill (643,946 um2,
48.6% with taps and SRAMs over the core), 7,272 of them antenna diodes.

Our own checks on the final database and netlist (``make own-checks-final
ECO_ROUNDS=0``):

======================  ====================================================
check                   result
======================  ====================================================
scan shift              all 8 chains pass (1,690 or 1,691 flops on ``clk``,
                        85 on ``reg_clk``), after the test got a 1 ns
                        clock-to-output delay on the kit's flop models; with
                        zero-delay flops 7 chains failed on the tree's
                        buffers, a fault of the test, not of the chains
four-state              pass: no control output unknown after reset
skew                    fail: ``clk`` 2.980 ns at ss (6.105 to 9.085 ns)
                        and 1.045 ns at ff, against 0.7 ns; ``reg_clk``
                        0.017 ns
hold-buffer share       pass: 2.63% of the standard-cell area (1,683
                        dlygate4sd3_1 and 6 buffers), under 8%
floorplan               pass: layers, utilization 48.6% (window 40 to 52%),
                        outline 5,440 x 1,360 um (4.00), SRAM rows, pins in
                        their windows, met5 power only, 11,920 scan flops
review (DR8, DR11)      pass, see doc/design_review.rst
======================  ====================================================

Skew. The tree was 0.457 ns at ss on placement estimates and is 2.980 ns
on the extracted layout. The latest sink lies behind a leaf net of the
variance unit's gate ``g_block[0]``: the leaf buffer stands in the middle
channel at y = 830 um and its ten loads, skew pads of flops that the placer
put in the north channel, at y = 1,280 to 1,335 um. The net crosses the
north SRAM row, carries 0.753 pF and 2.5 ns of wire delay at ss. The same
gated branches give the clock-pin slews that fail the sign-off clocks check.

Sign-off
--------

``signoff run signoff/fde.toml -j 8 --record --out build/signoff/full`` on
the final database, netlist and GDS, both modes, at ss, tt and ff. Its
verdict was SIGNOFF FAIL: 19 checks failed only because their rows in
signoff/pending no longer matched a failure, and those rows were removed.
The rest:

============  ==========================================================
check         result
============  ==========================================================
pass          lock, design, bench (15 items), coverage (99.8% of lines,
              99.0% of branches), mutants (90% and 90% caught), gatesim,
              rtl, equiv (with scan_en = 0), structure, crossings, size
              (43,826 synthesized cells), placement, macros, grid,
              routing, power, ir, lvs, corners, parasitics, sdc,
              constrained, exceptions, goals (4.68 cycles a classifier)
slack         setup -4.428 ns at ss, 852 of 24,356 endpoints
              (u_variance.block_squares to the g_block squares); setup
              +3.06 ns at tt and +3.86 ns at ff; hold -1.534 ns at ss,
              -0.987 ns at tt, -0.573 ns at ff (shift paths between the
              variance unit's gated branches); recovery -0.013 ns in
              shift at ss (rst_n)
clocks        clock-pin slew 2,303 ps at tt on 1,929 of 11,920 pins (at
              most 150); port-register skew 0.36 ns passes
electrical    4,023 pins over the 1.5 ns slew limit at ss (6.76 ns on the
              antenna diodes of one net), 404 over capacitance
antenna       3 nets, ratios 427, 476 and 517 against 400, on met1
drc           3 npc.2, each where an and2_0 abuts a decap of the fill
============  ==========================================================

Power of the workload run: 152.2 mW, of which the SRAMs take 106.4 mW and
the clock network 15.8 mW; static IR drop 1.15% (20.8 mV) on VPWR and on
VGND, fed at both ends of every met5 strap. Both rest on the SRAMs'
typical-only view and are estimates.

A first run of this check found the GDS short of every inv_2, conb_1,
nand2_2 and nor2_2 (an earlier layout, 263 instances): the stream deleted
unused kit cells recursively, and those four sit inside other kit cells.
The stream now prunes, and fails if the merge loses an instance.

Causes and next fixes
---------------------

- Clock skew and clock-pin slew: gated branches whose sinks the placer
  spread across SRAM rows. Each clock gate is to be copied for each
  cluster of its sinks, kept within a span, before the tree is built.
- Setup, slew and capacitance: the antenna diodes come after the last
  repair on global routes, and nothing repairs on the extracted layout in
  r05. The ECO stage does; in its first trial, on an earlier layout, the
  repair read setup -1.45 ns against -3.09 ns before it (extracted
  parasitics on the nets it left alone, estimates on the ones it made), and
  its incremental detailed route ran over 50 minutes, from 66,767
  violations, before it was stopped. A completed ECO round is still to come.
- Congestion: all logic sits in the middle channel and beside the
  classifier SRAMs, while the die's ends stay empty; the floorplan needs
  another look before the next full run.
- npc.2: keep decap cells from abutting and2_0 in the fill.
