r01: first placement of the full RTL
====================================

Commit 06cb589, ``make flow`` on 8 threads. Synthesis gave 44,496 cells
(about 2,400 of them buffers that ABC inserts), against the 29,000 of the
plan's estimate. Placement took 19 minutes.

.. image:: r01_place.png
   :width: 100%

=====================================  =========================
figure                                 value
=====================================  =========================
placed cells, without taps and SRAMs   46,516
flops, all scan flops                  11,751
clock gates                            90
utilization (cells, taps, SRAMs)       47.4%
worst setup slack, func, ss            -0.179 ns
total negative slack                   -0.618 ns
slew, capacitance, fanout violations   0
SRAM pin drivers added (buf_8)         162
=====================================  =========================

The five worst paths all lie in the variance unit. The worst runs through
the square root, from ``u_variance.g_root[2].shifted[30]`` to
``g_root[2].triple[12]``, in 11.54 ns::

   _53491_/X (sky130_fd_sc_hd__or2_2)     0.693    8.850 v
   _53492_/X (sky130_fd_sc_hd__or4_1)     1.044    9.895 v
   _53493_/X (sky130_fd_sc_hd__or3_1)     0.834   10.729 v

The others end in the window-sum accumulators (``g_window[*].total_high``
and ``total_carry``), at -0.173 to -0.034 ns. ABC maps at a 12 ns target, so
it leaves slow or3 and or4 cells on paths that the wires then push over.

The placement fills the middle channel almost completely, while the north
and south channels hold little but the SRAM pin drivers and the port
logic. That is a routing risk for the next stages.

The cell count is 26% over the plan's 37,000 as placed. The variance unit
alone synthesizes to about 14,600 cells against about 6,000 planned, while
the four lanes take about 8,100. LANES stays at 4: two lanes would save
about 4,000 cells and halve the windows per fetch, which would bring the
throughput to about 9.4 cycles a classifier for four windows, at the limit
of 10, and the group of four windows is fixed by the four banks of each
image.

Fix for the next run: shorten the variance unit's square root and window
sums in the RTL, and let ABC map for a shorter delay target.
