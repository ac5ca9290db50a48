ECO on run 013's routed database
================================

Run 014 is the timing ECO (``make eco``, ``flow/tmn/eco.tcl``; its repair and clock steps as
committed in 1b8d85c) on run 013's routed database, at twelve threads, with the clock
corrections that run 013's sign-off called for added to the script: port registers further
than 30 ps from the register mean get a clock buffer of their own, and leaf nets with a clock
slew over 55 ps at SS are split once
(``flow/tmn/gate_clocks.tcl``). Its repair ran to the end; its detailed route was stopped early
in its first iteration with about two million violations, so run 014 gives no layout. The
figures are from the stage's log.

Repair on run 013's routed parasitics
-------------------------------------

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - routed parasitics, before the round
     - setup -255.04 ps, TNS -18.2 ns; hold -129.05 ps (both corners loaded, so the checks at
       ``clk_cfg`` registers read too pessimistic at FF); slew up to 645.65 ps at ``_155362_/A``
   * - port registers
     - 11 clock buffers for 22 port registers on 11 leaf nets, 395 to 507 ps against a mean of
       430 ps (``u_regs.reset_q`` at 507 ps, seven ``u_valid`` stages at 483 to 484 ps); the taps
       chosen lie 11 to 137 um from their drivers
   * - clock slew
     - 8 leaf nets split (among them ``clknet_leaf_31_u_regs.active_clk``, 30 sinks over 84 um,
       and ``clknet_leaf_62_u_regs.active_clk``, 29 over 98 um)
   * - slew and capacitance (10% margin)
     - 327 slew violations; 74 cells resized, 322 buffers on 323 nets
   * - setup
     - 357 endpoints; -11.75 ps left at ``u_axil.s_axil_rdata[14]`` (3 endpoints) after 227
       resizes, 30 pin swaps and 6 clones (RSZ-0062: not all repaired)
   * - hold (checks at ``clk_cfg`` registers left out)
     - 2,306 endpoints, 3,802 buffers, met with 10 ps to spare
   * - legalization and global route
     - 4,380 cells added or resized; 8,231 nets to route again, 105,793 um, 2 min
   * - detailed route
     - 95,047 guides read (the nets that keep their wires lose theirs); pin access 10 min;
       0 violations at 10% and 20% of the first iteration, 1,998,689 at 30%, 43.6 GB; stopped

The router on the whole design had 10,337 violations at the same point of its first iteration
(run 013). Run 012's ECO, with the guides of every net, had reported 1,966,525 in its first
iteration, so the guides of the nets that keep their wires were not the cause, as had been
concluded from run 012's second ECO, which was stopped at 10%, before any count. The cause is
not found. The ECO stays out of ``make final``.

What follows from it
--------------------

- The ECO's repair on routed parasitics reaches setup -11.75 ps; the same repair on global-route
  parasitics (run 013's global route, tried by hand) gave -33.8 ps with 13 endpoints and fixed
  366 slew violations, and those parasitics read the read decode within 18 ps of the routed
  ones (-273.49 against -255.04). The repair therefore moved ahead of detailed routing
  (``flow/tmn/grt_repair.tcl``, run 015), where no second route is needed.
- The clock corrections moved with it, on global-route parasitics.
- What setup still misses on the routed wires is left to threshold-voltage swaps, which change
  no wire (``flow/tmn/vt_pass.tcl``).
- Hold repair on global-route parasitics was too slow to use: 310 iterations in 20 minutes, where
  the hold step ahead of global routing makes 4,480 in 3.4 minutes.
