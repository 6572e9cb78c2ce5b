Design review
=============

The plan was reviewed twice against the requirements alone, by working
concrete cases through it: ordinary operation, limits, errors and mode
changes, and the area, pin, timing and power budgets. Every finding below
came with a failing case, and the plan was changed before the RTL was
written. Severity is critical (the block fails functionally or cannot meet a
requirement as planned), major (a target at real risk, or a large rework) or
minor. The last column names the testbench run (``+test=NAME``), model check
or flow run that covers the finding. The results of those runs are recorded
in runs/.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - Window (0, 0) needs the integrals of row -1 and column -1. Row -1 maps
       to slot 31, which holds the previous tile's row, and upright column -1
       maps to column 63 of another row. Every window on the top or left edge
       gets a wrong sum and norm.
     - critical
     - The corner address generator flags row -1 and upright column -1, and
       the column alignment forces them to zero.
     - ``edges`` (window (0, 0) after a tile of non-zero pixels)
   * - DR2
     - The tilted recursion at columns 0 and 63 needs ``T(-1, y-1)`` and
       ``T(64, y-1)``. Taking them as zero gives a stored image that is not
       the tilted integral of the tile.
     - major
     - ``T(-1, y) = T(0, y-1)`` and ``T(64, y) = T(63, y-1)``, which is what
       zero pixels outside the tile give.
     - model self-check against a brute-force triangle sum; ``edges`` with
       bright edge columns
   * - DR3
     - A flat window gives ``400 Q - S^2 = 0``, so every classifier compares
       0 with 0 and a black frame passes or fails the whole cascade.
     - major
     - A radicand of 0 gives the norm 400, a deviation of 1. The window area
       is all 400 pixels.
     - ``flat`` (all-0, all-255 and uniform tiles)
   * - DR4
     - The header had no width. Windows on padding were evaluated, and the
       last group of a row read past column 63.
     - major
     - The header carries the valid width (20 to 64), tiles overlap by 19
       columns, and lanes with ``x0 > W - 20`` start dead.
     - ``edges`` (widths 20, 36 and 64; a last group with one live lane)
   * - DR5
     - With the lanes behind, the next tile's row 0 overwrote slot 0 while
       the current tile's last window rows still needed it.
     - major
     - ``pix_ready`` stays low from the tile's last pixel beat until its last
       window row has retired.
     - ``boundary`` (two tall tiles with ``det_ready`` stalling)
   * - DR6
     - A core reset while the acknowledge is in the ``reg_clk`` synchronizer
       gave an acknowledge with cleared data, and a register reset while the
       core sampled the address flops gave a write to an address the CPU
       never gave.
     - critical
     - Only the request and acknowledge levels are reset. Address, write
       data and read data flops have no reset, the outcome of each case is
       specified, and core register writes are idempotent.
     - ``handshake_race``, ``core_reset``, ``reg_reset``
   * - DR7
     - 151 south pins in one 60 um gap need 0.40 um a pin against a met2
       pitch of 0.46 um.
     - major
     - The south pins spread over about 400 um under C1, grouped by
       interface.
     - floorplan check (pins on their edge and in their window)
   * - DR8
     - The SRAM address and mask pins carry a 0.04 ns transition limit that
       no cell meets, and the pin map was wrong.
     - major
     - The pins are listed with their reason, their SDC limit is derived,
       the flow reads a run-time copy of the Liberty without the 0.04 limit,
       and each last driver is placed near its pin.
     - sign-off electrical check; placed driver-to-pin distances
   * - DR9
     - A stage boundary cost about 8 cycles, so a group whose windows all
       fail a short first stage took 11 to 13 cycles a classifier.
     - major
     - The first classifier of the group's first stage is kept in flops,
       and the next stage's first classifier is read while the last corners
       are in flight.
     - ``workload`` (``FIGURE classifier_cycles``; the cascade has a short
       first stage)
   * - DR10
     - At tile start the generator holds port 0 for about 496 cycles, and
       the first column sums of squares needed 320 reads after that.
     - minor
     - The first column sums are built from the generator's pixel stream as
       rows 0 to 19 arrive.
     - ``workload``
   * - DR11
     - The bank-to-lane carry was understated: a row of five SRAMs is
       3,656 um, and the worst carry is about 2.3 mm.
     - minor
     - The figures were corrected, and the side-gap blockages admit
       repeaters. It still fits one cycle.
     - placed and routed slack on the capture-to-lane paths of U0, U3, T0
       and T3

