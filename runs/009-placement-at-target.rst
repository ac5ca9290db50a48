Placement at the timing target
==============================

Run 009 (``build/tmn9``) is the flow from commit abce89c through detailed placement
and its repair, six threads. Its RTL adds to run 008's the fixes that run named: the
engine's curve arithmetic as carry-save trees and kept prefix adders, the gamut's
window tag copied per coefficient, the histogram's engine flag copied per bank, the
knot read's selects copied per slice, the log code's leading one found in four
normalizing steps (equal to the old one for all 2^25 inputs), and the staged set's
clock gate on ``clk``.

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - synthesis
     - 8 min 41 s
     - 154,158 cells, 33,120 um2 with the memories (13,483 of them); sign-off
       ``size`` passes (154,130 counted)
   * - floorplan
     - 3 min 20 s
     - every floorplan check passes
   * - global placement with the stitch and checks
     - 6 min 17 s
     -
   * - repair
     - 5 min 54 s
     -
   * - detailed placement and placement repair
     - 10 min 14 s
     - WNS -211 ps before the repair, **-25.5 ps** after; TNS -271 ps

Slack at SS with ideal clocks, 5% derates, scan flops and clock gates, after the
placement repair (``scripts/path_classes.tcl``, placement parasitics):

.. list-table::
   :header-rows: 1

   * - class
     - slack (ps)
     - endpoint
   * - knot read
     - +7
     - ``u_lane0.u_knot.knot_word[20]``
   * - histogram loop
     - -25.5
     - ``u_lane1.u_hist.g_bank[0].u_bank.u_sram/wmask_in[31]``
   * - gamut multipliers
     - +51
     - ``u_lane0.u_gamut.color[18]``
   * - luminance and log
     - +23
     - ``u_lane0.u_luma.logcode[6]``
   * - gain multipliers
     - +125
     -
   * - PQ encoder
     - +97
     -
   * - engine, internal
     - -19
     - ``u_engine.u_prep.g_store[1].u_bins.word[2007]``
   * - engine writes to banks / bank reads to engine
     - +548 / +695
     -
   * - configuration to lanes
     - +289
     - ``u_lane1.coef[148]``
   * - configuration, internal
     - -14
     - ``u_axil.s_axil_rdata[4]``
   * - pixel inputs / outputs
     - +8 / +291
     -
   * - AXI4-Lite in / out
     - +565 / +339
     -
   * - reset and phase
     - +26
     - ``u_regs.cfg_irq``

Utilization after placement (``scripts/utilization.tcl``): 54.1% of the core, west
half 56.3%, east half 51.8%, histogram band 46.8%. SLVT is 12.6% of 149,695 cells
(``scripts/slvt_share.tcl``). The density picture in ``doc/images/placement.png`` is
this run's.

The run goes on to the tree and routing in the same folder (``make final``).
