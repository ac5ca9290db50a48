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

Clock tree and global route
---------------------------

The run went on in the same folder (``make final``, six threads) with the clock step
of commit d6a3e73: the gates moved up the tree, the memory clock pins on nets
behind no gate, chosen at 0.5 ps a micron, and the check that no such pin is behind
a gate (it passed: 37 pins).

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - clock tree and repair
     - 27 min
     - setup WNS -211 ps after the tree, -15.6 ps after repair (TNS -0.47 ns, 8
       endpoints); hold -412 ps, 9,447 endpoints, 199 hold buffers
   * - global route
     - 14 min of pin access, 4 min of routing
     - no overflow on any layer; 1,331,791 um of wire; setup WNS -187 ps, TNS
       -24.6 ns, hold WNS -459 ps, TNS -81.7 ns with global-route parasitics

Congestion at the end of global routing (``GRT-0096``, the flow's log of step
``5_1_grt``)::

    Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
    M2       1374843   605526     44.04%    0 / 0 / 0
    M3       1866509   482826     25.87%    0 / 0 / 0
    M4       1439721   426656     29.63%    0 / 0 / 0
    M5       1429596    92090      6.44%    0 / 0 / 0
    M6       1101144   226174     20.54%    0 / 0 / 0
    M7       1111092     4457      0.40%    0 / 0 / 0
    Total    8322905  1837729     22.08%    0 / 0 / 0

Three causes stand out at global route (``reports/.../5_global_route.rpt``):

* Hold: a memory's clock pins hung on a tree net 49 um away, and that net's other
  leaves came 290 ps late (``clkbuf_leaf_140_clk_regs``), so the registers behind
  them missed hold by up to 292 ps at FF. The hold repair was also stopped by the
  setup repair's iteration bound after 199 buffers. Both are fixed in the clock step
  (commit bcad87f) and tried in run 010.
* Setup, -187 ps: the staged set's gate enable takes ``reset_q`` at the end of the
  buffer chain that spreads it to 2,600 registers (five levels of ``BUFx3`` with ten
  loads each, 935 ps). A register copy of ``reset_q`` for the gate alone is the
  next RTL fix.
* Setup, -164 ps: the register read mux from the staged set to ``s_axil_rdata``. The
  staged set is now on ``clk`` (``tmn_regs``), so that path has one core cycle where
  it had a ``clk_cfg`` cycle.

Scan-input paths across clocks (for example ``u_regs.win_cfg[300]`` to
``u_axil.reg_rd_addr[3]/SI``, -179 ps) are timed in the flow because its SDC
leaves ``scan_en`` free so that shift paths get hold repair; sign-off's functional
mode holds ``scan_en`` at 0 and does not time them.

Detailed routing was started on this database as it is, as the first full pass of
the current RTL, with the hold and setup misses above left in.
