r18 ECO trial: the automotive ECO on the current design, its sign-off and hand-off views
========================================================================================

The automotive ECO stage (flow/eco.tcl, ``make eco``) of commit 17a1896
ran on 4 threads from r18's final database (flow of 54a0fd1, design review
DR26's floorplan) and the parasitics of r18's whole sign-off run. r18 is
not signed off (setup -0.711 ns at ss, runs/r18_route.rst), so this is a
trial of the scripts and configuration on the current design; the real ECO
starts from a signed-off base. It is the first ECO on the current design
(two lanes, spread SRAM columns); the earlier trials ran on r08
(runs/r08_eco_trial.rst).

The stage
---------

``make eco``: 5,589 s (92 minutes), the stream 70 s. Its summary
(build/flow/eco/reports/fde_eco.summary.rpt)::

   before  setup -0.711 ns (TNS -3.4) at ss, hold 0.018 ns at ff and 0.029 ns at ss, 3701 slew and 6 capacitance violations
   repaired setup -0.211 ns (TNS -0.6) at ss, hold 0.022 ns at ff and 0.029 ns at ss, 40 slew and 0 capacitance violations
   after   setup -0.540 ns (TNS -2.3) at ss, hold 0.020 ns at ff and 0.028 ns at ss, 90 slew and 0 capacitance violations
   cells added      419
   cells resized    354
   cells moved      67
   fill taken out   15858
   nets rewired     964 (141 for moved cells only)
   antenna rounds   3
   antenna nets     0
   router violations 0

The "before" line is the base timed with the ECO's SDC (0.06 ns hold
uncertainty, 1.0 ns transition limit) on the sign-off parasitics.
``repair_design`` found 692 pins over 1.0 ns (with the 5% margin) and 4
over capacitance, resized 347 cells and added 386 buffers on 640 nets. The
setup repair took the base's DR25 path from -0.356 to -0.211 ns with 13
buffers and 8 resized cells, and stopped there (RSZ-0062). The hold repair
found 24 endpoints under its margin (worst -0.287 ns,
``g_lane[1].u_lane.threshold_held[6]``) and added 20 buffers.

The first reroute went from 25,392 violations to 0 in ten passes; the
three antenna rounds added 157, 9 and 1 diodes, and each reroute settled
(6,768 to 0 in ten passes, 547 to 0 in four, 50 to 0 in three); no
antenna net is left.

Sign-off of the ECO
-------------------

``make signoff-eco SIGNOFF_JOBS=4`` (``signoff run signoff/fde_eco.toml
-j 4``, then ``make eco-share eco-share-bad``), 4,024 s for the sign-off
run: SIGNOFF FAIL, 27 groups passed; open: slack, clocks, electrical;
failed: record (no row for fde_eco in runs/signoff.csv; the run with
``--record`` follows below). Its lines, cut to their figures::

   PASS  equiv        6 of 6 items passed
   PASS  frozen       8 of 8 items passed
   PASS  antenna      1 of 1 items passed
   OPEN  electrical   slew/func/ss_100C_1v60: 90 pins over; worst _52068_/A 2.809 ns (at most 1)
                      slew/func/tt_025C_1v80: 15 pins over; worst _52068_/A 1.877 ns
                      slew/func/ff_n40C_1v95: 7 pins over; worst _52068_/A 1.301 ns
                      (the same in shift mode)
   OPEN  slack        setup/func/ss_100C_1v60: -0.54013 ns, u_integral.sum_first_row to
                      u_integral.upright_carry[4]; 11 of 23584 endpoints miss, by 2.298 ns in all
   OPEN  clocks       slew/tt_025C_1v80: 167.38 ps (at most 150),
                      u_sequencer.g_stage[29].limit[2]/CLK; 153 of 11375 pins over
   PASS  drc, lvs, grid, macros, routing, placement, parasitics, corners, power, ir,
         gatesim, rtl, bench, coverage, mutants, crossings, structure, sdc,
         constrained, exceptions, size, design, lock, goals
   figures: setup_slack_ns=-0.54013 hold_slack_ns=0.019719 power_mw=165.41
            cell_area_um2=7.4185e+05

