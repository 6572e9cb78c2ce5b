Runs
====

One row per flow run that decided something. WNS and TNS are setup slack in
``func`` at ss 1.60 V 100 C with OCV and uncertainty, hold is the worst hold
slack at ff, and area is the standard-cell area without taps. SRAM timing
rests on the macro's typical-only view, so every slack that involves an SRAM
pin is an estimate. A dash means that the stage did not measure it.

The RTL is frozen at commit dac0e71, the RTL of runs r02 to r05. Its bench,
coverage and mutant checks pass there, and again in the whole sign-off run
of r05.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Cells
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - r01
     - 06cb589
     - placement
     - 46,516
     - -0.179
     - -0.618
     - \-
     - \-
     - \-
     - 552,362
   * - r02
     - dac0e71
     - placement, scan stitched
     - 44,957
     - -0.052
     - -0.133
     - \-
     - \-
     - \-
     - 545,524
   * - r03
     - 2690041
     - clock tree; route stopped
     - 44,932
     - 0.000
     - 0.000
     - +0.050
     - 0
     - \-
     - 543,072
   * - r04
     - experiment
     - detailed route
     - \-
     - -7.026
     - -3,149
     - -0.451
     - 0
     - 0
     - \-
   * - r05
     - 53c984a
     - GDS, whole sign-off
     - 57,478
     - -4.428
     - -874.8
     - -0.573
     - 0
     - 0
     - 643,946
   * - r06
     - aaa3f7b
     - detailed route
     - 47,198 placed
     - -4.016
     - -859
     - -0.506
     - 0
     - 0
     - \-
   * - r07
     - e27d619
     - GDS, whole sign-off
     - 59,859
     - -0.635
     - -5.279
     - +0.031
     - 0
     - 0
     - 663,594
   * - r08
     - b81c63b
     - GDS, whole sign-off
     - 59,428
     - -0.240
     - -1.064
     - +0.041
     - 0
     - 0
     - 659,908
   * - r08-eco
     - 0ebf2b9
     - automotive ECO trial, routed
     - 59,739
     - -1.548
     - -20.5
     - -0.135
     - \-
     - \-
     - 664,210
   * - r08-eco2
     - b1cf7f3
     - automotive ECO trial, routed
     - \-
     - -0.223
     - -0.6
     - +0.014
     - \-
     - \-
     - \-
   * - r09-l2
     - 3268900
     - placement, two lanes
     - 41,224
     - +0.225
     - 0.000
     - \-
     - \-
     - \-
     - 511,538
   * - r10a
     - 87365bd
     - global route
     - 49,949
     - -0.634
     - -1.127
     - -0.028
     - 0
     - \-
     - 659,362
   * - r10b
     - 87365bd
     - global route failed
     - 46,883
     - \-
     - \-
     - \-
     - 2,820
     - \-
     - 633,276
   * - r10c
     - f1ddf00
     - global route
     - 50,617
     - -0.050
     - -0.102
     - +0.029
     - 0
     - \-
     - 677,562
   * - r13a
     - f21ac5d
     - detailed route
     - 53,586
     - -0.859
     - -57.533
     - -0.043
     - 0
     - 0
     - \-
   * - r14
     - r14_spine.patch on 75c536a
     - global route
     - 52,327
     - -0.561
     - -5.127
     - +0.036
     - 0
     - \-
     - \-
   * - r15
     - 75c536a
     - detailed route, sign-off on the routed database
     - 54,126
     - -1.515
     - -331.8
     - -0.312
     - 0
     - 0
     - 732,042
   * - r17
     - 8e7935d
     - global route; detailed route not finished
     - 53,972
     - -0.122
     - -0.227
     - -0.001
     - 0
     - \-
     - 729,742
   * - r18nr
     - 8c80a8b
     - routed, no repair round; GDS; whole sign-off
     - 54,190
     - -0.904
     - -9.991
     - -0.093
     - 0
     - 0
     - 728,938
   * - r18
     - 54a0fd1 (8c80a8b to routing)
     - final, GDS; whole sign-off
     - 54,565
     - -0.711
     - -3.391
     - +0.038
     - 0
     - 0
     - 733,033
   * - r18-eco
     - 17a1896 on r18's final database
     - automotive ECO, GDS; whole sign-off of fde_eco
     - 55,151
     - -0.540
     - -2.298
     - +0.020
     - \-
     - 0
     - \-
   * - r19
     - 521e659
     - tree; global route stopped in its repair
     - 40,962 synthesized
     - +0.276
     - 0.000
     - +0.049
     - 31 (first pass)
     - \-
     - \-
   * - r20
     - 034b3a2 (third try)
     - global route
     - 38,851 synthesized
     - -0.231
     - -0.627
     - -0.054
     - 0
     - \-
     - \-
   * - r21
     - 6ee27d5 (RTL), flow 034b3a2
     - global route
     - 39,070 synthesized
     - +0.127
     - 0.000
     - +0.030
     - 0
     - \-
     - \-
   * - r21nr
     - 182c002
     - routed, no repair round (the round stopped); GDS; whole sign-off
     - 55,660
     - -0.636
     - -59.46
     - -0.059
     - 0
     - 0
     - 740,319
   * - r22
     - 29a3319
     - global route
     - 39,070 synthesized
     - -0.033
     - -0.033
     - +0.045
     - 0
     - \-
     - \-
   * - r23nr
     - 94bdcf8
     - routed, no repair round; GDS; whole sign-off
     - 56,034
     - -1.128
     - -137.9
     - -0.053
     - 0
     - 0
     - 743,750
   * - r23
     - 94bdcf8
     - repaired; GDS; whole sign-off, recorded
     - 56,500
     - -0.276
     - -0.63
     - +0.039
     - 0
     - 0
     - 749,728
   * - r24
     - 5ed4b9f
     - tree (stopped in global route)
     - 39,070 synthesized
     - -2.221
     - -781.0
     - +0.042
     - \-
     - \-
     - \-
   * - r25
     - 4ff68d3
     - routed, extracted (no repair round)
     - 39,070 synthesized
     - -0.504
     - -8.0
     - -0.102
     - 0
     - 0
     - \-
   * - r23c
     - b4f1bdb
     - two closing rounds on r23's repaired database; GDS; whole sign-off, recorded: SIGNOFF PASS
     - 56,639
     - +0.054
     - 0
     - +0.006
     - 0
     - 0
     - 751,022
   * - r23c-eco
     - 6af8057
     - automotive ECO on r23c; GDS; whole sign-off, recorded: SIGNOFF OPEN (electrical)
     - 57,075
     - +0.089
     - 0
     - +0.017
     - 0
     - 0
     - 757,852
   * - r26
     - da227df
     - ``make signoff`` on a clean checkout, every stage from the RTL; whole sign-off, recorded: SIGNOFF PASS; final database byte for byte r23c's
     - 56,639
     - +0.054
     - 0
     - +0.006
     - 0
     - 0
     - 751,022
   * - r23c-eco2
     - 0dfa16a
     - automotive ECO on r23c (= r26), two rounds; GDS; whole sign-off, recorded: SIGNOFF FAIL (setup at ss, -0.005 ns)
     - 57,437
     - -0.005
     - -0.005
     - +0.021
     - 0
     - 0
     - 763,705
   * - r26-eco-a
     - c64ed81
     - automotive ECO on r26; stopped in its router after the antenna diodes, at 3 violations from iteration 27 to 42
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - r26-eco-b
     - dc7a30f
     - automotive ECO on r26, router stopped at 24 iterations with retries; ended its first route with one met1 short that two reroutes did not mend; stopped in the antenna round
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - r26-eco-c
     - 18a25e9
     - automotive ECO on r26, setup repaired on the extraction's slack; stopped in its first detailed route
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - r26-eco-d
     - de30531
     - automotive ECO on r26; round 1 routed to 0 violations and written (2 h 16 min); round 2 stopped with EST-0104
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - r26-eco-e
     - 41f279c
     - automotive ECO on r26, every signal net routed again in round 1: first route clean in 40 minutes, 214 antenna violations; stopped in the antenna round
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - r26-eco-d2
     - e0a3407
     - round 2 of e0a3407 by hand on r26-eco-d's round-1 database; GDS; whole sign-off, recorded: SIGNOFF PASS
     - 57,377
     - +0.441
     - 0
     - +0.021
     - \-
     - 0
     - 763,023
   * - r26-eco-f
     - e0a3407
     - ``make eco`` on r26's build folder; databases, DEF, netlist and SPEFs byte for byte r26-eco-d2's
     - 57,377
     - +0.441
     - 0
     - +0.021
     - \-
     - 0
     - 763,023
   * - r27
     - 92de8c4
     - ``make gds`` on a clean checkout of 76d7c38, every stage from the RTL, then ``make signoff SIGNOFF_FLAGS=--release`` at 92de8c4 (Release 1.0) with every stage up to date; whole sign-off, --release: SIGNOFF PASS; ECO stage stopped
     - 56,639
     - +0.054
     - 0
     - +0.006
     - 0
     - 0
     - 751,022
   * - r28a
     - 064e548
     - ``make gds`` on a clean checkout, every stage from the RTL, with the antenna abstracts of DR43; whole sign-off stopped 630 s in, after its slack group failed (setup at ss, 3 endpoints)
     - 57,316
     - -0.071
     - -0.127
     - \-
     - 0
     - \-
     - 752,368
   * - r28b
     - b734012
     - r28a's build folder through a third closing round; whole sign-off: every group passes but slack (setup at ss, 4 endpoints)
     - 57,333
     - -0.110
     - -0.173
     - +0.031
     - 0
     - 0
     - 752,604
   * - r28d
     - f1a25ab
     - r28b's build folder through the setup-pads stage under make (every earlier stage up to date); whole sign-off cut off before its end, no verdict
     - 57,338
     - \-
     - \-
     - \-
     - 0
     - \-
     - 752,629
   * - r29
     - f1a25ab
     - ``make gds`` on a clean checkout, every stage from the RTL; whole sign-off: SIGNOFF PASS, 29 groups
     - 57,338
     - +0.044
     - 0
     - +0.031
     - 0
     - 0
     - 752,629
   * - r29r
     - ed660a7
     - r29's build folder; ``--record`` of the 14 recorded figures, then whole sign-off, --release: SIGNOFF PASS, 30 groups
     - 57,338
     - +0.044
     - 0
     - +0.031
     - 0
     - 0
     - 752,629
   * - r29-eco2
     - ed660a7
     - ``make eco`` on r29's build folder, both rounds; sign-off groups run alone: electrical fails (3 pins at up to 1.011 ns against 1.0 ns at ss, DR45), slack and the recorded groups pass
     - 58,171
     - +0.444
     - 0
     - +0.021
     - \-
     - 0
     - 764,801
   * - r29-eco
     - 1775fcd
     - r29-eco2's folder through the slew stage (1 driver upsized); ``--record`` of the 14 recorded figures with electrical, then whole sign-off, --release: SIGNOFF PASS, 31 groups
     - 58,171
     - +0.444
     - 0
     - +0.021
     - \-
     - 0
     - 764,809

