Runs
====

One row per flow run that decided something. WNS and TNS are setup slack in
``func`` at ss 1.60 V 100 C with OCV and uncertainty, hold is the worst hold
slack at ff, and area is the standard-cell area without taps. SRAM timing
rests on the macro's typical-only view, so every slack that involves an SRAM
pin is an estimate. A dash means that the stage did not measure it.

The RTL is frozen at commit dac0e71, the RTL of runs r02 to r05. Its bench,
coverage and mutant checks pass there, and again in the whole sign-off run
of r05.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Cells
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - r01
     - 06cb589
     - placement
     - 46,516
     - -0.179
     - -0.618
     - \-
     - \-
     - \-
     - 552,362
   * - r02
     - dac0e71
     - placement, scan stitched
     - 44,957
     - -0.052
     - -0.133
     - \-
     - \-
     - \-
     - 545,524
   * - r03
     - 2690041
     - clock tree; route stopped
     - 44,932
     - 0.000
     - 0.000
     - +0.050
     - 0
     - \-
     - 543,072
   * - r04
     - experiment
     - detailed route
     - \-
     - -7.026
     - -3,149
     - -0.451
     - 0
     - 0
     - \-
   * - r05
     - 53c984a
     - GDS, whole sign-off
     - 57,478
     - -4.428
     - -874.8
     - -0.573
     - 0
     - 0
     - 643,946
   * - r06
     - aaa3f7b
     - detailed route
     - 47,198 placed
     - -4.016
     - -859
     - -0.506
     - 0
     - 0
     - \-
   * - r07
     - e27d619
     - GDS, whole sign-off
     - 59,859
     - -0.635
     - -5.279
     - +0.031
     - 0
     - 0
     - 663,594
   * - r08
     - b81c63b
     - GDS, whole sign-off
     - 59,428
     - -0.240
     - -1.064
     - +0.041
     - 0
     - 0
     - 659,908

Run r05 is the first that the committed flow takes to a GDS, and the first
whole sign-off run. Its cell count and area leave out taps, fill and the
SRAMs and take in the tree, the repair buffers and 7,272 antenna diodes;
its WNS, TNS and hold are the sign-off run's own
(runs/r05_route.rst). Records: r01_place.rst, r02_place.rst, r03_tree.rst,
r04_route.rst, r05_route.rst, r06_route.rst, r07_route.rst,
r08_route.rst; the function checks at the RTL freeze are in function.rst,
and runs/signoff.csv holds the figures of the latest whole sign-off run,
r08's.

Run r06 changes the placement's wire estimates and splits the history
clock gates; it reached a routed database, judged by the sign-off timing,
clock, electrical and antenna checks before its ECO round
(runs/r06_route.rst).

Run r07 splits clock gates by the span of their sinks and completes the
first ECO round, once its wires came off only the nets whose pins changed;
its whole sign-off run leaves setup at ss (-0.635 ns), port-register skew,
clock-pin slew and slew and capacitance open, with DRC, LVS, antennas and
hold clean. Its hold figure is the sign-off run's worst hold over every
corner (runs/r07_route.rst).

Run r08 buffers the tree's wires every 400 um. Against r07 it takes the
port registers from 1.96 to 0.64 ns off the mean clock arrival at ss and
setup at ss from -0.635 to -0.240 ns; clock-pin slew, slew and
capacitance stay open (runs/r08_route.rst).
