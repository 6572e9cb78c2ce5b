r26 ECO: the automotive ECO on the release base
===============================================

Each try runs ``make eco`` on a clean checkout whose build folder is a
copy of r26's (runs/r26_clean.rst): r26's final database, its SRAM view
and the parasitics of its recorded sign-off run. make found every base
stage up to date by hash and ran only the ECO stage.

Try a: commit c64ed81, stopped in the router
--------------------------------------------

The ECO stage of c64ed81 (``flow/eco.tcl`` of 00e73c6, 4 threads). Its
first lines::

   before   setup -0.609 ns (TNS -48.1) at ss, hold -0.014 ns at ff, 0.153 ns at ss, 1671 slew and 0 capacitance violations
   repaired setup -0.609 ns (TNS -47.1) at ss, hold 0.021 ns at ff, 0.121 ns at ss, 0 slew and 0 capacitance violations
   eco: 525 cells added, 536 resized, 135 moved; 1328 nets lose their wires, 291 of them only for a moved cell

The summary's setup figure reads the SDC with the test controls free, so
it is the reset bypass of DR39. The setup repair itself, with
``test_mode`` and ``scan_en`` held at 0, printed RSZ-0098 (no setup
violations) at its 0.1 ns margin, although r26's sign-off reads +0.054 ns
on the same database and parasitics. Why the repair read no path under
0.1 ns has not been traced; the second round repairs setup again on its
own extraction.

The first detailed route ended with no violation. The antenna repair then
inserted 192 diodes (68 nets, 93 pins over the ratio), and the router's
next search went from 7,129 violations to 4 by its 19th iteration and 3 by
its 27th, and stayed at 3 up to its 42nd. Those iterations ran on one or
two threads, about 3.5 minutes each, since the router works only on the
tiles that hold violations. The run was stopped there, 2 h 30 min in; it
wrote no database and no violation report, so the 3 violations are not
located.

The fix, commit dc7a30f
~~~~~~~~~~~~~~~~~~~~~~~

- The router stops after 24 iterations, as the closing rounds stop after
  20.
- The nets named in the violations it leaves lose their wires and are
  routed again from their guides, up to twice (``route_and_retry`` in
  ``flow/eco.tcl``). Each such reroute stands in the stage's summary.
- The stage runs on 8 threads.

Commit ff580e7, made beside it, leaves a SPEF's ``*DATE`` line out of
the stage hashes. Without that, ``make signoff`` ran the ECO stage again
after every base sign-off, which extracts the same parasitics with a new
date.

Try b: commit dc7a30f
---------------------

Started at 14:30 on 8 threads in a fresh copy of r26's build folder. Its
round 1 made the same repairs as try a (the same three lines as above),
and its router went through the same counts of violations as try a's at
4 threads, iteration by iteration. Its first search spent 2 to 10 minutes
on each iteration from the 7th on, with cpu time equal to elapsed time:
one thread worked, on 91 to 170 violations. 8 threads thus shorten only
the first iterations.

At its 24th iteration it stopped with 1 violation, and the retries took
it::

   router: 1 violations left, 2 nets routed again: _04859_ net2741
   router: 1 violations left, 2 nets routed again: _04859_ net2741

Both reroutes, from the nets' own guides, ended at the same violation,
which the router's report gives as::

   violation type: Short
           srcs: net:_04859_ net:net2741
           bbox = (2388.0200, 882.0600) - (2388.1600, 882.2000) on Layer met1

Neither net has a pin there in the base (``_04859_`` runs from _28398_ to
gain1963, ``net2741`` from gain2741 to gain2740), and no cell but fill
stands within 3 um of it in the base, so the short lies where their
guides cross. Routing them again from the same guides does not mend it.
Commit de30531 takes off, from the second retry on, the wires of
every net with a guide over a violation as well, and routes them all
again; tried only on r26's database with this report (it finds the two
nets and 44 nets with a guide over the box), not in a stage.

