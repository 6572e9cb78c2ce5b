Run r19: synthesis trials for the integral's worst path (DR25)
==============================================================

r18's repaired database missed setup at ss by 0.711 ns on 15 endpoints,
all on one path of the integral's low half (design review DR25): from
``u_integral.sum_first_row`` through three fan-out buffers to the row
masks of 126 history bits, then a nine-stage ripple of maj3 cells into
``u_integral.upright_carry[4]``. Read cell by cell in the whole sign-off
run's report (setup, func, ss), the 11.55 ns of data path were 0.83 ns of
clock to output, 1.0 ns of fan-out buffers, 6.5 ns of maj3 ripple at 0.73 ns
a stage, and 1.7 ns into a 110 fF wire to the capture flop. Two causes
are fixed here:

- The one flag register fans out to every mask gate of the low half. The
  low half now holds the flag once for each pixel column, as DR22 did for
  the high half (``sum_first_row_copy``, one register each, kept apart by
  ``keep`` and placed at the centre of its loads by the placement stage).
  The function is unchanged: each column's words are masked by its own
  copy, and the copies load from the same beat flag.
- ABC's default mapper turns the adder map's prefix carries into the
  ripple (DR25). The integral and the sequencer are mapped by the
  project's own script (``dch`` and the delay-driven ``map``), and every
  other unit is mapped by the default script on its own
  (flow/synth.tcl, ``abc_units`` and ``abc_own_script_modules`` in
  flow/settings.tcl).

Trials
------

Each variant was synthesized by flow/synth.tcl at LANES = 2 (about 40 s
each, side by side) and timed on the netlist alone with OpenSTA at ss,
with the flow's function-mode SDC, ideal clocks and no wires. A figure is
the worst setup slack of the endpoints named in its row, in ns; these are
netlist figures, not layout figures, and they only rank the variants.

========================  ======  ======  ======  ======  ======  ======  ======
endpoints                 r18     v1      v2      v3      v5      v4      r19
========================  ======  ======  ======  ======  ======  ======  ======
integral, upright carry   2.179   3.408   3.213   5.116   4.640   3.213   5.116
integral, tilted carry    3.016   3.385   2.807   3.487   3.821   2.807   3.487
integral, history         2.867   3.641   3.068   3.724   3.765   3.068   3.724
sequencer, f1_address     2.687   2.242   2.281   2.129   2.242   3.256   3.280
sequencer, f0_address     2.667   2.242   1.944   2.353   2.242   2.377   2.498
lanes                     2.083   2.087   2.340   2.340   2.087   2.340   2.340
variance                  2.482   2.272   2.455   2.455   2.272   2.455   2.455
results                   4.294   3.748   4.044   4.044   3.748   4.044   4.044
cells                     38,079  38,851  38,392  38,425  38,851  40,986  40,962
========================  ======  ======  ======  ======  ======  ======  ======

- r18: the design as routed in r18 (RTL 2a2a1cf), one ABC run over the
  flattened design.
- v1: the integral by the own script, the rest in one default run (the
  synthesis of trial r18b, runs/r18b_integral_abc.patch).
- v2: the integral by the own script, every other unit by the default
  script on its own.
- v3: v2 with the low half's flag held once for each column.
- v5: v1 with the flag held once for each column.
- v4: the integral and the sequencer by the own script, every other unit
  by the default script on its own.
- r19: v4 with the flag held once for each column, the committed choice.

In r18b (v1's netlist) the sequencer's address path, 2.242 ns here and
0.445 ns below r18's, became the worst at global route at -0.416 ns, so the
netlist figures were read as a ranking of what layout would face. r19 has
the integral's upright carry 2.9 ns and the sequencer's address paths
0.6 ns and 0.2 ns (f1, f0) over r18, and its worst figure, a lane's at
2.340 ns, over r18's worst (2.083 ns). The standard-cell area grows by
4,030 um2 (1%), the cells by 2,883, mostly small ones.

What the trials also show:

- The copies of the flag take the upright carry from 3.213 to 5.116 ns
  (v2 to v3) and from 3.408 to 4.640 ns (v1 to v5).
- ABC's result for one unit moves with a change in another even when each
  unit is mapped on its own: the sequencer, mapped alone in both v2 and
  v3, which differ only in the integral's RTL, came out with different
  cells on its f0_address path (1.944 against 2.353 ns). The cause was not
  traced. The lanes, variance and results figures were the same in every
  variant that mapped them alone.

The RTL change after the freeze at 2a2a1cf is the flag copies of
rtl/fde_integral.v; its reason is DR25 and this record. Its function
checks are in runs/r19_route.rst.

Wire at global placement
------------------------

r19's global placement ended at 3.511 m of half-perimeter wire against
r18's 3.263 m (+7.6%, for 2.9% more instances), and its global route found
12% more demand (runs/r19_route.rst). Two of the trial netlists were then
taken through floorplan, grid and global placement on the same scripts
(``make global-place`` in their own folders, 8 threads) to find which
choice brings the wire:

=========================================  ========  ==========  =========
netlist                                    cells     instances   HPWL
=========================================  ========  ==========  =========
r18 (one ABC run)                          38,079    100,579     3.263 m
v5 (integral by the own script, the rest   38,851    101,351     3.310 m
in one run, flag copies)
v3 (integral by the own script, every      38,425    100,925     3.395 m
other unit alone, flag copies)
r19 (integral and sequencer by the own     40,962    103,462     3.511 m
script, every other unit alone, copies)
=========================================  ========  ==========  =========

Mapping the units one by one costs about 2.6% of wire at global placement
and the sequencer's own mapping about 3.5% more; the integral's own
mapping with the flag copies costs 1.4%. Why the unit-by-unit mapping
lengthens the wire (the cells are fewer) was not traced. The next
synthesis to route is v5's, which keeps the integral's fix at the least
wire, with the sequencer's address path (2.242 ns on the netlist, the
path that failed r18b at global route) taken up on its own.
