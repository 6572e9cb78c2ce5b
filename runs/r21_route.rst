Run r21: the corner table read a cycle ahead
============================================

Run r21 builds the RTL of commit 6ee27d5 on the flow of commit 034b3a2
(the flow of r20's third try), 8 threads, in its own build folder. It
differs from r20 (runs/r20_route.rst) only in the sequencer: the corner
table is read one cycle ahead into two registers, ``corner_point``, so
that it no longer stands in series with the address adds (design review
DR32). r20's worst endpoint after the tree and after the global-route
repair was ``u_sequencer.f1_address``, through the table, the carry-save
step, the six-bit add and 1.7 ns of wire repeaters.

The function groups of the sign-off (``signoff run signoff/fde.toml
--only lock,design,bench,coverage,mutants -j 4``) pass on the changed RTL
(the lock group not applicable in the separate work tree): design 14 of 14, bench 15 of 15, coverage 3 of 3, mutants 2 of 2 with
the same five survivors as before, ``classifier_cycles`` 9.62; the
four-state test on the RTL (``make four-state``) passes.

Netlist
-------

OpenSTA on the synthesized netlists, ss corner, ideal clocks and no wires
(setup slack to the worst register of each group, not committed as a
script):

================================  =========  =========
endpoints                         r20        r21
================================  =========  =========
``u_sequencer.f1_address``        2.242      4.474
``u_sequencer.f0_address``        2.242      4.452
other sequencer registers         2.242      2.002
lanes                             2.087      2.164
variance                          2.272      1.966
integral, upright carry           4.640      5.391
integral, tilted carry            3.821      3.312
================================  =========  =========

The new registers' own inputs and ``gen_index`` were reported unclocked
by that setup (the gated clock of their enable was not traced there), so
their slack on the netlist is not given; at placement and after the tree
they are timed by the flow.

Placement, tree and global route
--------------------------------

==========================================  ==================  ==================
figure                                      r20                 r21
==========================================  ==================  ==================
cells after synthesis                       38,851              39,070
instances at global placement               101,351             101,570
HPWL at the end of global placement         3.310 m             3.322 m
setup before the placement repair           -2.142 ns,          -1.221 ns,
                                            46 endpoints        84 endpoints
setup after the placement repair            +0.251 ns           +0.215 ns
clock-gate copies                           313                 250
leaf nets cut, leaf buffer copies           374, 583            388, 550
skew pads                                   2,025               1,894
hold buffers at the tree                    780                 71
setup after the tree                        +0.010 ns           +0.368 ns
hold at ff after the tree                   +0.050 ns           +0.048 ns
global route, both passes: overflow         0, 0                0, 0
global route, first pass: demand            22.45%              22.20%
global route stage time                     1,839 s             908 s
setup after antenna repair (stage summary)  -0.231 ns           +0.127 ns
TNS                                         -0.627 ns           0.000 ns
hold at ff after antenna repair             -0.054 ns           +0.030 ns
antenna diodes                              2,852               2,760
==========================================  ==================  ==================

After the tree the sequencer is off the worst list; the worst endpoint is
a lane's sum (``g_lane[1].u_lane.sum[16]``, +0.368 ns), then
``u_variance.square_carry[11]`` (+0.460 ns) and the integral's tilted
carry (+0.497 ns). At global route the first pass took 7 extra
iterations and ended with no overflow at 22.20% demand (met1 29.95%) and
7.039 m of wire. The repair started from -0.572 ns on 940 endpoints
below its 1.0 ns margin (worst a reset recovery check,
``u_regs.acknowledge``) and ended at +0.431 ns on the repair's estimate
(343 cells resized, 170 buffers, 10 gates cloned); the hold repair found
44 endpoints and ended at +0.029 ns at ff. The second pass ended with no
overflow (7.054 m). The stage summary after the antenna repair reads::

   setup_wns_ss_ns  0.127
   setup_tns_ss_ns  0.000
   hold_wns_ff_ns   0.030
   hold_wns_ss_ns   0.138
   antenna_diodes   2760

The worst setup endpoints there are the integral's tilted carry
(``u_integral.tilted_carry[2]`` +0.127 ns, ``[3]`` +0.181 ns), then
``u_integral.low_tilted[17]`` (+0.316 ns) and the sequencer's classifier
address (``class_address_reg[3]`` +0.414 ns). The worst hold endpoints at
ff are SRAM input pins of the band store (+0.030 ns at
``u_band.u_tilted_1.u_macro``), an estimate on the SRAM's typical view.

Run r20's detailed route (started from its global-route database) was
stopped after 56 minutes at 36 violations, since r21 met setup at global
route and took its place; r20 has no routed database.

Detailed route
--------------

``make route`` (5,125 s, 8 threads, flow of commit 034b3a2): the first
detailed route reached no violation after 13 passes (67,705 after the
first). The antenna check then found 249 nets over the ratio; the three
antenna rounds left 21, 4 and 2 nets, each reroute ending with no
violation. The routed database keeps 2 antenna nets.

Extracted (the repair round's own extraction), the routed database reads::

   before   setup -0.751 ns (TNS -118.9) at ss, hold -0.059 ns at ff,
            -0.090 ns at ss, 1132 slew and 145 capacitance violations

against +0.127 ns, +0.030 ns at ff and 0 TNS at global route: detailed
routing took 0.88 ns of setup (r18: from -0.224 to -0.904 ns).

Repair round
------------

The repair round on this database stopped twice in its setup repair's
first move (GRT-0703, no routed segment at a pin position; design review
DR34): once as committed, once with the held SRAM pin nets lifted before
the setup repair. The third try runs the setup repair without buffer
removal (commit 182c002). Its electrical repair resized 245 cells and
added 203 buffers on 310 nets; its setup repair went from -0.737 to
-0.518 ns on the repair's estimates (91 cells resized, 37 buffers, 16
clones, 10 pin swaps; the worst endpoint then a diode on the reset net,
``ANTENNA_1648/DIODE``, under the reset's path delay bound), and its hold
repair added 218 buffers, from -0.090 to +0.051 ns. The reroute of the
changed nets started from 19,750 violations and reached 85 after six
passes; the seventh pass (on guide tiles) stood at 80% after 28 minutes
and wrote nothing more in the next 15, and the stage was stopped there,
43 minutes into that pass. r21 has no repaired database.

r21nr: the routed database judged without the repair round
----------------------------------------------------------

Since the repair round did not end, the routed database was taken to a
GDS without it (``REPAIR_ROUNDS=0 make repair finish gds`` in a copy of
the build folder, commit 182c002), as run r18nr was, and judged by a whole
``signoff run signoff/fde.toml -j 8`` (not recorded) and by the own checks
of ``make own-checks-final``, each script run directly on the same
database (make would have run the repair round first); its bad-bound runs
(``bounds-bad``, ``review-checks-bad``) were not run.

The run (5,178 s for its longest group, DRC) ends with ``SIGNOFF FAIL fde
(not signed off): 23 passed; failed: placement, record; open: antenna,
slack, clocks, electrical``. Sign-off groups that pass: DRC, LVS, design, size, structure, bench, equiv,
crossings, coverage, parasitics, corners, grid, power, exceptions,
constrained, sdc, gatesim, routing, macros, ir, rtl, mutants, goals
(frozen, lock, rebuilt, levels and faults not applicable). Open or
failing:

- slack: setup at ss -0.636 ns in ``func`` on 225 endpoints (TNS
  -59.46 ns), the worst in the variance unit
  (``u_variance.block_squares[64]`` to ``g_block[0].squares[83]``); in
  ``shift`` the reset's recovery at ss -0.673 ns on 127 endpoints
  (``rst_n`` to ``u_variance.pixel_subtract``) and -0.592 ns from
  ``rst_n`` to an antenna diode on the reset net; hold -0.090 ns at ss,
  -0.089 ns at tt and -0.059 ns at ff (5, 57 and 74 endpoints), all
  before any repair round;
- electrical: 1,130 pins over the slew limit at ss (worst 2.44 ns at
  ``_53210_/X`` and a diode on its net) and 145 over capacitance, 25 and
  2 at tt;
- antenna: 2 nets (``net9947`` on met3 at ``u_integral.low_pixels[17]``,
  ratio 1,563 against 400; ``net2835`` on met1, 429);
- clocks: clock-pin slew at tt 163.1 ps against 150 on 19 of 11,396
  pins (worst ``u_variance.lead_square[13]``); r18 had 167.4 ps on 149
  pins, so the leaf split (DR24) took most of them;
- record (FAIL): the figures recorded from r18 in runs/signoff.csv no
  longer match (synthesized cells 39,060 against 38,069, excepted
  endpoints 1,122 against 1,120); the record is rewritten only by a
  recorded run on a database that is to stand;
- placement (FAIL): 577 cells over the tap distance, the worst
  ``clock_pad_1_10346948`` at 47.84 um; 1,790 tap cells moved after
  placement, let go by the global route stage (DR35, fix in 7104d2e, not
  yet run).

Own checks on the same database: scan shift through every chain and the
four-state netlist simulation pass; hold-buffer share 1.14% (838 cells)
passes; the ECO headroom check passes its bound (4,404 pins on 734 nets
over 1.0 ns and 118 hold endpoints under 20 ps at ff against a budget of
2,096 instances, before any repair round). The clock skew check fails:
0.943 ns at ss (min 9.086, max 10.028 ns, the latest sink
``u_band.port1_upright[24]``) and 0.338 ns at ff, against 0.7 ns (r18:
0.996 ns; 0.472 ns on r21's tree database with placement estimates,
DR33). The floorplan check fails on one item, DR28
(``u_classifiers.u_low.u_macro/dout0[27]`` 42.8 um from its load). The
review checks fail three items, DR27: ``u_band.u_upright_0``'s
``addr1[5]`` and ``addr1[6]`` on clkbuf_1 cells, 0.231 ns of transition
against 0.15 ns; the cells are there on the placed database already
(fix in acc027a, not yet run). DR11's capture-flop slacks are positive
(U0 4.528, U3 7.509, T0 2.351, T3 6.985 ns).