After the retries, the antenna check found nets over the ratio and the
repair inserted 193 diodes; the router's next search had 93 violations at
its 9th iteration at 16:18, again on one thread. This record was
written while the stage was in that search; the stage did not run to its
end, so try b has no database and no summary.

Try c: commit 18a25e9, setup on the extraction
----------------------------------------------

The ECO stage of 18a25e9 (DR41): before the repair, the slack of every
endpoint within 0.5 ns is read on the extraction; once the placement
estimate is in force, each of their clock pins gets a setup uncertainty
that takes the estimate's gain back, and the extraction is read in again
for the slew repair. Its round 1::

   setup: 58 endpoints within 0.5 ns of the extraction, 58 clock pins compensated, largest gain 1.804 ns
   [INFO RSZ-0094] Found 52 endpoints with setup violations.
   final | 0 | 53 | 29 | 0 | 0 | +0.0% | 0.011 | 0.0 | 0.0 | 1 | u_sequencer.class_address_reg\[3\]$_DFFE_PP_/D
   eco: 554 cells added, 585 resized, 150 moved; 1407 nets lose their wires, 323 of them only for a moved cell

The slew repair made the same 522 resizes and 464 buffers as try a. The
setup repair, which in try a found nothing, now starts from -0.673 ns on
52 endpoints, which the slew buffers had slowed, and ends at +0.011 ns
with 53 cells resized and 29 buffers inserted, short of its 0.1 ns
margin. Its first try (881a144) had left the estimate in force for the
slew repair, which then saw far fewer violations (148 resized, 209
buffers); it was stopped and 18a25e9 reads the extraction back in.

Try c was in its first detailed route when this record was written (256
violations at its 6th iteration), and did not run to its end either. Its
database, the second round's setup repair on the first round's
extraction and its sign-off are still to come.

Try d: commit de30531, round 1 to its end
-----------------------------------------

The ECO stage of de30531 (the setup repair of try c and the router
retries of DR42), 8 threads, started at 16:51. Its round 1 made the same
repairs as try c, line for line. The first detailed route reached 130
violations at its 14th iteration, each later iteration taking about 7
minutes on one thread, then 0 at its 23rd, one short of the 24 allowed,
so no retry was needed. The antenna repair took two rounds (69 nets and
161 diodes, then 7 nets and 12 diodes), each routed to 0 violations.
Round 1 ended at 19:07, 2 h 16 min in, and the stage wrote
``fde_eco_round1.odb``.

Round 2 then stopped, 2 h 19 min in::

   setup, round 2: 16 endpoints within 0.5 ns of the extraction, 16 clock pins compensated, largest gain 1.176 ns
   [ERROR EST-0104] inconsistent parasitics state

The second round ran ``compensate_estimate`` (an estimate, then the
extraction read in again) before ``mend_electrical``, whose first upsize
and timing update met EST-0104. In round 1 the slew repair stands
between them, and the error did not occur there.

Where the router spent its time
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

While try d was in its first route, a copy of its round 1 up to the
incremental global route (the same code, in another build folder) was
routed for 6 iterations with a violation report after each
(``-drc_report_iter_step 1``). 167 of the 256 violations of the 6th
iteration lay in one 50 um box at x 2350 to 2400 um, y 850 to 900 um:
the south-west corner of ``u_classifiers.u_low`` (2394, 894), where the
middle channel meets the gap west of the classifier column. The met1
short of try b, at (2388.02, 882.06), stands in the same box. Against
r26's final database only 6 cells were added, 4 resized and 1 moved
between x 2300 and 2460 um and y 820 and 900 um; the nets in the
violations are the ECO's rerouted nets (slew buffers such as
``wire2599`` and ``wire2624``, whose net reaches the SRAM's ``csb0``)
crossing the corner, where the unchanged nets keep the base's wires.

Try e: commit 41f279c, every signal net routed again
----------------------------------------------------

