Run r29-eco: the automotive ECO on r29
======================================

``make eco`` on a clean clone of commit ed660a7 whose ``build/`` is a
link to r29's build folder (runs/r29_base.rst): r29's final database, its
SRAM view and the parasitics of its whole sign-off run. The scripts of
the two ECO rounds at ed660a7 are those of Release 1.0 (commit
e0a3407); of the files they read, only flow/settings_back.tcl differs,
by the antenna-lef stage's list of antenna cells. The rounds ran on 8
threads beside r29r's sign-off runs. In runs/runs.rst the database of
the two rounds is r29-eco2, and the slew stage's, the automotive
revision, is r29-eco.

Round 1 (``eco_round1``)
------------------------

It took 8,790 s (2 h 26 min). Its first lines::

   before   setup -0.239 ns (TNS -0.8) at ss, hold 0.011 ns at ff, 0.164 ns at ss, 1646 slew and 0 capacitance violations
   setup: 53 endpoints within 0.5 ns of the extraction, 53 clock pins compensated, largest gain 1.600 ns
   repaired setup -0.239 ns (TNS -0.8) at ss, hold 0.020 ns at ff, 0.158 ns at ss, 0 slew and 0 capacitance violations
   eco: 549 cells added, 603 resized, 156 moved; 1406 nets lose their wires, 326 of them only for a moved cell

The setup figures of the summary lines read the SDC with the test
controls free, so they are the reset bypass of DR39. The slew repair
found 979 violations at the ECO's 1.0 ns and resized 539 cells and
inserted 457 buffers; the setup repair started from -1.274 ns on 51
endpoints of the compensated estimate and ended at +0.107 ns with 59
cells resized and 27 buffers; the hold repair inserted 35 buffers. The
first detailed route ended with no violation. Three antenna rounds
followed (63 nets and 195 diodes, then 15 and 57, then 3 and 21), each
routed to 0 violations, and the last check found no net over the ratio.

Round 2 (``eco``)
-----------------

It took 3,267 s, most of it in its router, whose first search started
from 1,168 violations and reached 0. Its summary::

   round1   setup -0.229 ns (TNS -0.8) at ss, hold 0.011 ns at ff, 0.230 ns at ss, 16 slew and 0 capacitance violations
   round 2          11 cells added, 13 resized, 3 moved, 27 nets rewired, 8 drivers upsized, 1 buffers for slew, 0 antenna rounds
   after    setup -0.229 ns (TNS -0.8) at ss, hold 0.021 ns at ff, 0.218 ns at ss, 3 slew and 0 capacitance violations
   antenna nets     0
   router violations 0
   minutes          146 in round 1, 54 in round 2

Its setup repair started from -0.796 ns on 3 endpoints and ended at
+0.098 ns (8 cells resized, 2 buffers), and its hold repair inserted 8
buffers. The 3 pins left over the limit on its own extraction are
``gain4290/A``, ``gain4291/A`` and ``gain4292/A`` at 1.01 ns. They are
loads of ``net4486``, which ``gain4486`` (a buf_12) drives to nine
buffers across about 800 by 600 um, and round 2 had made ``gain4292`` a
buf_16 for its own output, which loaded that net further.

The sign-off's checks on round 2's database, at ed660a7:

- ``--only electrical`` fails: 3 pins over at ss in both modes, the
  worst ``gain4292/A`` at 1.011 ns and ``gain4290/A`` at 1.007 ns
  against 1.0 ns.
- ``--record --only bench,size,placement,routing,power,slack,constrained,exceptions``
  passes its 8 groups: setup +0.444 ns at ss, hold +0.021 ns at ff.
  Its figures were not committed.
- ``make -o eco eco-share eco-share-bad own-checks-eco``: 2.52% of the
  base's cells changed (1,447 of 57,338: 43 hold buffers, 517 slew and
  setup buffers, 273 antenna diodes, 614 resized, none moved), clock
  skew 0.612 ns at ss and 0.320 ns at ff, hold-buffer share 1.59%; each
  passed, and the bad share bound was rejected.

The slew stage (``eco_slew``)
-----------------------------

Commit 1775fcd adds a third ECO stage, flow/eco_slew.tcl, on
round 2's database and its own extraction: each pin over the limit less
round 2's 5% margin gets its net's driver one size stronger (or a
buffer, at the strongest), the changes are legalized and routed with
antenna rounds, and the fill goes back. The automotive revision is its
database, ``fde_eco_slew.odb``, which the sign-off configuration, the
hand-off views and the own checks now read.

