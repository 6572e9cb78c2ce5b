r02: variance unit retimed, scan chains stitched
=================================================

Commit dac0e71, ``make place-report`` on 8 threads. The variance unit's wide
adders became carry-select and its four window adders one shared
accumulator (r01 showed all five worst paths there), and the eight scan
chains are now stitched right after global placement. Global placement took
16 minutes and the rest of placement 4.

.. image:: r02_place.png
   :width: 100%

=====================================  ==========  ==========
figure                                 r01         r02
=====================================  ==========  ==========
cells after synthesis                  44,496      43,836
placed cells, without taps and SRAMs   46,516      44,957
flops                                  11,751      11,920
standard-cell area (um2)               552,362     545,524
utilization                            47.4%       47.3%
worst setup slack, func, ss            -0.179 ns   -0.052 ns
total negative slack                   -0.618 ns   -0.133 ns
=====================================  ==========  ==========

The variance unit no longer appears among the worst paths. The four that
still fail lie in the lanes, from the feature sum and the product to the
stage score, which adds the leaf chosen by the compare in the same cycle::

   u_lane_3.product_sum[19] -> u_lane_3.score[19]
   _48902_/X (sky130_fd_sc_hd__or3b_2)   1.127   11.112 v
   data arrival 11.404, required 11.352, slack -0.052

Their total is 0.133 ns, which the clock tree stage's repair is expected to
close. The placed design is within 5% of the period, which was the aim of
this stage. The scan stitching added about 0.04 ns to the worst path
through the extra load on Q nets.
