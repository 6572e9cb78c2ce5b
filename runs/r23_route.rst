Run r23: r22's flow to a GDS, and where detailed routing loses setup
====================================================================

Run r23 is the flow of commit 94bdcf8 (r22's flow and RTL, the records of
r21 and r22 beside them) run from synthesis on a new build machine, 8
threads, in its own build folder: ``make route``, then ``make gds`` with
the repair round. Its SDC for ``shift`` is that of commit 5caa0d1
(DR36), which no flow stage reads. r23nr is the same routed database
taken to a GDS without the repair round (``REPAIR_ROUNDS=0 make gds`` in a
copy of the build folder, same commit), judged by a whole
``signoff run signoff/fde.toml -j 6`` (not recorded).

Stages up to global route
-------------------------

Every stage reproduced r21's and r22's figures on the new machine, in
less time: synthesis 25 s (39,070 cells), floorplan 8 s, grid 14 s,
global placement 25 s, placement 209 s (setup -1.221 to +0.215 ns), tree
450 s (+0.367 ns, 1,914 skew pads, 41 hold buffers), global route 796 s.
The global route stage's summary is r22's::

   setup_wns_ss_ns  -0.033
   setup_tns_ss_ns  -0.033
   hold_wns_ff_ns   0.045
   hold_wns_ss_ns   0.281
   antenna_diodes   2877

Detailed route
--------------

``make route`` took 4,120 s. The first route reached no violation after
13 passes (66,849 after the first; the router's pin access alone took
26 minutes on 8 threads). The antenna check then found 265 nets over the
ratio; the three antenna rounds left 17, 4 and 1, each reroute ending
with no violation. One net stays over the ratio. From the sixth pass on
the router alternates "guide tiles" passes, which ran on one core (9.5
and 10.5 minutes for 82 and 74 violations), with "stubborn tiles" passes
on all eight.

Extracted by the repair stage, the routed database reads::

   before   setup -1.128 ns (TNS -137.9) at ss, hold -0.053 ns at ff,
            -0.022 ns at ss, 1188 slew and 149 capacitance violations

so detailed routing took 1.10 ns of setup (r21: 0.88 ns, r18: 0.68 ns).

Where the setup goes
--------------------

The 300 worst setup endpoints at ss were reported on the global-route
database (global-route estimates, as the stage times them) and on the
routed database (its extraction), with each path's launch and capture
clock latency and its data delay (OpenSTA queries, not committed as
scripts). Over the 582 endpoints in both lists the slack fell by 0.59 ns
on average: the launch and capture latencies each grew by 0.23 ns, the
data delay by 0.61 ns. The worst endpoints lose far more, all in the
variance unit: from ``u_variance.g_column[3].square_term[9]`` to each
``g_block[*].squares[83]`` the data delay grew by 1.98 ns and the slack
fell by 2.09 ns, from +0.96 to -1.13 ns.

That path's delay sits on four long nets, each driven by a small cell.
Their wire capacitance, estimated at global route and extracted, and
their routed length, in the router's own report of global-route and
detailed wire by layer:

======================================  ========  =========  ==========  =====================
net (driver)                            estimate  extracted  global      detailed, met3 and 4
======================================  ========  =========  ==========  =====================
``square_term[9]`` (sdfxtp_1 Q)         67.3 fF   115.3 fF   455 um      484 um, 406 um
``net2443`` (gain2443, buf_2)           179.9 fF  261.3 fF   1,242 um    1,198 um, 1,050 um
``_05664_`` (_29318_, a21oi_4)          121.4 fF  187.1 fF   856 um      829 um, 755 um
``_22564_`` (_49345_, a21oi_4)          50.5 fF   81.2 fF    366 um      349 um, 306 um
======================================  ========  =========  ==========  =====================

The detailed wires are about as long as the global route's, so the loss
is not in detours: the wire on met3 and met4 holds half as much
capacitance again as its estimate.

