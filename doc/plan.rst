Face detection engine: specification
====================================

The engine ``fde`` finds upright faces and faces rolled by 45 degrees in 20x20
windows of an image pyramid. The scaler to the north streams each pyramid
level as vertical tiles of 64 columns, four 8-bit pixels a beat. The engine
builds the upright and tilted integral images of a rolling band of 32 rows,
computes the normalization of every window, and runs a boosted cascade of
Haar-like weak classifiers over a group of adjacent windows at a time. A
shared trunk of stages is followed by three pose branches, and each window
that passes a branch leaves as one 48-bit detection towards the CPU subsystem
to the south. The CPU loads the cascade and reads status through a 32-bit
request/acknowledge register port on its own clock.

The method follows *An Energy-Efficient, Fast FPGA Hardware Architecture for
OpenCV-Compatible Object Detection*: the integral and squared-integral
normalization, the rectangle features and the boosted cascade of its section
II, and the shared fetch for neighbouring windows and the banked window
memory of its section III (subsections B and C). The tilted features, the
cascade format, the tilted integral at the tile edges and the window area
are the project's own and are defined here.

The block is implemented flat as one level in sky130hd, with ten
sky130_sram_2kbyte_1rw1r_32x512_8 macros, at 83.3 MHz. The ports, the
register map and the stream formats are in the interface specification
(doc/interface.rst). This document defines the function exactly enough for
the reference model (``model/``) and the testbench to be written from it.

Tiles and windows
-----------------

A tile is one header beat followed by ``R`` rows of 16 pixel beats. The header
gives the scale index, the tile's column origin in its pyramid level, its
valid width ``W`` and its row count ``R``. Pixel ``p(x, y)`` is column ``x``
(0 to 63) of tile row ``y`` (0 to ``R`` - 1). Columns at and beyond ``W`` are
padding. They enter the integrals like any other pixel but no window lies on
them. Pixels outside the tile (``x < 0``, ``x > 63`` or ``y < 0``) are zero.

A window ``(x0, y0)`` covers columns ``x0`` to ``x0 + 19`` and rows ``y0`` to
``y0 + 19``. It is evaluated when ``0 <= x0 <= W - 20`` and
``0 <= y0 <= R - 20``. Tiles of one level overlap by 19 columns, so every
window of the level belongs to exactly one tile. A tile with ``W < 20`` or
``R < 20`` has no windows. A width above 64 is taken as 64.

Integral images
---------------

All integrals are kept modulo 2^18. Sums over any rectangle inside a window
are below 2^17, so they come out exact from the wrapped values.

The upright integral is

.. math:: I(x, y) = \sum_{x' \le x,\ 0 \le y' \le y} p(x', y')

computed as the running sum along the row plus ``I(x, y - 1)``, with
``I(x, -1) = 0``.

The tilted integral ``T(x, y)`` is the sum of the pixels in the 45-degree
triangle that opens upwards from ``(x, y)``:

.. math:: T(x, y) = \sum_{y' \le y,\ |x - x'| \le y - y'} p(x', y')

It is built row by row with the recursion

.. math:: T(x, y) = T(x - 1, y - 1) + T(x + 1, y - 1) - T(x, y - 2) + p(x, y) + p(x, y - 1)

with ``T(x, y) = 0`` and ``p(x, y) = 0`` for ``y < 0``. Because the pixels
outside the tile are zero, the two values outside the stored columns are

- ``T(-1, y) = T(0, y - 1)``
- ``T(64, y) = T(63, y - 1)``

and the recursion uses them at columns 0 and 63. (Taking them as zero would
give a stored image that is not the tilted integral of the tile.)

Band store
----------

The band holds 32 tile rows of each image in eight SRAMs: four upright banks
U0 to U3 and four tilted banks T0 to T3. Column ``x`` of row ``y`` is in bank
``x mod 4`` at word ``(y mod 32) * 16 + x div 4``.

=============  =======================================================
word bits      content
=============  =======================================================
upright 17:0   ``I(x, y)`` modulo 2^18
upright 25:18  ``p(x, y)``
upright 31:26  zero
tilted 17:0    ``T(x, y)`` modulo 2^18
tilted 31:18   zero
=============  =======================================================

The integral generator writes one word into each of the eight banks for every
pixel beat, through port 0. Window row ``y0`` needs tile rows ``y0 - 1`` to
``y0 + 19``, and the variance update after it also reads row ``y0 + 20``. The
generator writes row ``y`` only when ``y <= y0 + 30`` for the oldest window row
``y0`` that has not retired, so a row is never overwritten while it can still
be read. A window row retires when its last group has finished its last
stage. This lets the generator run up to 11 rows ahead. ``pix_ready`` is low
while the next pixel beat would break that rule.

After the last pixel beat of a tile, ``pix_ready`` stays low until the tile's
last window row has retired and its detections are in the FIFO, because the
next tile's rows start again at slot 0.

Window normalization
--------------------

For each window the engine computes

- ``S``, the sum of its 400 pixels (at most 102,000)
- ``Q``, the sum of their squares (at most 26,010,000)
- the radicand ``D = 400 Q - S^2``, which is ``400^2`` times the variance
- the norm ``N = floor(sqrt(D))``, or ``N = 400`` when ``D = 0``

``N`` is 400 times the standard deviation of the window's pixels and is at
most 51,000, so it fits 16 bits. A flat window (black, saturated or uniform)
has ``D = 0`` and gets a deviation of 1, so that its thresholds still act.
The area is the whole window: the cascade format is our own, so the inner
18x18 rectangle of some reference implementations is not used.

The variance unit keeps a sum of pixels and a sum of squares for each of the
64 columns over the 20 rows of the current window row, in flops. For rows 0 to
19 of a tile it builds them from the generator's pixel stream. For each later
window row it subtracts row ``y0`` and adds row ``y0 + 20``, which it reads from
the upright banks on port 0. A window's ``S`` and ``Q`` are the sums of 20
column sums.

Weak classifiers
----------------

A weak classifier is a 64-bit word. Word ``i`` (0 to 511) is held at address
``i`` of both classifier SRAMs, bits 31:0 in C0 and bits 63:32 in C1.

=======  ==========  ===================================================
bits     field       meaning
=======  ==========  ===================================================
0        tilted      0: upright feature, 1: tilted feature
3:1      type        cell grid and weights, table below
8:4      xf          feature origin, column (unsigned)
13:9     yf          feature origin, row (unsigned)
18:14    w           cell width (unsigned)
23:19    h           cell height (unsigned)
39:24    threshold   signed, 8 integer and 8 fraction bits
51:40    left        leaf value when the feature is below the threshold
63:52    right       leaf value otherwise
=======  ==========  ===================================================

A feature is a grid of ``nx`` by ``ny`` cells with a weight for each cell.
A feature with a cell width or height of 0 has the value 0 and reads no
corner.

======  =======  ===========================  ==========================
type    grid     cell weights                 corners
======  =======  ===========================  ==========================
0       2 x 1    +1, -1 (left to right)       6
1       1 x 2    +1, -1 (top to bottom)       6
2       3 x 1    -1, +2, -1                   8
3       1 x 3    -1, +2, -1                   8
4       2 x 2    +1, -1 / -1, +1              9
5       3 x 3    ring -1, centre +8           8
6, 7    none     no cells, feature value 0    0
======  =======  ===========================  ==========================

Grid point ``(i, j)``, with ``0 <= i <= nx`` and ``0 <= j <= ny``, lies at
window coordinates

- upright: ``(xf - 1 + i w,  yf - 1 + j h)``
- tilted: ``(xf - 1 + i w - j h,  yf - 1 + i w + j h)``

and its coefficient is the sum of the weights of the cells that meet at it,
``c(i, j) = w(i-1, j-1) - w(i, j-1) - w(i-1, j) + w(i, j)``, with weights
outside the grid taken as zero. The feature value is

.. math:: F = \sum_{c(i,j) \ne 0} c(i, j) \cdot V(i, j) \bmod 2^{18}

read as a signed 18-bit number, where ``V`` is ``I`` (upright) or ``T``
(tilted) at the grid point. The coefficients take the values 1, 2, 3, 4 and
9 with either sign, and a feature has at most 9 corners. For an upright
cell the grid point ``(i, j)`` is the corner above and left of the cell's
first pixel. For a tilted cell, which is a rectangle in the coordinates
``u = x + y`` and ``v = y - x``, the top corner is one row above the cell's
top pixel and the side corners are one column outside its pixels.

A feature lies inside its window when all its grid points are within window
columns -1 to 20 and rows -1 to 19, and its upright grid points within
columns -1 to 19. Its value then fits 18 bits with its sign. Only such
classifiers are defined. The grid points map to tile coordinates
``(x0 + cx, y0 + cy)`` and are read as follows:

- row -1 of the tile gives 0, for both images
- upright column -1 gives 0
- tilted column -1 gives ``T(0, y - 1)`` and tilted column 64 gives
  ``T(63, y - 1)``, by the identities above (0 again when ``y - 1 < 0``)
- any other point is read from its bank

The classifier's leaf is ``left`` when ``256 F < threshold * N`` (both sides
signed, compared exactly) and ``right`` otherwise. Leaves are signed 12-bit
integers.

