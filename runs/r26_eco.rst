r26 ECO: the automotive ECO on the release base, two tries
==========================================================

Both tries run ``make eco`` on a clean checkout whose build folder is a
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
