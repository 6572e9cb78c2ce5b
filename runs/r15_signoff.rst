r15: r13a rebuilt from a clean checkout and judged by the sign-off
===================================================================

What was run
------------

``make route`` from a clean checkout of commit 75c536a on a new machine,
8 threads, every stage under make: synthesis 47 s, floorplan 11 s, grid
23 s, global placement 43 s, placement 373 s, tree 975 s, global route
2,040 s, detailed route 9,819 s. The tree and global-route figures equal
r13a's (setup -0.144 ns after the tree, 1,860 skew pads, 2,690 diodes,
-0.859 ns in the flow's SDC at global route), so r15 is r13a's database.

Detailed routing: 67,499 violations on the first pass down to 0, then three
antenna rounds (first passes 10,264, then down to 0 each), and the antenna
check finds no violation. The first antenna round took most of the time:
its passes stayed at 106 violations for four passes while the router ran on
about 1.2 cores of 8 (cpu 4 min 05 s against 3 min 31 s elapsed on one
pass), since the violations lay in a few places. r13a's record gives 76
minutes for the same route; the 9,819 s here are from the stage's own
timer.

Antenna diodes on the routed database, counted by the net they sit on
(a query on route.odb; the class of a net is that of its driver):

==========================================  ======  ======
net class                                   diodes  nets
==========================================  ======  ======
driven by a wire repeater (repair_design)   1,426   435
driven by logic                             927     341
into an SRAM input                          298     118
driven by a gain or fan-out buffer          291     165
driven by a long-wire buffer (max_length)   96      34
driven by an input port buffer              89      21
clock nets                                  85      60
driven by a rebuffer (setup repair)         7       5
total                                       3,219   1,179
==========================================  ======  ======

Sign-off on the routed database
-------------------------------

``signoff run signoff/fde.toml -D stage=route --only slack,clocks,electrical
--out build/signoff/route -j 4`` on route.odb, before the repair round
(the tool extracts its own parasitics; GDS-based checks were left out):

- slack: setup at ss -1.515 ns, 572 of 23,598 endpoints, worst
  ``u_integral.low_first_row`` to ``u_integral.upright_high_history[566]``;
  hold -0.312 ns at ss (16 endpoints), -0.179 ns at tt (22), -0.093 ns at
  ff (19); in shift mode, setup -0.466 ns on ``rst_n`` into antenna diodes
  and recovery -0.122 ns on ``rst_n`` into the register port's
  synchroniser at ss.
- clocks: clock-pin slew at tt 181 ps against 150 ps on 1,489 of 11,372
  pins; latency 8.74 ns at ss; skew 1.16 ns; port-register skew 0.298 ns.
- electrical: 1,278 pins over the 1.5 ns slew limit at ss (worst 2.60 ns
  at ``u_variance.g_block[4].u_gate.u_cell_split_4/GATE``), 191 over
  capacitance (worst ``u_variance.column_enable[4]`` at 572.9 fF), 2 over
  slew at tt. Of the 1,441 slew rows of the report, 355 are antenna
  diode pins and 47 repair buffers' inputs.

Causes read from the reports
----------------------------

- Setup: ``u_integral.low_first_row`` masks about 130 bits of the
  history's oldest words (RTL: three 36-bit words and two 9-bit
  neighbours). Placement repair made it a chain of 28 buf_8 to buf_16
  through the integral unit, 11.6 ns of the 12 ns period, and the launch
  and capture clocks part at the port buffer's repeater. On r15's
  placement database the history's bit columns lie apart: bit 0 of the
  upright history's words at x = 1,100 to 1,130 um, bit 35 at x = 4,480
  um, and the 3,454 history flops span x = 775 to 4,526 um (a query of
  the flops' positions). Each 9-bit pixel column goes to its own bank's
  write data, which pulls it towards that bank, and the mask register
  reaches all four columns. This is the RTL's fan-out: one register
  where each pixel column needs its own copy, placed with its column.
- Hold at ss: the capture clock of ``g_lane[1].u_lane.code_1[4]`` arrives
  1.58 ns after the launch clock of ``u_sequencer.i2_coefficient_1[4]``.
  On the extracted wires, the clock repeaters that repair_clock_nets put
  on the trunk (buf_6 and buf_8, not clock buffers) drive 200 to 270 fF
  with 0.4 to 0.7 ns of slew each; the skew pads were set on placement
  estimates, which do not see that.
- Clock-pin slew at tt: leaf clusters of 30 sinks within 100 um on one
  clkbuf_16, whose routed leaf nets carry up to 120 fF.
- Electrical: the clock-gate copies share their enable nets, so that a
  ``u_variance.column_enable`` bit reaches each copy's GATE pin across
  the block; and diodes added after the global-route repair load nets
  that the repair had just sized.
- Shift-mode ``rst_n``: the bound of 12 ns from the reset input reaches
  the diode pins on the reset net as endpoints.

Repair round and final database
-------------------------------

``make repair`` (one round on extracted parasitics): before the round the
flow reads setup -1.640 ns (TNS -492.9 ns) at ss, hold -0.093 ns at ff and
-0.312 ns at ss, 1,280 slew and 191 capacitance violations. Its setup
repair stopped at -1.436 ns in the flow's own SDC, whose worst endpoint is
the flow-only ``scan_en`` bound into ``u_regs.held_wdata[6]/SCE``; 150 hold
buffers, 77 repair buffers, 127 resized cells; 509 cells new, moved or
resized, 698 nets rerouted.

Its detailed route of the 698 rerouted nets did not settle. Violations
after each pass::

   13647 4079 3356 691 300 190 124 99 88 88 81 80

From the ninth pass on, each pass took 8 to 13 minutes on about one core
of 8 (cpu 13 min 59 s against 12 min 56 s elapsed on the twelfth), the
remaining violations lying in a few places. The round was stopped in its
thirteenth pass, 82 minutes after it started, so no repaired, filled or
streamed database exists, and the whole sign-off, its GDS checks (DRC,
LVS, IR drop) and our own checks on a final database were not run in this
session. Where the last violations lie was not read: the router writes
its report only at the end of the stage.