Stages and branches
-------------------

The stage table has 32 entries in flops. Stage ``s`` holds its first
classifier ``first[s]`` (9 bits), its classifier count ``count[s]`` (1 to
512, stored as count - 1) and its threshold ``stage_threshold[s]`` (signed,
21 bits). Classifier ``k`` of the stage is word ``(first[s] + k) mod 512``.
A stage score is the sum of the leaves of its classifiers, as a signed 21-bit
number, starting from 0 for every stage. It cannot overflow. A window passes
the stage when its score is at least the stage threshold.

The sequence table has four entries: the trunk (0) and the branches for pose
0 (upright), pose 1 (rolled by +45 degrees) and pose 2 (rolled by -45
degrees). Each entry holds a first stage (5 bits) and a stage count (0 to
63). Stage ``k`` of a sequence is entry ``(first + k) mod 32`` of the stage
table.

Groups and lockstep
-------------------

The lanes evaluate ``LANES`` adjacent windows together, ``LANES`` = 2 in this
revision. A group is the windows ``x0 = LANES g`` to ``LANES g + LANES - 1``
of one window row ``y0``, for ``g = 0`` to ``(W - 20) div LANES``. A lane
whose window has ``x0 > W - 20`` starts dead, so the last group of a row may
hold one to ``LANES`` live windows. Every lane reads the same corners of the
same classifier at the same time.

``LANES`` is 2 or 4, so that a group lies within the four banks of one fetch
and within one block of four columns of the variance unit. Three lanes are
rejected when the RTL is elaborated, because window ``x0 = 44`` of a
full-width tile would then be lane 2 of a live group, whose tilted corner on
column 64 needs ``T(63, y - 1)`` from bank 3 in the fetch where lane 1 reads
``T(63, y)`` from the same bank.

The order of a row's detections follows the groups, and ``EVALUATIONS``
counts classifier runs of groups, so both depend on ``LANES``. The set of
detections does not.

A group is evaluated as follows:

#. Every live window runs the trunk's stages in order. After each stage the
   windows that failed it die. When no window is alive the group ends.
#. The windows alive after the trunk form the survivors' mask. An empty trunk
   leaves the starting mask.
#. For pose 0, 1 and 2 in turn, every window of the survivors' mask runs the
   branch's stages in order, with windows dying as in the trunk. When no
   window is alive the branch ends. A branch with no stages is skipped.
#. Each window alive after a branch's last stage emits one detection with
   that pose and the score of that last stage. A window can leave up to
   three detections.

Groups run in order of ``y0``, then ``g``. Within a group, detections leave
in branch order and, within a branch, in lane order. The detection stream is
therefore fully determined by the tile and the cascade.

An evaluation is one classifier run for one group. ``EVALUATIONS`` counts
them. The trunk stage in which the last window of a group dies counts in
full, and so does the branch stage in which a branch ends.

Pipeline of one fetch
---------------------

A fetch reads one word from each of the four banks of one image, and each
lane takes the word of its column from one of them. A corner read issued at clock edge
``t`` goes through:

=======  ===================  ============================================
edge     place                registered
=======  ===================  ============================================
t        bank SRAM            address; the data follows the falling edge
t+1      band store           SRAM data, in capture flops by the pins
t+2      column alignment     each bank's word gated by its own select,
                              ORed onto the lanes
