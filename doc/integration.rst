Face detection engine: integration
==================================

``fde`` is delivered to the SoC as a hard block of 5,472 x 1,376 um in
sky130hd, flat, with its ten sky130_sram_2kbyte_1rw1r_32x512_8 macros
inside (5,440 x 1,360 um up to run r08). The base revision's figures
below come from run r29's final database, its hand-off views and its
sign-off runs (runs/r29_base.rst), and the automotive revision's from
run r29-eco's (runs/r29_eco.rst); those marked r08 or r18 come from
earlier databases. It sits between the
scaler to the north and the CPU subsystem to the south. Its ports, streams and registers are given in the interface
specification, and its function in the specification.

Both revisions are built with antenna abstracts in which the antenna
diode has no gate area (design review DR43). Release 1.0's views were
built and checked with the kit's abstract of the diode, which states a
gate area that the diode has not, and measured on the GDS its
automotive layout breaks the antenna rule on 29 nets; they are replaced
by these.

Placement and pins
------------------

The block is placed in R0, with the pixel pins facing the scaler to the
north and the others facing the CPU subsystem to the south. Its met5
straps then run east to west, in line with the SoC's. The abstract blocks
every layer from li1 to met5 over the whole outline, so the SoC routes
nothing across the block.

Every signal pin is a met2 shape of 0.28 x 2.0 um on the die edge. The
pixel stream is on the north edge at a pitch of 1.38 um. The other 151
pins are on the south edge at a pitch of 2.30 um, with the register port to
the west, the detections to the east, and the clock, reset, test and scan
pins between them. The short edges carry no signal pins. The pin order
(``fde.pins.csv``) gives the name, direction, side, layer, centre and
interface of each pin.

Clocks and crossings
--------------------

========  ==========  ========  ===============================================
clock     func        shift     reaches
========  ==========  ========  ===============================================
clk       12.0 ns     40.0 ns   every register but the register domain's, the
                                clock gates and the clock pins of the SRAMs
reg_clk   40.0 ns     40.0 ns   the 85 flops of the register domain
========  ==========  ========  ===============================================

The two clocks are asynchronous, and the SoC may derive them from
unrelated sources. Each clock port drives a single clkbuf_16 beside the
pin, from which the block's own tree starts. Only the register port
crosses between the domains:

- the request and acknowledge levels pass through two-flop synchronizers
- the address, write flag and write data are held in ``reg_clk`` flops
  while the request is up, and the read data in ``clk`` flops while the
  acknowledge is up, so the other side reads them only once they are stable

The SDC bounds every crossing to 12 ns with ``set_max_delay
-ignore_clock_latency`` and removes its hold check. The SoC needs no
constraint of its own between the two clocks.

The block's insertion delay is large, and the SoC tree must account for
it. In the timing models the clock pins carry it as
``min_clock_tree_path`` and ``max_clock_tree_path``, and a tree builder
that reads these as the pin's latency balances the block against its
neighbours. In the base revision's models, written by ``make handoff``
from r29's final database, from the earliest of the rise and fall
``min_clock_tree_path`` values to the latest of the ``max_clock_tree_path``
ones:

========  ================  ================  ================
clock     ss                tt                ff
========  ================  ================  ================
clk       8.57 to 9.28 ns   4.75 to 5.31 ns   3.13 to 3.58 ns
reg_clk   1.04 to 1.09 ns   0.59 to 0.63 ns   0.40 to 0.42 ns
========  ================  ================  ================

The ECO keeps the clock tree (it is a frozen item of its sign-off), so its
models differ from the base's only by the wires and loads of changed
cells near the clock pins. In the automotive models, written by ``make
handoff`` from r29-eco's database in the same way, clk runs from 8.57 to
9.34 ns at ss, 4.75 to 5.35 ns at tt and 3.13 to 3.60 ns at ff, and
reg_clk from 1.04 to 1.10 ns, 0.59 to 0.63 ns and 0.40 to 0.42 ns. The
mean arrivals that its port budgets count from are ss 8.883, tt 4.938
and ff 3.259 ns for clk (reference register
``u_integral.upright_high_history[562]``) and ss 1.161, tt 0.664 and ff
0.442 ns for reg_clk (``u_regs.u_core_reset_sync.stage_1``). On run r08 the clk figures were 4.72 to 5.80 ns at ss; the tree has
grown later since (design review DR23).

Resets
------

