Run r28: the base with the antenna abstracts of DR43
====================================================

Run r28 is the base revision built from the RTL with the abstracts of
commit 064e548 (DR43), in which the antenna diode has no gate area. Its
first two sign-off runs fail on setup at ss alone (DR44). r28d adds a
stage of skew pads, whose sign-off run did not end. Run r29
(runs/r29_base.rst) builds the same commit again from the RTL. The
automotive ECO was not built on r28.

- r28a: ``make gds`` on a clean clone of commit 064e548, with ``build/`` a
  link to an empty folder, on 8 threads; this machine had no earlier
  build folder. Then ``signoff run signoff/fde.toml -j 8 --record``, which
  was stopped by hand 630 s in, once its slack group had failed.
- r28b: the clone fast-forwarded to commit b734012, which adds a third
  closing round, and ``make gds`` again. The closing rounds ran again
  because flow/close.tcl had changed. Rounds 1 and 2 gave the same
  databases as in r28a, byte for byte (same MD5 sums), and round 3 and
  the finishing stages followed. Then ``signoff run signoff/fde.toml -j 8
  --record`` ran in full, with ``make own-checks-final`` beside it.

- r28c: a fourth closing round tried by hand, see below.
- r28d: the clone fast-forwarded to commit f1a25ab, which adds the
  setup-pads stage, and ``make gds`` again: every stage up to the third
  closing round was up to date, and the new stage, finishing and the GDS
  ran. Its database is byte for byte that of the same script run by hand
  on r28b's database before the commit. Then ``signoff run
  signoff/fde.toml -j 8 --record`` and ``make own-checks-final`` beside
  it. The own checks passed. The sign-off run was cut off before its end,
  when the machine stopped, and the build folder went with it, so r28d
  has no sign-off verdict.

The layout picture of r28b is runs/r28b_final.png; r28d differs from it by
five pad cells.

Stages
------

==================  ========  ===============================================
stage               seconds   output
==================  ========  ===============================================
synthesis           23        39,070 cells, as r27
floorplan, grid     19
global placement    22
placement           160
tree                388
antenna abstracts   0         diode_2 without gate area; 0.06 um2 on the
                              59 SRAM inputs and on no cell input
global route        617       setup -0.033 ns, hold +0.045 ns at ff, as
                              r27; 1,288 antenna violations on the guides,
                              1,035 jumpers on 799 nets, then diodes from
                              767 violations: 3,544 diodes (r27: 2,877),
                              4 nets left on the guides
detailed route      2,477     285 nets over the ratio after the first
                              route; three antenna rounds (594 diodes and
                              56 jumpers, 31 diodes and 17 jumpers, 3
                              diodes) ended at 0 nets and 0 violations
repair round        4,058     before: setup -1.090 ns (TNS -112.8) at ss,
                              hold -0.051 ns at ff, 1,521 slew and 157
                              capacitance violations; after: -0.448 ns
                              (TNS -3.8), +0.039 ns, 7 and 1; two antenna
                              rounds from 50 nets (115 diodes, 4 jumpers);
                              1 router violation left
closing round 1     731       after: setup -0.676 ns (TNS -16.3), hold
                              -0.049 ns at ff; 5 diodes; 0 router
                              violations
closing round 2     347       after: setup -0.297 ns (TNS -4.6), hold
                              +0.026 ns at ff
finish, GDS (r28a)  110, 30   57,316 cells, 752,368 um2 (49.3%), 4,292
                              diodes
closing rounds 1,   773, 390  r28b, the same databases as r28a's
2 again
closing round 3     763       r28b: on its estimates -0.053 ns after the
                              repair; after routing and two antenna rounds
                              (9 diodes), setup -0.239 ns (TNS -1.0) at ss,
                              hold +0.031 ns at ff
finish, GDS (r28b)  116, 32   57,333 cells, 752,604 um2 (49.3%), 4,301
                              diodes
==================  ========  ===============================================

The layout stages of r28a took 8,982 s (2 h 30 min), against 12,696 s
for r27 on another machine. The flow's worst setup figures after the
closing rounds are paths from ``rst_n`` that end at diode pins, under the
SDC's ``set_max_delay -from`` on the reset ports; the sign-off's slack
group fails none of them. Why the two differ there was not traced.

The antenna check of each routed stage found no net over the ratio at
its end. The sign-off's antenna check reads the database, whose masters
are the abstract copies (its script reads the final database and runs
check_antennas), and passed in both runs. The measurement on the GDS
that found DR43, with the gates and metal inside the cells and macros,
was not repeated: the flow has no such tool, and metal inside the SRAMs
is still not seen by check_antennas.

Sign-off
--------

r28a, stopped 630 s in. These groups had passed: lock, design, size,
structure, equiv, bench, crossings, coverage, grid, parasitics, macros,
electrical, antenna, corners, placement, power, routing, gatesim, clocks,
constrained, exceptions, sdc, rtl and ir. The one failure::

   FAIL  slack        44 of 45 items passed, 278 s
           fail setup/func/ss_100C_1v60: -0.071264 ns (at least 0), g_lane[0].u_lane.pass$_DFFE_PP_/Q
             to u_sequencer.cur_limit[4]$_DFFE_PP_/D; 3 of 23558 endpoints miss, by 0.1266 ns in all

Its drc, lvs, mutant and later groups did not run.

