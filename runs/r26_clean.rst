Run r26: the base rebuilt by make signoff from a clean checkout
===============================================================

Run r26 is ``make signoff SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` on a
clean clone of commit da227df, with ``build/`` a link to an empty folder
of its own. Every stage ran under make from the RTL, on 8 threads: no
stage was found up to date, and nothing was copied or stamped by hand.
Commit da227df is the flow of b4f1bdb (run r23c) with the procedures that
the tree, repair, closing and ECO stages share moved into
``flow/rounds.tcl``, and with the first of the ECO stage's changes that
follow r23c's ECO (runs/r23c_eco2.rst).

Stages
------

==================  ========  ===============================================
stage               seconds   output against r23 and r23c
==================  ========  ===============================================
synthesis           24        netlist byte for byte r23's
floorplan, grid     22
global placement    26
placement           205       DEF byte for byte r23's
tree                412       DEF byte for byte r23's
global route        773       route guides byte for byte r23's
detailed route      3,399     database byte for byte r23's
repair round        4,926     database byte for byte r23's
closing round 1     1,258     database byte for byte r23c's
closing round 2     544
finish              133       database byte for byte r23c's
GDS                 41        same layout as r23c's (KLayout's LayoutDiff);
                              the files differ only in their dates
==================  ========  ===============================================

The layout stages took 3 h 16 min, against 3 h 46 min for the same
stages of r23 and r23c on this machine (route 4,120 s and repair 6,117 s
there). The tree and the closing rounds ran the shared procedures of
``flow/rounds.tcl`` and gave the same databases as the scripts of
b4f1bdb. Before the build, the closing round of da227df was also run by
itself on r23's repaired database, and its database and summary were r23c's.

Sign-off
--------

The sign-off step of the same ``make signoff`` is ``signoff run
signoff/fde.toml -j 8 --record``. It took 39 min 42 s, and the whole
target from the empty folder to its verdict 3 h 56 min. It ends::

   SIGNOFF PASS fde: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Its figures are r23c's recorded ones, so ``runs/signoff.csv`` did not
change: setup +0.054 ns at ss and hold +0.006 ns at ff in ``func``
(+0.058 ns at tt, +0.173 ns at ss), setup +8.970 ns at ss in ``shift``,
clock-pin slew 131.9 ps at tt, port registers within 0.220 ns of the mean
clock arrival, the tool's skew 0.558 ns, 56,639 placed cells and
751,022 um2 of cell area (49.3%), power 168.7 mW at tt (an estimate, on
the SRAMs' typical-only view) and a static IR drop of 1.07%. The
parasitics that it extracted for ss and ff are r23c's but for their date
lines.

Own checks
----------

``make signoff`` then ran ``make own-checks-final`` on the same database,
and every step passed:

- scan shift through all eight chains (``SCAN PASS``, 11,396 flops), and
  the four-state netlist simulation (``FOUR-STATE PASS``);
- skew 0.586 ns at ss and 0.284 ns at ff on ``clk`` (11,331 sinks), 0.054
  and 0.025 ns on ``reg_clk`` (limit 0.7 ns);
- hold-buffer share 1.59% (limit 8%);
- the ECO headroom report: 1,671 pins over 1.0 ns at ss on 340 nets and 2
  hold endpoints under 20 ps at ff, against an ECO budget of 2,123 cells;
- the floorplan check: utilization 49.3%, outline 5,472 x 1,376 um
  (ratio 3.98), SRAM rows and halos, 384 SRAM data outputs each on one
  cell within reach (DR28), pins, met5, 11,396 scan flops;
- the review checks: DR8's address and mask pins, and DR11's bank paths
  (U0 4.836 ns, U3 7.557 ns, T0 2.709 ns, T3 6.724 ns at ss, estimates on
  the SRAMs' typical view);
- the skew, hold-share, ECO-headroom and review checks each failed on
  their bad bound, as expected.

The target went on to ``make signoff-eco``, whose ECO stage (commit
da227df's, one round) was stopped after the own checks: that stage had
already been run on r23c's identical database (runs/r23c_eco2.rst), and
the ECO of the release is to be built from the later ECO script. So the
``make signoff`` of r26 did not end by itself, and the ECO part of it is
not part of this record.

What it closes
--------------

r26 is the database that the base's closure called for: built by ``make
signoff`` on a clean checkout of a named commit, with no stage stamped by
hand (DR20), and signed off with our own checks passing on it. Since its
final database is r23c's, every figure of r23c's record
(runs/r23c_close.rst) holds for r26 too, and the automotive ECO made from
r23c's database (runs/r23c_eco2.rst) starts from the same input as an ECO
of r26.

DR19 stays open: setup is met only after the repair and closing rounds.
The routed database, the same as r23's, misses setup at ss before them.
