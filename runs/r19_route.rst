Run r19: placement, tree and global route of the DR25 synthesis, leaf split and held SRAM neighbours
====================================================================================================

Run r19 is ``make gds`` on 8 threads in its own build folder, at commit
521e659 (synthesis as at c1f9fac, whose inputs the later commits did not
change), with these changes against r18 (runs/r18_route.rst):

- the integral's low half holds its first-row flag once for each column,
  and the integral and the sequencer are mapped by the project's own ABC
  script with every other unit mapped on its own (DR25,
  runs/r19_synthesis.rst);
- the tree stage cuts every clock leaf net whose sinks span more than
  200 um (width plus height) and drives each part from a copy of its leaf
  buffer (DR24);
- from the end of placement on, the SRAM pin drivers and the cells held
  beside the SRAM data outputs are fixed in place and the nets between
  them and the SRAM pins are held from repair (DR27, DR28);
- the repair round repairs slew and capacitance with 20% margin and takes
  three antenna rounds (not reached in this run).

Function checks of the RTL change
---------------------------------

``make signoff-function SIGNOFF_JOBS=2`` (``signoff run --only
lock,design,bench,coverage,mutants``) on commit c1f9fac, in a work tree
that has no lock to compare::

   N/A   lock         there is no lock in the work tree, so nothing was compared
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        15 of 15 items passed, 179 s
   PASS  coverage     3 of 3 items passed, 181 s
   PASS  mutants      2 of 2 items passed, 841 s
   figures: bench_classifier_cycles=9.62

The mutant survivors are the five known ones (numbers 9, 18, 97, 98 and
99 of this draw: the stage-table clock gate's inverted CLK, the rotation
compare's bit 0, ``u_variance.sum_pending``, ``u_sequencer.transition``
and the emit-started compare), none in the integral. The lock group was
not applicable there; the lock itself is unchanged.

Two stops of the tree stage
---------------------------

The first form of the held SRAM neighbours marked the cells dont-touch as
well, and the tree stage stopped three times on held capture flops: the
tree builder refused to reconnect a held flop's clock pin (ODB-0370), the
skew padding could not put a pad before one (RSZ-3017,
``u_band.port1_upright[71]/CLK``), and the hold repair stopped when it
wanted a buffer before a held flop's scan input (RSZ-3009,
``u_band.port0_tilted[1]/SCD``, driven by
``u_integral.tilted_high_history[534]``). The tool stops on such a cell
rather than passing it by (design review DR30). The cells are now fixed in
place but may be resized, and only their SRAM pin nets are held (commit
521e659); the run was restarted from placement.

Placement and tree
------------------

==========================================  ==================  ==================
figure                                      r18                 r19
==========================================  ==================  ==================
cells after synthesis                       38,079              40,962
instances at global placement               100,579             103,462
HPWL at the end of global placement         3.263 m             3.511 m
setup before the placement repair           -1.450 ns,          -2.105 ns,
                                            75 endpoints        618 endpoints
setup after the placement repair            +0.223 ns           +0.305 ns
clock-gate copies                           318                 335
leaf nets cut, leaf buffer copies           \-                  356, 591
skew pads                                   1,516               2,127
hold buffers at the tree                    691                 497
setup after the tree                        -0.135 ns           +0.276 ns
hold at ff after the tree                   +0.046 ns           +0.049 ns
==========================================  ==================  ==================

The setup at ss after the tree meets its figure for the first time in the
current design: the DR25 path is off the top, and the worst endpoint after
the tree's repair is ``u_sequencer.f1_address[3]``.

Global route
------------

The first pass of global routing found 12% more demand than r18's
(940,202 against 838,109 units, 24.8% against 22.1%; met1 34.3% against
30.1%), took 81 extra iterations and 57 minutes (r18: 2 minutes, none)
and ended with 31 overflows (11 on met1, 2 on met2, 18 on met3). The first
pass may end with overflows; the pass after the global-route repair must
end with none.

The global-route repair (``repair_design`` with a 1,000 um wire bound, on
the first pass's congested estimates) then ran for 65 minutes on one core
without finishing its first iteration, where r18's whole global-route
stage took 28 minutes. The run was stopped there, 7,335 s into the stage,
and judged at the first pass: the netlist brings too much wire for this
floorplan (design review DR31). No later stage of r19 ran: no detailed
route, repair round or sign-off, so the leaf split's clock-pin slew and
the held SRAM neighbours were not measured on a routed database.
