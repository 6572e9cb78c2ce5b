Function checks at the RTL freeze
=================================

Commit dac0e71, ``make signoff-function`` on 6 cores: ``signoff run --only
lock,design,bench,coverage,mutants``.

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        15 of 15 items passed, 51 s
   PASS  coverage     3 of 3 items passed, 56 s
   PASS  mutants      2 of 2 items passed, 326 s
   figures: bench_classifier_cycles=4.68

Coverage reached 1,125 of 1,127 lines and 603 of 609 branches. Mutants: 27 of
30 caught over all modules, and 18 of 20 in control logic (one more proved
equivalent).

The first draw, on the RTL before the variance retiming, caught 25 of 30.
Its survivors got better tests: the reset release edge of both domains
(a reset synchronizer stage without reset), cascades with empty trunks and
branches (a wrong branch-empty test), flat windows that are detected (a
wrong flat-window norm), and classifiers that sit on the exact norm
boundary of one window in each lane position (a one-bit error in a window
sum).

Survivors of this draw, and why the bench does not catch them:

- 2, ``u_lane_0.level_1`` bit 2 stuck at 0 in the threshold product: it
  shows only when ``256 F - threshold * N`` lies within a few units of zero
  for a lane-0 window with a particular bit pattern. No case places a
  classifier at that exact product edge yet.
- 9, the CLK pin of a stage-table clock gate inverted: the write lands half
  a cycle later with the same data, and nothing reads it sooner. Only static
  timing sees it.
- 18, ``rotation > 1`` with bit 0 of the rotation inverted: the compare does
  not depend on bit 0, so it changes nothing.
- 96, ``u_variance.sum_pending`` inverted: some window sums start a cycle
  late and a spare group is summed after a tile's last row. Detections and
  counters stay exact, and only timing moves (26 cycles over the workload).
- 97, ``u_sequencer.transition`` stuck at 0: a stage-table read by the CPU
  is served a cycle early, with the right data.

Known weaknesses of our own tests, found while writing them:

- In zero-delay simulation read data cannot be torn, so the bench can show a
  missing hold-off after a core reset but not a torn read.
- Some of the register handshake's protective logic (the acknowledge-low
  check before a new request, the core-running check) makes no difference
  at the fixed clock periods of the bench.
- The bench does not check ``scan_out``, which carries chain data once the
  chains are stitched.
- The scan shift test checks every chain's length and data, not the order
  of the flops within a chain.