Normalizing over the inner 18x18 rectangle, as one reference implementation
does, was considered and left out: it matters only for loading that
implementation's trained cascades unchanged, and the cascade format here is
our own.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR12
     - A tilted rectangle's side corners lie one column outside its pixels,
       so a tilted feature that fills window columns 0 to 19 needs corners at
       columns -1 and 20. At ``x0 = 0`` the corner ``T(-1, y)`` was not
       stored, and at ``x0 = 44`` the address rule read ``T(0, y+1)`` in
       place of ``T(64, y)``.
     - critical
     - Tilted corners are allowed in window columns -1 to 20. Column -1
       reads ``T(0, y-1)`` and column 64 reads ``T(63, y-1)``. Only lane 0
       of group 0 meets a bank conflict, and it gets an extra fetch.
     - ``edges`` (cascade with tilted corners at columns -1 and 20); model
       self-check of every feature type at the window's edges
   * - DR13
     - The norms had no rate budget. One square-root unit at a bit a cycle
       needs 64 cycles for four windows against a shortest group of about 18,
       and ``classifier_cycles`` left out the wait between groups.
     - major
     - ``BUSY_CYCLES`` counts the cycles in which a group waits for its
       norms. Four square-root units work in parallel, and the variance
       reads are spread over the row.
     - ``workload`` (``FIGURE classifier_cycles`` from the counters)
   * - DR14
     - A short core reset, after the core finished a read whose acknowledge
       was already in the ``reg_clk`` synchronizer, let the core repeat the
       read and reload the read data while the register domain sampled it.
     - major
     - After a core reset the core ignores the synchronized request for 16
       cycles, longer than the in-flight acknowledge and the dropped request
       take (156 ns at most).
     - ``handshake_race`` (resets at a sweep of offsets; data is the old or
       the new value, never a mixture, one acknowledge per request)
   * - DR15
     - A core reset just before the SRAM samples a classifier write could
       write another address, while the replay rule suggested that loading
       could continue.
     - major
     - A core reset clears ``CONTROL.LOADED``, and detection runs only once
       the CPU has reloaded the cascade and set it again.
     - ``core_reset`` (``CONTROL`` reads 0 after the reset; the cascade is
       reloaded)
   * - DR16
     - "Detection disabled" was undefined during a tile, so a cascade load
       could meet running lanes on the classifier SRAMs' port 0.
     - major
     - Clearing ``ENABLE`` stops the sequencer after its current group, and
       the rest of the tile is dropped through its last beat. Cascade writes
       are refused unless ``STATUS.STOPPED`` is set.
     - ``errors`` (writes during a tile are refused; ``ENABLE`` cleared in
       mid-tile)

Third review
------------

A read of the first complete sign-off runs (r05 to r08), with the layout
picture, the settings and the pending list, found the faults below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR17
     - The lane count was never set by trial. Only four lanes were built,
       and the placed design had 47,198 cells against a plan of 37,000.
     - major
     - ``LANES`` of 2 and 4 build and pass the bench (3 cannot serve the
       bank grouping and is refused at elaboration). Two lanes are nearest
       the plan within the throughput goal: 41,224 placed cells and 9.62
       cycles a classifier.
     - run r09; ``make bench-lanes LANES=4`` in CI
   * - DR18
     - The SRAM rows were centred, which left about 890 um empty at each
       die end and all logic in one 347 um channel, and port 1 faced away
       from the lanes, so the band data and its clocks went out to the
       outer channels and back through 60 um gaps.
     - major
     - Columns spread over the core's length, judged against port 1 facing
       the lanes at placement and global route. Each SRAM data output's
       load is held beside its pin, and the alignment's selects sit at the
       banks.
     - runs r10a to r10c; run r11
   * - DR19
     - Placement and the tree repaired setup with no margin, while run r08
       lost 0.73 ns from placement to the tree and 1.01 ns from global
       route to the routed layout, and met setup only after its repair
       round.
     - major
     - Setup margins of 0.3, 0.5 and 1.0 ns at placement, tree and global
       route, taken from those losses.
     - run r11
   * - DR20
     - Run r08's routing stage was stamped by hand after its make process
       was stopped, so its database was not shown to rebuild from the
       commit.
     - minor
     - Sign-off figures come only from a ``make signoff`` whose stages
       all ran under make from one commit.
     - run r11
   * - DR21
     - Antennas were repaired with diodes by the thousand: about 8,000
       diodes on 1,568 nets in r08, six on a net where a jumper failed,
       most of them on repair buffers' long nets.
     - minor
     - Jumpers alone are tried first, and diodes then go only where a
       jumper cannot, at a 10% ratio margin in place of 30%.
     - runs r10a and r11

Fourth review
-------------

