Leaf split trial
================

Run 018 tries, to the end of the tree step only, a leaf split whose copies hang on other nets.
It starts from run 015's placement (that of run 013) with the flow of commit a93a836 and one
change in ``flow/tmn/gate_clocks.tcl`` that was not kept: the copy made by ``tmn_split_leaf``
joins, instead of its leaf buffer's own input net, the net of least cost among those that drive
leaf buffers behind the same clock gate (or behind none), the cost being the distance from the
copy to the net's nearest pin, 10 um for each clock buffer the net drives already, and 2 um for
each ps by which its arrival differs.

Why: in run 015 every copy hung on its leaf buffer's input net, so the active set's
``clknet_3_3__leaf_u_regs.active_clk`` drove 20 BUFx24 inputs from one BUFx24; on the routed
parasitics at SS the slew at those inputs reached 380 ps, and the stage of the copy
``clkbuf_split_46`` took 170 ps at FF, which made the worst hold miss (-115.6 ps,
``runs/015-repair-at-global-route.rst``).

What was tried first, also at the tree step only: splitting in turn every net above the leaves
whose clock-buffer inputs showed over 60 ps of slew (placement parasitics, clock wires on M5).
It did not converge: four passes split 39, 30, 31 and 31 nets (131 copies), the last pass
finding 54 nets over the limit, down to nets of 2 sinks over 8 um behind the clock gates, where
the slew comes in from above. On run 015's tree the slew at those inputs comes mostly from the
wires: the drivers' own output slews were 20 to 72 ps where their far inputs saw up to 216 ps.
Not kept.

Result of the trial (4 threads, 15 min 49 s for the clock hook):

.. list-table::
   :header-rows: 1

   * - figure (SS, placement parasitics)
     - run 015's tree
     - run 018
   * - leaf nets split
     - 56
     - 56
   * - setup WNS, TNS after the step's repair
     - -31.4 ps, -84 ps
     - -32.3 ps, -139 ps
   * - register clock skew (``scripts/clock_report.tcl``, the platform's wire RC)
     - 229.2 ps
     - 225.5 ps
   * - memories before the register mean
     - 54.2 ps
     - 55.4 ps
   * - ``clknet_3_3__leaf_u_regs.active_clk``: buffer inputs, worst slew at them (clock wires on M5)
     - 20, 102.6 ps
     - 15, 100.1 ps
   * - ``clknet_3_6__leaf_u_regs.active_clk``: the same
     - 10, 47.9 ps
     - 14, 110.1 ps

The load moved between the nets above the leaves, and the worst slew at buffer inputs on the
estimate did not fall. On placement parasitics the net that routing showed at 380 ps reads about
100 ps in both trees, so this estimate cannot judge the change; global-route parasitics, which
read run 013's routed timing within 18 ps, are the next place to judge it. The change is not in
the flow.
