r10: floorplan candidates
=========================

Run r08 placed all logic in the 347 um channel between two centred rows of
SRAMs and left about 890 um empty at each end of the die. Port 1 of every
SRAM, the lanes' read port, faced the die edge, so the band data went out to
the outer channels and back through 60 um gaps. We judged three floorplans
at placement and global route, with the two-lane netlist (synthesis without opt_share, ABC at 8 ns),
before the column alignment's selects were moved to the banks.

Candidates
----------

- r10a: the columns spread over the core's length (inner gaps of 403 um,
  end gaps of 201 um), port 0 facing the middle channel as before (north
  row R0, south row MX), outer channels of about 60 um, each SRAM data
  output's capture flop or buffer held beside its pin. Die 5,440 x
  1,360 um, placement density 0.55.
- r10b: the same columns with port 1 facing the middle channel (north row
  MX, south row R0) and outer channels of 90 um for port 0.
- r10c: r10a on the die sized for two lanes (5,472 x 1,376 um) at a
  placement density of 0.35.

Each ran floorplan, grid, global placement, placement with repair, the
tree and global routing with repair and antennas, on 4 threads in a
checkout of its own (``set threads 4`` there only). r10a and r10b ran the
flow of commit 87365bd (timing-driven placement off) with the gain-based
repair that f1ddf00 committed; r10c ran the flow of commit f1ddf00 without
its buffering of the clock port's wire. Timing-driven global
placement was off in all three: its first repair pass had not finished
after 17 minutes at the stock 64% overflow, nor after 10 minutes at 35%,
with the logic spread over the core. Stack samples showed it in
repair_design, net after net. Gain-based buffering (``repair_design
-buffer_gain 4``) did the placement's repair in about 80 s.

Results
-------

The slack is setup at ss in func, on placement estimates with ideal clocks
at placement, and on global-route parasitics after the tree.

=================================  ===========  ===========  ===========
figure                             r10a         r10b         r10c
=================================  ===========  ===========  ===========
setup after placement repair       +0.172 ns    +0.310 ns    +0.233 ns
setup after the tree's repair      +0.373 ns    +0.214 ns    +0.164 ns
global route overflow              0            2,820        0
usage met1 / met2 / met3 / met4    21/19/17/7%  failed       25/21/17/6%
setup after global-route repair    -0.304 ns    \-           +0.040 ns
setup after antenna repair         -0.634 ns    \-           -0.050 ns
hold at ff                         -0.028 ns    \-           +0.029 ns
antenna: jumpers, diodes           263, 2,154   \-           562, 2,127
=================================  ===========  ===========  ===========

- r10b stopped in global routing with 2,820 overflows after 50 iterations
  (1,018 on met1, 1,570 on met2). Port 0 carries write data, read data,
  address and controls, twice as many nets as port 1, and with port 0 on
  the outer edges they all had to pass the gaps.
- r10a routed without overflow after extra iterations. Its logic packed
  into a block of about 1.6 x 0.6 mm at the centre (runs/r10a_congestion.png),
  and the worst path went from the column alignment's image select
  (``u_align.tilted``) out to the far banks' capture flops and back to
  ``u_align.values_0[27]``: 5 mm of buffered wire, -0.634 ns. The bank
  data itself fits the cycle; the shared select does not.
- r10c spread the logic over the middle channel and the two inner gaps
  (runs/r10c_place.png, runs/r10c_congestion.png). After the global-route
  repair its worst path was +0.040 ns in the variance unit's squares, and
  the alignment path was no longer the worst. The diodes then took it to
  -0.050 ns. It uses more wire than r10a (met1 demand 277,000 against
  229,000 tracks) and spreads it at lower density.

Antenna repair tried jumpers alone first and then diodes: 799 violations,
263 jumpers and 2,154 diodes in r10a, 930 violations, 562 jumpers and
2,127 diodes in r10c. Run r08's single combined repair at the same step
placed 766 jumpers and 6,588 diodes.

Decision
--------

We kept r10a's arrangement (port 0 to the middle, columns spread) at r10c's
density of 0.35, and moved the alignment's selects to the banks (commit
6e32960): each lane, port, image and bank has its own registered select,
so the gating sits beside the capture flops and only the OR of the gated
words crosses the die. Run r11 takes that through to GDS.

Not measured: the placement of r10a and r10b with timing-driven global
placement, and r10b's congestion map, which the failed routing did not
write.
