Run r22: the flow fixes found on r21, to global route
=====================================================

Run r22 is ``make route-global`` on 8 threads in r21's build folder at
commit 29a3319: r21's RTL and synthesis (the stages up to global placement
were up to date), with three flow changes from r21's sign-off
(runs/r21_route.rst):

- placement holds the SRAM pin nets and their cells before its second
  electrical repair (DR27, commit acc027a);
- the tree stage gives the clock wire repeaters of ``repair_clock_nets``
  the root buffer's cell, clkbuf_16 (DR33, commit 29a3319);
- the global route and repair stages let only logic cells leave their
  fixed state, so taps and SRAMs stay fixed (DR35, commit 7104d2e).

Placement and tree
------------------

The placed database has all 220 SRAM address and mask pins on a buf_8 or
a tie cell (a query of the database, not the review check, which needs
extracted parasitics); r21's had ``u_band.u_upright_0``'s ``addr1[5]``
and ``addr1[6]`` on clkbuf_1 cells. The placement repair's figures are
r21's (+0.215 ns).

The tree stage sized 116 clock wire repeaters to clkbuf_16 and cut 388
leaf nets as in r21; its summary reads +0.367 ns setup at ss (r21
+0.368 ns), +0.048 ns hold at ff, 1,914 skew pads (r21 1,894) and 41 hold
buffers (r21 71). The own skew check on the tree's database, with
placement estimates, reads 0.542 ns at ss and 0.263 ns at ff (r21:
0.472 and 0.209 ns); what the sizing does to the routed skew (r21nr:
0.943 ns) is not yet known.

Global route
------------

The stage took 1,376 s. Both passes ended with no overflow at 22.20%
demand. Its summary after the antenna repair reads::

   setup_wns_ss_ns  -0.033
   setup_tns_ss_ns  -0.033
   hold_wns_ff_ns   0.045
   hold_wns_ss_ns   0.281
   antenna_diodes   2877

against r21's +0.127 ns, +0.030 ns and 2,760 diodes. The one failing
endpoint is ``u_variance.block_sums[19]`` (-0.033 ns), then
``u_integral.row[6]`` (+0.025 ns); their paths were not read. Against the
placed database no tap cell and no SRAM has moved on the global-route
database (a query of both), where r21 ended with 1,790 taps moved (DR35).
The run was not taken further.