Run r05 is the first that the committed flow takes to a GDS, and the first
whole sign-off run. Its cell count and area leave out taps, fill and the
SRAMs and take in the tree, the repair buffers and 7,272 antenna diodes;
its WNS, TNS and hold are the sign-off run's own
(runs/r05_route.rst). Records: r01_place.rst, r02_place.rst, r03_tree.rst,
r04_route.rst, r05_route.rst, r06_route.rst, r07_route.rst,
r08_route.rst; the function checks at the RTL freeze are in function.rst,
and runs/signoff.csv holds the figures of the latest whole sign-off run,
r08's.

Run r06 changes the placement's wire estimates and splits the history
clock gates; it reached a routed database, judged by the sign-off timing,
clock, electrical and antenna checks before its ECO round
(runs/r06_route.rst).

Run r07 splits clock gates by the span of their sinks and completes the
first ECO round, once its wires came off only the nets whose pins changed;
its whole sign-off run leaves setup at ss (-0.635 ns), port-register skew,
clock-pin slew and slew and capacitance open, with DRC, LVS, antennas and
hold clean. Its hold figure is the sign-off run's worst hold over every
corner (runs/r07_route.rst).

Run r08 buffers the tree's wires every 400 um. Against r07 it takes the
port registers from 1.96 to 0.64 ns off the mean clock arrival at ss and
setup at ss from -0.635 to -0.240 ns; clock-pin slew, slew and
capacitance stay open (runs/r08_route.rst).

