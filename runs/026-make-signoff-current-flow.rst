``make signoff`` of the current flow from a clean checkout
===========================================================

Run 026 is the first run of the whole current flow from the frozen RTL (f9fdff7) to sign-off:
synthesis, floorplan, placement with the write-mask trees, tree F, the hold repair at the
``clk_cfg`` registers, global route and the repair on its parasitics, detailed route, the timing
ECO with its clock step, fill, the final report, the GDS, ``make project-checks``, ``make views``
and ``signoff run --record``, all from ``make signoff NUM_CORES=12`` in one invocation on a clean
clone in a build folder of its own. Runs 019 to 025 had started from run 013's placement; no
layout of the write-mask trees (R22) had been routed before.

The clone was made at c19c1b6; during synthesis it was brought to 61e31d6, whose one change
(``flow/tmn/eco_clock.tcl``, a port register moved as little as the window allows) is read only
by the ECO's clock step, hours later. The machine was a new one of the same kind (15 cores,
47 GB), with 64 GB of swap added by hand; it ran a CI test beside the first half hour of the
run.

Stages
------

Times are the tools' own (ORFS logs); slack is at SS with the functional constraints, in ps.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - 4 min 50 s
     - 153,979 cells, 33,091.65 um2, the same as runs 011 and 013
   * - floorplan, macros, taps, grid
     - 1 min 52 s
     - locked outline
   * - global placement with the stitch and checks
     - 4 min 35 s
     - every placement check passes
   * - repair and detailed placement
     - 7 min 32 s
     - 16 write-mask trees (32 memory pins each, 4 groups); slew repair 982 violations,
       2,172 buffers on 940 nets, 439 cells resized; WNS -191.5 before the placement repair
       and +0.1 after it (ideal clocks)
   * - tree and clock step (slow corner alone)
     - 4 min 17 s
     - as built, 21,435 registers clocked from 406 to 498 ps (mean 438 ps), clock slew up to
       52 ps, port registers 427 to 498 ps; with the memories hung, 406 to 512 ps (mean 447 ps)
       and port registers 439 to 512 ps; setup met after the step's repair (placement
       parasitics)
   * - hold at the ``clk_cfg`` registers, fast then slow corner
     - 1 min 25 s
     - fast: 14 endpoints from -34.1 ps, 17 buffers; slow: none failing
   * - global route
     - 9 min 58 s
     - no overflow, 1,359,514 um
   * - repair on global-route parasitics (both corners)
     - 27 min 17 s
     - before: setup -229.1 ps, TNS -15,669 ps, hold -142.7 ps; slew 380 violations, 676 buffers
       on 348 nets; setup 33 buffers, 359 cells resized; hold 2,804 buffers to zero slack and
       3,294 to the 10 ps margin, where the bound of 2% of the instances stopped it (+7.0 ps
       left in scope); setup again 14 buffers; after: setup -52.3 ps at 11 endpoints (TNS
       -454 ps, worst ``u_regs.cfg_irq``, a ``clk_cfg`` register, which both corners loaded
       read pessimistically), no slew or capacitance miss
   * - detailed route (12 threads)
     - 1 h 16 min 26 s
     - 0 violations after the seventh iteration (61,872 after the first, 10,952, 7,915, 469,
       52, 23); 1,104,539 um, 1,733,936 vias; peak 48.97 GB, with swap

The ECO
-------

