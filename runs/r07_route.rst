r07: clock gates split by span, a completed ECO round, GDS and whole sign-off
=============================================================================

Flow of commit e27d619, 8 threads, from the placement of r06 (the
placement stages did not change). The tree, global route and detailed
route ran under commit babebc8, whose route stage went on into an ECO
round in the same session; commit e27d619 differs from it only in that
ECO round, which it runs as a stage of its own. The routed database that
babebc8 wrote before its ECO round is what e27d619's route stage writes,
so r07 is e27d619's flow: its ECO stage, fill and KLayout stream then ran
on that database in a build folder of their own (``FLOW_BUILD`` set, the
commands as make gives them), and the whole ``signoff run signoff/fde.toml
--record`` (both modes, ss, tt and ff) and our own checks judged the
result.

It changes three things against r06:

- Clock gates are split by the span of their sinks as well as by their
  count (flow/clock_gate_split.tcl): 173 copies, among them 7 for each of
  the variance unit's 16 block gates, whose sinks the placer spreads on
  both sides of an SRAM row.
- The ECO round completed for the first time (below).
- Decap cells that abut an and2_0 are replaced by plain fill (49 in r07).

.. image:: r07_route.png
   :width: 100%

The routed layout of r07 after fill, streamed by KLayout.

.. image:: r07_congestion.png
   :width: 100%

The congestion map after global routing: the middle channel is busiest
between the second and fourth SRAM columns and around the classifier
column, as in r06; no edge overflows.

Figures
-------

============================================  ==========  ==========
figure                                        r06         r07
============================================  ==========  ==========
clock gate copies                             24          173
setup after the tree, ss (estimate)           -0.176 ns   -0.157 ns
hold after the tree, ff (estimate)            +0.046 ns   +0.049 ns
skew pads                                     665         636
global route overflow                         0           0
setup at global route, ss                     -2.156 ns   -0.523 ns
hold at global route, ff / ss                 -0.414 /    -0.571 /
                                              -0.526 ns   -0.981 ns
detailed route with three antenna rounds      128 min     67 min
routed database, sign-off setup at ss         -4.016 ns   -3.321 ns
                                              (731)       (344)
routed database, sign-off hold at ff / ss     -0.506 /    -0.454 /
                                              -1.141 ns   -1.122 ns