Run r08-eco tries the automotive ECO stage on r08's final database, with
the ECO's 0.06 ns of hold uncertainty in its hold figure: equivalence, the
frozen items, routing and antennas pass, and setup, hold and slew get
worse. Its second trial, r08-eco2, gives the repair's new nets wire
estimates and keeps clock and weak cells out of it: setup comes to
-0.223 ns, hold passes, and 253 slews over 1.0 ns remain
(runs/r08_eco_trial.rst).

Run r09 sets the lane count by trial: two lanes place 41,224 cells at 9.62
cycles a classifier, against 47,198 cells at four lanes
(runs/r09_lanes.rst). Runs r10a to r10c judge three floorplans at
placement and global route, with gain-based placement repair, so their
cell counts are not comparable with r09's; r10a and r10b ran on the r08
outline, r10c on the outline sized for two lanes. Their cells and area at
global route include the tree, hold buffers and antenna diodes, and r10b's
are those of its tree stage (runs/r10_floorplan.rst).

Run r11 (two lanes, spread floorplan, density 0.35) routed globally but did
not settle in detailed routing (runs/r11_route.rst). Runs r13a to r13c
judge the placement density at global route; r13a, at 0.25, routed with
no violation and no antenna violation after three antenna rounds, 76
minutes of detailed routing on 8 threads (runs/r13_route.rst). Its
repair round and sign-off have not run yet. Its WNS, TNS and hold in the
table are the flow's, in the flow's SDC, at global route, and its cells are
those at global route.

