r11: two lanes on the spread floorplan, through GDS
===================================================

Run r11 is the first full run of the design at two lanes, on the floorplan
chosen in r10 (columns spread along the core, port 0 facing the middle
channel, placement density 0.35), with the column alignment's selects at the
banks (commit 6e32960), the setup margins of 0.3, 0.5 and 1.0 ns, SRAM clock
pins on their own capture flops' leaves, and jumpers before diodes. It ran
``make signoff`` at commit 7dca6f4 on 8 threads, with build/ linked to a
folder outside the checkout. Every stage ran under make; no stamp was
written by hand.

Global route
------------

The first start, at commit a5ee784, stopped in global routing: the pass
before the repair ended with two overflows after 50 extra iterations::

   met1           1123978        298131           26.52%             1 /  0 /  1
   met3            928502        173713           18.71%             1 /  0 /  1
   [ERROR GRT-0116] Global routing finished with congestion.

The two lanes' gated words now cross the die once per bank (288 nets where
the old rotation sent 144), and the wire length rose from 5.93 m (r10c) to
6.52 m. met1 then gave up 15% instead of 20%, the router got 100 iterations,
and the first pass, which only feeds the repair its parasitics, may end
with a few overflows (commit 7dca6f4). The second start reran placement and
the tree with identical results and routed: 16 extra iterations in the
first pass, 23 after the repair, no overflow.

Figures so far
--------------

Setup and hold as the flow reads them, at ss and ff with the calibrated
wire estimates up to the tree and with global-route parasitics after it:

=====================================  ==================  ==================
figure                                 r11                 r10c
=====================================  ==================  ==================
cells after synthesis, without SRAMs   37,869              \-
cells as placed                        43,142              43,525
cell area as placed                    586,850 um2         587,072 um2
setup after placement, ideal clocks    +0.310 ns           +0.233 ns
setup after the tree                   +0.278 ns           +0.164 ns
hold at ff after the tree              +0.043 ns           +0.047 ns
clock gate copies, skew pads           185, 1,481          \-, 1,208
own skew after the tree, ss / ff       0.525 / 0.179 ns    \-
setup after global-route repair        -0.009 ns           +0.040 ns
setup after antenna repair             -0.026 ns           -0.050 ns
hold at ff after global route          -0.001 ns           +0.029 ns
jumpers, diodes                        599, 2,268          562, 2,127
cells at global route                  51,491              50,617
=====================================  ==================  ==================

The global-route repair aimed for a setup margin of 1.0 ns and stopped at
-0.009 ns with 147 endpoints inside the margin (``RSZ-0062``), the worst
``u_sequencer.f1_address[3]``. The alignment paths, worst in r10a, are no
longer among them. The congestion map (runs/r11_congestion.png) shows the
logic densest around the classifier column, where the sequencer, the
lanes and the alignment's OR trees meet.

The worst path at global route runs from ``u_sequencer.gen_index[0]`` to
``u_sequencer.f1_address[3]``, 10.9 ns of address arithmetic with three
maj3 stages and a long wire at its end. The clock reaches its flops after
about 8.0 ns at ss (r08: about 5.2 ns). ``repair_clock_nets`` buffered the
trunk's long wires with buf_6 to buf_16 cells (``wire5394``,
``max_length5355``) rather than clock buffers, and the skew pads add to
that. The latency is common to launch and capture, but its 5% derate is
not.

Detailed routing began from 79,829 violations (r08: 64,622) and did not
converge within this session. The violation count after each pass::

   79829 52891 49487 16335 7824 4251 3036 2313 1781 1377 589 312 284 199 177 159

After the tenth pass each one took 6 to 10 minutes and removed only about
a tenth of what was left (r08 ended in 51 minutes with its antenna
rounds). The lower met1 adjustment lets global routing put more wire on
met1 than the router can place where the logic is densest, around the
classifier column, which is the likely cause; the violations were not
located, since the router writes its report only at its end. A start with met1 back at 0.2 (commit 288dbaf with that one setting
changed, stopped by hand) was still in the first pass's extra iterations
after 47 of them, so the adjustment alone does not settle it: the demand
in the centre has to come down. The alignment's gated words (288 nets
crossing the die) can be halved by sharing each bank's image select
between the lanes, and the classifier column's surroundings, where the
sequencer, the lanes and the OR trees meet, are the place to look first.

Not yet run at the time of writing: the end of detailed routing, the
repair round, fill, extraction, GDS, the whole sign-off and our own checks
on the final database, the ECO on r11 and its hand-off views.