The estimates scaled every layer's LEF values by one ratio, 1.87 on the
capacitance at ss, an average over all nets of the first routed layout,
most of them short nets on met1 and met2. ``scripts/calibrate_rc.py``
fits each layer's capacitance and resistance per um and each via's share
to r23's extraction, by least squares over the routed nets' lengths by
layer (its own output, ss, over the 7,940 nets longer than 200 um; median
error of the capacitance fit 5.8%)::

   layer  um of wire   fF/um  LEF fF/um  ratio   ohm/um  LEF ohm/um  ratio
   met1      1894563  0.1791     0.0847   2.11    1.662       0.893   1.86
   met2      1329352  0.1547     0.0779   1.99    1.682       0.893   1.88
   met3      1209573  0.2263     0.0857   2.64    0.187       0.157   1.20
   met4       233297  0.2024     0.0759   2.67    0.200       0.157   1.28
   via        236420  0.2561 fF and 5.63 ohm each

On all 52,369 nets the ratios are alike (met3 2.68, met4 2.71), with a
median error of 19.6%. At ff the long nets read 1.83, 1.61, 2.24 and 2.29
on the capacitance and 1.05, 1.07, 0.53 and 0.61 on the resistance,
against the one pair 1.53 and 1.29. Commit 5ed4b9f takes these ratios,
layer by layer, into the global-route estimates, and the long nets'
length-weighted averages with their vias (1.99e-4 pF/um and 1.50e-3
kohm/um at ss, 1.63e-4 and 0.96e-3 at ff) into the placement estimates;
run r24 is its first run (runs/r24_route.rst).

r23nr: the routed database, judged whole
-----------------------------------------

The whole sign-off run took 42 minutes 45 s on 6 jobs (DRC the longest
group, 2,549 s) and ends with ``SIGNOFF FAIL fde (not signed off): 23
passed; failed: placement, record; open: antenna, slack, clocks,
electrical``. The tool's own lines, cut to their figures::

   OPEN  slack        setup/func/ss_100C_1v60: -1.1277 ns,
                      u_variance.g_column[3].square_term[9]$_DFF_P_/Q to
                      u_variance.g_block[14].squares[83]$_DFF_P_/D; 248 of
                      23558 endpoints miss
                      hold/func/ss: -0.022439 ns (1 endpoint), tt: -0.062937
                      ns (6), ff: -0.053367 ns (23), u_integral.older_high_
                      history[341] to u_integral.write_upright_low[8]/SCD;
                      shift alike; the shift reset bound passes (DR36)
   OPEN  electrical   slew/ss: 1186 pins over; worst ANTENNA_1317/DIODE
                      2.469 ns (at most 1.5); capacitance/ss: 149 pins over;
                      worst _53210_/X 235.3 fF (at most 140.1); tt: 23 and 2
   OPEN  clocks       slew/tt: 163.13 ps (at most 150),
                      u_variance.lead_square[13]$_DFFE_PP_/CLK; 19 of 11396
                      pins over
   OPEN  antenna      1 nets break an antenna rule: _13204_ on met1 at
                      _43310_/A2 (ratio 526.34, at most 400.00)
   FAIL  placement    nothing fails under the pending row fde:placement:
                      remove the row
   FAIL  record       excepted_endpoints: 1098, recorded as 1120;
                      setup_slack_ns: -1.1277, recorded as -0.71071;
                      synth_cells: 39060, recorded as 38069
   PASS  drc, lvs, routing, grid, macros, power, ir, parasitics, corners,
         gatesim, equiv, rtl, bench, coverage, mutants, design, size,
         structure, crossings, constrained, exceptions, sdc, goals
   figures: synth_cells=39060 cell_area_um2=7.4375e+05 power_mw=168.33
            setup_slack_ns=-1.1277 hold_slack_ns=-0.062937
            timed_endpoints=48037

