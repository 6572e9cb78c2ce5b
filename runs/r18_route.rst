r18: the classifier SRAM corners kept free of cells, routed to the end
======================================================================

What was run
------------

``make route`` and then ``make gds`` on 8 threads in the main build
folder, with the stage inputs of commit 8c80a8b (RTL of 2a2a1cf, as r17)
for every stage up to routing, and of commit 54a0fd1 for the repair
round (its reroute bound, below). Every stage from
synthesis on ran again, because the floorplan settings changed: synthesis
72 s, floorplan 15 s, grid 27 s, global placement 51 s, placement 353 s,
tree 1,000 s, global route 1,685 s, detailed route with its antenna
rounds 5,589 s.

The one flow change against r17 answers design review DR26: each of the
four corners of the classifier SRAMs that face the middle channel gets a
hard placement blockage of 90 x 60 um (70 um beyond the SRAM's side, 20 um
under its edge, 60 um into the channel), and the rows are cut there, so
that the taps sit at the cut ends and no cell lies in a box
(flow/floorplan.tcl, the floorplan log prints the four boxes). The
floorplan check passes on the placed database (utilization 47.3%, outline
5,472 x 1,376 um).

A trial beside it, r18b, added the integral's own ABC mapping of design
review DR25 (runs/r18b_integral_abc.patch) and was taken to global route
only.

Placement, tree and global route
--------------------------------

Setup at ss in the flow's SDC:

==========================================  ==================  ==================  ==================
figure                                      r17                 r18                 r18b (DR25 trial)
==========================================  ==================  ==================  ==================
cells after synthesis                       38,079              38,079              38,851
setup before the placement repair           -1.379 ns,          -1.450 ns,          -2.425 ns,
                                            61 endpoints        75 endpoints        103 endpoints
setup after the placement repair            +0.113 ns           +0.223 ns           +0.088 ns
clock-gate copies                           322                 318                 \-
skew pads                                   1,785               1,516               1,566
setup after the tree                        -0.220 ns           -0.135 ns           -0.155 ns
hold at ff after the tree                   +0.039 ns           +0.046 ns           +0.046 ns
global route overflow, first / second       0 / 0               0 / 0               0 / 0
setup at global route (after its repair)    -0.122 ns           -0.224 ns           -0.416 ns
                                            (TNS -0.227)        (TNS -0.683)        (TNS -1.559)
hold at ff at global route                  -0.001 ns           +0.034 ns           +0.013 ns
antenna diodes at global route              2,776               2,906               2,574
==========================================  ==================  ==================  ==================

A dash is a figure that was not read. Global routing of r18 used 31.1% of
met1, 24.7% of met2, 19.0% of met3 and 5.7% of met4 after its second pass
(r17: 30.8, 24.8, 19.2 and 5.9%). The map is runs/r18_congestion.png: the
four boxes show as light squares at the corners of the classifier column,
and the channel around them stays as dense as in r17.

r18's worst path from placement to global route is still DR25's: from
``u_integral.sum_first_row`` into the low half's maj3 ripple to
``u_integral.upright_carry[4]``. In r18b the integral's own mapping took
that path off the top of the list, and the sequencer's address path
(``u_sequencer.gen_index[1]`` to ``f1_address[21]``, ending in a 12-load
o21ai_4 at 1.32 ns slew) became the worst at -0.416 ns; the same
endpoint in r18 reads +0.03 ns at global route. A second synthesis trial
mapped the sequencer that way too: 41,259 cells, the sequencer's path
8.65 to 8.08 ns on the netlist alone, but the integral's came out at
8.57 ns (7.95 ns in r18b) and a lane's sum at 9.96 ns (9.26 ns), so ABC's
results for the rest of the design move with the partition. Neither
trial is committed; DR25 stays open with these figures.

Detailed route
--------------

Violations after each pass of the first route::

   66214 35136 31971 4020 871 189 37 30 30 0

ten passes, 42 minutes by the router's timer, against 33 passes and
2 h 35 min in r17. The report after the fifth pass still places most of
its 189 violations near the classifier column (x = 2,200 to 2,500 um,
y = 700 to 900 um, 129 of them), but they no longer stall there.

The antenna rounds, each a repair and a reroute of the changed nets:

=====  ==================  ==================  ============================
round  nets over the rule  diodes / jumpers    violations after each pass
=====  ==================  ==================  ============================
1      261 (364 pins)      581 / 37            10663 2602 2024 215 44 27 27 0
2      15 (20 pins)        48 / 2              889 242 197 30 8 8 0
3      4 (5 pins)          5 / 0               154 56 59 0
=====  ==================  ==================  ============================