The sign-off's slack, clock and electrical checks on run r15's routed
database, and a walk of its clock tree, found the faults below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR22
     - One register, ``u_integral.low_first_row``, masks about 130 bits of the
       history's oldest words. Placement repair made it a chain of 28
       buffers, 11.6 ns of the 12 ns period, and setup at ss misses by
       1.5 ns on 572 endpoints.
     - major
     - The flag is held once for each pixel column (commit 2a2a1cf), and
       synthesis keeps the four copies apart; not yet built to routing.
     - function checks at 2a2a1cf; run r16 at placement (-3.795 to
       -1.431 ns before repair); routing open
   * - DR23
     - The tool's H-tree serves the 4:1 core badly: end clusters hang on
       branches up to 1.6 mm away, every other branch is padded to them
       (1,860 pads, latency 8.7 ns at ss), and the trunk's repeaters are
       buf_6 and buf_8 that drive 200 to 270 fF on the extracted wires.
       Hold at ss misses by 0.31 ns where those repeaters skew two lanes'
       branches, and the derate costs most paths about half a nanosecond.
     - major
     - Open. A spine along the core (run r14) cut the latest arrival by
       1.35 ns at the tree stage; its trunk wants fewer, clock-buffer
       stages on upper metal before it is routed.
     - open (runs r14, r15)
   * - DR24
     - Clock-gate copies share their enable nets, so an enable bit of the
       variance unit reaches every copy's GATE pin across the block
       (572.9 fF, 2.6 ns of slew at ss), and leaf clusters of 30 sinks
       give 181 ps of clock-pin slew at tt against 150.
     - major
     - Open. The enable buffered for each copy when the gate is split,
       and smaller leaf clusters. r18's 149 clock pins over 150 ps at tt
       hung on gated branches' leaf nets spread over up to 316 x 220 um,
       which the builder does not hold to its cluster diameter. From run
       r19 on, the tree stage cuts every leaf net that spans more than
       200 um (width plus height) and drives each part from a copy of
       its leaf buffer (356 nets cut, 591 copies in r19), not yet
       measured at tt on a routed database.
     - open (runs r15, r18, r19)

Fifth review
------------

