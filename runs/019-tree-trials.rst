Tree trials on global-route parasitics
======================================

Run 019 takes run 013's placement (frozen RTL f9fdff7) through the tree step, the hold steps and
global routing with three trees, to judge each before any detailed route. The flow is that of
commit 1440504 except where noted: the tree builder balances the gated branches itself, with the
generated ``clk_cfg`` taken out during the build, and nothing is moved after it but the
memories' clock buffers. The trees differ only in their clustering and leaf buffer.

Cause
-----

Run 015's register skew of 189.5 ps came from the corrections after the build, not from the
builder. Built alone on the same placement, the stock tree put every branch within 80 ps at SS on
placement parasitics but one: the ``clk_cfg`` registers came at 736 to 740 ps against a mean of
427 ps. The builder's latency balancer found no timing path through the divider gate
(``CTS-0179 No paths found for pin u_axil...`` at each of them), because the generated clock on
the gate's output stops ``clk_core`` there. Taken out for the build, the same branch came at 411
to 415 ps and the balancer inserted 6 delay buffers in place of 19. The gate re-hanging, port
moves and leaf splits that run 015 made to mend this are therefore left out. The leaf splits were
what loaded the nets above the leaves (run 015's hold miss).

Trees
-----

.. list-table:: SS unless noted; "placement" is placement parasitics with clock wires on M5
   :header-rows: 1

   * - tree
     - as built (placement)
     - memories hung (placement)
     - global route, SS
     - global route, FF
     - clock slew at register pins, global route
     - hold step
   * - A: clusters of 30 within 30 um
     - 397 to 477 ps (80.1)
     - 397 to 518 ps
     - 418 to 539 ps (121)
     - 251 to 362 ps (111)
     - 146 ps
     - 3,606 endpoints, 5,381 buffers
   * - C: the builder's clusters (kept)
     - 389 to 464 ps (75)
     - 389 to 476 ps (87)
     - 413 to 533 ps (120)
     - 253 to 359 ps (106)
     - 75 ps
     - 3,112 endpoints, 4,153 buffers
   * - E: as C, BUFx8 leaf buffers
     - 450 to 519 ps (69)
     - 450 to 556 ps (106)
     - 471 to 582 ps (111), no hold step
     - not measured
     - 71 ps
     - not run
   * - memories on the builder's macro tree (not judged further)
     - registers 436 to 559 ps (123), memories 468 to 574 ps, after the registers
     -
     -
     -
     - 166 ps (placement)
     -

The builder chose clusters of 20 within 50 um on the ungated branch and 10 to 30 within 50 um
below the gates (``CTS-0206``), nine buffers from the clock pin to an ungated register. Tree C's
hold step found 3,112 endpoints within 10 ps of failing (973 below zero on placement parasitics:
482 scan inputs, the worst 134.8 ps from ``u_axil.s_axil_rdata[15]`` into a bin store, and 491
data inputs, of which the worst are the pixel and ``cfg_phase`` input registers at 73 to 77 ps
below zero). The hold checks at ``clk_cfg`` registers read 8.4 ps at FF with the fast corner
alone and 37.4 ps at SS with the slow one, and took 3 buffers.

What global routing shows
-------------------------

Global routing adds about 35 ps of skew to every tree. In tree C, the bin stores' branch widens
from 50 to 100 ps: its upper nets drive 9 to 15 BUFx24 leaf buffers (2.27 fF each) over 50 to 95
um, and their inputs see 120 to 225 ps of slew (``clknet_3_2_0_...g_store[0]...store_clk``: 9
sinks over 93.5 um, 224.6 ps). The register pins see up to 75 ps, over the 55 ps that leaves room
for routing under the 60 ps limit at TT. Tree E's smaller leaf buffers take the worst upper-net
slew to 134 ps and the register pins to 71 ps, at 60 ps more insertion delay and twice the clock
buffers (2,526 against 1,219). Hold on tree C's global-route parasitics, after the hold step on
placement parasitics, still failed at 1,451 endpoints (worst -92.3 ps with both corners loaded),
which the ECO must mend; tree A failed at 406.

Tree C goes on to detailed routing (run 020), and tree E through the hold step in run 021. Not
done: FF skew of tree E; TT figures of any tree (sign-off's clock slew limit is at TT, taken here as about the SS
figure, since clock wires dominate).
