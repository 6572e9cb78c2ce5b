r08 ECO trial: the automotive ECO stage on r08's final database
===============================================================

The automotive stepping of ``fde`` holds every corner and both modes to a
hold uncertainty of 0.06 ns (the base has 0.04 ns) and a transition limit of
1.0 ns (the base has 1.5 ns), with setup at ss unchanged. It is made as an
ECO on the routed base: macros, pins, grid and clock tree are frozen, at
most 4% of the base's standard cells may be added, resized or moved, and
the logic stays as it is. This trial ran ``make eco`` (flow/eco.tcl) of
commit 0ebf2b9 on 4 threads from copies of r08's final database, netlist,
SRAM views and the parasitics of r08's whole sign-off run, which equal the
flow's own extraction of final.odb apart from the date line. r08 is not
signed off (setup -0.240 ns at ss, runs/r08_route.rst), so the trial tests
the scripts and the configuration, and the real ECO will start from a later
base.

What the stage does
-------------------

- reads final.odb with the ECO's SDC and the sign-off parasitics
- ``repair_design`` to 1.0 ns with a 5% margin, then ``repair_timing
  -hold`` with 0.02 ns on top of the 0.06 ns uncertainty
- takes the fill out within 10 um and one row of each new or resized cell
- legalizes with every other cell LOCKED, and sets them back to PLACED
- takes the wires off only the nets whose set of pins changed, then
  incremental global route and detailed route
- antenna rounds as in the base's repair round, each one after taking the
  fill out beside the gates that ``check_antennas`` reports
- fills the gaps with plain fill cells, writes fde_eco.odb, .def and .v,
  extracts fde_eco.ss.spef and .ff.spef, and streams fde_eco.gds

The trial
---------

The first try stopped after 59 minutes. With the base's padding of one
site, 505 of the 847 resized cells moved in legalization, the router began
from 44,154 violations, and the 231 antenna diodes of the first round found
no room where the fill stood, so four were left unplaced and
``check_placement`` stopped the stage. The ECO now legalizes without
padding (conb_1 keeps its site on each side) and takes the fill out beside
the reported gates before each antenna round.

The second try ran through in 87 minutes (5,231 s) and the stream in 43 s.
The repair and legalization took about 5 minutes, the detailed route about
50, the two antenna rounds about 28 and the outputs with extraction about
3. Its summary::

   before  setup -0.240 ns (TNS -3.6) at ss, hold 0.021 ns at ff and 0.240 ns at ss, 5692 slew and 52 capacitance violations
   after   setup -1.548 ns (TNS -20.5) at ss, hold -0.135 ns at ff and -0.082 ns at ss, 362 slew and 73 capacitance violations
   cells added      127
   cells resized    847
   cells moved      171
   fill taken out   17234
   nets rewired     254
   antenna rounds   2
   antenna nets     0
   router violations 0

``repair_design`` found 1,017 nets over 1.0 ns and 53 over capacitance,
resized 847 cells and added 124 buffers. ``repair_timing -hold`` found 8
endpoints under the margin and added 3 buffers. The two antenna rounds
added 184 diodes (167 and 17) and 4 jumpers.

``make eco-share`` (scripts/eco_share.tcl) counts against the base's
59,428 standard cells, which are every instance but macros, taps, fill and
decap, antenna diodes included:

==============================  =======
kind                            cells
==============================  =======
hold buffers and delay cells    3
slew and capacitance buffers    124
antenna diodes                  184
resized                         847
moved, same cell                0
removed                         0
changed in all                  1,158
share                           1.95%
==============================  =======

Of the resized cells 171 moved, the farthest 59.8 um (``_47907_``). A new
buffer moved 122.8 um in legalization. ``make eco-share-bad`` rejects the
bound of 0.001%.

Sign-off
--------

``signoff run signoff/fde_eco.toml --only
timing,frozen,equiv,placement,routing,antenna --out
/var/cache/eco-build/signoff-eco -j 4``::

   SIGNOFF FAIL fde_eco (not signed off): 10 passed; failed: slack, clocks, electrical

