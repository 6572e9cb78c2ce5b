Run r23c: closing rounds on r23's repaired database, to SIGNOFF PASS
=====================================================================

Run r23c is the flow of commit b4f1bdb on run r23's build folder. That
commit adds two closing rounds (``flow/close.tcl``, ``make close`` and
``make close2``) between the repair round and the finish stage, and the
finish stage reads the second round's database. Every stage up to the
repair round has the same inputs as in r23, so ``make gds`` found them up
to date by their hashes and ran only the two rounds, the finish stage and
the GDS. The sign-off run is ``signoff run signoff/fde.toml --record -j 8``
on that database, with the base's rows taken out of ``signoff/pending``.

What r23 left
-------------

r23's recorded sign-off run failed on four classes, each of them small:

- setup at ss, -0.276 ns on 5 endpoints of the variance unit. Each path
  ran through two or three of the repair round's hold buffers
  (dlygate4sd3_1, 1.2 to 1.3 ns at ss), while the same endpoints had
  0.36 ns of hold slack at ff. The round timed those buffers on estimated
  wires, before its own reroute.
- 22 slew and 3 capacitance pins at ss. 16 of them are antenna diodes on
  one net (``u_variance.g_column[2].square_term[7]``), hung there by the
  round's antenna rounds after its electrical repair. The worst is
  ``_32409_``, an o21ai_4 on 180 fF, and two are SRAM address pins
  (``u_band.u_upright_0`` ``addr1[5]`` and ``addr1[6]``, 0.23 ns behind a
  buf_16 against 0.15 ns).
- clock-pin slew at tt, 163.4 ps on the 19 flops of one leaf net
  (``clknet_leaf_58_clk_regs``, 117 fF of wire on one clkbuf_16). The tree
  stage's leaf split cuts leaves by the span of their sinks, and this one
  was inside it.
- our own checks: skew 0.829 ns at ss against 0.7 ns, DR28 (a data output
  of ``u_band.u_tilted_2`` driving a flop 33.3 um away and an antenna
  diode) and DR8 (the two address pins above).

The skew came from both ends of the tree. The earliest sinks (8.87 to
8.90 ns at ss) were the integral's gated history branches, and the latest
(9.58 to 9.70 ns) two SRAM port-1 clock pins and the port-1 capture flops
behind their skew pads.

The closing round
-----------------

Each round reads the database before it, extracts it in a session of its
own (as the repair round does) and works on that extraction:

- Electrical. ``repair_design`` with a 10% margin, then one size up for
  each driver still over a limit, up to three times. A pin still over its
  limit gets a buf_8 of its own, beside an SRAM input or right after a
  driver that is already the strongest of its kind.
- SRAM data outputs. An output that drives more than one cell, or one
  beyond the floorplan check's reach, gets a buf_4 beside the pin.
