First full pass
===============

Run 008 (``build/tmn8``) is the whole flow from commit 080f638's RTL (the flow of
commit b1f0cb4), eight threads: the timing RTL of run 007 and the histogram read
pipelined. It is the first pass taken to routing, and it was taken there dirty, as
the plan's first full pass asks: timing was not met at the tree.

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - synthesis
     - 9 min 53 s
     - 150,260 cells, 32,766 um2 with the memories
   * - floorplan
     - 4 min
     - every floorplan check passes
   * - global placement with the stitch and checks
     - 9 min 56 s
     -
   * - repair
     - 6 min 25 s
     -
   * - detailed placement and placement repair
     - 19 min 21 s
     - WNS -411 ps before the repair, -122 ps after (TNS -135.5 ns, -24.0 ns)
   * - clock tree and repair
     - 24 min 54 s
     - WNS -242 ps, TNS -21.3 ns; hold -660 ps after 3,831 hold buffers
   * - global route
     - 6 min 28 s plus 10 min of pin access
     - no overflow on any layer; 1,394,085 um of wire

Placement repair (``flow/tmn/place_repair.tcl``, the worst 20% of 1,302 failing
endpoints) took WNS from -411 to -118 ps in its first 400 steps (14 minutes), and 9 ps
more in the next 100 (15 minutes), so that run was stopped and the repair given an
iteration bound. Worst setup slack of each class after it (``scripts/path_classes.tcl``,
SS, ideal clocks, placement parasitics):

.. list-table::
   :header-rows: 1

   * - class
     - slack (ps)
     - endpoint
   * - knot read
     - -7
     - ``u_lane0.u_knot.knot_word[13]``, behind three BUFx2 on the pair select
   * - histogram loop
     - -68
     - a bank's write mask, 256 bits on one engine flag
   * - gamut multipliers
     - -76
     - ``u_lane1.u_gamut.color[7]``, the high add and the saturation
   * - luminance and log
     - -73
     - ``u_lane1.u_luma.logcode[3]``, a 16-gate priority chain
   * - gain multipliers
     - +129
     -
   * - PQ encoder
     - -4
     -
   * - engine, internal
     - -122
     - ``u_engine.u_curve.product_high[16]``, a ripple multiplier
   * - engine writes to banks / bank reads to engine
     - +470 / +666
     -
   * - configuration to lanes / internal
     - +280 / +24
     -
   * - pixel inputs / outputs
     - +84 / +272
     -
   * - AXI4-Lite in / out
     - +465 / +445
     -
   * - reset and phase
     - +146
     -

The tree showed a fault of the clocking itself. The tree builder hangs each clock
gate at leaf level and lengthens the path into it; the ``clk_cfg`` registers were
clocked at 1,004 ps and the staged set, a second gate behind the ``clk_cfg`` gate, at
1,031 ps, against a register mean of 413 ps::

    clk (in)                                   34
    delaybuf_1_clk_core ... delaybuf_15_clk_core   566
    u_clkgen.u_cfg_gate.u_icg/GCLK            681
    delaybuf_0_clk_cfg ... clkbuf_3_3__f_clk_cfg_regs  1003
    u_axil.reg_wr/CLK                         1004

Hold on the staged set's scan inputs then missed by 660 ps, and the copy condition's
setup by 729 ps before repair. The fixes are in the next run: the staged set's gate
takes ``clk`` (commit abce89c), and the clock step moves each gate's clock pin up
the tree (``flow/tmn/gate_clocks.tcl``, commit cd0c9c2). On this run's tree database
that move alone took the ``clk_cfg`` registers to 606 ps against a mean of 538 ps,
and the worst hold slack from -660 to -180 ps before any repair.
