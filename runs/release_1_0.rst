Release 1.0: the release sign-off of the base
=============================================

Run r27 is the base revision built from the RTL on a clean checkout, with
``build/`` a link to an empty folder, on another build machine than r26's,
and judged by ``signoff run signoff/fde.toml --release``. The release
sign-off of the automotive revision was not run: its ECO stage was
stopped, see the last section.

How it ran
----------

- ``make gds`` on a clean clone of commit 76d7c38, on 8 threads.
- During the repair stage the clone was fast-forwarded to commit 92de8c4
  (Release 1.0). Between the two commits only README.rst,
  doc/interface.rst and doc/plan.rst changed, none of which is an input of
  a stage.
- ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=8`` at 92de8c4 then
  found every stage up to date by its hash, ran ``signoff run
  signoff/fde.toml -j 8 --release`` and then ``make -k -j2
  own-checks-final signoff-eco``.

Stages
------

==================  ========  ===============================================
stage               seconds   output
==================  ========  ===============================================
synthesis           24        39,070 cells, as r23
floorplan, grid     20
global placement    22
placement           158
tree                398       setup +0.367 ns, 1,914 skew pads, hold +0.048 ns
                              at ff, as r22 and r23
global route        740       summary as r22 and r23 (setup -0.033 ns, hold
                              +0.045 ns at ff, 2,877 antenna diodes)
detailed route      3,756
repair round        5,590
closing round 1     1,204
closing round 2     627
finish              122       56,639 cells, 751,022 um2 (49.3%), setup
                              -0.609 ns (TNS -48.101) at ss and hold
                              +0.006 ns at ff on the flow's extraction, as
                              r23c
GDS                 35
==================  ========  ===============================================

The layout stages took 12,696 s (3 h 32 min), against 3 h 16 min for r26.
Detailed routing and the repair round were about 10% and 13% slower. The
databases of r26 were not on this machine, so the files were not
compared byte for byte. Every figure that the stages and the sign-off
print equals r26's.

Sign-off
--------

``signoff run signoff/fde.toml -j 8 --release`` took 2,225 s (37 min) and
ends::

   PASS  record       16 of 16 items passed, 0 s
   figures: bench_classifier_cycles=9.62 synth_cells=39060 die_area_um2=7.5295e+06
     core_area_um2=7.4414e+06 cell_area_um2=7.5102e+05 wire_length_um=5.9701e+06
     power_mw=168.66 period_ns=12 setup_slack_ns=0.053765 hold_slack_ns=0.005974
     timed_endpoints=48044 exceptions=15 excepted_endpoints=1112 max_delays_ns=12
   SIGNOFF PASS fde: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

- Each figure equals its row in runs/signoff.csv.
- Against r26, the record group is now judged and passes.
- The lock group is not applicable: the clone's parent folder holds no
  lock. ``signoff lock`` in the main work tree, on the same locked files,
  gave LOCK PASS in the same session.
- The mutant survivors are the five listed in runs/r19_route.rst
  (numbers 9, 18, 97, 98 and 99).

Own checks
----------

``make own-checks-final`` on the same database passed every step with
r26's figures:

- scan shift through all eight chains, and the four-state netlist
  simulation
- skew 0.586 ns at ss and 0.284 ns at ff on ``clk``
- hold-buffer share 1.59%
- ECO headroom: 1,671 pins over 1.0 ns on 340 nets, 2 hold endpoints
  under 20 ps
- floorplan check: utilization 49.3%, ratio 3.98
- review checks: DR8's worst address transition 0.075 ns; DR11's U0
  4.836 ns, U3 7.557 ns, T0 2.709 ns, T3 6.724 ns
- each bad bound rejected

Hand-off views of the base
--------------------------

After the sign-off, ``make -o eco handoff`` at commit f6600de wrote the
base's views from r27's final database. It then stopped, as it must, at
the ECO's views, whose database is missing. ``scripts/check_views.py`` on
those views passes 16 of 16 checks, and ``make -o handoff
check-views-bad`` rejects its 4 bad cases. The hand-off SDC names the same
reference registers and mean arrivals as r26's, which doc/integration.rst
gives (clk: ss 9.045, tt 5.023 and ff 3.316 ns).

The ECO stage was stopped
-------------------------

``signoff-eco`` started the ECO's first round (``eco_round1``) beside
the own checks. It was stopped 8 minutes in, by hand, and wrote no
stamp. On r26's machine the ECO took 8,015 s and 474 s (run r26-eco-f),
so it could not end within the time left for this run. The automotive
revision's release sign-off therefore has not been run. It needs ``make
signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=8`` again on a checkout of
the release commit, with this build folder or a new one.
