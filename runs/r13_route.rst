r13: placement density judged at global route, and a detailed route that settles
=================================================================================

Run r11 at a placement density of 0.35 did not settle in detailed routing
(runs/r11_route.rst): the logic packed around the classifier column and
the router's met1 demand there was more than it could place. Run r13 judges
three starts at global route, each a full flow from synthesis on 8 threads
at commit b6ab803 with one or two settings changed, and takes the first to
detailed routing.

=====================================  ============  ============  ============
figure                                 r13a          r13b          r13c
=====================================  ============  ============  ============
placement density                      0.25          0.25          0.20
global-route adjustments met1..met4    .15 .1 0 0    .3 .2 .1 .1   .3 .2 .1 .1
setup after placement, ideal clocks    +0.278 ns     +0.278 ns     +0.307 ns
setup after the tree (flow's margin)   -0.144 ns     -0.144 ns     -0.093 ns
hold at ff after the tree              +0.050 ns     +0.050 ns     +0.049 ns
clock gate copies, skew pads           338, 1,860    338, 1,860    339, 2,035
first global-route pass                0 overflow    838           no extra
                                       after 13      overflows     iterations
                                       extra         after 100
                                       iterations
global-route usage (met1, total)       31%, 22%      \-            41%, 30%
wire length at global route            7.05 m        \-            8.16 m
setup at ss, clk group, global route   -0.348 ns     \-            -0.727 ns
worst setup in the flow's SDC          -0.859 ns     \-            -0.727 ns
hold at ff after global route          -0.043 ns     \-            -0.011 ns
antenna diodes at global route         2,690         \-            4,270
cells at global route                  53,586        \-            56,250
=====================================  ============  ============  ============

r13b was stopped in its second global-route pass (iteration 83 of 100),
after its repair had started from a hold of -3.9 ns at ff on the
first pass's detoured wires. r13c's worst path is
``u_integral.low_first_row`` to ``u_integral.tilted_high_history[566]``:
the row-mask register drives about 130 mux bits, and at 0.20 the history
registers spread so far that its buffer tree takes 8.2 ns. At 0.25 the same
path reads -0.210 ns and the worst clk path is the sequencer's address
arithmetic (``u_sequencer.gen_type[2]`` to ``f1_address[3]``, -0.348 ns). r13a's
worst figure in the flow's SDC, -0.859 ns, is ``scan_en`` into the
register port's flops under the flow-only bound that leaves the test
controls free (constraints/fde_func.sdc, MODE); the sign-off modes hold
``scan_en`` by case analysis, so that path was not judged further.

Congestion maps: runs/r13a_congestion.png and runs/r13c_congestion.png.

r13a's first global-route pass was first recorded here as needing no extra
iterations. The rebuild of r13a from commit 75c536a on another machine
(run r15, with the same tree figures, the same global-route slack and the
same 2,690 diodes) logs 13 extra iterations on the first pass and 15 on the
second, each ending with no overflow; the figure above is corrected to
that log, and so is the comment on the placement density in
flow/settings.tcl.

Detailed route of r13a
----------------------

The detailed route ran from r13a's global route (``make -o route-global
route`` at the commit that records this run, whose route script differs
from b6ab803 only in writing the violation report every fifth pass). It
took 76 minutes on 8 threads. Violations after each pass::

   67499 36959 33475 5039 1566 787 571 510 281 216 152 59 59 1 0

Three antenna rounds followed (10,264, 599 and 161 violations after their
first passes), each ending at 0, and the antenna check then found no
violation. r11 started from 79,829 and still had 159 after 16 passes.

Not yet run at the time of writing: the repair round on extracted
parasitics, fill, GDS, the whole sign-off, our own checks on the final
database, the ECO on this base and its hand-off views. The setup figures
above are the flow's estimates at global route, not sign-off's.
