r23c ECO 2: the automotive ECO with its fill and electrical fixes
=================================================================

The ECO stage of commit 0dfa16a (``flow/eco.tcl``) ran on 4 threads from
r23c's final database and the parasitics of r23c's recorded sign-off run,
the same inputs as r23c's first ECO (runs/r23c_eco.rst). Run r26
(runs/r26_clean.rst) rebuilt r23c's final database byte for byte from a
clean checkout, so this ECO starts from r26's database too. It ran in a
build folder of its own, by ``openroad -no_init -exit flow/eco.tcl``
with ``FLOW_BUILD`` and ``ECO_PARASITICS`` set, and its GDS was streamed
by ``flow/stream_gds.py`` as ``make eco`` does.

What r23c's first ECO left
--------------------------

46 pins over the ECO's 1.0 ns at ss:

- ``_32135_`` at 2.89 ns, a resized cell that legalization moved 383 um
  from its loads, because fill was taken out only within 10 um of each
  new or resized cell;
- SRAM data and write-enable inputs at 1.04 to 1.19 ns, and the nets of
  the slew buffers at 1.03 to 1.11 ns, which ``repair_design`` had aimed
  5% under 1.0 ns on estimated wires.

The changes
-----------

- All fill comes out before anything moves (``remove_fillers``), and goes
  back after routing with plain fill cells. The first try of r23c's ECO
  had already shown that fill taken out only beside the gates left no room
  for antenna diodes (DPL-0036).
- Slew is repaired 20% under 1.0 ns, the fifth in hand that the base's
  repair round keeps; the slew buffers' nets had read up to 17% over their
  estimate once routed.
- After setup and hold repair, what is still over 0.8 ns is mended as in
  the closing rounds (``mend_electrical`` in ``flow/rounds.tcl``): the
  driver one size stronger up to three times, then a buf_8 beside an SRAM
  input or after a driver that is the strongest of its kind.
- A second round on the first round's own extraction (commit 0dfa16a)
  mends each pin still over 0.95 ns, repairs hold again, and reroutes.

The first try with these changes (commit 9b000af) stopped in
``mend_electrical``: the timer's name of a bus net (``port1_upright[19]``)
found no net in the database, whose names escape the brackets. Commit
da227df hands cells, nets and pins from the timer to the database as
objects. Its run (one round) ended with 4 pins at 1.02 and 1.03 ns at ss
on two nets, each a flop driving one upsized gain buffer far away, which
is why the second round was added. That run's database is not kept.

The stage
---------

106 minutes on 4 threads. Its summary::

   before   setup -0.609 ns (TNS -48.1) at ss, hold -0.014 ns at ff, 0.153 ns at ss, 1671 slew and 0 capacitance violations
   repaired setup -0.497 ns (TNS -54.1) at ss, hold 0.021 ns at ff, 0.121 ns at ss, 0 slew and 0 capacitance violations
   round1   setup -0.862 ns (TNS -83.8) at ss, hold 0.020 ns at ff, 0.166 ns at ss, 4 slew and 0 capacitance violations
   after    setup -0.863 ns (TNS -84.1) at ss, hold 0.021 ns at ff, 0.169 ns at ss, 0 slew and 0 capacitance violations
   cells added      584
   cells resized    564
   cells moved      152
   drivers upsized  14
   buffers for slew 29
   nets rewired     1429 (302 for moved cells only)
   antenna rounds   2
   round 2          2 cells added, 8 resized, 1 moved, 6 nets rewired, 8 drivers upsized, 1 buffers for slew, 0 antenna rounds
   antenna nets     0
   router violations 0

The stage reads the ECO's SDC with the test controls free, so its setup
figure is the reset bypass from ``rst_n``, which no sign-off mode times
(DR39).

``scripts/eco_share.tcl`` on the two databases::

   base_standard_cells      56639
   hold_buffers                33
   slew_buffers               553
   antenna_diodes             212
   resized                    572
   moved                        0
   removed                      0
   changed                   1370
   share_pct                 2.42
   farthest_move_um          17.8  gain4483