The placement group passes the tap rule: DR35's fix holds, and the
pending row went (commit 0c6d6c9). The shift mode's reset bound, which
failed r21nr by 0.673 ns, passes with DR36's start points. The worst
clock-pin slew at tt is on the same 19 pins as r21nr's; the worst of
them hangs on ``clknet_leaf_58_clk_regs``, 21 pins and 116.8 fF of wire on
one clkbuf_16 (an OpenSTA query of the final database with its
extraction at ss, not a committed script).

Own checks on the same database, each script run directly (make would
have run the repair round first): scan shift through every chain, the
four-state netlist simulation, the bad-bound runs of the skew, hold-share
and ECO headroom checks and of the review checks pass; hold-buffer share
1.32%; ECO headroom passes (budget 2,102 instances). Failing:

- clock skew 0.831 ns at ss (min 8.864, max 9.694 ns, the latest sink
  ``u_band.u_upright_1.u_macro/clk1``) and 0.387 ns at ff, against
  0.7 ns (r21nr: 0.943 ns);
- the floorplan check, on DR28 alone:
  ``u_band.u_tilted_2.u_macro/dout0[0]`` drives 2 cells, the first
  33.3 um away (reach 30 um);
- the review checks, on DR8 alone: 0.228 ns of transition at
  ``u_band.u_upright_0.u_macro/addr1[6]`` against 0.15 ns. Its buf_8
  (``wire5016``) is a wire buffer that also drives a repeater 294 um
  away; the placement stage's driver step took any near buf_8 as
  enough (DR27, fix in commit c775daa, not yet run). DR11's capture-flop
  slacks are positive (U0 4.560, U3 7.299, T0 2.151, T3 6.796 ns).

Repair round
------------

The repair round (flow/repair.tcl as in commit 182c002, ``make gds`` in
r23's build folder) ran to its end this time: 6,117 s, then finishing
124 s and the GDS 33 s.

==============================  ==============================================
figure                          r23 repair round
==============================  ==============================================
before, extracted               setup -1.128 ns (TNS -137.9) at ss, hold
                                -0.053 ns at ff and -0.022 ns at ss, 1,188
                                slew and 149 capacitance violations
electrical repair               248 cells resized, 211 buffers on 312 nets
setup repair                    -0.634 to +0.296 ns on its own estimates
                                (the worst at the start a reset recovery,
                                ``u_variance.pixel_subtract``; 22 resized,
                                8 buffers, 4 clones, 3 pin swaps)
hold repair                     130 endpoints, 165 hold buffers, -0.053 to
                                +0.050 ns at ff
cells new, moved or resized     652; 1,517 nets touched, 773 rewired
reroute, violations per pass    18590 5337 4486 751 263 126 101 84 77 77 62
                                62 4 4 1 1 0 (passes 8 to 15 alternate
                                "guide tiles" passes on one core, about 10
                                minutes each, with "stubborn tiles" passes)
antenna rounds                  39 nets, 73 diodes and 8 jumpers; reroute
                                2044 605 431 59 54 54 4 4 1 1 1 0; then 2
                                nets (118 18 6 0) and 1 net (82 17 7 0);
                                no net over the ratio after the third
after, extracted again          setup -0.276 ns (TNS -3.5) at ss, hold
                                +0.039 ns at ff and +0.145 ns at ss, 24 slew
                                and 3 capacitance violations
final database                  56,500 cells without taps, fill and SRAMs,
                                749,728 um2, utilization 49.3%
==============================  ==============================================

In run r21 the same round's reroute was stopped 43 minutes into its
seventh pass, which, by the passes of r23, was most likely a guide-tiles
pass on one core and not a hang. The setup repair's own estimate
(+0.296 ns) sits 0.57 ns above the extraction after the reroute
(-0.276 ns): the nets it makes or splits are timed on the placement
estimates, which this flow held at 0.153 fF/um against about 0.2 fF/um
extracted on long nets.

Sign-off of the repaired database
---------------------------------

``signoff run signoff/fde.toml --record -j 8`` on r23's final database,
in r23's work tree at commit de07a38 (r23's flow, with the pending list
of main at the time), took 39 minutes 31 s (DRC the longest group) and
ends with ``SIGNOFF FAIL fde (not signed off): 24 passed; failed:
antenna; open: slack, clocks, electrical``. It wrote runs/signoff.csv
(commit d951e15, merged into main). The tool's own lines, cut to their
figures::

   OPEN  slack        setup/func/ss_100C_1v60: -0.27587 ns (at least 0),
                      u_variance.pixel_valid$_DFF_PN0_/Q to
                      u_variance.block_squares[6]$_SDFF_PP0_/D; 5 of 23558
                      endpoints miss, by 0.6285 ns in all
   OPEN  electrical   slew/func/ss_100C_1v60: 22 pins over; worst
                      _32409_/Y 1.908 ns (at most 1.498), ANTENNA_2655/DIODE
                      1.908 ns; capacitance/func/ss_100C_1v60: 3 pins over;
                      worst _32409_/Y 180 fF (at most 137.3),
                      u_variance.g_column[2].square_term[7]$_DFF_P_/Q 104.6
                      fF (at most 102.5); shift alike; none at tt or ff
   OPEN  clocks       slew/func/tt_025C_1v80: 163.42 ps (at most 150),
                      u_variance.lead_square[13]$_DFFE_PP_/CLK; 19 of 11396
                      pins over
   FAIL  antenna      nothing fails under the pending row fde:antenna:
                      remove the row
   PASS  drc, lvs, routing, placement, grid, macros, power, ir,
         parasitics, corners, gatesim, equiv, rtl, bench, coverage,
         mutants, design, size, structure, crossings, constrained,
         exceptions, sdc, goals
   N/A   record       14 figures were written to runs/signoff.csv
   figures: synth_cells=39060 cell_area_um2=7.4973e+05 power_mw=168.48
            setup_slack_ns=-0.27587 hold_slack_ns=0.03868
            timed_endpoints=48039 excepted_endpoints=1102