41f279c takes the wires off every signal net with a guide after the
first round's incremental global route (46,298 nets; clock nets keep
theirs), so that the router takes the whole block from its guides, as
the base's route stage did. Started at 18:55 beside try d. The first
route went from 71,314 violations to 0 in about 40 minutes. The antenna
check then found 214 violations, where try d's found 86, and the repair
inserted 341 diodes; the router's next search had 169 violations after 7
iterations when the try was stopped at 19:58, once try d had shown that
the incremental route ends its first round. ``eco_reroute_all`` stays in
``flow/settings_eco.tcl``, set to 0, with this result.

Two stages, commit e0a3407
--------------------------

- ``make eco`` now runs two stages: ``eco_round1`` (``flow/eco.tcl``)
  writes ``fde_eco_round1.odb`` and the first round's figures
  (``fde_eco_round1.tcl``), and ``eco`` (``flow/eco_round2.tcl``) goes on
  from them. The procedures of both are in ``flow/eco_procs.tcl``. A
  change to the second round no longer routes the first again.
- Round 2 mends the pins over the limit before ``compensate_estimate``,
  on the first round's extraction alone, as r23c-eco2's second round did.
  A script outside the project ran that order on try d's round-1 database
  through the mend, setup and hold repairs without the error: 6 drivers
  upsized, 1 buffer, setup repaired from -1.091 ns on 14 endpoints to
  +0.054 ns (13 cells resized, 9 buffers), 1 hold buffer.

Try d2: round 2 of e0a3407 on try d's round-1 database
------------------------------------------------------