1,370 changed instances, 2.42% of the base's standard cells (limit 4%),
against 668 (1.18%) in r23c's first ECO. With ``ECO_SHARE_LIMIT=0.001``
the same script fails on the share, as ``make eco-share-bad`` expects.

Sign-off
--------

The whole ``signoff run signoff/fde_eco.toml --record -j 6`` at commit
0dfa16a, with ``-D base`` and ``-D eco`` naming the stage's build folder,
took 36 min 54 s (beside r26's sign-off run) and ends::

   SIGNOFF FAIL fde_eco (not signed off): 27 passed; failed: slack, electrical; not applicable: lock, rebuilt, levels, faults, record
   electrical pending/*: nothing fails under the pending row fde_eco:electrical: remove the row
   slack setup/func/ss_100C_1v60: -0.004947 ns (at least 0), g_lane[0].u_lane.pass$_DFFE_PP_/Q to u_sequencer.class_address_reg[3]$_DFFE_PP_/D; 1 of 23558 endpoints miss, by 0.004947 ns in all

Electrical is closed: no pin over 1.0 ns or over its capacitance limit at
any corner, the worst slew at ss 0.076 ns on
``u_classifiers.u_low.u_macro/addr0[5]``; it failed only on its stale
pending row, which is now taken out. Equivalence with the base netlist,
every frozen item, hold with the 0.06 ns uncertainty, clocks, DRC, LVS and
antennas pass.

Setup misses by 5 ps on the base's worst path (+0.054 ns in the base).
The stage repaired setup with ``test_mode`` and ``scan_en`` free, as the
flow reads its SDCs; its worst path was then the reset bypass, which it
cannot mend and which no sign-off mode times (DR39), and the repair did
not reach the ``clk`` group's path, which the ECO's slew buffers and
resized loads had slowed. The row ``fde_eco:slack`` in
``signoff/pending`` carries it.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off run)
     - r23c / r26 base
     - r23c ECO
     - r23c ECO 2
   * - Setup at ss, ``func``
     - +0.054 ns
     - +0.089 ns
     - -0.005 ns, 1 endpoint
   * - Hold at ff / tt / ss (ECO with 0.06 ns uncertainty)
     - +0.006 / +0.058 / +0.173 ns
     - +0.017 / +0.028 / +0.144 ns
     - +0.021 / +0.041 / +0.169 ns
   * - Pins over the transition limit at ss
     - 0 (1.5 ns)
     - 46 (1.0 ns)
     - 0 (1.0 ns)
   * - Clock-pin slew at tt
     - 131.9 ps
     - 132.3 ps
     - 131.8 ps
   * - Placed cells, cell area
     - 56,639, 751,022 um2
     - 57,075, 757,852 um2
     - 57,437, 763,705 um2
   * - Changed share (``scripts/eco_share.tcl``)
     - \-
     - 1.18%
     - 2.42%
   * - Power (estimate)
     - 168.7 mW
     - 168.8 mW
     - 169.0 mW
   * - Static IR drop
     - 1.07%
     - 1.07%
     - 1.07%

The next step, tried
--------------------

Commit 00e73c6 repairs setup with ``test_mode`` and ``scan_en`` held at
0, as the ``func`` mode holds them, in both rounds, and repairs setup
again to 0.05 ns on the second round's extraction. Its second round alone
was tried on this ECO's final database (fill taken out, extracted, then
the round's steps and its reroute, by a script outside the project): the
flow's reading with the test controls at 0 went from -0.005 ns, the
sign-off's figure, to +0.080 ns at ss, by one resized cell, with hold at
ff unchanged at +0.021 ns. That trial is not an ECO of the project, its
database is not kept, and the whole stage of 00e73c6 has not been run:
the release's ECO is to be built by it from r26.
