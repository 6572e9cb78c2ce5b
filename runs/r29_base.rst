Run r29: the base rebuilt at commit f1a25ab
===========================================

Run r29 is the base revision built from the RTL on a clean clone of
commit f1a25ab, with ``build/`` a link to an empty folder on a machine
with no earlier build folder, by ``make gds`` on 8 threads. The commit
holds the antenna abstracts of DR43 and the setup-pads stage of DR44.
Then ``signoff run signoff/fde.toml -j 7 --record`` ran in full, with
``make own-checks-final`` beside it. It gives SIGNOFF PASS.

Stages
------

==================  ========  ===============================================
stage               seconds   output
==================  ========  ===============================================
synthesis           38        39,070 cells
floorplan, grid     27
global placement    28
placement           210
tree                527
antenna abstracts   0
global route        1,017     setup -0.033 ns, hold +0.045 ns at ff, 3,544
                              diodes
detailed route      3,685     0 violations after 3 antenna rounds
repair round        6,028     after: setup -0.448 ns (TNS -3.8) at ss, hold
                              +0.039 ns at ff
closing round 1     988       after: setup -0.676 ns (TNS -16.3)
closing round 2     492       after: setup -0.297 ns (TNS -4.6)
closing round 3     1,065     after: setup -0.239 ns (TNS -1.0), hold
                              +0.031 ns at ff
setup pads          433       5 registers padded, 9 nets rewired, no
                              antenna round, 0 router violations
finish, GDS         162, 57   57,338 cells, 752,629 um2 (49.3%), 4,301
                              diodes, 0 nets over the antenna ratio
==================  ========  ===============================================

The stages took 14,757 s (4 h 6 min). Every figure above equals r28's
(runs/r28_antenna.rst), and the setup-pads stage padded the same five
registers as in r28d, so the flow repeats from the RTL at 8 threads; the
stage times are about 1.5 times r28's, on another machine. The flow's
worst setup figure after the closing rounds (-0.239 ns) is a path from
``rst_n`` to a diode pin, as in r28; the sign-off's slack group fails
none of these paths.

Sign-off
--------

The whole run took 3,532 s on 7 jobs, most of it in the drc group::

   PASS  slack        45 of 45 items passed, 509 s
   PASS  antenna      1 of 1 items passed, 444 s
   PASS  lvs          10 of 10 items passed, 1856 s
   PASS  drc          3 of 3 items passed, 3532 s
   figures: ... cell_area_um2=7.5263e+05 wire_length_um=5.975e+06 power_mw=168.63 period_ns=12
     setup_slack_ns=0.044253 hold_slack_ns=0.031321 timed_endpoints=48048 ...
   SIGNOFF PASS fde: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup slack is +0.044 ns at ss and hold slack +0.031 ns at ff. Power is
168.6 mW, an estimate, since the SRAMs have a typical view only, and so
are the slacks of the paths through them. The figures that this run's
``--record`` wrote were not committed; runs/signoff.csv holds those of
the record run below, which are the same.

Flow refactor
-------------

Commits 2f2587a and f93fc7d move the steps that the closing rounds and
the setup-pads stage share into procedures of flow/route_round.tcl: the
legalization and reroute of a round's changes, the routing and antenna
rounds, and the writing, extraction and report of the result. To show
that they change no result, a copy of r29's build folder ran ``make
gds`` again at each of them: the closing rounds, the setup-pads stage,
finishing and the GDS ran. At both commits the close, close2, close3,
setup_pads and final databases have the same MD5 sums as r29's, and at
f93fc7d so do the final DEF and netlist, and the final SPEFs are equal
but for their ``*DATE`` lines. The GDS has the same size and differs in
3,208 bytes. A walk through its records at f93fc7d, run outside the
repository, found 401 records that differ: the library's BGNLIB and 400
BGNSTR records, which hold dates only.

Own checks
----------

``make own-checks-final`` passed every step, and each bad bound was
rejected:

=============================  ==============================================
check                          result
=============================  ==============================================
scan shift                     8 chains, 11,396 flops
four-state simulation          pass
clock skew, clk                0.621 ns at ss (9.077 to 9.698 ns), 0.292 ns
                               at ff, 11,331 sinks
clock skew, reg_clk            0.037 ns at ss, 0.018 ns at ff, 85 sinks
hold-buffer share              1.56%
ECO headroom                   pass
floorplan                      utilization 49.3%, outline ratio 3.98
review checks                  worst SRAM address transition 0.076 ns; DR11
                               slacks U0 4.898, U3 7.567, T0 2.366 and T3
                               6.901 ns
=============================  ==============================================

Record and release runs
-----------------------

Both ran on r29's build folder in a clean clone of commit ed660a7,
beside the automotive ECO stage on 8 threads (runs/r29_eco.rst). At
ed660a7 the closing and setup-pads stages have other hashes than at
f1a25ab, so the runs read r29's databases as they were built; the
section above shows that the flow at ed660a7 and at f93fc7d builds the
same databases.

- ``signoff run signoff/fde.toml -j 7 --record --only
  bench,size,placement,routing,power,slack,constrained,exceptions``
  took 8 min and ends ``SIGNOFF PARTIAL``, with those 8 groups passed.
  It wrote r29's 14 figures to runs/signoff.csv: cell area, wire length,
  power, setup and hold slack, timed and excepted endpoints are those of
  the whole run above, and the other seven are unchanged.
- ``signoff run signoff/fde.toml -j 7 --release`` then took 55 min,
  again mostly in the drc group (3,397 s), and ends::

     PASS  lock         2 of 2 items passed, 0 s
     PASS  record       16 of 16 items passed, 0 s
     figures: ... cell_area_um2=7.5263e+05 wire_length_um=5.975e+06 power_mw=168.63 period_ns=12
       setup_slack_ns=0.044253 hold_slack_ns=0.031321 timed_endpoints=48048 ...
     SIGNOFF PASS fde: 30 passed; not applicable: frozen, rebuilt, levels, faults

  The lock group passed against the locked files, and the record group
  compared every figure with the file that the record run had written.
  The mutant survivors are the five of the whole run (numbers 9, 18, 97,
  98 and 99).

Hand-off views
--------------

``make -o gds -o eco handoff`` in the same clone wrote the base's views
from r29's final database (513 s) and stopped, as expected, at the
automotive revision's missing database. ``scripts/check_views.py`` on
the base's views and final DEF passed its 16 checks, and ``make -o
handoff check-views-bad`` rejected its 4 bad inputs, which it derives
from the base's views. The views' figures are in doc/integration.rst.

Not run
-------

The antenna measurement on the GDS that found DR43 was not repeated:
the flow has no such tool, and check_antennas sees no metal inside the
SRAMs.