The stage ends with no routing violation and 2 nets over the antenna
ratio after its three rounds. The routed database, extracted (the repair
round's own first step), reads setup -0.904 ns (TNS -10.0) at ss, hold
-0.093 ns at ff and -0.413 ns at ss, 1,180 slew and 160 capacitance
violations; the global route's estimate had been -0.224 ns.

Repair round
------------

``make gds`` then ran the repair round (flow/repair.tcl), finishing and
the GDS. A first attempt, with the reroute bounded to five passes as
r15's trials had set it, reached 90 violations after five passes of 1 to
3 minutes and was stopped in its antenna round; the bound was raised to
20 passes and the stage ran again (3,132 s):

==============================  ==============================================
figure                          r18 repair round
==============================  ==============================================
before, extracted               setup -0.904 ns (TNS -10.0) at ss, hold
                                -0.093 ns at ff and -0.413 ns at ss, 1,180
                                slew and 160 capacitance violations
electrical repair               121 cells resized, 63 buffers on 196 nets
setup repair                    -0.660 to -0.458 ns on its estimate, 10
                                endpoints left (49 buffers, 70 resized)
hold repair                     192 endpoints, 183 hold buffers
cells new, moved or resized     474; 1,226 nets touched, 704 rewired
reroute, violations per pass    12422 3763 3142 464 90 56 35 35 0 (37 min;
                                passes 6 to 9 took 4 to 8 min each)
antenna round                   35 nets, 78 diodes and 2 jumpers; reroute
                                1283 426 396 41 5 5 0 (3.5 min); 5 nets over
                                the ratio after it
after, extracted again          setup -0.711 ns (TNS -3.4) at ss, hold
                                +0.038 ns at ff and +0.049 ns at ss, 44 slew
                                and 6 capacitance violations
final database                  54,565 cells without taps, fill and SRAMs,
                                733,033 um2, utilization 49.1%
==============================  ==============================================

The violation report after the reroute's fifth pass places 49 of its 56
violations at two spots, x = 2,300 to 2,400 um, y = 850 to 900 um (inside
the blockage at the north SRAM's south-west corner, where wires still
crowd though no cell sits) and x = 2,900 to 3,000 um, y = 800 to 850 um,
in the channel below the same SRAM.

The worst setup path of the repaired database stays DR25's, from
``u_integral.sum_first_row`` into the low half's ripple carry.

Sign-off
--------

r18nr is r18's routed database taken through the repair stage with
``REPAIR_ROUNDS=0`` (extraction only), finishing and the GDS in a build
folder of its own, and judged by the whole ``signoff run signoff/fde.toml
-D flow=...`` on 6 cores (4,572 s, the DRC the longest). Its verdict:
SIGNOFF FAIL, 25 groups passed; failed: antenna, record; open: slack,
clocks, electrical. The tool's own lines, cut to their figures::

   FAIL  antenna      2 nets break an antenna rule: net2096 on met1 at
                      u_integral.write_pixels[21]/SCD (ratio 558.75, at most
                      400.00), net3699 on met1 at g_lane[1].u_lane.code_0[0]/SCD
                      (ratio 439.46)
   OPEN  electrical   slew/ss: 1178 pins over; worst ANTENNA_1150/DIODE 2.486 ns
                      (at most 1.5); capacitance/ss: 160 pins over; worst
                      gain2590/X 455.5 fF (at most 353.4)
   OPEN  slack        setup/func/ss: -0.90404 ns, u_integral.sum_first_row to
                      u_integral.tilted_carry[7]; 51 of 23584 endpoints miss
                      hold/func/ss: -0.41334 ns, u_align.g_lane[1].upright_1[2]
                      to u_integral.upright_high_history[235]/SCD; 61 miss
                      hold/func/tt: -0.17816 ns; 49 miss
                      hold/func/ff: -0.093328 ns, u_sequencer.grp_y0[6] to
                      u_integral.upright_low_history[532]/SCD; 28 miss
   OPEN  clocks       slew/tt: 167.58 ps (at most 150),
                      u_sequencer.g_stage[13].limit[2]/CLK; 138 of 11375 pins
   FAIL  record       7 of 16 items passed; bench_classifier_cycles: 9.62,
                      recorded as 4.68; cell_area_um2: 7.2894e+05, recorded as
                      6.5991e+05
   PASS  drc, lvs, routing, grid, placement, power, ir, gatesim, equiv,
         bench, coverage, mutants and the constraint groups
   figures: bench_classifier_cycles=9.62 synth_cells=38069
            cell_area_um2=7.2894e+05 power_mw=165.05 setup_slack_ns=-0.90404
            hold_slack_ns=-0.41334 timed_endpoints=48096

Passed items that the README quotes: port registers 0.311 ns off the mean
clock arrival at ss (at most 0.5), clock skew 0.940 ns, static IR drop
1.04% (18.8 mV), mutants 28 of 30 and 17 of 20, line and branch coverage
99.8% and 99.0%. Power and IR drop rest on the SRAM's typical-only view
and are estimates. The shift mode's reset bound, open in r15 at
-0.466 ns, passes. The run was not started with ``--record``, so
runs/signoff.csv was not current and the record group failed; the
repaired database's whole run below recorded it.

The repaired database's slack, clocks, electrical and antenna groups
(``signoff run --only slack,clocks,electrical,antenna``, a run of its own
and no sign-off) read::

   FAIL  antenna      5 nets break an antenna rule: net1499 on met1 at
                      u_sequencer.f1_address[19]/SCD (ratio 504.92, at most
                      400.00), net1567 on met2 at _48247_/B (443.64), net3699
                      on met1 at g_lane[1].u_lane.code_0[0]/SCD (439.46) and 2 more
   OPEN  electrical   slew/ss: 42 pins over; worst
                      u_band.u_upright_0.u_macro/din0[5] 1.847 ns (at most 1.5);
                      capacitance/ss: 6 pins over; worst gain2590/X 522.6 fF
                      (at most 495.3)
   OPEN  slack        setup/func/ss: -0.71071 ns, u_integral.sum_first_row to
                      u_integral.upright_carry[4]; 15 of 23584 endpoints miss,
                      by 3.391 ns in all
   OPEN  clocks       slew/tt: 167.41 ps (at most 150),
                      u_sequencer.g_stage[29].limit[2]/CLK; 149 of 11375 pins
   figures: setup_slack_ns=-0.710711 hold_slack_ns=0.037996
            clock_skew_ns=0.949 port_skew_ns=0.315 clock_slew_ps=167.4

Hold is met at every corner in both modes (+0.038 ns at ff, +0.049 ns at
ss), and the shift mode's setup at ss is +0.443 ns. The worst slews are now
SRAM data inputs of ``u_band.u_upright_0``.

Own checks
----------

``make own-checks-final`` on the repaired final database:

==============================  ===========================================
check                           result
==============================  ===========================================
scan shift, every chain         pass (8 chains, 11,375 flops)
four-state netlist simulation   pass
bad bounds (skew, hold share,   skew and hold share rejected; the ECO
ECO headroom)                   headroom check crashed on its bad bound
                                (a port among the slow pins, then a pin
                                without a net) instead of failing on it;
                                mended in scripts/eco_headroom.tcl, after
                                which the bad bound is rejected
clock skew, limit 0.7 ns        fail: clk 0.996 ns at ss (latest sink
                                ``u_integral.low_pixels[25]``), 0.291 ns
                                at ff; reg_clk 0.036 ns
hold-buffer share, under 8%     pass, 1.32%
ECO headroom                    pass: 3,701 pins over 1.0 ns on 579 nets,
                                no hold endpoint under 20 ps at ff,
                                budget 2,037 instances (4% of 50,947)
floorplan                       fail on one item:
                                ``u_classifiers.u_low.u_macro/dout0[25]``
                                drives its cell 40.8 um away (reach 30 um;
                                the placed database passed it); the rest
                                pass, utilization 49.1%, outline
                                5,472 x 1,376 um
review checks                   fail (3): DR8, two address pins of
                                ``u_band.u_upright_0`` (``addr1[5]``,
                                ``addr1[6]``) driven by a clkbuf_1, not a
                                buf_8, 0.256 ns against 0.15 ns, and 27
                                drivers beyond 20 um (farthest 32.5 um);
                                DR11 passes (U0 4.799, U3 7.239, T0 3.054,
                                T3 7.050 ns)
==============================  ===========================================

The ECO headroom figures were read again after the mend, the same. The
clkbuf_1 drivers and the far SRAM output load come from the stages after
placement, which the placed database's checks do not see (design review
DR27 and DR28).

Whole sign-off of the repaired database
---------------------------------------

``signoff run signoff/fde.toml -j 6 --record`` on the final database of
54a0fd1 (3,968 s, the DRC the longest): SIGNOFF FAIL, 25 groups passed,
DRC and LVS among them; open: antenna, slack, clocks, electrical, with the
figures of the groups run on their own above (setup -0.71071 ns on 15
endpoints, hold +0.037996 ns, 42 slew and 6 capacitance pins, 149
clock pins over 150 ps, 5 antenna nets); failed: record, whose one line
is::

   fail pending/*: nothing fails under the pending row fde:record: remove the row
   note: 14 figures were written to runs/signoff.csv, not compared

The run wrote runs/signoff.csv, so the pending row is removed. Other
figures: port registers 0.315 ns off the mean clock arrival at ss, clock
skew 0.949 ns, static IR drop 1.04%, power 165.1 mW (IR and power rest on
the SRAM's typical-only view and are estimates), mutants 28 of 30 and 17
of 20.