t+3      lane                 coefficient times value, added to the sum
t+4      lane                 ``256 F`` against ``threshold * N``, leaf
t+5      lane and sequencer   stage score, stage threshold, next stage
t+6      classifier SRAMs     next stage's cascade read
=======  ===================  ============================================

The add of the leaf into the stage score, the compare with the stage
threshold and the choice of the next stage sit in one cycle (``t+5``), and at
most 6 cycles run from a stage's last corner read to the next stage's cascade
read. No step of this table can be split, so the carry from any bank to the
lanes fits one cycle. The product ``threshold * N`` is formed while the
corners are being read, since both are known before the first corner
arrives.

Port 1 of the banks serves the lanes. Port 0 serves, in this order of
priority, the generator's writes, the variance unit's pixel reads and the
lanes' second fetch. Within a classifier, fetches issue back to back, two a
cycle when port 0 is free. A 9-corner classifier then takes 5 cycles, or 9
while the generator holds port 0.

Tilted corners at tile column -1 occur only in group 0, where lane 0 needs
``T(0, y - 1)`` from bank 0 while lane 1 needs ``T(0, y)`` from the same
bank. The corner address generator then issues an extra fetch for lane 0
alone. Tilted corners at column 64 occur only for lane 0 of the last group
of a full-width tile, whose other lanes are dead, so they need no extra
fetch.

Look-ahead
----------

The first classifier word of the group's first stage is kept in flops,
loaded at the start of every tile. While the last classifier of a stage is
having its corners read, the sequencer reads the first classifier of the
stage that will follow if any window survives: the next trunk stage, the
first stage of the next branch, or the next stage of the current branch. The
read is dropped when the group ends. When a branch ends early, the next
branch's first classifier is read at ``t+6``.

Throughput
----------

The requirement is one weak classifier for four windows every 10 cycles or
fewer. An evaluation covers ``LANES`` windows, so the figure is

.. math:: classifier\_cycles = \frac{4 \cdot BUSY\_CYCLES}{LANES \cdot EVALUATIONS}

``BUSY_CYCLES`` counts every cycle in which a group is in progress, and every
cycle in which the next group's rows are in the band but it waits for its
norms or for the variance unit's reads. Cycles spent waiting for band rows to
be written, for room in the detection FIFO, or with no tile, are not
counted. Both counters are readable registers, and the workload run of the
testbench prints the figure (9.62 at two lanes in the sign-off run of r26,
runs/signoff.csv).

The figure depends on the cascade. Each stage boundary adds up to 6 cycles,
so shorter stages cost more. The workload run is the test case
``workload``, whose generator is model/make_cases.py:

- six tiles of three pyramid levels, 36 to 64 columns wide and 40 or 42
  rows tall, with gradients, noise patches, soft blobs and face-like blobs
- cascade A: a trunk of stages of 3, 4, 8, 12 and 24 classifiers, and
  branches of 6, 40 and 107 (pose 0), 5, 15, 40 and 94 (pose 1) and 8, 40
  and 106 (pose 2), about half of the windows dying in the first stage
- features of the six types drawn at random, tilted for a quarter of the
  trunk's words, a fifth of pose 0's and three quarters of poses 1 and 2's;
  in the first three stages every cell covers at least 20 pixels, and two
  words have no cells

The norms of the next group are computed while the current group runs, in
one square-root unit for each lane. The variance unit sums the windows of a
block of four columns together. With four lanes the units take the block's
four radicands at once. With two lanes they take windows 0 and 1 and then
windows 2 and 3, one pass for each group, and the last block of a row has
one pass when its window 2 lies beyond ``W - 20``. The variance unit's
budget is ``LANES`` norms in the time of the shortest group that the cascade
allows (one first-stage classifier at 5 cycles plus a stage boundary of 6),
and its port-0 reads for the row update are spread over the groups of the
row.

Detection control
-----------------

Detection runs when ``CONTROL.ENABLE`` and ``CONTROL.LOADED`` are both set.
A tile is evaluated when both are set as its header is accepted and the
sequence table holds a stage. Otherwise its pixels are accepted and dropped.