Run r17's placement, tree and global route (the RTL of commit 2a2a1cf),
and two trials of the repair round on run r15's routed database, found the
faults below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR25
     - The integral's low half is added as a 9-bit ripple of maj3 cells
       behind the row mask of ``u_integral.sum_first_row``: 8.7 ns at ss
       on the synthesized netlist alone, 11.1 ns after the tree, the
       worst path of r17 from the tree on. Yosys hands ABC the adder
       map's Kogge-Stone carries, and ABC's ``&nf`` mapper turns them
       into the ripple: the same 3-operand 11-bit add alone maps to 16
       maj3 cells even at a 2 ns target (2.67 ns in ABC's model), and to
       one maj3 at 2.04 ns with ``dch`` and ``map``. One flag register
       also masks 126 low-half bits through three fan-out buffers.
     - major
     - Open. On the whole design, ``dch`` and ``map`` in place of
       ``&nf`` take this path from 8.72 to 8.04 ns unloaded, but the
       cells from 38,079 to 46,337 and the lane sum from 8.82 to
       8.91 ns (synthesis trials, not committed). Trial r18b maps the
       integral alone that way (runs/r18b_integral_abc.patch): the
       path falls from 9.15 to 7.95 ns on the netlist alone for 772
       more cells, but at global route the sequencer's address path
       (``u_sequencer.gen_index`` to ``f1_address``, +0.03 ns in r18)
       took the worst place at -0.416 ns, against r18's -0.224 ns, so
       the patch is not committed. Run r19 takes both: the low half's
       flag held once for each column, and the integral and the
       sequencer mapped by the own script with every other unit mapped
       on its own (runs/r19_synthesis.rst). On the netlist alone the
       upright carry goes from 2.18 to 5.12 ns of slack and the
       sequencer's address path from 2.69 to 3.28 ns, for 2,883 more
       cells; setup at ss after the tree is +0.276 ns (r18: -0.135 ns).
       r19's netlist brought too much wire (DR31), and run r20 maps the
       integral alone by the own script: the integral is off the worst
       list, and the sequencer's address path is the worst at global
       route (-0.193 ns after the repair). Open until a routed database
       shows setup met.
     - open (runs r17, r18b, r19, r20)
   * - DR26
     - The repair round's reroute does not settle: the nets of its new
       buffers cross the two densest spots of the global route, at the
       corners of the north row's classifier SRAM, and after five passes
       140 of 153 violations lie there, each pass then taking 8 to 13
       minutes on about one core. Padding the new cells does not help.
     - major
     - Run r17's own first route also ended its last 17 passes in one
       70 by 55 um box at the corner of that SRAM, where cells cover 36%.
       Commit 8c80a8b keeps cells out of the four classifier SRAM
       corners that face the middle channel (90 x 60 um blockages, rows
       cut). Run r18's first route then reached no violation after 10
       passes in 42 minutes (r17: 33 passes, 2 h 35 min), each of its
       three antenna rounds settled to none, and the repair round's
       passes took 1 to 3 minutes each (90 violations left after five),
       so the round's bound is raised to 20 passes.
     - closed for the first route by run r18; the repair round's
       reroute is judged in runs/r18_route.rst

Sixth review
------------

Run r18's final database and the own checks on it found the faults below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR27
     - Two address pins of ``u_band.u_upright_0`` (``addr1[5]``,
       ``addr1[6]``) are driven by a clkbuf_1 on the final database, not
       by the placement's buf_8: 0.256 ns at ss against the 0.15 ns that
       the flow holds them to. The placed database met DR8; a repair after
       placement put the weak cell there.
     - major
     - From run r19 on, the placement stage fixes the SRAM pin drivers
       and held output cells in place and holds the nets between them
       and the SRAM pins from repair (``hold_sram_neighbours`` in
       flow/common.tcl, set again by each stage that reads a database).
       Run r21 (routed, without the repair round) still has the two
       pins on clkbuf_1 cells, ``load_slew5775`` and ``load_slew5774``,
       already on the placed database: the placement stage's second
       electrical repair, after legalization, ran before the nets were
       held. From commit acc027a on, the nets and cells are
       held before that repair (flow/place.tcl); on run r22's placed
       database all 220 pins are on a buf_8 or a tie cell. On r23nr's
       final database (the same flow) the review check still fails on
       ``addr1[6]``, 0.228 ns: its buf_8 is a wire buffer that also
       drives a repeater 294 um away, and the driver step took any near
       buf_8 as enough. From commit c775daa on, a pin keeps its
       driver only if it is that driver's one load (flow/place.tcl).
       Not yet run.
     - review checks, DR8 (run r18)
   * - DR28
     - ``u_classifiers.u_low.u_macro/dout0[25]`` drives its one cell
       40.8 um away on the final database (reach 30 um), where the placed
       database passed the floorplan check.
     - minor
     - Which stage moved or replaced the load was not read. From run r19
       on, the held cell is fixed in place and its net held, as for
       DR27. In run r21 the load (``sram_output_5960``, buf_12) stands
       where placement put it through the tree and moves about 20 um in
       the global route stage, which lets the held cells go (DR30); the
       floorplan check on r21's routed database reads 42.8 um. On
       r23nr's final database it reads 33.3 um, at
       ``u_band.u_tilted_2.u_macro/dout0[0]``. Open.
     - floorplan check (run r18)
   * - DR29
     - The ECO headroom check crashed on its bad bound (a port, then a
       pin without a net, among the pins over the limit) instead of
       failing on the bound; a real run with such a pin would have
       stopped the same way.
     - minor
     - The check names a port's net through the database and counts a
       pin without a net on its own; the bad bound is then rejected.
     - ``make bounds-bad`` (run r18)

Seventh review
--------------

Run r19 (the DR25 synthesis, the clock leaf split and the held SRAM
neighbours) found the faults below in its tree stage and global route.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR30
     - Cells marked dont-touch stop the tree stage instead of being
       passed by: the tree builder would not reconnect a held capture
       flop's clock pin (ODB-0370), the skew padding could not put a pad
       before one (RSZ-3017), and the hold repair stopped when it wanted
       a buffer before one's scan input (RSZ-3009). In run r20's global
       route, antenna repair would not put a diode on a held SRAM pin net
       (ODB-0373), and six fixed capture flops, resized or with a diode
       beside them, broke their neighbours' padding (DPL-0033).
     - major
     - The SRAM neighbours are fixed in place and only their SRAM pin
       nets are held; the cells may be resized (commit 521e659). The
       tree stage then ran through. The nets' marks are lifted before
       antenna repair (cab60cc), and from global route on the cells may
       move again (034b3a2), so DR28's cells are held only from
       placement through the tree.
     - tree stage of run r19, global route of run r20
   * - DR31
     - r19's netlist, the integral and the sequencer mapped by the own
       script and every other unit on its own, placed with 7.6% more
       wire than r18's (3.511 against 3.263 m at global placement, 2.9%
       more instances); global routing found 12% more demand, took 81
       extra iterations in its first pass and ended it with 31
       overflows, and its repair on the congested estimates ran for over
       an hour.
     - major
     - Trials at global placement (runs/r19_synthesis.rst): the
       unit-by-unit mapping costs about 2.6% of wire and the sequencer's
       own mapping about 3.5%; why was not traced. Run r20 maps the
       integral alone by the own script and the rest in one run (v5 of
       the trials, 1.4% more wire than r18).
     - runs r19, r20

Eighth review
-------------

