r09: lane count by trial
========================

The placed design of r06 has 47,198 cells against the plan's 37,000. We made
``LANES`` a working parameter (commits e4a178c and 3268900) and placed the
design at every lane count that the grouping allows, to pick the count
nearest the plan that still meets the throughput goal of 10 cycles.

Runs
----

- r09-l2: ``make place-report LANES=2`` in a checkout of commit 3268900 with
  a build folder of its own, OpenROAD on 4 threads (``set threads 4`` in
  that checkout only). Global placement took 11 minutes and the rest of
  placement 3.
- r09-l4: no new placement. The figures are those of the r06 placement,
  which r07 and r08 share. ``make synth LANES=4`` at commit 3268900 gives
  43,859 cells against 43,836 for the netlist of r06, so the RTL change
  leaves four lanes as they were.
- r09-l3: ``make synth LANES=3`` stops at elaboration, as intended::

     rtl/fde.v:37: ERROR: fde: LANES must be 2 or 4.

  ``make bench-lanes LANES=3`` stops at the same line.

``classifier_cycles`` comes from ``make bench-lanes LANES=N`` at commit
3268900, which ran all eleven bench runs at 2 and at 4 lanes and passed
them. Cells by unit come from ``scripts/cells_by_unit.py`` on the placed
netlist, with the synthesized netlist to tell the flow's buffers apart.
Synthesis flattens the design and names only the flops, so each logic cell
is counted with the nearest flop, SRAM or clock gate in its fanout. The
split is therefore approximate at the boundaries between units.

Results
-------

======================================  ============  ============
figure                                  r09-l2        r09-l4 (r06)
======================================  ============  ============
cells after synthesis, with SRAMs       37,620        43,859
placed cells, without taps and SRAMs    41,224        47,198
flops                                   11,349        11,920
standard-cell area (um2)                511,538       562,932
utilization                             46.8%         47.5%
worst setup at placement                +0.225 ns     +0.571 ns
``classifier_cycles`` (workload)        9.62          4.68
======================================  ============  ============

Placed cells by unit, without taps and SRAMs:

=========================================  ==========  ==========
unit                                       r09-l2      r09-l4
=========================================  ==========  ==========
u_variance                                 13,565      14,694
u_sequencer                                6,951       7,079
u_integral                                 5,957       5,984
lanes                                      4,366       8,763
u_results                                  2,497       2,530
u_regs                                     1,036       1,026
u_band                                     548         544
u_align                                    514         659
u_classifiers                              62          61
u_core_reset and u_reg_reset               6           6
port buffers and tie cells                 88          88
buffers and inverters added by the flow    5,634       5,764
total                                      41,224      47,198
tap cells                                  56,944      56,944
=========================================  ==========  ==========

A lane takes 2,161 to 2,218 cells. Two lanes save two of them, the column
alignment's rotation for two lanes (145 cells) and, since 3268900, two of
the variance unit's four square-root units (1,311 cells).

Variance unit
-------------

The variance unit is about 14,600 cells against about 6,000 planned (run
r01). By function, as placed:

=================================  ===============  ===============
function                           r09-l2           r09-l4
=================================  ===============  ===============
column sums and their adders       3,209 (2,176)    3,217 (2,176)
column read multiplexer            2,841 (136)      2,801 (136)
window sums                        2,743 (428)      2,570 (428)
square roots                       1,413 (211)      2,724 (412)
radicand                           1,923 (239)      1,940 (239)
pixel squares                      806 (121)        811 (121)
control and row update             630 (133)        631 (133)
total                              13,565           14,694
=================================  ===============  ===============

Flops are in parentheses. The 64 column sums of 13 and 21 bits are 2,176
flops, and reading a block of four columns back for the window sums takes a
16-way multiplexer of 136 bits. Storage, its adders and its read path come
to about 6,000 cells before any other arithmetic, so the estimate of 6,000
leaves room for the column sums alone. The window sums in carry-save form
with their step registers, the radicand tree, the square roots, the pixel
squares and the control add about 8,700 cells at four lanes. Two lanes
remove two square-root units, and the rest of the unit does not depend on
the lane count.

Choice
------

Both lane counts are above 37,000. Two lanes are nearest, at 41,224 cells
(11% over), and stay within the goal at 9.62 cycles a classifier for four
windows. ``LANES`` is therefore 2 from the commit after this record, in the
RTL, flow/settings.tcl, the model and the bench. Four lanes keep building
and are run by ``make bench-lanes LANES=4``.

Function checks at two lanes
----------------------------

Commit 854bb1b, ``signoff run signoff/fde.toml --only
lock,design,bench,coverage,mutants -j 4``::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        15 of 15 items passed, 85 s
   PASS  coverage     3 of 3 items passed, 92 s
   PASS  mutants      2 of 2 items passed, 343 s
   figures: bench_classifier_cycles=9.62

Coverage reached 1,147 of 1,149 lines and 617 of 623 branches. Mutants: 28
of 30 caught over all modules, and 17 of 20 in control logic (one more
proved equivalent). Survivors 9, 18, 97 and 98 are the ones listed in
"Function checks at the RTL freeze" (there 9, 18, 96 and 97). The new
survivor 99 inverts ``emit_rest != NO_LANES`` in the logic of
``emit_started``. With two lanes a branch's second detection is decided
one cycle after its first, before the registered room flag can see the
first push, so ``emit_started`` changes no output and no test can catch
the mutant. At four lanes the same mutant fails the ``boundary`` run.

``make model-check four-state four-state-bad`` passes at two lanes, and
``make bench-lanes LANES=4`` passes the workload at 4.68 cycles.

Not done or not checked
-----------------------

- r09-l4 was not placed again from the new RTL. Its figures are those of
  r06, whose netlist is 23 cells apart.
- r09-l2 went through placement only, with no tree, routing or sign-off.
  Its worst path is the one that fails in r08 after routing (0.240 ns at
  ss), from ``g_lane[0].u_lane.product_sum[10]`` to
  ``g_lane[0].u_lane.score[19]``, at +0.225 ns against +0.571 ns for
  the worst path of r06 at placement.
- The die was not resized for two lanes. The placement has 46.8%
  utilization in the outline set for four.
- The flops per scan chain (1,666 or 1,667 at four lanes) now follow from
  11,349 flops.