Clearing either bit while a tile is evaluated stops the sequencer once the
group in progress has finished and emitted its detections. No further group
starts, even one that waits for rows or norms. The rest of the tile is
accepted and dropped through its last pixel beat, and no further detections
of it are emitted. ``STATUS.STOPPED`` is set once the sequencer is idle and
detection is not enabled. A group whose detections wait for FIFO room
finishes only as ``det_ready`` takes detections, so ``STOPPED`` needs the
detection stream to run. Setting the bits again takes effect at the next
tile header.

The cascade (classifier words, stage table and sequence table) can be written
only while ``STATUS.STOPPED`` is set. A write at another time is refused: it
is acknowledged, nothing is written, and ``STATUS.REFUSED`` is set. A read of
a classifier word at another time returns 0. A core reset clears
``CONTROL.LOADED``, because a reset that falls during a classifier write can
corrupt another word of the SRAM. The CPU must load the cascade again and set
``LOADED`` before detection can run. ``REG_STATUS.CORE_RESET`` shows only a
reset in progress, and a ``CONTROL`` write queued during a core reset, or
repeated after it, takes effect after it. Software must learn of every core
reset from the SoC and reload the cascade before it sets ``LOADED``.

Detections
----------

The results unit holds a 16-entry FIFO in front of the 48-bit detection
stream. The sequencer emits the detections of a branch only when the FIFO has
room for four, and otherwise waits. Detections are never dropped. A full FIFO
stalls the lanes, then the band, and finally ``pix_ready``.

Clocks, resets and modes
------------------------

=========  =========  ===========  =========================================
clock      port       period       drives
=========  =========  ===========  =========================================
clk        clk        12.0 ns      every register but the register domain's
reg_clk    reg_clk    40.0 ns      the register domain, asynchronous to clk
=========  =========  ===========  =========================================

All registers use the rising edge. The SRAMs return read data after the
falling edge, and the capture flops by their pins take it at the next rising
edge. ``clk`` runs while the engine is in use. ``reg_clk`` may stop between
accesses (``reg_req`` and ``reg_ack`` low), and ``REG_STATUS`` is current
from the second ``reg_clk`` edge after it restarts.

=======  =============================  ==================================
mode     held                           clocks
=======  =============================  ==================================
func     test_mode = 0, scan_en = 0     clk 12.0 ns, reg_clk 40.0 ns
shift    test_mode = 1, scan_en = 1     both 40.0 ns
=======  =============================  ==================================

Each domain has its own active-low reset (``rst_n`` and ``reg_rst_n``),
asserted asynchronously and released through a two-flop synchronizer. In
test mode the synchronizer is bypassed, so the reset pins of the registers
come from the port. The registers of a domain leave reset at the second
rising edge of its clock after its reset pin rises. So ``pix_ready`` rises no
earlier than the third ``clk`` edge after ``rst_n`` rises, and ``reg_ack`` no
earlier than the third ``reg_clk`` edge after ``reg_rst_n`` rises.

A core reset alone:

- drops any tile in progress and empties the detection FIFO, and the engine
  then expects a header
- clears ``CONTROL`` (``ENABLE`` and ``LOADED``), the status flags and the
  counters; the stage and sequence tables and the SRAMs keep their contents,
  which are not trusted until reloaded
- holds ``pix_ready`` and ``det_valid`` low until it is released, and no
  register access that needs the core is acknowledged meanwhile
- leaves the register domain running. ``REG_STATUS.CORE_RESET`` shows it.

A register-domain reset alone:

- clears the request and acknowledge levels of the handshake and holds
  ``reg_ack`` low
- leaves detection running. An access that the core has already seen is
  completed by the core, and its acknowledge is dropped.

Register port crossing
----------------------

The register domain takes a request from the port, keeps its address, write
flag and write data in ``reg_clk`` flops, and raises a request level that is
synchronized into ``clk``. The core performs the access when it sees the
level, puts read data in ``clk`` flops, and raises an acknowledge level that
is synchronized back into ``reg_clk``. The register domain then takes the
read data, acknowledges the port, and drops its request level once the port
drops ``reg_req``. A new request level is raised only when the synchronized
acknowledge is low.

Only the two levels have resets. The flops that hold the address and write
data (``reg_clk``) and the read data (``clk``) have none, so a reset on one
side never changes bits that the other side is sampling. Every core register
write is idempotent: there is no auto-increment and no write-to-clear.

