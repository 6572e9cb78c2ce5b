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