Run r14 builds the clock tree from a spine of eight taps along the core
and is judged at the tree and at global route against r13a's tree; it cut
the latest clock arrival at ss from 8.3 to 7.1 ns and the skew pads by a
third, but left the worst clk path 0.21 ns worse, and was not routed
(runs/r14_spine.rst). Its figures are the flow's at global route.

Run r15 rebuilds r13a from a clean checkout of 75c536a on a new machine,
with the same figures up to global route, and routes it (9,819 s). The
sign-off's slack, clock and electrical checks on the routed database,
before the repair round, read setup -1.515 ns at ss, hold -0.312 ns at
ss, clock-pin slew 181 ps at tt and 1,278 slews over 1.5 ns at ss; its WNS,
TNS and hold in the table are those, and its cells and area are the routed
database's standard cells with diodes, without taps and fill. Its repair
round's reroute stalled at 80 violations after 12 passes and was stopped,
so r15 has no final database (runs/r15_signoff.rst).

Run r16 places the RTL with one first-row flag for each pixel column
(commit 2a2a1cf): the setup at ss before the placement repair goes from
-3.795 ns on 334 endpoints to -1.431 ns on 61, and the row-mask paths are
no longer the worst (runs/r16_place.rst). It was not routed.

Run r17 routes the RTL of commit 2a2a1cf with the flow changes read from
r15 (flag copies started at their loads, leaf clusters of 20, no setup
check on the test controls in the flow). Its WNS, TNS, hold and cells are
the flow's at global route. The first detailed route converged after 33
passes, all late violations in one spot at the south-west corner of the
north row's classifier SRAM; its first antenna round was still rerouting
(184 violations after 15 passes) when the run was stopped, so r17 has no
routed database. The worst path from the tree on is the integral's low
half, a maj3 ripple that ABC's mapper makes (DR25, runs/r17_route.rst).

Run r18 keeps cells out of the four classifier SRAM corners that face the
middle channel (DR26). Its first detailed route reached no violation after
10 passes in 42 minutes, its three antenna rounds settled, and its repair
round's reroute reached none after 9 passes. r18nr is its routed database
taken to a GDS without the repair round and judged by a whole sign-off run
(its figures in the row); r18 is the repaired database, judged by a whole sign-off run as well, which recorded runs/signoff.csv
(runs/r18_route.rst). Trial r18b, the integral
mapped by its own ABC script (DR25), went to global route only.

