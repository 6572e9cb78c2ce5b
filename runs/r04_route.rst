r04: a routing experiment on the tree of r02
============================================

This run is an experiment, not a build of a commit. It ran on a copy of the
r02 placement with a tree built by an earlier form of flow/cts.tcl, and with
a form of flow/route.tcl that repaired setup and hold on global-route
parasitics with incremental rerouting before the antenna repair. Neither
form is in a commit, so the run does not rebuild from the repository. Its
figures show what detailed routing and the sign-off timing checks make of
this floorplan.

Global routing had no overflow. After the repair on global routes the
flow read -0.822 ns of setup (TNS -18.0 ns) and -0.072 ns of hold at ff.
The antenna repair then inserted about 9,000 diodes. The detailed router
started from 31,696 violations and reached 0::

   [INFO DRT-0199]   Number of violations = 34.
   [INFO DRT-0199]   Number of violations = 29.
   [INFO DRT-0199]   Number of violations = 0.

The routed database was judged by ``signoff run -D stage=r04_route --only
slack,clocks,electrical,routing,antenna``:

============  ==========================================================
check         result
============  ==========================================================
routing       passed: no router marker, open, short or pin outside
antenna       170 nets over the ratio (419 and 965 at most 400 are the
              first two), on met2 and met3 into the variance unit's flops
slack         setup -7.026 ns at ss, 1,656 of 24,016 endpoints; hold
              -1.294 ns at ss and -0.451 ns at ff, 124 endpoints at ff
electrical    9,701 pins over the 1.5 ns slew limit at ss, the worst on
              antenna diodes (5.864 ns), and 1,006 over capacitance
clocks        clock-pin slew up to 1,332 ps at tt on 1,800 pins (at most
              150), port-register skew 0.601 ns (at most 0.5)
============  ==========================================================

::

   fail setup/func/ss_100C_1v60: -7.0262 ns (at least 0),
   u_sequencer.alive[2]$_DFFE_PN0P_/Q to u_sequencer.gen_stage_last$_DFFE_PP_/D;
   1656 of 24016 endpoints miss, by 3149 ns in all

Diagnosis. The diodes were inserted after the last timing repair, onto long
nets with weak drivers, and nothing repaired slew or timing after them.
That alone gives the multi-nanosecond slews and most of the setup loss. The
clock-pin slews lie behind the variance unit's 16 clock gates, whose gated
nets the tree left without buffers of their own. The hold misses lie in the
generator's history shift registers, on paths that the placement estimate
had treated as met.

Fix for the next run: repair slew and capacitance after the antenna
repair (or repair antennas before the repair on global routes, with diodes
only), repair again on the detailed-route parasitics before filling, and
build the gated clock nets of the variance unit as tree nets of their own.
The route stage of the committed flow must first get past EST-0104, which
the antenna repair's jumpers caused in r03.