Runs r20 and r21 and a read of r18's final database found the faults below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR32
     - The sequencer's fetch address ``u_sequencer.f1_address`` is the
       worst endpoint of r20 after the tree (+0.010 ns) and after the
       global-route repair (-0.192 ns at ``f1_address[3]``): from
       ``gen_type`` through the corner table (about 3.3 ns at ss), the
       carry-save step and the six-bit add of the column (3.8 ns), the
       bank select, and 1.7 ns of five wire repeaters to the flop held
       beside its SRAM address pins; the capture leaf is 0.9 ns earlier
       than the launch leaf.
     - major
     - The corner table is read a cycle ahead (RTL, ``corner_point`` in
       rtl/fde_sequencer.v): two registers hold the entries at
       ``gen_index`` and the one after, loaded with ``gen_index`` itself
       from the entries at its next value, so that the table is no
       longer in series with the adds. Netlist slack at ss with ideal
       clocks (OpenSTA on the synthesized netlist, no wires) to
       ``f1_address``: 2.242 ns in r20's netlist, 4.474 ns in r21's.
     - function groups of signoff (bench, coverage, mutants) on the
       changed RTL; run r21
   * - DR33
     - The repeaters that the tree stage puts on long clock wires
       (``repair_clock_nets``) are plain buffers of the repair's choice,
       buf_4 to buf_16: 116 on clock nets in r21's routed database (8
       buf_4, 43 buf_6, 41 buf_8, 7 buf_12, 14 buf_16, 3 clkbuf_8). In
       r18's final database ``wire5849`` (buf_4) drives 248 fF on the
       ``clk`` trunk with 1.07 ns of slew at ss and, with ``wire5848``
       after it, takes 1.51 ns of the clock path (early arrival at ss)
       to ``u_integral.low_pixels[25]``, the latest sink of the own skew
       check (0.996 ns at ss). At the tree the same check on r21 reads
       0.472 ns on placement estimates.
     - major
     - The tree stage gives every repeater of ``repair_clock_nets`` the
       root buffer's cell, clkbuf_16 (commit 29a3319); run r22 takes
       it to global route only. Open until a routed database shows the
       skew.
     - own skew check
   * - DR34
     - The repair round's setup repair on the routed database stopped in
       its first move in run r21 (GRT-0703: no routed segment at a pin
       position, in the incremental global route). Lifting the held SRAM
       pin nets before it did not help (second try, same stop).
     - major
     - The round's setup repair runs without buffer removal, whose merge
       of two nets' wires is the incremental global route's step that
       looks for a segment at the removed buffer's pin (commit 182c002);
       the third try ran through its timing repair. That this was the
       move that stopped is inferred from the message, not traced. In
       run r23 the whole round ran to its end with this change (6,117 s,
       no router violation, no antenna net); its reroute passes 8 to 15
       alternate "guide tiles" passes on one core, about 10 minutes each,
       so r21's reroute, stopped 43 minutes into its seventh pass, was
       most likely slow and not hung.
     - repair stage of run r21; r23
   * - DR35
     - The sign-off's placement check fails on r21's routed database: 577
       cells over the tap distance, the worst ``clock_pad_1_10346948`` at
       47.84 um. The global route and repair stages let every fixed
       instance go (the change of DR30 for the held SRAM neighbours), the
       tap cells and the SRAMs among them; against the placed database
       1,790 of r21's tap cells stand elsewhere on the final one, the
       SRAMs where they were.
     - major
     - Only logic cells are let go (master type CORE); taps and SRAMs
       stay fixed (flow/route.tcl, flow/repair.tcl). On run r22's
       global-route database no tap cell or SRAM has moved. Not yet seen
       on a final database.
     - placement group of the sign-off (run r21nr)
   * - DR36
     - In shift the reset bound fails at ss (r21nr: -0.673 ns from
       ``rst_n`` on 127 endpoints). The port's start point carried the
       mean clock arrival as its reference pin, and set_max_delay
       -ignore_clock_latency drops only the capture clock's latency, so
       the data started 8.144 ns late on run r23's tree (placement
       estimates) and the 12 ns bound left 3.9 ns for the bypass mux and
       a reset tree of over 11,000 pins (3.2 ns on the same database).
     - major
     - In the shift SDC the port resets count from the clock edge (no
       reference pin), so the bound is the tree's own delay (5caa0d1).
       The func SDC took the same change after run r24's tree, where
       the flow's own reading (test controls free) timed the bypass in
       func too: with 11.6 ns of mean clock arrival the tree stage's
       repair ended at -2.205 ns on these reset paths. The early sign-off
       run passes the sdc, constrained and exceptions groups with the
       shift change and notes both ports as timed by set_max_delay alone.
       The signed-off line (run r23c) keeps the shift change and the
       older func SDC, whose bound also holds the mean clock arrival and
       is the stricter of the two; its reset recovery at ss passes by
       2.33 ns. The func change went out of the flow with the per-layer
       estimates (DR37) and is to come back with them.
     - slack group of the sign-off in shift
   * - DR37
     - Detailed routing takes 0.7 to 1.1 ns of setup (r18 0.68, r21 0.88,
       r23 1.10 ns). In r23 the worst paths' long met3 and met4 nets hold
       1.45 to 1.7 times the capacitance that global route estimated, at
       about the length that it routed. The estimates scaled every
       layer's LEF values by one ratio (1.87 at ss), an average over all
       nets of the first routed layout, most of them short met1 and met2
       nets; the extraction reads 2.64 and 2.67 on met3 and met4.
     - major
     - ``scripts/calibrate_rc.py`` fits each layer's capacitance and
       resistance to a routed database's extraction, over its long nets;
       the global-route estimates take each layer's ratio and the
       placement estimates the long nets' average (commit 5ed4b9f, from
       r23's extraction). Runs r24 and r25 take it: in r25 detailed
       routing takes 0.49 ns of setup (-0.019 to -0.504 ns, TNS -8.0
       against r23's -137.9), and over the worst endpoints the data delay
       grows by 0.12 ns on average, against 0.61 ns in r23. The
       signed-off line (r23c) does not take them, because its tree is
       r23's (DR38); the script stays, and the flow of commit a0ac118
       holds the calibrated settings.
     - runs r18, r21, r23 (runs/r23_route.rst)
   * - DR38
     - With the calibrated estimates every clock sink arrives 3.5 ns
       later at the tree (11.0 to 11.9 ns at ss in r24, 7.8 to 8.5 ns in
       r23): the root path carries 12 skew pads (r23: 8) and a chain of 9
       delay buffers (r23: 5); the tree's hold repair finds 1,338 hold
       endpoints (r23: 826) and adds 1,568 buffers in r24, where the
       reset paths failed setup, and 258 in r25 (r23: 41).
     - major
     - A trial (the tree stage of commit b0e71c5 on r25's placed
       database, with only the clock wire estimates set back to r23's,
       not committed) built an 8.5 ns tree (2.41 ns of setup skew before
       the repair against r23's 2.45), 1,935 skew pads, and ended at
       +0.168 ns of setup and +0.049 ns of hold at ff. The builder thus
       makes the slower tree from the higher clock wire capacitance. The
       old values are not the answer: r23's tree routed about 0.6 ns
       later than its estimate (mean 8.73 ns at ss in its sign-off run),
       and r25's routed later than its own. Open: the tree's plan
       (delay buffers, padding target) on the calibrated estimates.
       The sink spread, not the latency, is what setup sees (with 5%
       derates on the clock cells outside the common path), but the
       latency moves every port budget's reference and the hold
       repair's load.
     - tree stage of run r24 (runs/r24_route.rst)
   * - DR39
     - The repair round leaves a few failures in every class, because
       its antenna rounds hang diodes on nets after its electrical repair
       and its hold buffers are timed on estimated wires before its own
       reroute. r23's recorded sign-off run failed on 5 setup endpoints
       (-0.276 ns, each behind two or three dlygate4sd3_1 of 1.2 ns at ss
       with 0.36 ns of hold slack at ff), 22 slew and 3 capacitance pins
       (16 of them diodes on one net), and one clock leaf net over 150 ps
       at tt. Our own skew (0.829 ns), DR8 and DR28 failed on the same
       database.
     - major
     - Two closing rounds after the repair round (``flow/close.tcl``,
       commit b4f1bdb), each on its input's own extraction: electrical
       repair with a buffer of its own for a pin that no resize mends,
       a buffer beside each SRAM data output that drives far or several
       cells, a cut of each leaf net over 0.22 ns of clock slew at ss,
       skew pads on the early branches, hold buffers put back to a
       shorter delay cell where hold keeps 0.03 ns, setup and hold
       repair, and a reroute with antenna rounds. Run r23c (r23's
       repaired database) ends with SIGNOFF PASS and every own check
       passing. The pads move the reference of the functional port
       budgets and of the reset bound with the branch they sit on, and
       the first round's pads routed 0.08 ns slower than estimated, which
       the second round mended; the flow's own reading then times the
       reset bypass at -0.62 ns (test controls free), which no sign-off
       mode times.
     - run r23c (runs/r23c_close.rst)
   * - DR40
     - The automotive ECO on r23c left 46 pins over its 1.0 ns transition
       limit at ss. Fill came out only within 10 um of each new or
       resized cell, so legalization moved one resized cell 383 um from
       its loads (2.89 ns); its slew repair aimed 5% under the limit on
       estimated wires, and the nets of its buffers and several SRAM
       inputs read 1.03 to 1.19 ns once routed.
     - major
     - All fill comes out before anything moves; slew is repaired 20%
       under the limit, what stays over 0.8 ns is mended as in the
       closing rounds, and a second round on the first round's own
       extraction mends each pin over 0.95 ns and repairs hold again
       (commits da227df and 0dfa16a). Run r23c-eco2 closes electrical;
       its setup repair had the test controls free, stayed on the reset
       bypass (DR39) and left the base's worst path 5 ps short at ss,
       so commit 00e73c6 repairs setup with ``test_mode`` and ``scan_en``
       at 0 in both rounds.
     - run r23c-eco2 (runs/r23c_eco2.rst); the whole ECO stage of
       00e73c6 is not yet run
   * - DR41
     - The ECO's setup repair is blind where it matters. repair_timing
       estimates every net from placement, and on r26's final database,
       with the test controls at 0, that estimate reads the 58 endpoints
       within 0.5 ns of the extraction 0.2 to 1.8 ns better: +0.637 ns
       against +0.054 ns at ``u_sequencer.class_address_reg[3]``, the
       endpoint that r23c-eco2 missed at sign-off. The repair at a
       0.1 ns margin printed RSZ-0098 (no setup violations) in the ECO of
       c64ed81, and the same would hold for its second round.
     - major
     - Commit 881a144 reads the extraction's slack at each endpoint
       within 0.5 ns before the estimate takes over, and gives each of
       their clock pins, while setup is repaired, a setup uncertainty
       that takes the estimate's gain back (the SDC's 0.36 ns added,
       since a pin's uncertainty replaces the clock's), in both rounds.
       The stage fails if the worst endpoint then reads other than its
       extracted slack. Tried on r26 by a script outside the project:
       the repair then saw the 2 endpoints under 0.1 ns and resized one
       cell, and a wrong uncertainty failed the check. The closing
       rounds of the base repair on the same estimate and are not
       changed, since the base is signed off. In round 2 the ECO of
       de30531 stopped with EST-0104 where the pins were mended after
       this step, so commit e0a3407 mends them first. Try r26-eco-d2
       (round 1 of de30531, round 2 of e0a3407) reads +0.441 ns of
       setup slack at ss in its sign-off run, against -0.005 ns in
       r23c-eco2.
     - runs/r26_eco.rst, tries d and d2
   * - DR42
     - The ECO's detailed route spends most of the stage in its last
       iterations, on one thread: in the ECO of c64ed81 the search after
       the antenna diodes stayed at 3 violations from its 27th iteration
       to its 42nd, at up to 5 minutes an iteration, and the first
       search took 78 minutes to reach 0 at its 27th.
     - major
     - Commit dc7a30f stops the router at 24 iterations and routes the
       nets of the violations left again from their guides, up to twice.
       In the ECO of dc7a30f on r26 one met1 short between two passing
       nets stayed through both reroutes of the two nets, so commit
       de30531 also takes off, from the second retry on, the wires of every
       net with a guide over a violation (tried on r26's database with
       that report, not in a stage). The ECO of de30531 on r26 routed to
       0 violations at its 23rd iteration without a retry; 167 of 256
       violations of its 6th iteration lay in one 50 um box at the
       south-west corner of ``u_classifiers.u_low``, where the ECO's
       rerouted nets cross the base's wires. Routing every signal net
       again (41f279c) cleared the first route in 40 minutes but left
       214 antenna violations, and stays off. Commit e0a3407 makes the
       second round a stage of its own, so that it can be run again
       without the 2 h 16 min of the first.
     - runs/r26_eco.rst, tries d and e
   * - DR43
     - Measured on the GDS of both revisions built from a clean checkout
       of commit 6f8b484, with the metal and gates inside the cells and
       macros, 29 nets of the ECO and 25 of the base break the technology
       LEF's antenna rule, the worst
       ``u_integral.beat_pixels[5]$_DFF_P_/D`` at a met3 side-area ratio
       of 5,043 against 2,774. check_antennas, in the flow and in the
       sign-off, found none. The kit's cell LEF gives the pin of
       sky130_fd_sc_hd__diode_2 a gate area of 0.4347 um2, equal to its
       diffusion area, and check_antennas adds it to the gate area of the
       net, so each diode lowered the ratio as well as raising the limit.
       On a test net of 501 um of met3 into an sdfxtp_1 D pin (0.159 um2)
       with two diodes, check_antennas read 778 against 2,948, where the
       metal over the real gate is 5,035.
     - major
     - Commit 064e548: the antenna-lef stage also writes a run-time copy
       of the cell LEF in which the antenna cell's pin keeps its
       diffusion area and has no gate area, and gives any signal input
       without a gate area 0.06 um2, as the SRAM inputs get (the hd
       library has none). Global route reads it, and every later stage
       and the sign-off read the masters from the database. The ECO
       starts from the base's final database, so both revisions are built
       again: the base in run r29 and the automotive revision in r29-eco,
       whose routed stages end with no net over the ratio.
     - runs r28, r29 and r29-eco
   * - DR44
     - With the abstracts of DR43 the closing rounds did not close setup.
       Run r28's sign-off failed setup at ss by 0.071 ns on 3 endpoints
       after the second round, and by 0.110 ns on 4 after a third round
       that aimed at 0.1 ns. The third round mended
       ``u_sequencer.cur_limit[4]`` and broke
       ``u_integral.upright_carry[4]`` (+0.067 to -0.110 ns): it made
       ``gain887`` a buf_16, and its net then took three diodes from the
       round's own antenna repair and went from 0.353 to 0.446 pF. A
       round times a resized cell on its net's old extraction, and does
       not time the reroute and antenna rounds that follow. A fourth round
       tried by hand (r28c) read +0.080 ns on its estimates and -1.548 ns
       once routed: it had put three buf_2 cells behind gain887, which
       the router gave up to 0.242 pF each.
     - major
     - No further round of the same kind is in the flow, since the third
       round's gain on one path was lost on another. Commit f1a25ab adds
       a last stage on the routed database, ``setup-pads``: each register
       still short of 0.02 ns of setup at ss on the extraction gets one
       clkbuf_2 skew pad before its clock pin, where its hold at ss and
       ff, the setup of the paths from it and the latest sink leave room.
       In runs r28d and r29 it padded 5 registers, rewired 9 nets and
       needed no antenna round, and r29's sign-off slack group passes.
     - runs r28, r28c, r28d and r29
   * - DR45
     - The ECO's second round on r29 left 3 pins over the automotive
       transition limit of 1.0 ns at ss, ``gain4290/A``, ``gain4291/A``
       and ``gain4292/A`` at up to 1.011 ns, and the sign-off's electrical
       group failed on them. They load ``net4486``, which a buf_12 drives
       to nine buffers across about 800 by 600 um. The round mends pins on
       the first round's extraction and had made ``gain4292`` a buf_16 for
       its own output; the load that this added to its input net was not
       timed again once routed.
     - major
     - Commit 1775fcd adds a third ECO stage, ``eco_slew``, on the second
       round's database and its own extraction: each pin over the limit
       less 5% gets its driver one size stronger, or a buffer at the
       strongest, and the changes are routed with antenna rounds. On
       r29-eco it made ``gain4486`` a buf_16, and the sign-off's
       electrical group passes, 19 of 19.
     - run r29-eco

Results so far
--------------

- The bench runs that cover DR1 to DR6, DR9, DR10 and DR12 to DR16 pass on
  the frozen RTL (commit dac0e71), with ``classifier_cycles`` at 4.68.
- DR7: the floorplan check on the final database of run r08 finds every
  pin on its edge and inside its window (the commands of
  ``make own-checks-final``; r05 and r07 passed it as well).
- DR8: on the final database of r08, 162 of the 220 SRAM address and mask
  pins are driven by a buf_8 and 58 are tied; the worst transition at ss on
  the extracted wires is 0.111 ns at ``u_band.u_tilted_0.u_macro/addr0[1]``
  against the 0.15 ns that the flow holds them to
  (scripts/review_checks.tcl). Legalization in the tree, routing and ECO
  stages moved 12 drivers beyond the 20 um placement reach, the farthest to
  36.0 um; their transitions are inside that figure (r07: 15 drivers,
  36.0 um, 0.077 ns; r05: 13, 44.1 um, 0.086 ns). The sign-off electrical
  check notes that it holds the 220 pins to the SDC's limit. Whether any
  of its 89 slew failures at ss is one of these pins was not read from its
  reports.
- DR11: routed setup slack at ss in r08, from the capture flops of each bank
  (both ports) to the next registers: U0 3.024 ns (to ``scan_out[1]``),
  U3 7.329 ns, T0 3.645 ns, T3 7.274 ns (scripts/review_checks.tcl, on the
  extracted parasitics of the flow; r07: 2.792, 7.520, 3.611 and 7.500 ns;
  r05: 3.969, 7.004, 4.153 and 6.700 ns). SRAM timing rests on the
  typical-only view, so the figures are estimates.
- DR17: closed by run r09; two lanes build and pass the bench, and CI runs
  the workload at four lanes.
- DR18: runs r10a to r10c chose the floorplan; run r11 places and routes
  it globally without overflow. At a placement density of 0.25 (run r13a,
  rebuilt as r15) detailed routing ends with no violation and no antenna
  violation. DR18 stays open until a signed-off database exists.
- DR19: run r11's global-route repair, aiming for 1.0 ns, stopped at
  -0.009 ns. The routed database of run r15 misses setup at ss by 1.515 ns
  before its repair round, on the fan-out of DR22, which no margin
  reaches; DR19 stays open.
- DR20: every stage of runs r11 and r15 ran under make, none stamped by
  hand; r15 ran from a clean checkout of 75c536a.
- DR21: run r11 placed 599 jumpers and 2,268 diodes at global route,
  against 766 and 6,588 in r08. Run r15 ends routing with 3,219 diodes on
  1,179 nets, 1,426 of them on nets of repair_design's wire repeaters
  (runs/r15_signoff.rst); DR21 stays open.
- Run r23c (runs/r23c_close.rst) is the first database with SIGNOFF PASS
  (commit b4f1bdb on r23's build folder, not yet rebuilt from a clean
  checkout). On it the review checks find the worst SRAM address and mask
  transition at 0.075 ns (``u_classifiers.u_low.u_macro/addr0[5]``, DR8)
  and the floorplan check finds every SRAM data output on one cell within
  reach (DR28), and our skew check reads 0.586 ns at ss. DR18 closes with
  it. DR19 stays open, since setup was met only after the repair and
  closing rounds, not on the routed database.
- Run r26 (runs/r26_clean.rst) is ``make signoff`` of commit da227df on a
  clean checkout with an empty build folder. Every stage ran under make
  from the RTL, none stamped by hand or taken from another folder (DR20),
  and its databases are byte for byte r23's and r23c's. Its sign-off run
  gives SIGNOFF PASS with 28 groups and every own check passes, so the
  base revision is signed off on a database that rebuilds from the
  commit. DR19 stays open on the same grounds as for r23c.
- The ECO on r26 (runs/r26_eco.rst): try d2, round 1 of de30531 and
  round 2 of e0a3407 run by hand on its database, passes every check of
  its sign-off run (SIGNOFF PASS), with setup at +0.441 ns at ss
  and a changed share of 2.36%. ``make eco`` of e0a3407 (run r26-eco-f)
  gives the same database byte for byte, so the automotive revision is
  signed off on a database that rebuilds from the commit.