After a core reset ends, the core ignores the synchronized request for 16
``clk`` cycles (192 ns). An acknowledge that was already in the ``reg_clk``
synchronizer when the reset fell reaches the register domain within two
``reg_clk`` edges, and the dropped request level comes back through two
``clk`` stages, all within 3 ``reg_clk`` periods and 3 ``clk`` periods
(156 ns). So an access that the core finished before the reset is
acknowledged once with its own read data, and the core can't repeat it while
its read data is being sampled. An access that the core had not started is
performed after the reset.

Clock gating and scan
---------------------

Clock gates are sky130_fd_sc_hd__sdlclkp cells behind the ``fde_clock_gate``
wrapper, with the test enable on ``test_mode``. They gate the generator's row
history, the variance unit's column sums, the stage and sequence tables, and
each lane. SRAMs, clock gates, synchronizers and the reset synchronizers are
each behind a wrapper module.

Scan has eight chains. Chains 0 to 6 hold the ``clk`` flops and chain 7 the
``reg_clk`` flops, so no chain crosses a clock domain, and no chain ends on a
synchronizer's first stage. Chains are stitched in placement order.
``scan_in`` and ``scan_out`` are timed in the shift mode with 10 ns of
outside delay each, a quarter of the 40 ns shift period, bits 0 to 6 against
``clk`` and bit 7 against ``reg_clk``. The chains take 1,612 or 1,613 flops
each on ``clk`` and 85 on ``reg_clk``. Each chain is cut from the die by
its x position and walked in vertical strips, so its wire stays local.

Size
----

The plan counted about 37,000 cells with four lanes. Placed at two lanes
(run r09-l2, commit 3268900) the design takes 41,224 cells without taps
and SRAMs, 11% over; at four lanes it took 47,198 (run r06). Cells are
counted with the nearest flop, SRAM or clock gate in their fanout, since
synthesis flattens the design, so the split between units is approximate.

======================  ============  =============  ==============
unit                    planned       placed, two    placed, four
                                      lanes (r09)    lanes (r06)
======================  ============  =============  ==============
integral generator      6,000         5,957          5,984
variance unit           6,000         13,565         14,694
sequencer               4,000         6,951          7,079
lanes                   1,500 each    2,183 each     2,191 each
results FIFO            1,500         2,497          2,530
register port           1,000         1,036          1,026
band store              2,000         548            544
column alignment        2,000         514            659
classifier store        300           62             61
placement buffers       \-            5,634          5,764
======================  ============  =============  ==============

The variance unit is the largest excess. Its 64 column sums of 13 and 21
bits are 2,176 flops, and reading a block of four columns back for the
window sums takes a 16-way multiplexer of 136 bits, so storage, its adders
and its read path alone come to about 6,000 cells:

=================================  ================
function (two lanes)               cells (flops)
=================================  ================
column sums and their adders       3,209 (2,176)
column read multiplexer            2,841 (136)
window sums                        2,743 (428)
radicand                           1,923 (239)
square roots, one per lane         1,413 (211)
pixel squares                      806 (121)
control and row update             630 (133)
=================================  ================

The band store and the column alignment came out smaller than planned,
because their capture flops and multiplexers map onto few, wide cells.
Since run r11 the alignment holds one registered select per lane, port,
image and bank (see Floorplan).

Floorplan
---------

The block lies between the scaler to the north and the CPU subsystem to the
south. Its outline follows from the utilization target of 46% (standard
cells with taps, and the SRAMs, over the core) at about 4:1.

===================================  ===========================
item                                 size
===================================  ===========================
ten SRAMs, 683.1 x 416.54 um each    2.845 mm2
cells, placed at two lanes (r09-l2)  0.512 mm2
taps                                 0.071 mm2
core at 46%                          7.45 mm2
die                                  5,472 x 1,376 um (7.53 mm2)
===================================  ===========================

The die area is a goal of the sign-off configuration. The floorplan check
holds the placed and the final database to a utilization window of 40 to
52% and the outline to a ratio of 3.6 to 4.4.

The SRAMs stand in two rows of five columns: bank 0, bank 1, the classifier
column, bank 2 and bank 3. Bank ``b`` of both images stands in the same
column, the upright banks and C0 in the north row, the tilted banks and C1
in the south row.

