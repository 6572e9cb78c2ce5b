r23c ECO: the automotive ECO on the signed-off base
===================================================

The automotive ECO stage (``flow/eco.tcl``, ``make eco``) of commit 6af8057
ran on 4 threads from r23c's final database, the base's first SIGNOFF PASS
(runs/r23c_close.rst), and the parasitics of r23c's recorded sign-off run.
It is the first ECO on a signed-off base; the earlier ones were trials on
r18 and r08 (runs/r18_eco.rst, runs/r08_eco_trial.rst).

The first try
-------------

The stage of commit 3c585b7 (the same script) stopped after 2,504 s. Its reroute ended with
no violation, the antenna check then found 39 nets, and the antenna repair
put eleven diodes on one spot beside one gate, where the fill taken out
within 10 um of the reported gates left no room::

   [ERROR DPL-0036] Detailed placement failed.
   [WARNING DPL-0005] Overlap check failed (12).
    ANTENNA_3585 (sky130_fd_sc_hd__diode_2) overlaps ANTENNA_3584 (sky130_fd_sc_hd__diode_2)
   [ERROR DPL-0033] detailed placement checks failed.

Commit 6af8057 takes all fill out before the first antenna repair. The fill
goes back at the end with the ECO's plain fill cells, as before.

The stage
---------

``make eco``: 4,193 s (69 minutes), the stream 36 s. Its summary::

   before  setup -0.609 ns (TNS -48.1) at ss, hold -0.014 ns at ff and 0.153 ns at ss, 1671 slew and 0 capacitance violations
   repaired setup -0.497 ns (TNS -54.2) at ss, hold 0.022 ns at ff and 0.136 ns at ss, 37 slew and 0 capacitance violations
   after   setup -0.906 ns (TNS -98.1) at ss, hold 0.017 ns at ff and 0.144 ns at ss, 46 slew and 1 capacitance violations
   cells added      321
   cells resized    232
   cells moved      62
   fill taken out   342148
   nets rewired     704 (93 for moved cells only)
   antenna rounds   2
   antenna nets     0
   router violations 0

The stage reads the ECO's SDC with the test controls free, so its setup
figure is the reset bypass from ``rst_n`` (to the diodes of the reset
net), which no sign-off mode times (DR39). In the ``clk`` group the worst
setup slack is +0.089 ns at ss.

``make eco-share`` counts 668 changed instances against the base's 56,639
standard cells, 1.18% (limit 4%): 22 hold buffers, 299 slew buffers, 115
antenna diodes and 232 resized cells. ``make eco-share-bad`` rejects its
bad bound.

What is left
------------

46 pins stay over the ECO's 1.0 ns at ss on the stage's own extraction.
The worst, ``_32135_`` at 2.89 ns, is a resized cell that legalization
moved 383 um from its loads (the share report's farthest move), because
the fill was taken out only within 10 um of it. The others are SRAM data
and write-enable inputs at 1.04 to 1.19 ns and nets of the slew buffers
at 1.03 to 1.11 ns, which the repair aimed 5% under 1.0 ns on estimated
wires. The next ECO takes all fill out before legalizing as well, and
aims lower.

Sign-off
--------

The whole ``signoff run signoff/fde_eco.toml --record -j 8`` (commit
78a4c9c, 37 min 44 s) ends::

   SIGNOFF OPEN fde_eco (not signed off): 28 passed; open: electrical; not applicable: lock, rebuilt, levels, faults, record
   electrical slew/func/ss_100C_1v60 46 pins over; worst _32139_/A 2.889 ns (at most 1), _32135_/Y 2.889 ns (at most 1)
   electrical capacitance/func/ss_100C_1v60 1 pins over; worst _32135_/Y 78.2 fF (at most 36.63)

Equivalence with the base netlist, every frozen item (logic, ports, pins,
pin order, outline, clock tree, met5 and via4), DRC, LVS and antennas
pass. The row ``fde_eco:electrical`` in ``signoff/pending`` carries the
open class.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off run)
     - r23c base
     - r23c ECO
   * - Setup at ss
     - +0.054 ns
     - +0.089 ns
   * - Hold at ff / tt / ss (ECO with 0.06 ns uncertainty)
     - +0.006 / +0.058 / +0.173 ns
     - +0.017 / +0.028 / +0.144 ns
   * - Clock-pin slew at tt
     - 131.9 ps
     - 132.3 ps
   * - Pins over the transition limit at ss
     - 0 (1.5 ns)
     - 46 (1.0 ns)
   * - Placed cells, cell area
     - 56,639, 751,022 um2
     - 57,075, 757,852 um2
   * - Power (estimate)
     - 168.7 mW
     - 168.8 mW
   * - Static IR drop
     - 1.07%
     - 1.07%

Hand-off views
--------------

``make -o gds -o eco handoff`` wrote the views of both revisions from
r23c and its ECO (each corner's Liberty model in a session of its own),
and ``scripts/check_views.py`` passes 16 of 16 checks on each; ``make
check-views-bad`` rejects its four bad cases. The views are build
outputs and are not committed.