r28b, in full, 2,229 s on 8 jobs::

   FAIL  slack        44 of 45 items passed, 228 s
           fail setup/func/ss_100C_1v60: -0.10956 ns (at least 0), u_integral.sum_left_edge$_DFF_P_/Q
             to u_integral.upright_carry[4]$_DFF_P_/D; 4 of 23558 endpoints miss, by 0.1731 ns in all
   ...
   SIGNOFF FAIL fde (not signed off): 28 passed; failed: slack; not applicable: frozen, rebuilt, levels, faults, record

Every other group passes, drc (3 of 3) and lvs (10 of 10) among them.
Hold slack is +0.031 ns, power 168.6 mW (an estimate, with the SRAMs'
typical view), static IR drop 1.07% and wire length 5,975,029 um. The
figures that ``--record`` wrote to runs/signoff.csv were not committed:
the file keeps Release 1.0's figures until a run passes.

The flow's own extraction reads the same slacks as the sign-off on these
endpoints: -0.071 ns at ``u_sequencer.cur_limit[4]`` in r28a and -0.110 ns
at ``u_integral.upright_carry[4]`` in r28b.

Why the third round lost
------------------------

Timed on each round's own extraction (a script outside the flow that
reads the database and the round's SPEF), the endpoints read:

==========================================  ==========  ==========
endpoint                                    round 2     round 3
==========================================  ==========  ==========
``u_integral.upright_carry[4]``             +0.067 ns   -0.110 ns
``u_sequencer.cur_limit[4]``                -0.071 ns   +0.003 ns
``u_sequencer.class_address_reg[3]``        -0.041 ns   -0.031 ns
==========================================  ==========  ==========

The third round mended ``cur_limit[4]`` and broke ``upright_carry[4]``. On
that path it made ``gain887`` a buf_16 (a buf_12 before). The net that
gain887 drives then carried 9 pins instead of 6, three of them diodes of
the round's own antenna repair, and 0.446 pF instead of 0.353 pF. The
nand2_4 ahead of it drove 0.199 pF instead of 0.179 pF, and the path lost
0.18 ns. The repair times a resized cell on its net's old extraction, and
the reroute and the antenna rounds that follow it are not timed again
within the round. A further round of the same kind would work on the
paths that this one broke, which is no sign of convergence.

Try r28c is such a fourth round, run by hand on r28b's closing-round
database in a scratch build folder, with flow/close.tcl edited outside
the repository to allow a round 4 at the third round's target. Its repair
read +0.080 ns on its estimates; after routing and two antenna rounds (18
diodes) the extraction read -1.548 ns (TNS -11.6) at ss with 5 slew and 1
capacitance violations. The repair had split gain887's loads behind a
chain of three buf_2 cells (``rebuffer2152`` to ``rebuffer2154``), which
the router gave 0.242, 0.185 and 0.075 pF: 1.58, 1.72 and 1.09 ns at ss
into ``u_integral.upright_carry[0]``. The closing rounds' estimates of new
nets fail in this part of the block, so no round was added to the flow.
This is DR44.

Own checks
----------

``make own-checks-final`` on r28a's database passed every step. Clock
skew was 0.619 ns at ss (clk, 11,331 sinks, 9.079 to 9.697 ns) and 0.293
ns at ff, and the hold-buffer share was 1.56%. The ECO headroom, the
floorplan check (utilization 49.3%, outline 3.98:1, 384 SRAM data outputs
each on one cell within reach) and the review checks (worst SRAM address
transition 0.076 ns; DR11 slacks U0 4.898, U3 7.567, T0 2.363 and T3
6.901 ns) also passed, as did the scan shift through all 8 chains and
the four-state simulation. Each bad bound was rejected.

``make own-checks-final`` on r28b's database passed every step as well,
with clock skew 0.621 ns at ss (9.076 to 9.698 ns) and 0.292 ns at ff, a
hold-buffer share of 1.56%, and T0's DR11 slack at 2.366 ns; the other
figures are r28a's.

r28d: setup pads
----------------

The setup-pads stage (flow/setup_pads.tcl, 310 s) reads the third closing
round's database and the extraction of its routing. Five registers were
short of 0.02 ns of setup at ss; each got one clkbuf_2 before its clock
pin, since each had room for it:

==========================================  ========  ========  ========  ========
register                                    setup     hold ss   hold ff   onward
==========================================  ========  ========  ========  ========
``u_integral.upright_carry[4]``             -0.110    1.008     0.301     6.342
``u_sequencer.class_address_reg[3]``        -0.031    1.243     0.394     8.207
``u_sequencer.class_address_reg[5]``        -0.025    0.962     0.277     8.069
``u_sequencer.gen_right_leaf[4]``           -0.007    0.966     0.279     9.561
``u_sequencer.cur_limit[4]``                +0.003    1.213     0.358     3.239
==========================================  ========  ========  ========  ========

(ns at the stage's start; onward is the worst setup at ss of the paths
from the register). The pads took 9 nets off their wires, the router
ended with no violation, and no antenna round was needed. On the
extraction after routing, every register endpoint had +0.044 ns or more
(``upright_carry[4]`` +0.049 ns) and hold was still +0.031 ns at ff; the
worst figures of the flow's summary are the diode endpoints of
``rst_n``. Finishing took 125 s and the GDS 33 s: 57,338 cells,
752,629 um2 (49.3%).

The own checks passed on this database: clock skew 0.621 ns at ss, a
hold-buffer share of 1.56% and T0's DR11 slack at 2.366 ns.