Hold is met at every corner in both modes (+0.145 ns at ss, +0.064 ns at
tt, +0.039 ns at ff). No net breaks an antenna rule, so the antenna
group failed only on its pending row, which went from main. From the
report's figures: lines and branches covered 99.8% and 99.0%, mutants
93.3% and 85.0% of the control set, static IR drop 1.06% (19.2 mV),
power 168.5 mW, port registers 0.380 ns off the mean clock arrival at
most, the tool's clock skew figure 0.762 ns; power and IR drop rest on
the SRAM's typical-only view and are estimates.

The worst setup path leaves ``u_variance.pixel_valid`` through a select
fanout (a mux2i_4 at 1.16 ns of slew, then a buffer chain) into a mux4,
and two hold buffers of the repair round stand on it
(``hold1953`` and ``hold1954``, dlygate4sd3_1, 1.27 and 1.24 ns at ss).
The repair's hold step timed those nets on the placement estimates,
whose capacitance per um was about 70% of the extraction (DR37).

Own checks on the repaired database, each script run directly (as for
r23nr): scan shift, four-state, hold-buffer share 1.52%, ECO headroom
(1,744 pins on 349 nets over 1.0 ns and no hold endpoint under 20 ps at
ff, budget 2,117 instances) and the bad-bound runs pass. Failing: clock
skew 0.829 ns at ss (0.384 ns at ff), DR28 (33.3 um, the same pin as in
r23nr) and DR8 (0.228 ns at ``u_upright_0``'s ``addr1[6]``, as in
r23nr). DR11's capture-flop slacks are positive (U0 4.722, U3 7.556, T0
2.148, T3 6.802 ns). The floorplan check reads 49.3% utilization and
5,472 x 1,376 um (ratio 3.98).

Pictures: runs/r23_final.png (the repaired final layout, drawn from its
DEF by the gds stage) and runs/r23_congestion.png (the global route
stage's congestion map, the same as r22's run would draw): the demand
crowds the classifier column at the middle of the die and the channel on
either side of it.
