r16: the first-row flag copies judged at placement
===================================================

What was run
------------

``make place`` on 8 threads from the working tree of commit 2a2a1cf (the
RTL with one first-row flag for each pixel column, DR22), in a build
folder of its own, and the placement's setup repair read from its log.
r15 is the same flow on the RTL before the change (commit 75c536a).

Figures
-------

Setup at ss in the flow's SDC, ideal clocks, placement estimates, from the
placement stage's repair table:

=====================================  ===========================  ==========================
figure                                 r15 (one flag)               r16 (four copies)
=====================================  ===========================  ==========================
cells after synthesis                  37,879                       38,079
setup before the placement repair      -3.795 ns, 334 endpoints,    -1.431 ns, 61 endpoints,
                                       tilted_high_history[548]     upright_carry[4]
setup after the placement repair       +0.278 ns                    +0.126 ns
cells placed, without taps             43,605                       43,819
placement stage                        373 s                        312 s
=====================================  ===========================  ==========================

With the copies, the row-mask paths are no longer the worst before repair;
the worst is then the low half's carry into the high half. The worst path
from a copy after the repair meets by 0.35 ns (into
``u_integral.tilted_high_history[575]``).

The four copies were placed together at x = 1,250 to 1,262 um, each
driving one fan-out buffer beside it (placement is not timing-driven in
this flow), so they do not yet sit among their columns' history words.
Whether the routed database then meets setup was not run: the tree,
routing and sign-off of this RTL are still to come.
