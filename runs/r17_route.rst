r17: the RTL of commit 2a2a1cf routed, with the flow changes read from r15
==========================================================================

What was run
------------

``make gds`` on 8 threads in the build folder of r15, with the stage
inputs of commit 8e7935d (RTL of 2a2a1cf, DR22); later commits change
only the repair stage and documents. Every stage from synthesis
on ran again under make, since the RTL and the SDC changed: synthesis
63 s, floorplan 12 s, grid 27 s, global placement 49 s, placement 320 s,
tree 921 s, global route 1,326 s; detailed routing had not finished when
the session ended (below).

Flow changes against r15, each from a cause read in r15 or r16:

- Placement: the four first-row flag copies start at the centre of their
  loads before repair (r16 put them side by side). They were legalized at
  x = 1,167, 1,233, 2,046 and 1,263 um: each copy drives 3 to 9 mask
  gates, and global placement had put those gates near one another, so
  the copies still do not sit 3.4 mm apart.
- Tree: leaf clusters of 20 sinks instead of 30 (clock-pin slew at tt
  181 ps in r15, DR24).
- Flow SDC: no setup check from ``test_mode`` and ``scan_en`` (the
  sign-off holds both constant). A first try, a 12 ns bound from the
  ports, counted the reference register's 8.7 ns clock arrival into every
  path: on r15's routed database the repair round then read -6.331 ns on
  13,194 endpoints, and it was dropped before any stage of r17 used it.
- Repair round: the reroute is bounded to 8 passes and one antenna round,
  and writes its violation report every fifth pass (see the trials below).

Placement, tree and global route
--------------------------------

Setup at ss in the flow's SDC:

==========================================  =======================  =======================
figure                                      r15 (one flag)           r17 (four copies)
==========================================  =======================  =======================
cells after synthesis                       37,879                   38,079
cells placed, without taps                  43,605                   43,815
setup before the placement repair           -3.795 ns,               -1.379 ns,
                                            334 endpoints            61 endpoints
setup after the placement repair            +0.278 ns                +0.113 ns
clock-gate copies                           \-                       322
skew pads                                   1,860                    1,785
setup after the tree                        -0.144 ns                -0.220 ns
hold at ff after the tree                   \-                       +0.039 ns
global route overflow, first / second       0 / 0 (13 and 15 extra   0 / 0 (6 and 9 extra
                                            iterations)              iterations)
setup at global route (after its repair)    -0.859 ns                -0.122 ns
hold at ff at global route                  \-                       -0.001 ns
antenna diodes at global route              2,690                    2,776
==========================================  =======================  =======================

r15's figures are those of its record and of r13a's; a dash is a figure
that its record does not give. r15's flow SDC still timed the test
controls from clk's edge, which its global-route figure includes. Global routing used 30.8% of met1, 24.8%
of met2, 19.2% of met3 and 5.9% of met4 after its second pass; the map is
runs/r17_congestion.png: the logic fills the middle channel from the
second column to the fourth and the gaps beside the classifier SRAMs,
and the outer gaps stay nearly empty.

The worst path after the tree is no longer a flag path. It runs from
``u_integral.sum_first_row`` through three fan-out buffers and the low
half's row mask into a 9-bit ripple carry of ``maj3`` cells, 0.7 to 0.8 ns
each at ss, to ``u_integral.upright_carry[4]``: 11.1 ns from the clock
pin. On the synthesized netlist alone (no wire, ideal clock, one static
timing query at ss) the same logic takes 8.7 ns. ABC reports its own worst
path at 8.02 ns, a lane's product sum. Synthesis trials, none
committed, each timed on its netlist alone at ss with ideal clocks:

- a delay target of 6 ns instead of 8 ns: the same netlist, bit for bit;
- one area-flow round instead of four (``&nf -F 1``, no downsizing): this
  path 9.01 ns, ABC's area 18% larger;
- the same 3-operand 11-bit add in a module of its own: Yosys hands ABC
  the adder map's Kogge-Stone carries (its log names the template), and
  ABC's ``&nf`` maps them to 16 maj3 cells even at a 2 ns target (2.67 ns
  in ABC's model); ``dch`` and ``map`` in its place give one maj3 and
  2.04 ns;
- ``dch -f`` and ``map`` on the whole design: this path 8.04 ns, a lane's
  sum 8.91 ns (8.82 before), 46,337 cells against 38,079.

So ABC's mapper, not the RTL or the adder map, makes the ripple, and the
one mapper that keeps the carries costs 8,000 cells. This is design
review DR25.

Repair-round trials on r15's routed database
--------------------------------------------

The repair round (flow/repair.tcl) was run twice on a copy of r15's
routed database, with r17's SDC, in a folder of its own and beside r17's
stages:

================================  ==================  ==================
figure                            trial 1             trial 2
================================  ==================  ==================
flow setup before the round       -1.515 ns (TNS      same
                                  -369.1)
setup after its repair            -1.270 ns, 413      same
                                  endpoints
hold buffers                      150                 150
cells new, moved or resized       509                 509
nets rerouted                     688                 688
padding on new and resized cells  1 site (global)     2 sites
violations after each pass        13566 4297 3475     13802 4370 3729
                                  822 327 153 120     704 331 209 191
                                  94 94
================================  ==================  ==================

With the flow-only ``scan_en`` path gone, the round's setup repair reads
the sign-off's figure (-1.515 ns) and improves it by 0.245 ns. The
violation report after five passes places 140 of trial 1's 153
violations in two spots at the corners of the north row's classifier
SRAM (x = 2,300 to 2,450 um and 3,000 to 3,100 um, y = 800 to 900 um),
where the global route is densest; 92 of the 153 are on met1. Padding
the new and resized cells did not help (209 after five passes, 137 of
them in the same spots) and is not used. Trial 1 was stopped in its
tenth pass and trial 2 in its eighth.

Detailed route
--------------

The detailed route of r17 converged, but slowly, and its first antenna
round did not settle before the session ended. Violations after each pass
of the first route::

   67567 36863 33156 4596 1194 636 523 401 335 323 209 171 127 127 127
   127 115 577 118 63 33 29 29 29 29 29 29 10 10 3 3 3 0

about 9,000 s by the router's own timers. The violation reports of every
fifth pass place them in one spot: 401 of 636 after the fifth pass, and
every one from the fifteenth on (127, 33, 29, 3), in a box of 70 by 55 um
at x = 2,329 to 2,398 um, y = 839 to 893 um, just outside the south-west
corner of the north row's classifier SRAM (``u_classifiers.u_low``, from
x = 2,394 um, y = 895 um). Cells cover 36% of that box (a query of the
global-route database), so the wires, not the cells, crowd it: the
channel's horizontal routes turn there into the gap beside the
classifier column. It is the first of the two spots of the repair-round
trials on r15.

The antenna check then found 271 nets (353 pins) over the ratio; the
repair placed 557 diodes and 58 jumpers, and the reroute went::

   12866 3368 2607 495 296 248 221 218 215 210 196 196 191 184

It was still running in its fifteenth pass when the session ended, so
r17 has no routed database: no repair round, final database, GDS or
sign-off run on it. Where the antenna round's violations lie was not
read (the router writes that report at the end of the stage).