- The columns are spread over the core's length: 409 um apart, with half
  that at the core's ends. The gaps are logic channels.
- Port 0 faces the middle channel in both rows (north row R0, south row
  MX). Port 0 carries the generator's write data, the read data of the
  lanes' first fetch and of the variance unit, and its address and
  controls, about twice the nets of port 1.
- Port 1 faces the outer channels, which are 41 um (south) and 57 um
  (north) wide and hold the port-1 capture flops.
- The middle channel is 432 um wide and holds the generator, the variance
  unit, the sequencer, the lanes and the port-0 capture flops.

The SRAMs are never rotated, because their met4 rings must cross the met5
straps. Each row is moved to the nearest row boundary that puts its top edge
within 0.4 um of 0.8 um above a multiple of 6.9 um, which routes cleanly
past the SRAM pins. Every SRAM has a 10 um halo.

We judged three floorplans at placement and global route (runs r10a to
r10c in runs/). With port 1 facing the middle channel, the port-0 nets had
to pass the gaps, and global routing failed with 2,820 overflows. With
port 0 facing the middle at a placement density of 0.55, the logic packed
into a block at the centre. At 0.35 it fills the middle channel and the
two inner gaps, and global route reads a better slack.

Each SRAM data output may carry only 27.6 fF in the macro's view, about
150 um of wire. Whatever an output drives is therefore held beside its pin
while the rest is placed: a band bank's output drives one capture flop,
and a classifier output gets a buf_2. The floorplan check holds every used
data output to a single load within 40 um.

The longest data path of the block is the carry from the capture flops of
U0 or T0 to the lanes, about 2.5 mm. It fits one cycle with repeaters, and
no stage of the fetch pipeline can absorb more. The column alignment keeps
it to one crossing: each lane, port, image and bank has its own registered
select, the gating sits beside each bank's capture flops, and only the OR
of the gated words crosses the die. A shared image select would have to
reach every bank and its gated word come back in the same cycle (5 mm in
run r10a).

The pixel pins sit on the north edge over the gap between U1 and C0, on met2
at a pitch of 1.38 um. The 151 south pins spread over 354 um centred under
C1 at a pitch of 2.30 um, with the register port to the west, the
detections to the east, and the clock, reset and test pins between them. The
short edges carry no pins.

Signals use met1 to met4. The grid has met1 rails, and met4 and met5 straps
of 1.6 um at a pitch of 27.2 um over the whole core, joined to each SRAM's
met4 ring. The block is fed where the SoC's met5 straps continue into it, at
both ends of every met5 strap, and those points are the power sources for
the static IR-drop analysis, with 6 mW for each SRAM.

The SRAM Liberty limits the address and mask pins to a transition of
0.04 ns, which no cell meets (a buf_16 on a bare pin gives about 46 ps at
ss). A buf_8 within 20 um of such a pin drives about 11 fF (6.9 fF of pin
and 4 fF of wire) in 0.09 ns at ss, even from a 1.5 ns input transition. The
flow therefore places a buf_8 within 20 um of every such pin and holds the
pins to 0.15 ns in a run-time copy of the SRAM Liberty. OpenSTA takes no
transition limit on a pin in an SDC, so the sign-off configuration lists
these pins with that reason, and they are held to the SDC's design limit.

Clock tree
----------

Each clock has one tree from its port, built after placement by
flow/cts.tcl, which finds its sinks, gates and SRAM pins by query.

- ``clk`` reaches every core flop, the 88 clock gates and the clock pins
  of the ten SRAMs. ``reg_clk`` reaches the 85 flops of the register
  domain, south of C1.
- Root and trunk: a clkbuf_16 beside each clock pin takes the whole port
  net, so each port drives a single input. The builder's root stands at
  the centre of the sinks, about 700 um north of the pin, and the wire to
  it is buffered every 400 um like every other tree wire. Unbuffered, the
  port buffer drove 0.58 pF with 1.9 ns to the root at ss (run r10a).
- Clock gates sit against their sinks. Before the tree is built, each
  gate is copied, one copy for each cluster of its sinks (k-means on their
  positions), with the same clock, enable and test-enable inputs, until no
  copy has more than 150 sinks and nine tenths of each copy's sinks lie
  within 200 um of it, with at least 16 sinks a copy. The generator's two
  history gates clock about 1,850 flops each over 2 mm, and unsplit their
  gated trees were the deepest branches that every other branch was padded
  to. In run r11 the rule makes 185 copies.