r18-eco is the automotive ECO stage on r18's final database, judged by a
whole sign-off run of its own configuration (0.06 ns hold uncertainty, so
its hold is not comparable with the base's); its cells are r18's and the
586 it added, antenna diodes included (runs/r18_eco.rst). r19 took the DR25
synthesis, the clock leaf split and the held SRAM neighbours through the
tree, where setup met at ss for the first time on the current design; its
WNS, TNS and hold are the tree stage's. Its netlist placed with 7.6% more
wire, the first global-route pass overflowed, and the run was stopped in
the global-route repair (DR31, runs/r19_route.rst, runs/r19_synthesis.rst).
r20 maps the integral alone by the own script; its figures are the global
route stage's summary after antenna repair, from its third try, the first
two having stopped on held SRAM neighbours (DR30, runs/r20_route.rst).
r21 reads the sequencer's corner table a cycle ahead (DR32); its figures
are the global route stage's summary after antenna repair, where setup
is met for the first time at that point (runs/r21_route.rst). r20's
detailed route was stopped for it.
Its detailed route ended with no violation; on the extracted routed
database setup is -0.751 ns and hold -0.059 ns at ff. The repair round
stopped twice on GRT-0703 (DR34), and its third try's reroute stalled and
was stopped, so r21nr is the routed database taken to a GDS without the
round and judged by a whole sign-off run (its WNS, TNS and hold are the
sign-off's in ``func``; cells and area from flow/finish.tcl's summary).
r22 takes the three flow fixes found on r21nr (DR27, DR33, DR35) to
global route (runs/r22_route.rst).
r23 is r22's flow (commit 94bdcf8) run from synthesis on a new build
machine, through detailed route and the repair round, which ran to its end
(6,117 s); its figures are its recorded whole sign-off run's (SIGNOFF FAIL:
24 groups pass; open slack, clocks, electrical; the antenna group failed
only on its stale pending row). r23nr is its routed
database taken to a GDS without the round and judged by a whole sign-off
run (its WNS, TNS and hold are the repair stage's extraction of the routed
database, the sign-off's own being the same setup and -0.063 ns of hold at
tt; cells and area from flow/finish.tcl's summary). Detailed routing took
1.10 ns of setup, traced to wire estimates that held met3 and met4 at
about 70% of their extracted capacitance (runs/r23_route.rst). r24
takes estimates calibrated per layer (commit 5ed4b9f) and was stopped at
its tree, whose figures the row gives; r25 adds the functional SDC's reset
start points (DR36) and was routed: detailed routing took 0.49 ns of setup
there, against r23's 1.10 ns (its figures are the repair stage's
extraction with no round run, runs/r24_route.rst).
r23c is r23's build folder taken through the two closing rounds of commit
b4f1bdb, which the same make found up to date to the repair round. Its
figures are its recorded whole sign-off run's, SIGNOFF PASS with 28
groups, and the flow at that commit is what the main line builds
(runs/r23c_close.rst). r24 and r25's per-layer estimates are not in it.
r23c-eco is the automotive ECO stage of commit 6af8057 on r23c; its hold
is under the ECO's 0.06 ns uncertainty and its figures are its recorded
sign-off run's (runs/r23c_eco.rst).
r26 is ``make signoff`` of commit da227df on a clean checkout with an
empty build folder: every stage ran under make from the RTL, and the
tree, routed, repaired, closed and final databases are byte for byte
r23's and r23c's, so its figures are r23c's; its own checks pass
(runs/r26_clean.rst). r23c-eco2 is the ECO stage of commit 0dfa16a on
r23c's final database, which is r26's; electrical closes at the ECO's
1.0 ns, and setup misses by 5 ps at ss on one endpoint
(runs/r23c_eco2.rst).
r26-eco-a, -b and -c are ECO stages on r26's database (runs/r26_eco.rst),
none run to its end, so they have no figures: -a stayed in its router on 3 violations (DR42), -b ended its
router with one met1 short that two reroutes of its nets from the same
guides did not mend, and -c is the first with its setup repair on the
extraction's slack (DR41). -d ran round 1 to its end and stopped in round
2 (EST-0104), -e routed every signal net again and was stopped in its
antenna round, and -d2 is -d's round-1 database through the second round
of e0a3407, run by hand: the first automotive database that passes its
sign-off. Its cells are the sign-off's placed cells. -f is ``make eco``
of e0a3407 and gives -d2's database byte for byte, so it carries -d2's
figures.
r27 is the base built from the RTL on a clean checkout, on another build
machine, and judged at the release commit 92de8c4 by ``signoff run
--release`` from ``make signoff``: SIGNOFF PASS, with every figure of the
stages, the sign-off and the own checks equal to r26's. The ECO stage
that the same make started was stopped 8 minutes in, so the automotive
release sign-off was not run (runs/release_1_0.rst).
r28 is the base built from the RTL with the abstracts of commit 064e548,
in which the antenna diode has no gate area (DR43). r28a's sign-off failed
setup at ss by 0.071 ns on 3 endpoints; r28b is the same build folder
through the third closing round of b734012, whose sign-off fails setup at
ss by 0.110 ns on 4 (DR44). r28d adds the setup-pads stage of f1a25ab,
a clock skew pad before each of the 5 registers still short of setup;
its sign-off run did not end. r29 builds the same commit again from the
RTL, with the same figures at every stage, and is signed off; r29r is
its record run and its release sign-off at commit ed660a7, on the same
databases (runs/r29_base.rst).
r29-eco2 is the automotive ECO's two rounds on r29's database and its
sign-off parasitics, whose second round left 3 pins over the transition
limit (DR45); r29-eco is the same folder through the slew stage of
commit 1775fcd, judged at that commit (runs/r29_eco.rst). Their cells
are the sign-off's placed cells. Cells are the finishing stage's count; WNS and TNS are the sign-off's
(runs/r28_antenna.rst).