.. list-table::
   :header-rows: 1

   * - step
     - script, corners
     - result
   * - 1
     - ``eco_names.tcl``, slow
     - no net bore an instance's name
   * - 2
     - ``eco_clock.tcl``, slow
     - before: setup -75.6 ps (``u_axil.reg_rd_addr[3]`` into ``u_axil.s_axil_rdata[1]``, the
       AXI read path on ``clk_cfg``). Register mean 435.3 ps at SS; 51 clock pins outside the
       limits, 48 moved (``pair_*`` port registers from up to 66.3 ps after the mean to 23 to
       35 ps after it), wires of 28 clock nets removed. Three port registers found no net
       (FLW-0961: ``pair_rgb1[0]``, ``pair_win1[1]``, ``pair_win1[2]``, 55.5 to 56.0 ps after
       the mean): no net of their branch inside the window had a pin within the 40 um reach
       (the clock step of 2f611c0, with a wider reach for port registers, found them nets
       41.9 to 57.8 um away)
   * - 3, 4
     - ``eco_cfg.tcl``, fast, then slow
     - fast: hold -40.6 ps to +10.4 ps, 6 buffers; slow: none failing
   * - 5
     - ``eco_shift.tcl``, slow and fast
     - shift mode, hold -11.4 ps to +10.1 ps, 25 buffers
   * - 6
     - ``eco.tcl``, slow and fast
     - before: setup -75.3 ps, TNS -299.8 ps; slew 28 buffers on 26 nets; setup 3 buffers and
       6 threshold-voltage swaps; hold 807 endpoints, 835 buffers (RSZ-0064, some endpoints left
       within the margin); setup again on 2 endpoints; after: setup -4.7 ps, TNS -6.2 ps; 873
       cells changed, wires of 2,193 nets removed (802 cells with nets moved between their pins,
       each hold buffer's load among them)
   * - 7
     - ``eco_route.tcl``, slow
     - incremental route of the 3,161 nets that the steps left unrouted, in a session of its own:
       0 violations after the sixth iteration (6,975 after the first, then 457, 285, 14, 11,
       11), 43 min, peak 47.66 GB; no fallback, so no marker for a second round
   * - 8
     - ``eco_vt.tcl``, slow and fast
     - on the routed result, both corners: setup -30.3 ps; 31 cells made one flavour faster;
       after: setup -16.4 ps, TNS -43.5 ps, worst ``rst_n`` into ``u_regs.cfg_irq`` (a
       ``clk_cfg`` register, which both corners loaded read pessimistically; sign-off read
       +4.7 ps at SS with one corner)
   * - 9 to 15
     - the steps marked @again
     - not run (no full route); each passed its input on

The ECO changed 873 cells in its main repair and 31 by threshold-voltage swaps; its hold repairs
took 866 buffers in all (6 at the ``clk_cfg`` registers, 25 in the shift mode, 835 in the main
repair), against the "tens to a few hundred" that a routed-database ECO should need.

Fill, the final report and the GDS took 11 min; then ``make project-checks``, ``make views``
(every view read back; the Liberty models within 3.98 ps of the block's own timing over 60
figures a corner) and ``signoff run --record -j 12``. The whole ``make signoff`` took 4 h 19 min
45 s of wall time.

Sign-off
--------

``SIGNOFF FAIL tmn``: 24 groups passed; failed: electrical, only because its pending row stands
over nothing; open: slack and clocks.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - setup met in both modes at every corner: +4.7 ps at SS (``rst_n`` into
       ``u_engine.t[8]``), +94.0 at TT, +145.5 at FF. Hold met at SS (+21.0 ps) and TT
       (+8.9); at FF one endpoint misses by 0.65 ps, ``u_regs.win_cfg[1244]`` to
       ``u_regs.win_cfg[1246]/SI``, a scan hop whose capture register the ECO's clock step had
       moved to another net (2 endpoints in the shift mode, 0.93 ps in all)
   * - electrical
     - no slew, capacitance or fanout miss in either mode at any corner (worst slew 309.4 ps at
       SS against 320); the check fails only on the pending row, which sign-off asks to remove
   * - clocks
     - clock slew met, 50.2 ps at TT at worst (``u_regs.frames[4]``). Port registers: 6 of 307
       more than 47.15 ps from the mean at every corner, worst the first register of scan chain
       1, ``u_lane1.g_transport_in.u_transport_in.data_out[23]``, 61.7 ps after it at SS;
       ``u_regs.frames[9]`` 55.8; ``pair_rgb1[0]``, ``pair_rgb1[5]``, ``pair_win1[1]`` and
       ``pair_win1[2]`` 51.3 to 51.7
   * - routing, DRC, LVS, parasitics
     - 0 violations, shorts or opens on 160,858 nets; the GDS holds every wire and cell of the
       database; every loaded net has parasitics at each corner
   * - power, IR drop
     - 239.6 mW at TT on the workload; static drop 1.30% on VDD and 1.25% on VSS (limit 2%)
   * - function, equivalence, gate-level simulation, goals
     - passed; latency 32 cycles with spread 0, 2.12 Gpixel/s, die 66,289 um2 at its goal

The project checks passed: eight scan chains shift 64 bits each, no control output unknown in
800 cycles, SLVT 11.7% of the logic cells, the halves of the core within 5.3 points of
utilization (57.5% overall), every clock pin reached, no withdrawn shape in the synthesized or
final netlist or in the GDS.

What it decided
---------------

- The current flow runs from the frozen RTL to sign-off in one ``make signoff`` in 4 h 20 min
  on this machine, and the ECO's incremental route converged (design review R27).
- Electrical is met; its pending row goes.
- Two misses remain, both from the ECO's clock step:

  1. Its port registers were the tree builder's, which leave out the ends of the scan chains,
     where ``scan_in`` and ``scan_out`` have port budgets in the functional mode too; the first
     register of chain 1 was never looked at.
  2. A moved register's clock was judged at the new net's pin nearest to it, on that net's old
     wires. Re-timing the step's output and the routed result in sessions of their own showed
     the moved registers 6 to 17 ps later after the route than on the placement estimate of
     their new nets (``u_regs.win_cfg[1246]`` 448.4 to 465.5 ps, ``u_regs.frames[0]`` 465.6
     to 481.9 ps), and new nets whose pins spread over 30 ps: ``u_regs.frames[9]`` went to a
     net whose nearest pin read 25.3 ps after the mean and others 54 ps after it, and sign-off
     found it 55.8 ps after. The later capture clock at ``u_regs.win_cfg[1246]`` is also what
     left its hold check 0.65 ps short: the hold repair had timed it on the estimate.

- Commit 2f611c0 answers both in the ECO (run 027): the scan chains' ends join the clock
  step's port registers, a port register's new net is judged by its latest pin, a moved port
  register goes 15 ps inside the limit, and a check step at each corner alone runs the ECO's
  steps again on the routed result when it misses setup, hold, a port register's clock or clock
  slew. Run on run 026's ECO result, the check flagged 10 port registers at SS, and at FF hold
  -0.6 ps and 6 port registers, as sign-off had.