==========  ============================================================
verdict     checks
==========  ============================================================
pass        equiv (11,920 registers, 91 outputs and 590 macro inputs
            proved equal to r08's final netlist), frozen (logic, ports,
            pins, pin order, outline, clock tree, met5 and via4 without
            change), placement, routing, antenna, parasitics, corners,
            sdc (the ECO's hold uncertainty of 0.06 ns binds), constrained,
            exceptions
fail        slack: setup -1.548 ns at ss in func (54 endpoints,
            ``u_align.tilted`` to ``u_align.values_0[54]``), hold
            -0.135 ns at ff, -0.169 ns at tt and -0.082 ns at ss in both
            modes (3 endpoints, ``u_integral.write_upright_low[28]`` to
            ``u_band.port1_upright[34]/SCD``)
fail        electrical: 362 pins over 1.0 ns and 73 over capacitance at
            ss (worst ``u_band.u_tilted_1.u_macro/din0[12]``, 4.26 ns)
fail        clocks: port registers 0.640 ns from the mean at ss, clock-pin
            slew 228 ps at tt on 707 pins, as in the base
==========  ============================================================

The frozen check counts 127 cells added (diodes aside), 847 resized, 171
moved and 6,722 nets rerouted. The flow's figures after the ECO equal the
sign-off's.

=====================================  ============  ============
figure                                 r08           ECO trial
=====================================  ============  ============
setup at ss                            -0.240 ns     -1.548 ns
hold at ff, 0.06 ns uncertainty        +0.021 ns     -0.135 ns
hold at ss, 0.06 ns uncertainty        +0.240 ns     -0.082 ns
pins over 1.0 ns at ss                 5,692         362
pins over capacitance at ss            52            73
clock skew (sign-off)                  1.081 ns      1.090 ns
hold-buffer share                      1.11%         1.10%
standard cells                         59,428        59,739
=====================================  ============  ============

The r08 column takes setup and slew from the stage's own timing of the base
with the ECO's SDC, on the sign-off parasitics. The hold figures are r08's
sign-off hold less the 0.02 ns of added uncertainty.

Diagnosis
---------

- The repair estimates nets that it makes or changes without wire
  (EST-0027: no estimate, and the kit has no wire-load model), so it sized
  against bare pins, and the legalization moved one of its buffers 123 um.
- The router began from 36,284 violations and rerouted 6,722 nets while it
  mended the 254 that lost their wires and the pins of 847 resized cells.
  The worst setup path now starts at the select ``u_align.tilted`` of the
  column alignment (-1.548 ns), which met within the base's -0.240 ns.
  Which of its nets the repair or the router changed is not traced.
- The repair put clkbuf_1 repeaters (``wire1410``, ``wire1411``) on long
  nets of the SRAM write data, sized without wire. Routed, each drives
  over 210 fF against 81 fF, and the antenna round hung 11 diodes on the
  net of ``wire1411``. The worst slews are on these nets and on the data
  pins of ``u_band.u_tilted_1`` (4.26 ns).
- The hold misses are scan hops from ``u_integral.write_upright_low`` (an
  sdfxtp_4 in the base too) into ``u_band``. Their cause is not traced.

Unchecked and next
------------------

The trial did not run DRC, LVS, grid, macros, power, IR drop, gate-level
simulation, the rtl check or our own skew and scan checks on the ECO. The
real ECO needs a second round on the ECO's own extraction (repair, then
route again), and the repair's new nets should be estimated from the
incremental global route before it sizes them. Starting from a base that
meets setup, a second round will also show whether the rerouting of
untouched nets settles or needs their wires held.

Second trial: estimates, cell choice and setup repair
-----------------------------------------------------

Here the first trial is the run of commit 0ebf2b9 above, and the second
is the one below. The first trial's script already ran
``set_calibrated_rc`` and started the incremental global route before the
repair, but neither gives the resizer a parasitics source. ``read_spef`` leaves it unset, so every net that the
repair made or split lost its extracted parasitics and was timed on bare
pins (EST-0027). ``estimate_parasitics`` would set the source, but it
replaces the extraction on every net. The stage now sets the placement
source alone (``est::set_parasitics_src placement``) after reading the
SPEF, so untouched nets keep the extraction and the repair's nets get the
calibrated estimates. The changes in flow/eco.tcl and
flow/settings_eco.tcl:

- placement parasitics source for the repair, as above
- clkbuf, clkinv, clkinvlp, buf_1 and the delay cells are dont_use for
  ``repair_design`` and the setup repair, and the delay cells come back for
  ``repair_timing -hold``
- ``repair_timing -setup`` at ss to 0.1 ns after ``repair_design``, without
  pin swaps, gate cloning or buffer removal
- the nets of every moved cell lose their wires as well as those whose pins
  changed
- one antenna iteration for each round on detailed wires (GRT-0121)

Rerouting
~~~~~~~~~

We compared the routing of every net in r08's final.def with the first
trial's fde_eco.def. Of the 6,804 nets whose wires differ, 315 are new or
gained pins, 2,050 have a pin on a resized cell and 4,439 were not touched
by the ECO. Of those 4,439, 4,387 lie within 50 um of a new, resized or
moved cell (2,429 within 10 um) and 2 lie farther than 100 um. With the
antenna diodes left out of the changes the split is almost the same. The
rerouting is the router's rip-up around the repair's cells, and neither
the fill taken out nor the antenna rounds add much to it. The router's
first pass began from 37,822 violations in this trial (36,284 in the
first), so the rewired nets of moved cells did not change it. Fewer
resized cells is the lever that is left.

The second trial
~~~~~~~~~~~~~~~~