- Leaves: clusters of at most 30 sinks within 100 um, driven by clkbuf_4,
  clkbuf_8 or clkbuf_16 cells. The clock-pin slew target is 150 ps at tt.
- SRAM clock pins are taken off while the tree is built, because the
  builder otherwise put them on a macro tree of its own and balanced it
  against the gated branches with long delay chains, which clocked SRAMs
  up to 1.4 ns after the flops. Afterwards each pin joins the leaf net that
  clocks its own port's capture flops, so the SRAM read and its capture
  share a leaf. A pin farther than a cluster diameter from that leaf's
  driver gets a clkbuf_8 beside the driver, which keeps the leaf net
  compact and drives the long wire alone. In run r08 the pins joined the
  nearest leaf nets, 300 to 700 um away, and those stretched nets gave
  their flops up to 0.53 ns of clock slew at ss. In run r11, 17 of the 20
  pins have a buffer of their own.
- The builder balances gated branches against free ones to within about
  0.8 ns only. Each branch is therefore delayed at its input by clkbuf_2
  pad cells until its latest sink is no more than 0.25 ns before the
  latest sink of its clock.
- No non-default rule is set on the trunk. A rule of double width and
  spacing left global routing with overflow, and the same placement routed
  without it.

The skew target is 0.7 ns over every register and SRAM clock pin of each
clock, at ss and at ff. Port registers count from the mean arrival of
their clock and must lie within 0.5 ns of it. After the tree the
constraints are read again with propagated clocks, because the port
budgets count from the tree's mean arrival, and setup and hold are
repaired at ss and ff together.

Routing and repair
------------------

Placement, the tree and routing estimate wires with values scaled to the
extraction of a routed layout (0.153 fF/um and 1.57 ohm/um at ss), since
the technology LEF's values are about half of what the kit's extraction
rules give. Placement is wirelength-driven at a density of 0.35 and
repaired with gain-based buffering. Global routing runs with layer
adjustments of 0.2 on met1, 0.1 on met2 and none above; setup and hold are
repaired on global-route parasitics, and long nets are split at 1,000 um.
Detailed routing runs in a fresh session from the global routes, with up
to three rounds of antenna repair.

Setup is repaired with margins that follow what run r08 lost between
stages at ss: 0.73 ns from placement to the tree, 0.31 ns from the tree to
global route, and 1.01 ns from global route to the routed and extracted
layout. Placement keeps 0.3 ns, the tree 0.5 ns and global route 1.0 ns.

Most antenna violations are long met2 and met3 runs into a gate whose
driver joins them only through met4. Jumpers to met4 beside the gate are
tried first, alone, and diodes then go only where no jumper fits, at a 10%
ratio margin. One combined repair in run r08 placed 766 jumpers and then
about six diodes on each net that it could not jump, 6,588 in all.

From global route on, the flow reads run-time copies of the abstracts
whose antenna values follow the layouts (flow/antenna_lef.tcl): each SRAM
input has a gate area of 0.06 um2, which the kit's SRAM LEF leaves out,
and the antenna diode has no gate area. The kit's cell LEF gives the
diode's pin a gate area as large as its diffusion area (0.4347 um2), and
check_antennas added it to the gate area of the net, so that each diode
lowered the ratio as well as raising the limit. A diode now only raises
the limit, by about 174 on a metal layer's side-area ratio (400 for each
um2 of diffusion in the technology LEF's table), so a long run into a
small gate needs a jumper, or several diodes.

One repair round follows on the routed database (``make repair``): its
parasitics are extracted with the kit's rules, slew, capacitance, setup
and hold are repaired on them, only new and resized cells are legalized,
the nets whose set of pins changed lose their wires and are routed again,
and antennas are repaired. The nets of a resized cell keep their wires,
which the router mends at the new pins; taking those off as well made the
router's first pass as slow as a first route.

Fill follows, with decap and fill cells. A decap cell that abuts an and2_0
breaks the kit's npc.2 rule, so each such decap cell is replaced by plain
fill cells of the same width.

