r08: tree buffers every 400 um, GDS and whole sign-off
======================================================

Commit b81c63b, 8 threads, ``make gds`` in a checkout of its own from the
placement of r06 and r07 (the placement stages did not change). It changes
one thing against r07: ``clock_tree_synthesis -distance_between_buffers
400``, because r07's builder had left tree wires of millimetres without
buffers (runs/r07_route.rst).

While the route stage ran, its make process was stopped by mistake; the
OpenROAD session itself ran on to its end and wrote the routed database.
Its stamp was then written with the stage's own hash of command and
inputs, and ``make gds`` went on from the ECO stage. The whole ``signoff
run signoff/fde.toml -j 6 --record`` and our own checks then judged the
final database, netlist, SPEF and GDS.

.. image:: r08_route.png
   :width: 100%

The routed layout of r08 after fill, streamed by KLayout.

.. image:: r08_congestion.png
   :width: 100%

The congestion map after global routing, much as r07's; no edge
overflows.

Figures
-------

============================================  ==========  ==========
figure                                        r07         r08
============================================  ==========  ==========
skew pads                                     636         486
setup after the tree, ss (estimate)           -0.157 ns   -0.161 ns
setup at global route, ss                     -0.523 ns   -0.473 ns
hold at global route, ff / ss                 -0.571 /    -0.053 /
                                              -0.981 ns   +0.128 ns
detailed route with three antenna rounds      67 min      51 min
routed database, sign-off setup at ss         -3.321 ns   -1.483 ns
                                              (344)       (275)
routed database, sign-off hold, worst         -1.122 ns   -0.134 ns
routed database, port-register skew at ss     1.97 ns     0.63 ns
ECO round: cells new or resized, nets with    705, 1,110  261, 283
new pins
ECO round: setup at ss (flow's extraction)    -0.665 ns   -0.240 ns
ECO round: time                               35 min      29 min
cells at the end, without taps, fill, SRAMs   59,859      59,428
utilization (own check)                       48.9%       48.8%
sign-off setup at ss                          -0.635 ns   -0.240 ns
                                              (36)        (13)
sign-off hold, every corner and mode          met         met
sign-off slew / capacitance failures at ss    190 / 52    89 / 52
sign-off clock-pin slew at tt                 214 ps      228 ps
                                              (952)       (712)
sign-off port-register skew at ss             1.96 ns     0.64 ns
tt and ff                                     1.20 /      pass
                                              0.71 ns
antenna nets                                  0           0
own skew script, clk at ss / ff               2.806 /     1.139 /
                                              1.021 ns    0.444 ns
hold-buffer share                             1.53%       1.11%
============================================  ==========  ==========

The whole sign-off run
----------------------

``signoff run signoff/fde.toml -j 6 --record`` on the final database, its
netlist, SPEF and GDS, with the pending list of r07 (its drc and antenna
rows removed), in about 40 minutes (the kit's DRC deck took 2,260 s)::

   SIGNOFF OPEN fde (not signed off): 26 passed; open: slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

==========  ============================================================
verdict     checks
==========  ============================================================
pass        lock, design, size, structure, equiv, bench, grid,
            crossings, coverage (99.8% of lines, 99.0% of branches),
            antenna (no net over the ratio), macros, parasitics,
            corners, power (154.3 mW at tt on the workload run, SRAMs
            106.4 mW, clock network 18.0 mW, an estimate), placement,
            exceptions, constrained, sdc, routing, gatesim, ir (1.16% on
            VGND and on VPWR, 20.9 mV beside the high classifier SRAM),
            rtl, mutants (27 of 30, 18 of 20), lvs, drc (236 rules of
            the kit's deck, nothing found), goals (4.68 cycles a
            classifier)
open        slack: setup -0.240 ns at ss in func (13 of 24,529
            endpoints, 1.06 ns in all); the 44 other slack items pass,
            hold at every corner in both modes (worst +0.041 ns)
open        clocks: port-register skew 0.64 ns at ss in func (52 of 167
            over 0.5 ns), passing at tt and ff and in shift; clock-pin
            slew 228 ps at tt on 712 of 11,920 pins
open        electrical: 89 slew and 52 capacitance failures at ss, 6 and
            39 at tt, 3 and 19 at ff
==========  ============================================================

Each open check fails only on items that its row in ``signoff/pending``
names; the rows carry r08's figures and causes.

Our own checks on the final database: the scan shift through all 8 chains,
the four-state simulation of the netlist, hold-buffer share (1.11%), the
floorplan check (utilization 48.8%, outline 4.00) and the review checks
(DR8: 220 pins, worst transition 0.111 ns, 12 drivers beyond 20 um, the
farthest 36.0 um; DR11 worst slack U0 3.024, U3 7.329, T0 3.645, T3 7.274
ns) pass, and the review check's bad bound is rejected. Our skew check
fails at ss, 1.139 ns for clk (latest sink ``u_band.u_tilted_2.u_macro/clk1``),
and passes at ff (0.444 ns); reg_clk has 0.010 and 0.005 ns.

Diagnosis
---------

The buffered tree took the port registers from 1.96 to 0.64 ns off the
mean at ss, and clock skew at ss from 2.81 to 1.14 ns; hold repair then
needed less, and the routed database started the ECO round much closer
(-1.48 ns against -3.32). What is left:

- Setup, -0.240 ns at ss on 13 endpoints: the lane score adders
  (``u_lane_2.sum[1]`` to ``u_lane_2.score[20]``), 10.7 ns of logic with
  the capture clock 0.28 ns before the launch clock.
- Port registers 0.64 ns from the mean at ss (``u_results.entries``, 52 of
  167 over 0.5 ns), and a skew of 1.14 ns at ss whose latest sink is an
  SRAM port-1 clock pin in the south channel.
- Clock-pin slew of 228 ps at tt on 712 pins (worst
  ``u_integral.sum_pixels[14]``). The tree's leaf clusters take up to 30
  sinks within 100 um; which leaf nets these pins hang on was not traced
  in this run.
- 89 slew failures at ss, the worst 5.13 ns at ``place13925/A`` and
  ``u_sequencer.g_stage[26].limit[15]``, and 52 capacitance failures, among
  them ``u_sequencer.request_data[15]/Q`` at 705 fF and SRAM data outputs
  (``u_classifiers.u_high.u_macro/dout0[21]``, 157 fF against 27.6 fF)
  wired far to their capture flops.

Next: trace the slow clock pins to their leaf nets, a buffer beside each
far SRAM data output, a second ECO round or a larger setup margin for the
lane adders, and the port registers balanced to the mean arrival.