``make eco`` at that change, in the same clone and folder, found both
rounds up to date by hash and ran the slew stage (577 s) and the GDS
(70 s). Its summary::

   before   setup -0.229 ns (TNS -0.8) at ss, hold 0.021 ns at ff, 0.218 ns at ss, 3 slew and 0 capacitance violations
   mended   setup -0.229 ns (TNS -0.8) at ss, hold 0.021 ns at ff, 0.218 ns at ss, 0 slew and 0 capacitance violations
   after    setup -0.229 ns (TNS -0.8) at ss, hold 0.021 ns at ff, 0.218 ns at ss, 0 slew and 0 capacitance violations
   cells resized    1
   antenna rounds   0
   antenna nets     0
   router violations 0
   electrical: gain4486 sky130_fd_sc_hd__buf_12 to sky130_fd_sc_hd__buf_16

The router went from 10 violations to 0, no net was over the antenna
ratio, and the extraction after routing finds no pin over the limit.
runs/r29_eco.png is this database's layout, drawn from its DEF by
KLayout.

Sign-off
--------

On the slew stage's database, in the same clone (its working tree
holding the record file that the first run wrote):

- ``signoff run signoff/fde_eco.toml -j 12 --record --only
  bench,size,placement,routing,power,slack,constrained,exceptions,electrical``
  at ed660a7 with the changes of 1775fcd in its working tree, 10 min: the 9 groups pass,
  electrical 19 of 19. It wrote the 14 figures of fde_eco to
  runs/signoff.csv: setup +0.444 ns at ss, hold +0.021 ns at ff, cell
  area 764,809 um2, wire length 5,987,293 um, power 169.0 mW (an
  estimate: the SRAMs' views are typical only), 53,037 synthesized cells.
- ``signoff run signoff/fde_eco.toml -j 14 --release`` at 1775fcd then
  took 50 min, most of it in the drc group (3,017 s), and ends::

     PASS  frozen       8 of 8 items passed, 551 s
     PASS  electrical   19 of 19 items passed, 693 s
     PASS  slack        45 of 45 items passed, 697 s
     PASS  antenna      1 of 1 items passed, 452 s
     PASS  lvs          10 of 10 items passed, 1833 s
     PASS  drc          3 of 3 items passed, 3017 s
     PASS  record       16 of 16 items passed, 0 s
     figures: ... cell_area_um2=7.6481e+05 wire_length_um=5.9873e+06 power_mw=168.96 period_ns=12
       setup_slack_ns=0.44378 hold_slack_ns=0.021218 timed_endpoints=48048 ...
     SIGNOFF PASS fde_eco: 31 passed; not applicable: rebuilt, levels, faults

  From its report: 58,171 placed cells, utilization 49.5%, clock-pin
  slew 143.6 ps, port registers at most 0.248 ns off the mean clock
  arrival, static IR drop 1.07% (19.2 mV, an estimate), 28 of 30 and 17
  of 20 mutants caught (the survivors are the base's five, numbers 9,
  18, 97, 98 and 99), line and branch coverage 99.8% and 99.0%. The
  record group compared every figure with the file that the record run
  had written. Its setup slack lies 0.40 ns above the base's, as
  Release 1.0's ECO's did (+0.441 against +0.054 ns); why was not
  traced.

Own checks
----------

``make -o eco eco-share eco-share-bad own-checks-eco`` on the same
database, each passed and the bad share bound was rejected:

=============================  ==============================================
check                          result
=============================  ==============================================
changed share                  2.53% of the base's 57,338 cells (1,448: 43
                               hold buffers, 517 slew and setup buffers,
                               273 antenna diodes, 615 resized, none moved);
                               limit 4%
clock skew, clk                0.612 ns at ss (9.075 to 9.687 ns), 0.320 ns
                               at ff, 11,331 sinks
clock skew, reg_clk            0.034 ns at ss, 0.017 ns at ff, 85 sinks
hold-buffer share              1.59%
=============================  ==============================================

Hand-off views
--------------

``make -o gds -o eco handoff`` at 1775fcd, in the same clone, found the
base's views up to date by hash and wrote the automotive views from
``fde_eco_slew.odb`` (667 s), and ``make -o handoff check-views``
passed 16 of 16 checks on each revision. The views of round 2's
database, which an earlier ``make handoff`` had written there, were
written over. The models' figures are in doc/integration.rst.

What was not done
-----------------

- The two ECO rounds ran at ed660a7, the slew stage at 1775fcd; the
  rounds' scripts are the same at both. The ECO was not rebuilt in one
  ``make eco`` from r29's folder at a single commit.
- The antenna measurement on the GDS that found DR43 was not repeated
  on this layout: the flow has no such tool, and check_antennas sees no
  metal inside the SRAMs.
- The slew stage's outputs, extraction and reports repeat those of
  round 2 (``duplicates`` lists the pairs). Folding them into shared
  procedures changes the rounds' scripts, and so their hashes, and would
  need both rounds to run again to show the same databases.