``rst_n`` resets the core and ``reg_rst_n`` the register domain. Both are
active low, asserted asynchronously and released through a two-flop
synchronizer on the domain's own clock. The registers of a domain leave
reset at the second rising edge of its clock after the pin rises, so
``pix_ready`` rises no earlier than the third ``clk`` edge and ``reg_ack``
no earlier than the third ``reg_clk`` edge. Either reset may be asserted
alone.

- A core reset clears ``CONTROL``, so the CPU must load the cascade again
  and set ``LOADED`` before detection runs. For 16 ``clk`` cycles after its
  release the core ignores register requests.
- A register-domain reset leaves detection running.

The SDC bounds the path from both pins to 12 ns and removes its hold
check, so the SoC may assert and release them at any time, with no timing
relation to either clock.

Port budgets
------------

The port budgets count from the mean clock arrival at the block's
registers, not from the clock pin. Our SDC finds, at every corner, the
register whose clock arrival is nearest that mean (``at_mean_arrival``),
and the hand-off SDC names that register's clock pin with
``-reference_pin``. The SoC's launching and capturing registers must
therefore be clocked at the block's mean arrival.

====================================================  =========  ============  ========
ports                                                 direction  func          shift
====================================================  =========  ============  ========
pix_valid, pix_data, pix_first, pix_last, det_ready   in         4.8 ns        4.8 ns
pix_ready, det_valid, det_data                        out        5.4 ns        5.4 ns
reg_req, reg_write, reg_addr, reg_wdata               in         20 ns         20 ns
reg_ack, reg_rdata                                    out        20 ns         20 ns
scan_in[6:0], scan_out[6:0] (clk)                     in, out    4.8, 5.4 ns   10 ns
scan_in[7], scan_out[7] (reg_clk)                     in, out    4.8, 5.4 ns   10 ns
====================================================  =========  ============  ========

Each figure is the SDC's ``-max`` delay outside the block, the SoC's share
of the period. For an input it runs from the launching edge to the pin, and
for an output from the pin to the capturing edge. The ``-min`` delay is 0
throughout. Every input is taken as driven by a
sky130_fd_sc_hd__buf_4 and every output as loaded by 20 fF. The mean
arrivals that the budgets count from on run r29 (the first comment lines
of the hand-off SDC that ``make handoff`` wrote from its database):

========  =========  =========  =========  ==========================================
clock     ss         tt         ff         reference register
========  =========  =========  =========  ==========================================
clk       8.877 ns   4.935 ns   3.255 ns   u_variance.g_block[2].squares[15]
reg_clk   1.153 ns   0.659 ns   0.440 ns   u_regs.reg_rdata[17]
========  =========  =========  =========  ==========================================

On r08 they were 5.222, 2.925 and 1.913 ns for clk, and on r18 8.354,
4.586 and 2.992 ns; the tree has grown later since (design review DR23).
r29's sign-off run finds every port register of clk within 0.205 ns of
the mean at ss, and r29-eco's within 0.248 ns (limit 0.5 ns).

The reference register is chosen again for every database, and the hand-off
SDC names it in its first comment lines.

Test mode and scan
------------------

``test_mode`` and ``scan_en`` are static and held low in normal operation.
With ``test_mode`` high the clock gates are open and the reset
synchronizers are bypassed, so the reset pins of the registers come from
the ports. ``scan_en`` high shifts every chain.

========  ========  ========================
chain     clock     flops
========  ========  ========================
0 to 6    clk       1,612 or 1,613 each
7         reg_clk   85
========  ========  ========================

No chain crosses a clock domain, and no chain ends on a synchronizer's
first stage. Chains are stitched in placement order, so their order
changes with every layout. In the shift mode both clocks run at 40 ns
(25 MHz), and ``scan_in`` and ``scan_out`` have 10 ns outside the block,
bits 0 to 6 against ``clk`` and bit 7 against ``reg_clk``. The shift mode
has its own SDC, but no timing model.

SRAM views
----------

The kit has only a typical view of the SRAM (TT, 1.8 V, 25 C). It is
loaded at every corner, with a derate of 0.90 and 1.10 on its cells in
place of the 0.95 and 1.05 of the standard cells. Every timing, power and
IR figure that involves an SRAM is therefore an estimate, and so are the
ss and ff timing models wherever a path starts or ends at an SRAM. The
view limits the address and mask pins to a transition of 0.04 ns, which no
kit cell meets. The flow drives each of them from a buf_8 within 20 um,
which gives about 0.09 ns at ss.

Power and IR drop
-----------------