routed database, clock-pin slew at tt         3,051 ps    214 ps
ECO round: setup at ss (flow's extraction)    \-          -3.321 to
                                                          -0.665 ns
ECO round: hold at ff / ss                    \-          -0.546 to
                                                          +0.051 /
                                                          -1.494 to
                                                          +0.269 ns
ECO round: cells new or resized, nets         \-          705, 1,596
touched                                                   (1,110 with
                                                          new pins)
ECO round: time, with two antenna rounds      \-          35 min
cells at the end, without taps, fill, SRAMs   \-          59,859 (7,930
                                                          diodes)
utilization (own check)                       \-          48.9%
sign-off setup at ss                          \-          -0.635 ns (36)
sign-off hold, every corner and mode          \-          met
sign-off slew / capacitance failures at ss    \-          190 / 52
sign-off clock-pin slew at tt                 \-          214 ps (952
                                                          pins)
sign-off port-register skew at ss             \-          1.96 ns (115
                                                          of 167 over
                                                          0.5)
antenna nets                                  3           0
own skew script, clk at ss / ff               2.525 /     2.806 /
                                              1.207 ns    1.021 ns
hold-buffer share                             1.59%       1.53%
============================================  ==========  ==========

The r06 column is its routed database before any ECO round; r07's
sign-off rows are the final database after fill.

The ECO round
-------------

The first ECO rounds (r06 and babebc8) began their detailed route again
from every net: 87,008 and 55,656 violations after the first pass, against
63,734 for r07's first route, and babebc8's was still at 182 to 404
violations after 17 passes when it was stopped. Experiments on r07's
routed database, on 4 threads, found why:

- A detailed route with no change, in a fresh session, found no violation
  in its first pass (one minute). The router keeps the wires it finds,
  also in a session of its own; the same with an incremental global route
  before it.
- With r07's repair (705 cells new or resized, 1,596 nets touched), taking
  the wires off every touched net left 12,131 violations at 30% of the
  first pass. Taking them off only the 1,110 nets whose set of pins changed
  left 2,852, as many as taking none off.

Commit e27d619 takes that rule, and the round then routed clean in 17
minutes and two antenna rounds (31 nets, then none), 35 minutes in all::

   before   setup -3.321 ns (TNS -370.1) at ss, hold -0.546 ns at ff, -1.494 ns at ss, 664 slew and 139 capacitance violations
   after    setup -0.665 ns (TNS -5.3) at ss, hold 0.051 ns at ff, 0.269 ns at ss, 190 slew and 53 capacitance violations

The whole sign-off run
----------------------

``signoff run signoff/fde.toml -j 7 --record`` on the final database, its
netlist, SPEF and GDS, in about 41 minutes (the kit's DRC deck took 2,079 s)::

   SIGNOFF FAIL fde (not signed off): 24 passed; failed: antenna, drc; open: slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

==========  ============================================================
verdict     checks
==========  ============================================================
pass        lock, design, size, structure, equiv, bench, crossings,
            coverage (99.8% of lines, 99.0% of branches), grid,
            parasitics, corners, macros, placement, constrained,
            exceptions, sdc, routing, power (154.8 mW at tt on the
            workload run, SRAMs 106.4 mW, clock network 18.5 mW, an
            estimate), gatesim, rtl, ir (1.17% on VGND, 1.16% on VPWR,
            21 mV beside the high classifier SRAM), mutants (27 of 30, 18
            of 20), lvs, goals (4.68 cycles a classifier)
fail        antenna and drc, each only on its pending row: no net over
            the antenna ratio, and the kit's deck (236 rules) found
            nothing; the npc.2 places of r05 are gone. The rows are
            removed.
open        slack: setup -0.635 ns at ss in func (36 of 24,529
            endpoints, ``det_ready`` to ``u_results.room``); the 44 other
            slack items pass, hold at every corner in both modes
open        clocks: port-register skew 1.96 ns at ss in func (115 of 167
            over 0.5 ns), 1.20 ns at tt, 0.71 ns at ff, 1.96 ns at ss in
            shift (over 1.2); clock-pin slew 214 ps at tt on 952 of
            11,920 pins
open        electrical: 190 slew and 52 capacitance failures at ss, 47
            and 31 at tt, none and 17 at ff
==========  ============================================================

Our own checks on the final database: the scan shift through all 8 chains,
the four-state simulation of the netlist, hold-buffer share (1.53%), the
floorplan check (utilization 48.9%, outline 4.00) and the review checks
(DR8: 220 pins, worst transition 0.077 ns, 15 drivers beyond 20 um, the
farthest 36.0 um; DR11 worst slack U0 2.792, U3 7.520, T0 3.611, T3 7.500
ns) pass, and the review check's bad bound is rejected. Our skew check
fails: 2.806 ns at ss and 1.021 ns at ff for clk (reg_clk 0.012 and
0.007 ns).

Diagnosis
---------

Most of the remaining misses come from the tree. The builder left tree
wires of millimetres without buffers: ``clkbuf_4_8_0_clk_regs`` drives
714 fF, and the leaf buffers under it see input transitions of up to
2.85 ns at ss (``clkbuf_leaf_173_clk_regs`` and others, among the slew
failures) and take up to 2.54 ns from their parent's output to their own.
The results unit's port registers are clocked up to 1.96 ns after the mean
arrival at ss and 0.71 ns at ff. The port budgets count from that mean, so
the hold repair at ff put two delay cells on the input path from
``det_ready`` (2.4 ns at ss), which then misses setup by 0.635 ns at ss.
The other slew failures are the antenna diodes of a few long nets (worst
2.96 ns on the 12 diodes of one net), and the capacitance failures include
SRAM data outputs that drive long wires to their capture flops
(``u_band.u_tilted_1.u_macro/dout0[13]``, 155 fF against the view's
27.6 fF).

Fix in the next run (r08, commit b81c63b): tree buffers at most 400 um
apart (``-distance_between_buffers``). For later runs: a buffer beside
each SRAM data output whose capture flop lies far away, and slew repair
after the ECO's antenna rounds.