- Clock leaves. A leaf net with a flop over 0.22 ns of clock slew at ss
  (about 137 ps at tt, from r23's ratio) is cut in two across its longer
  side. The second half gets a copy of the leaf buffer, driven from the
  leaf buffer's input. The tree builder's dummy loads stay on the old
  leaf.
- Skew. Branches whose earliest sink lies more than 0.62 ns before the
  clock's latest sink get clkbuf_2 pads at their input, top down, as many
  as fit 0.03 ns under the latest sink, in two passes. A pad is taken as
  0.28 ns at ss, which is what the first trial's pads routed at.
- Setup. On each path under +0.02 ns at ss, a hold buffer is put back to
  the cell of least delay (buf_1, dlygate4sd1_1 or dlygate4sd2_1) that
  leaves every path through it 0.03 ns of hold slack at ff and at ss.
  ``repair_timing`` takes the rest with the hold buffers held, then hold
  is repaired to 0.03 ns, and setup gets a second pass.
- New and resized cells are legalized, the nets whose pins changed lose
  their wires, and the router and up to three antenna rounds finish.

The second round repeats the steps on the first round's routing.

Results
-------

The rounds' own summaries (flow reading, both test controls free)::

   r23      setup -0.276 ns (TNS -3.5) at ss, hold 0.039 ns at ff, 0.145 ns at ss, 24 slew and 3 capacitance violations
   round 1  setup -0.658 ns (TNS -17.2) at ss, hold -0.052 ns at ff, -0.019 ns at ss, 0 slew and 0 capacitance violations
   round 2  setup -0.623 ns (TNS -51.2) at ss, hold 0.006 ns at ff, 0.173 ns at ss, 0 slew and 0 capacitance violations

The setup figure of both rounds is the reset bypass, which only the flow's
own reading times (``test_mode`` free). From ``rst_n`` through the bypass
mux to the reset pins it ends on the diodes of the reset net, and its
input delay counts from the reference register's clock, which the skew
pads moved later. The sign-off modes hold ``test_mode`` at 0 in ``func``,
and ``shift`` counts the reset from the clock edge (DR36), so neither sees
it. In the ``clk`` group the worst setup slack is -0.150 ns after round 1
(``g_lane[0].u_lane.pass`` to ``u_sequencer.cur_limit[4]``, launched
through two new pads) and +0.054 ns after round 2.

.. list-table::
   :header-rows: 1

   * - Round
     - Cells added
     - Resized
     - Nets rewired
     - Hold buffers put back
     - Skew pads
     - Leaf copies
     - Antenna rounds
     - Minutes
   * - 1
     - 56
     - 35
     - 111
     - 21
     - 11
     - 2
     - 2
     - 17
   * - 2
     - 74
     - 20
     - 130
     - 6
     - 16
     - 0
     - 1
     - 9

Both reroutes ended with no violation and no antenna net. The finish
stage reports 56,639 cells, 751,022 um2 of cell area and 49.3%
utilization (r23: 56,500, 749,728 um2, 49.3%).

Sign-off and own checks
-----------------------

The whole ``signoff run signoff/fde.toml --record -j 8`` took 40 min
38 s and ends::

   SIGNOFF PASS fde: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Its lines for the classes that r23 failed::

   slack setup/func/ss_100C_1v60 pass 0.053765 ns (at least 0), g_lane[0].u_lane.pass$_DFFE_PP_/Q to u_sequencer.class_address_reg[3]$_DFFE_PP_/D
   slack hold/func/ff_n40C_1v95 pass 0.005974 ns (at least 0), u_sequencer.first_word[26]$_DFFE_PP_/Q to u_sequencer.next_word[29]$_DFFE_PP_/SCD
   clocks slew/func/tt_025C_1v80 pass 131.9 ps (at most 150), u_sequencer.first_word[5]$_DFFE_PP_/CLK; 0 of 11396 pins over
   electrical slew/func/ss_100C_1v60 pass 0 pins over; worst u_classifiers.u_low.u_macro/addr0[5] 0.07536 ns (at most 1.5)
   electrical capacitance/func/ss_100C_1v60 pass 0 pins over; worst _52547_/X 138.9 fF (at most 140.1)

.. list-table::
   :header-rows: 1

   * - Figure (sign-off run)
     - r23
     - r23c
   * - Setup at ss, ``func``
     - -0.276 ns, 5 endpoints
     - +0.054 ns
   * - Hold at ff / tt / ss
     - +0.039 / - / +0.145 ns
     - +0.006 / +0.058 / +0.173 ns
   * - Clock-pin slew at tt
     - 163.4 ps, 19 pins
     - 131.9 ps
   * - Slew and capacitance pins over, ss
     - 22 and 3
     - 0 and 0
   * - Port registers off the mean arrival, ss
     - 0.380 ns
     - 0.220 ns
   * - Tool's clock skew
     - 0.762 ns
     - 0.558 ns
   * - Mean clock arrival at ss
     - 8.73 ns
     - 9.05 ns
   * - Placed cells, cell area
     - 56,500, 749,728 um2
     - 56,639, 751,022 um2
   * - Power (estimate, typical SRAM view)
     - 168.5 mW
     - 168.7 mW
   * - Static IR drop
     - 1.06%
     - 1.07%
   * - DRC, LVS, antennas
     - clean
     - clean

The hold margin at ff is thin (6 ps, on a scan input of the sequencer),
and the automotive ECO, with its 0.06 ns uncertainty, has to repair it.

Our own checks, each run directly on the final database with the
commands of ``make own-checks-final``:

.. list-table::
   :header-rows: 1

   * - Check
     - r23
     - r23c
   * - Scan shift, every chain
     - pass
     - pass
   * - Four-state netlist simulation
     - pass
     - pass
   * - Skew at ss (limit 0.7 ns)
     - 0.829 ns, fail
     - 0.586 ns, pass
   * - Skew at ff
     - 0.384 ns
     - 0.284 ns
   * - Hold-buffer share (limit 8%)
     - 1.52%
     - 1.59%
   * - Floorplan check (DR28 among its items)
     - fail, 33.3 um
     - pass
   * - Review checks (DR8, DR11)
     - fail, 0.228 ns
     - pass, 0.075 ns
   * - ECO headroom: pins over 1.0 ns, hold under 20 ps at ff
     - 1,744 pins, 0
     - 1,671 pins, 2
   * - Bad bounds of the skew, hold-share, ECO-headroom and review checks
     - rejected
     - rejected

What was not done
-----------------

- The database was not built by ``make signoff`` from a clean checkout.
  Its stages up to the repair round come from r23's build folder, found
  up to date by the hashes of their inputs. A clean clone of the merge
  commit d19cc94, whose flow is b4f1bdb's, was built with ``make
  route-global`` on 8 threads in a build folder of its own: the
  synthesized netlist, the placed and tree DEFs and the route guides are
  byte for byte r23's, and its global-route summary is the same. Detailed
  route, the repair and closing rounds and the sign-off were not rerun
  from it; together they take about three and a half hours.
- The tt corner is not loaded by the flow, so the clock leaf cut is
  chosen on the ss slew. The tt figure comes from the sign-off run alone.
- The pads move the reference register of the port budgets (the
  functional SDC's mean clock arrival), so the port budgets moved with
  them. The sign-off run judges them.
- A first trial of round 1 (pads taken as 0.20 ns) ended at -0.176 ns in
  the ``clk`` group and -0.003 ns of hold at ff, which is why a second
  round was added. Neither trial database is kept.
