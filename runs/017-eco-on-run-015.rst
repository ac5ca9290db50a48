Timing ECO on run 015
=====================

Run 017 is the timing ECO (``flow/tmn/eco.tcl`` of commit f130455, whose extraction runs in an
OpenROAD session of its own) on run 015's routed database, after that database went through
the mended threshold-voltage pass: the router's own result (``5_2_route_pre_vt.odb`` of run
015) through ``flow/tmn/vt_pass.tcl`` of f130455 gave the same 74 swaps and -4.14 ps as in run
015, with the wires as the router left them. The same RTL (f9fdff7), synthesis, floorplan and
placement as runs 013 and 015, and run 015's tree.

It tests the cause found for the ECO's failed routes of runs 012 and 014: both had extracted
parasitics in the session that then repaired and routed, and extraction rewrites the wires of
the database it runs on (``runs/015-repair-at-global-route.rst``).

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - threads
     - time (from the stage's start)
     - result
   * - extraction (a session of its own) and routed timing, both corners
     - 12
     -
     - setup -4.14 ps (TNS -8 ps), hold -115.60 ps with both corners loaded, slew up to 433 ps
       at ``_162015_/C``
   * - clock corrections on the routed arrivals
     - 12
     -
     - 12 port-register buffers (302 port registers on the root tree, 30 ps tolerance); two
       leaf nets with over 55 ps of clock slew split, ``clknet_leaf_131_clk_regs`` (57 sinks over
       37 um) and ``clknet_leaf_99_clk_regs`` (12 over 32 um)
   * - slew, setup and hold repair (routed parasitics; wire-load models for the new nets)
     - 12
     - 15 min 32 s from the stage's start to the repaired database
     - 44 slew violations fixed (44 buffers, 1 resized); setup: one endpoint at -28.5 ps after
       the slew repair, met after one resize and one pin swap; hold: 2,564 endpoints, -115.6 ps
       and TNS -19.5 ns, met with a 10 ps margin by 4,938 buffers (+1.0% area), the checks at
       ``clk_cfg`` registers left out as in the hold step; 5,000 cells added or resized
   * - legalization of the changed cells, global route of the 8,727 nets whose wires were
       removed
     - 12
     -
     - no overflow, 47,785 um; 156,221 nets keep their wires and lose their guides
   * - detailed route of the changed nets
     - 12
     - 2 h 59 min to the end of the tenth iteration (pin access 12 min, first iteration 1 h 14 min, second 46 min, the others 5 to 9 min each), beside run 015's sign-off run and with swap; then stopped
     - violations by iteration: 11,404, 1,896, 1,559, 1,021, 856, 809, 790, 758, 742, 737; after
       the tenth, 583 shorts on M2 and 23 on M3, 48 M2 and 21 M1 spacing violations, 33 M2
       end-of-line keep-outs and a few others. 47 GB at its peak, with swap

The route now works where runs 012 and 014 did not: 11,404 violations at the end of the first
iteration (run 014: 1,998,689 at 30% of it; the router on the whole design, run 015: 48,541), and
3,543 at 30% of it. That bears out the cause found on run 015 for those failures: in runs 012
and 014 the extraction ran in the session that then routed, and it rewrites the wires of every
net (``runs/015-repair-at-global-route.rst``).

The route did not converge: after the fourth iteration the count fell by only 2 to 6% an
iteration, the M2 shorts staying at about 583. It was stopped after the tenth iteration, at
737, to free the machine for a sign-off check of the mended threshold-voltage pass on run 015
(recorded there) and for a trial of the tree step's new split (run 018); its repaired database (``5_2_eco_repaired.odb``) is kept
for a restart from the global route (``TMN_ECO_START=repaired``). The cause of the steady shorts
is not found; the first suspect is the kept wires over the pins of the cells that the ECO added
or moved. The kept nets lose their guides, so the router may not move them, and a short between
a kept wire and a new pin would then stay. The violation report is written only at the end of
the route, so the shorts' places were not read. Next: remove the wires of every net that
crosses a changed cell, and read the report of a route run to its end.

The ECO stays out of ``make final``: the hold misses of run 015 are mended only in its repair,
which is not routed.