``flow/eco_round2.tcl`` of e0a3407, run by hand (not by make) in try d's
build folder on its ``fde_eco_round1.odb``. The figures file of round 1,
which de30531 did not write, was written from try d's log by a script
outside the project (fill taken out counted in r26's final database).
It took 503 s, and ``flow/stream_gds.py`` streamed the GDS. Its summary::

   before   setup -0.609 ns (TNS -48.1) at ss, hold -0.014 ns at ff, 0.153 ns at ss, 1671 slew and 0 capacitance violations
   repaired setup -0.609 ns (TNS -47.1) at ss, hold 0.021 ns at ff, 0.121 ns at ss, 0 slew and 0 capacitance violations
   after    setup -0.610 ns (TNS -48.7) at ss, hold 0.021 ns at ff, 0.156 ns at ss, 0 slew and 0 capacitance violations
   cells added      554
   cells resized    585
   cells moved      150
   drivers upsized  14
   buffers for slew 29
   nets rewired     1407 (323 for moved cells only)
   antenna rounds   2
   round1   setup -0.607 ns (TNS -47.8) at ss, hold 0.019 ns at ff, 0.160 ns at ss, 0 slew and 0 capacitance violations
   round 2          11 cells added, 16 resized, 4 moved, 27 nets rewired, 6 drivers upsized, 1 buffers for slew, 0 antenna rounds
   antenna nets     0
   router violations 0
   minutes          136 in round 1, 8 in round 2

The setup figures are the reset bypass of DR39 (test controls free), as
in the earlier tries.

Its sign-off
~~~~~~~~~~~~

``signoff run signoff/fde_eco.toml --record -j 8`` in the same folder took
2,222 s. Every group passed but ``slack``, which failed only on the
pending row ``fde_eco:slack``, under which nothing failed any more::

   FAIL  slack        45 of 46 items passed, 383 s
           fail pending/*: nothing fails under the pending row fde_eco:slack: remove the row
   PASS  frozen       8 of 8 items passed, 387 s
   PASS  drc          3 of 3 items passed, 2209 s
   SIGNOFF FAIL fde_eco (not signed off): 28 passed; failed: slack; not applicable: lock, rebuilt, levels, faults, record

Its recorded figures: setup slack +0.441 ns at ss (r23c-eco2: -0.005 ns),
hold slack +0.021 ns, cell area 763,023 um2, power 169.0 mW (an estimate:
the SRAMs' views are typical only), wire length 5,983,040 um.

With the row removed, the whole run was made again with ``--record``:

   PASS  slack        46 of 46 items passed
   PASS  frozen       8 of 8 items passed
   PASS  drc          3 of 3 items passed
   figures: bench_classifier_cycles=9.62 synth_cells=53078 die_area_um2=7.5295e+06 core_area_um2=7.4414e+06 cell_area_um2=7.6302e+05 wire_length_um=5.983e+06 power_mw=168.99 period_ns=12 setup_slack_ns=0.44064 hold_slack_ns=0.020907 timed_endpoints=48044 exceptions=15 excepted_endpoints=1112 max_delays_ns=12
   SIGNOFF PASS fde_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record

It took 2,140 s on 8 jobs, and recorded the same 14 figures as the
first. From its report: 57,377 placed cells, utilization 49.5%, setup
slack at ss +0.441 ns in both modes, hold +0.021 ns at ff and +0.156 ns at
ss, clock-pin slew 132.2 ps at tt, port registers at most 0.221 ns off
the mean clock arrival, no pin over 1.0 ns (worst 0.076 ns at ss, an SRAM
address pin), 0 routing violations, static IR drop 1.07%, 28 of 30 and
17 of 20 mutants caught, line and branch coverage 99.8% and 99.0%.

Why setup reads 0.39 ns better than the base's +0.054 ns was not traced.
The second round's repair started from -1.091 ns on 14 endpoints of the
compensated estimate (margin 0.05 ns), more than the first round's
extraction shows within its 0.5 ns window; endpoints that share a clock
pin with a more compensated one may have been repaired further than
needed. It cost 13 resized cells and 9 buffers.

Our own checks on its database (``make -o eco eco-share eco-share-bad
own-checks-eco``, ``-o`` since make has no stamp for this database)::

   base_standard_cells      56639
   hold_buffers                33
   slew_buffers               532
   antenna_diodes             173
   resized                    596
   moved                        0
   changed                   1334
   share_pct                 2.36
   farthest_move_um          17.8  gain4483
   eco share check: passed
   eco_share_bad: bad bound rejected
   clk      ss      11331     9.234     9.822    0.588  u_variance.g_block[6].squares[4]$_DFF_P_/CLK
   clk      ff      11331     3.352     3.644    0.291  u_band.u_tilted_0.u_macro/clk1
   clock skew check: passed
   hold_share_pct          1.61
   hold share check: passed

``make -o gds -o eco handoff`` then wrote the views of both revisions in
this folder, and ``check-views`` passed 16 of 16 checks on each, and
``check-views-bad`` rejected its 4 bad inputs. The picture
runs/r26_eco_d2.png is this database's layout, drawn by
``flow/stream_gds.py``.

What try d2 is and is not
~~~~~~~~~~~~~~~~~~~~~~~~~

Its round 1 was made by the stage of de30531; e0a3407 moved that code to
``flow/eco.tcl`` and ``flow/eco_procs.tcl`` without changing a step, with
``eco_reroute_all`` at 0. Its round 2 is e0a3407's, run by hand. make has
no stamp for it, so it is not yet the database that ``make eco`` builds
at e0a3407. Run r26-eco-f is that build: ``make eco`` of e0a3407 on a
fresh copy of r26's build folder, started at 20:02.

Run r26-eco-f: ``make eco`` of e0a3407
--------------------------------------

``make eco`` of e0a3407 on a fresh copy of r26's build folder, 8 threads,
started at 20:02 beside try d2's sign-off runs::

   eco_round1: done in 8015 s
   eco: done in 474 s

Its round 1 made the same repairs as try d, line for line, and its router
went through the same counts of violations. Its ``fde_eco_round1.odb``
equals try d's byte for byte, and its ``fde_eco.odb``, ``fde_eco.def`` and
``fde_eco.v`` equal try d2's byte for byte, as do both SPEFs but for their
``*DATE`` lines (``cmp`` and ``diff``). The two GDS files have the same
size and differ in 2,382 bytes (``cmp -l``); the first of them that were
read lie in the date fields of the library and structure records, and
the rest were not read. So the database that passes the
sign-off above is the one that ``make eco`` builds at e0a3407; its sign-off
was not run again on this folder.