The supplies are VPWR and VGND. The grid has met1 rails and met4 and met5
straps of 1.6 um at a pitch of 27.2 um, joined to the met4 ring of each
SRAM (vccd1 and vssd1). The block is fed at both ends of every met5 strap
(x = 0.8 um and 5,471.2 um), where the SoC's met5 straps must continue
into it. These feed points are the sources of our IR-drop analysis and
the supply rows of the pin order (50 VPWR and 50 VGND straps on the
5,472 um die).

=========================  ==============================  =====
figure                     value                           run
=========================  ==============================  =====
power at tt, workload run  168.6 mW, an estimate           r29
SRAMs in the power         106.3 mW, an estimate           r29
clock network in it        31.5 mW                         r29
static IR drop             1.07% (19.2 mV), the worse      r29
                           of VPWR and VGND
power, automotive ECO      169.0 mW, an estimate           r29-eco
=========================  ==============================  =====

The block's target is 3% per rail. Our figure takes the feed points as
ideal, so the SoC's own drop up to them adds to it.

Revisions
---------

Two revisions are handed off.

- The base revision is the flow's final database.
- The automotive revision is made by the ECO stage (``make eco``) from the
  base's routed database, so it keeps the base's outline, pins and grid.
  Its SDC of each mode sets a hold uncertainty of 0.06 ns (base 0.04 ns)
  and a maximum transition of 1.0 ns (base 1.5 ns), and its views are
  written from those SDCs.

Both revisions have the cell name ``fde``, so an SoC takes the views of one
of them. The automotive revision of run r29-eco, made from r29's
database by the ECO's two rounds and its slew stage (``make eco``),
changes 2.53% of the base's cells (1,448: 43 hold buffers, 517 slew and
setup buffers, 273 antenna diodes, 615 resized, no unchanged cell
moved), has no pin over its 1.0 ns transition limit, meets hold at
every corner with 0.06 ns of uncertainty (+0.021 ns at ff) and setup at
ss by +0.444 ns. Its clock skew is 0.612 ns at ss and 0.320 ns at ff,
and its hold cells take 1.59% of the cell area.

The ECO takes out the base's fill and fills again with plain fill cells
only, so that no new decap cell stands beside an and2_0 (npc.2). The
automotive revision therefore has none of the base's decap cells
(286,197 in r29's supply netlist of ``make handoff``, none in
r29-eco's). Static IR drop
does not see this; supply noise on the SoC's side should take the
automotive revision as without on-block decoupling.

``make handoff`` wrote the views of both revisions from r29's and
r29-eco's databases, and ``make check-views`` passed its 16 checks on
each; ``check-views-bad``, which derives its bad inputs from the base's
views, rejected all 4.

Views
-----

``make handoff`` writes the views of both revisions from their databases,
and ``make check-views`` compares the views of each revision with each
other: pins and directions, supplies, outline and top cell. ``make
check-views-bad`` passes only if that check fails on a pin order with a pin
dropped or moved to another edge, on an abstract of the wrong size and on a
truncated model. The
``fde.*`` files lie in ``build/handoff/base/`` and ``build/handoff/eco/``.

==============================  =============================  ====================
view                            file                           make target
==============================  =============================  ====================
layout                          fde.gds                        handoff
abstract                        fde.lef                        handoff
timing models, func mode        fde.ss.lib, fde.tt.lib,        handoff
                                fde.ff.lib
netlist without supply pins     fde.v                          handoff
netlist with supply pins        fde.pg.v                       handoff
parasitics                      fde.ss.spef, fde.tt.spef,      handoff
                                fde.ff.spef
constraints                     fde.func.sdc, fde.shift.sdc    handoff
pin order                       fde.pins.csv                   handoff
agreement of the views          printed                        check-views
==============================  =============================  ====================

- The timing models come from one OpenROAD session each, with that
  corner's cells (ss_100C_1v60, tt_025C_1v80, ff_n40C_1v95), the SRAM's
  typical view and that corner's parasitics. They are written from the
  functional SDC without its driving cells, which the model would
  otherwise count into every arc. They keep the SDC's derates, and
  ``test_mode`` and ``scan_en`` have no arcs, because the SDC holds them
  at 0.
- The parasitics are extracted with the kit's OpenRCX rules, max at ss,
  nom at tt and min at ff.
- Each SDC stands alone. It sources no other file and gives the port
  budgets as numbers against the reference register's clock pin.
- The netlist without supply pins is the flow's own, without taps and
  fill. The one with supply pins keeps taps and decap cells, which hold
  devices, and leaves out plain fill.
- The GDS is the flow's own stream, with the kit's cells and the SRAM's
  layout.