Hold is met at every corner in both modes with the 0.06 ns uncertainty
(+0.020 ns at ff). The setup miss is the base's own (DR25), which the
ECO's repair shortened but could not close. The clock-pin slew is the
base's frozen tree (153 pins against the base's 149, the ECO's loads on
the leaf nets). Of the 90 slews over 1.0 ns at ss, the worst seven sit on
two nets of four loads each (``_52068_/A`` and its neighbours at 2.81 ns,
``u_variance.g_block[2].sums[2]/SCD`` and two gates at 2.48 ns), then
antenna diodes and clock-gate enables at 1.50 ns. The worst net was read in
the ECO database: a buf_8 (``_52067_``) at (2,663, 1,327) um drives a
buf_16 (``load_slew2362``) that the repair put beside it and four gates
about 720 um away (Manhattan) at (2,327, 940) um, so the repair's buffer
stands at the wrong end of the wire. Why the repair, which had left 40
pins after its own estimate, placed it there was not traced; the second
net was not read.

Changed share
-------------

``make eco-share`` (scripts/eco_share.tcl) against the base's 54,565
standard cells:

==============================  =======
kind                            cells
==============================  =======
hold buffers                    20
slew and capacitance buffers    399
antenna diodes                  167
resized                         354
moved, same cell                0
removed                         0
changed in all                  940
share                           1.72%
==============================  =======

The farthest move is 51.8 um (``gain4143``, a resized cell). ``make
eco-share-bad`` rejects its bad bound. The share is inside the 4% budget
that the base's ECO headroom check counted (2,037 instances).

Hand-off views
--------------

``make check-views check-views-bad`` on the same build wrote the views of
both revisions (r18's final database as the base, this ECO as the
automotive revision) and checked them: 16 of 16 checks pass for each
(LEF, netlists with and without supplies, Liberty at ss, tt and ff, SPEF
at each corner, both SDCs standing alone, the pin order, the GDS top cell
and box, the LEF size against the DEF die), and the four bad cases
(a pin dropped, a pin moved, a wrong LEF size, a cut Liberty model) are
each rejected for their expected reason.

Recorded run
------------

``signoff run signoff/fde_eco.toml -j 6 --record`` on the same ECO
database then wrote the fde_eco rows of runs/signoff.csv (4,687 s, the
DRC the longest): SIGNOFF OPEN, 27 groups passed, open: slack, clocks,
electrical, with the figures above (setup -0.540128 ns, hold
+0.019719 ns, power 165.412 mW, cell area 741,851 um2); the record group
is not applicable on a run that writes the record.

Slew repair trials, not taken
-----------------------------

Two changes to the ECO's slew repair were tried on the same base (r18's
final database and the parasitics of its whole sign-off run), each a
``make eco`` on 4 threads, aimed at the worst pin above, a buf_8 whose
four loads stand 720 um away on 576 fF of extracted wire, where the
repair had put a buf_16 beside the driver (``load_slew2362``):

- wire repeaters every 500 um on every net (``repair_design
  -max_wire_length 500``): the repair found 2,744 long wires and added
  4,051 buffers; 4,467 cells were new or resized, over the 4% share, and
  detailed placement found no place for five of them (DPL-0036, the
  stage stopped);
- wire repeaters every 300 um on the 16 nets still over the limit after
  the first slew repair, every other net held for that repair: 12
  buffers on 11 nets, and the repair's estimate fell from 40 to 20 pins
  over the limit. After the ECO's route and extraction (150 minutes on a
  loaded machine) the summary reads setup -0.547 ns (TNS -2.6) at ss,
  hold +0.019 ns at ff, 91 slew and 1 capacitance violations and 2
  antenna nets, against -0.540 ns, +0.020 ns, 90, 0 and 0 without it.
  ``_52068_/A`` went from 2.81 to 1.96 ns, and the worst is now
  ``wire769/A`` at 2.65 ns, then ``u_variance.g_block[2].sums[2]/SCD`` at
  2.57 ns.

Neither is committed. Both show the same gap: the repair's estimate on
the nets it makes or reroutes (20 to 40 pins over the limit) is well
under the extraction after the ECO's route (90 or 91 pins), so the slew
that the ECO faces is set on wires that the repair does not see as they
are routed. Which nets grow, and by how much, was not read.