``make eco`` of commit b1cf7f3 ran on the same copies of r08 in 96 minutes
(5,799 s) on 4 threads, and the stream in 34 s. The detailed route and the
two antenna rounds took about 90 of them, with the machine shared by a
flow run on 8 threads. The log shows no EST-0027. ``repair_design`` found
986 nets over 1.0 ns and 53 over capacitance, resized 772 cells and added
166 buffers. The setup repair found 109 endpoints, resized 16 cells and
added 12 buffers, and stopped at -0.174 ns on
``u_lane_2.score[20]`` (RSZ-0062). ``repair_timing -hold`` found 14
endpoints and added 9 buffers. The two antenna rounds added 111 diodes
(96 and 15) and no jumper. The stage's summary::

   before   setup -0.240 ns (TNS -3.6) at ss, hold 0.021 ns at ff and 0.240 ns at ss, 5692 slew and 52 capacitance violations
   repaired setup -0.174 ns (TNS -0.4) at ss, hold 0.025 ns at ff and 0.272 ns at ss, 67 slew and 45 capacitance violations
   after    setup -0.223 ns (TNS -0.6) at ss, hold 0.014 ns at ff and 0.201 ns at ss, 253 slew and 47 capacitance violations
   cells added      187
   cells resized    788
   cells moved      182
   fill taken out   17760
   nets rewired     915 (548 for moved cells only)
   antenna rounds   2
   router violations 0

The "repaired" line is timed on the extraction for untouched nets and on
estimates for the repair's own. ``make eco-share`` counts 9 hold buffers,
178 slew and setup buffers, 111 diodes and 788 resized cells, 1,086 in all
or 1.83% of the base's 59,428 standard cells, and no cell moved without a
resize. The farthest resized cell moved 113.8 um
(``u_sequencer.request_address[6]``).

=====================================  ============  ============  ============
figure                                 r08           first trial   second trial
=====================================  ============  ============  ============
setup at ss                            -0.240 ns     -1.548 ns     -0.223 ns
setup TNS at ss                        -3.6 ns       -20.5 ns      -0.6 ns
hold at ff, 0.06 ns uncertainty        +0.021 ns     -0.135 ns     +0.014 ns
hold at ss, 0.06 ns uncertainty        +0.240 ns     -0.082 ns     +0.201 ns
pins over 1.0 ns at ss                 5,692         362           253
pins over capacitance at ss            52            73            47
nets rerouted (sign-off frozen)        -             6,722         6,794
router's first-pass violations         -             36,284        37,822
antenna diodes                         -             184           111
changed share                          -             1.95%         1.83%
run time on 4 threads                  -             87 min        96 min
=====================================  ============  ============  ============

All figures come from the stage's own summary and log, apart from the
rerouted nets, which the frozen check counts.

The rerouting was not reduced. Our DEF comparison of the second trial
gives the same picture as for the first: 6,883 nets with other wires, of
which 4,489 were not touched by the ECO, and all but 51 of those lie
within 50 um of a changed cell.

Sign-off of the second trial
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/fde_eco.toml --only slack,electrical,frozen,equiv
--out /var/cache/eco-build/signoff-eco2 -j 4``::

   SIGNOFF FAIL fde_eco (not signed off): 2 passed; failed: slack, electrical

==========  ============================================================
verdict     checks
==========  ============================================================
pass        equiv, frozen (6,794 nets rerouted)
fail        slack: setup -0.223 ns at ss in func (8 of 24,529 endpoints,
            ``u_lane_2.sum[1]`` to ``u_lane_2.score[20]``), the other 44
            items pass, hold +0.014 ns worst
fail        electrical: 253 pins over 1.0 ns at ss, 15 at tt and 1 at ff
            (worst ``wire214/A``, 3.10 ns at ss), 47 pins over
            capacitance at ss (worst
            ``u_classifiers.u_high.u_macro/dout0[21]``, 157.4 fF against
            27.56 fF)
==========  ============================================================

Hold now passes in every mode and corner with the 0.06 ns uncertainty,
and setup at ss is 17 ps better than the base's. The ECO's setup repair
could not close the base's own miss on ``u_lane_2.score[20]``.

Open after the second trial
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The worst slew is on a net of repair_design's own repeaters. wire215
  (buf_16 at x 2,422 um, y 63 um) drives wire214 (buf_16 at x 2,775 um,
  y 525 um), 815 um apart. Legalization moved one new cell by 292.5 um
  (4,824 um in all, against 1,846 um in the first trial), and which one
  was not traced. The ECO's ``repair_design`` runs without
  ``-max_wire_length``, and a limit and a cap on legalization moves should
  be tried.
- The capacitance misses are mostly SRAM data outputs against the macro's
  own 27.56 fF, as in the base (52 at ss).
- The rerouting stays at about 6,800 nets. Fewer resized cells is the
  remaining lever, and the 548 nets of moved cells rewired in this trial
  did not change the router's first pass.
- No second repair round was run, for lack of time.
- Only slack, electrical, frozen and equiv were run. Placement, routing,
  antenna, DRC, LVS, grid, macros, power, IR drop and clocks were not run
  on the second trial.
- The base's own repair round (flow/repair.tcl) reads extracted
  parasitics in the same way, so it may also time its new nets on bare
  pins. Its log was not checked for EST-0027.
