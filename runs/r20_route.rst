Run r20: the integral's own mapping alone, to global route
==========================================================

Run r20 is ``make route-global`` on 8 threads in its own build folder at
commit 17106be. It differs from r19 (runs/r19_route.rst) only in
synthesis: the integral is mapped by the project's own ABC script and the
rest of the design in one default run, with the low half's flag copies
(netlist v5 of runs/r19_synthesis.rst), since r19's unit-by-unit mapping
brought 7.6% more wire and an overflowing global route (DR31). The clock
leaf split and the held SRAM neighbours are as in r19.

==========================================  ==================  ==================  ==================
figure                                      r18                 r19                 r20
==========================================  ==================  ==================  ==================
cells after synthesis                       38,079              40,962              38,851
instances at global placement               100,579             103,462             101,351
HPWL at the end of global placement         3.263 m             3.511 m             3.310 m
setup before the placement repair           -1.450 ns,          -2.105 ns,          -2.142 ns,
                                            75 endpoints        618 endpoints       46 endpoints
setup after the placement repair            +0.223 ns           +0.305 ns           +0.251 ns
clock-gate copies                           318                 335                 313
leaf nets cut, leaf buffer copies           \-                  356, 591            374, 583
skew pads                                   1,516               2,127               2,025
hold buffers at the tree                    691                 497                 780
setup after the tree                        -0.135 ns           +0.276 ns           +0.010 ns
hold at ff after the tree                   +0.046 ns           +0.049 ns           +0.050 ns
global route, first pass: demand            22.1%               24.8%               22.4%
global route, first pass: overflow          0                   31                  0
global route, first pass: extra             0, 2 min            81, 57 min          13, 2.5 min
iterations and time
==========================================  ==================  ==================  ==================

After the tree the integral is off the worst list; the worst endpoints are
the sequencer's address registers (``u_sequencer.f1_address[3]``
+0.010 ns, ``[12]`` +0.073 ns, ``[2]`` +0.208 ns), then a lane's sum
(+0.494 ns). Read cell by cell, the path from ``u_sequencer.gen_index[1]``
spends 1.11 ns in an or4b, 2.17 ns in three maj3 stages of the corner
address add, and its last 1.72 ns in five wire repeaters (one buf_12, four
buf_16) to the capture flop, which stands far from its logic, by the
classifier SRAM whose address it holds.

Global route
------------

The first pass ended with no overflow after 13 extra iterations in
2.5 minutes, at 22.45% demand (met1 30.4%) and 7.107 m of wire. The
global-route repair started from -0.318 ns at ss on 975 endpoints below
its 1.0 ns margin and ended at -0.193 ns, the worst endpoint
``u_sequencer.f1_address[3]`` (376 cells resized, 187 buffers, 14 gates
cloned); the hold repair added 78 buffers and reached +0.050 ns at ff.
The second pass ended with no overflow (met1 31.4%, 22.45% in all).

The stage then stopped twice after its timing figures, each time on a
held SRAM neighbour, and was run again from the tree's database:

- antenna repair would not connect a diode to a held SRAM pin net
  (ODB-0373, net ``_23810_``); the nets' marks are now lifted before
  antenna repair (commit cab60cc);
- the placement check after antenna repair found six held capture flops
  (``u_band.port0_pixels[7]``, ``u_band.port1_upright[52]`` and four
  more) inside their neighbours' padding (DPL-0033): a fixed cell that is
  resized or gains a diode beside it breaks the padding. From global
  route on the held cells may move again and only their SRAM pin nets
  stay held (design review DR30).

The third try ran through (1,839 s; ``make route-global`` at commit
034b3a2). Its repair gave the same figures (-0.193 ns, 78 hold buffers),
and its summary after the antenna repair reads::

   setup_wns_ss_ns  -0.231
   setup_tns_ss_ns  -0.627
   hold_wns_ff_ns   -0.054
   hold_wns_ss_ns   0.140
   antenna_diodes   2852

against r18's -0.224 ns (TNS -0.683), +0.034 ns at ff and 2,906 diodes at
the same point. The hold at ff went from +0.050 to -0.054 ns across the
antenna repair, whose jumpers and diodes the hold repair did not see;
which endpoint was not read. The congestion map is
runs/r20_congestion.png. The run was not taken further: no detailed route, repair round or sign-off.

With the integral's path gone, the sequencer's address path of DR25's
r18b trial is the worst again, -0.193 ns at global route after the
repair and -0.231 ns at the end of the stage; r18's worst at the same
point was -0.224 ns on the integral.
