The ECO with its check, on run 026's routed layout
===================================================

Run 027 is ``make signoff NUM_CORES=12`` in run 026's clone, brought to commit 2f611c0. That
commit changes only the ECO's scripts and settings (``flow/tmn/eco_clock.tcl``,
``flow/tmn/eco_check.tcl``, the ECO's list of steps in ``flow/flow.mk`` and its settings in
``flow/tmn/config.mk``). The flow therefore found every stage up to the detailed route up to
date and started the ECO again from run 026's detailed route (``5_2_route_pre_eco.odb``), since
the ECO's checksum over its scripts had changed; fill, the final report, the GDS, the project
checks, the views and ``signoff run --record`` followed. The stages before the ECO are run
026's, with the same inputs. A run of 2f611c0 from an empty build folder has not been made.

What changed against run 026's ECO:

- The clock step counts the first and last register of each scan chain as port registers
  (391 in its count, against 307 in sign-off's, which counts only registers on constrained
  port paths).
- A port register moves when it lies more than 37.2 ps from the mean at SS (the limit less
  10 ps), and goes to a net whose latest pin sees the clock within 32.2 ps of it (the limit
  less 15 ps). If no net within 40 um qualifies, it looks up to 60 um away.
- Two check steps, at SS and at FF each loaded alone, read the routed result and leave the
  marker on which the steps from the clock step on run a second time.

Round 1
-------

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - clock (2)
     - register mean 435.3 ps at SS (the flow's reading, with the constraints' derates); 52 clock
       pins outside the limits, all 52 moved, wires of 31 clock nets removed, none left without a
       net (run 026: three)
   * - hold at ``clk_cfg`` registers (3, 4)
     - fast corner 6 buffers; slow corner none
   * - shift-mode hold (5)
     - 25 buffers
   * - main repair (6)
     - slew 28 buffers on 26 nets, setup 3 buffers, hold 900 buffers on 814 endpoints; 938 cells
       changed, wires of 2,235 nets removed; setup -4.67 ps with both corners loaded
   * - route (7)
     - 3,271 nets, 0 violations after the fifth iteration (6,890 after the first, then 452, 272,
       4), 38 min, peak 47.68 GB
   * - threshold-voltage pass (8)
     - 30 swaps
   * - check (9, 10)
     - SS: setup +3.4 ps, hold +16.6 ps, port registers within 41.8 ps of the mean, clock slew
       up to 51.0 ps. FF: hold -0.25 ps at the scan hop into ``pair_rgb1[11]``, a port register
       that the clock step had moved, so the check left the marker for a second round

Round 2
-------

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - clock (11)
     - mean 435.5 ps; 11 port registers of ``u_regs`` 39.8 to 41.8 ps from the mean (inside the
       limit, beyond the 37.2 ps at which the step moves them) moved to 22.3 to 31.9 ps on their
       new nets, wires of 4 clock nets removed
   * - hold at ``clk_cfg`` registers (12, 13)
     - none failing at either corner
   * - shift-mode hold (14)
     - 5 buffers
   * - main repair (15)
     - slew 2 buffers on 3 nets, hold 42 buffers on 59 endpoints; 59 cells changed, wires of
       171 nets removed
   * - route (16)
     - 245 nets, 0 violations after the sixth iteration (840, 110, 92, 14, 14), 35 min, peak
       47.65 GB
   * - threshold-voltage pass (17)
     - 9 swaps
   * - check (18, 19)
     - SS: setup +6.3 ps, hold +21.0 ps, port registers within 38.7 ps of the mean (limit
       47.15), clock slew up to 51.3 ps. FF: setup +147.9 ps, hold +6.8 ps, port registers
       within 35.4 ps. No miss

The two rounds took 2 h 3 min (15:28 to 17:31) and added 978 hold buffers (931 in round 1: 6
at the ``clk_cfg`` registers, 25 in the shift mode and 900 in the main repair; 47 in round 2),
against the tens to a few hundred that a routed-database ECO should need. Round 2 moved 11 port
registers that were inside sign-off's limit, because the step's trigger is read on the flow's
derated arrivals, about 7% later than sign-off's.

Fill, the final report and the GDS followed (17:31 to 17:41), then ``make project-checks``,
``make views`` and ``signoff run --record -j 12``. The whole ``make signoff`` took 2 h 53 min.

Sign-off
--------

``SIGNOFF PASS tmn``: 27 groups passed; not applicable: lock (the clone has no locked copy
beside it; ``signoff lock`` on the project's own checkout compares it), frozen, antenna (the kit
has no antenna rules), rebuilt, levels, faults and record (figures written to
``runs/signoff.csv``). The verdict and the worst paths are excerpted in ``027-excerpts/``.

.. list-table::
   :header-rows: 1

   * - check
     - run 026
     - run 027
   * - setup, SS, functional
     - +4.7 ps
     - +6.3 ps (``rst_n`` into ``u_engine.t[8]``)
   * - hold, SS / TT / FF, functional
     - +21.0 / +8.9 / -0.65 ps (1 endpoint)
     - +21.0 / +13.6 / +6.8 ps
   * - hold, FF, shift mode
     - -0.65 ps (2 endpoints)
     - +3.4 ps (``s_axil_awaddr[9]`` into ``u_axil.reg_wr_addr[9]``)
   * - port registers from the mean, SS
     - 61.7 ps, 6 of 307 over 47.15
     - 37.4 ps (``u_regs.event_previous[0]``), none over; 35.4 at TT, 33.6 at FF
   * - clock slew, TT
     - 50.2 ps
     - 47.3 ps (``u_regs.frames[7]``)
   * - worst slew, SS
     - 309.4 ps
     - 307.7 ps (limit 320)
   * - routing
     - 0 violations, 160,858 nets
     - 0 violations, 160,987 nets
   * - static IR drop, VDD / VSS
     - 1.30% / 1.25%
     - 1.30% / 1.25%
   * - power, TT, workload
     - 239.6 mW
     - 239.6 mW

The project checks passed as in run 026: eight chains shift 64 bits, no control output unknown
after reset, SLVT 11.7% of 160,098 logic cells, the halves within 5.3 points (57.5% overall),
registers clocked from 394.8 to 498.1 ps at SS (skew 103.3 ps), no withdrawn shape in the
netlists or the GDS. The views were read back, and the timing models were within 3.98 ps of the
block's own timing (32.91 ps on the early clock-to-output at SS, under its 40 ps tolerance).

What it decided
---------------

- The ECO with its check converges: two rounds, each with an incremental route that ended with
  no violation, and a second round of 47 hold buffers, 2 slew buffers and 11 clock moves.
- The block signs off: SIGNOFF PASS at ``tmn`` in both modes at every corner, with the project
  checks passing and the outline at its goal.
- What the run did not do: it rebuilt nothing before the ECO. The stages up to the detailed
  route are run 026's, whose inputs 2f611c0 left unchanged (its changes against 61e31d6 are the
  ECO's two scripts, the ECO's step list in ``flow/flow.mk`` and three ECO settings in
  ``flow/tmn/config.mk``, which no earlier stage reads). A ``make signoff`` of the final commit
  from an empty build folder, which would take about 5 h 20 min here (run 026 with a second ECO
  round), has not been run. A rebuild in another clone of the same flow, started for comparison
  and stopped before its detailed route, gave a synthesized netlist with the same 153,979 cells and
  33,091.65 um2 but another order of cells and nets (the source paths that Yosys keeps in the
  netlist differ), and a different placement from it on; a run repeats exactly only in the same
  folder at the same thread count.
- Weaknesses that remain: the ECO still adds about a thousand hold buffers, the clock step's
  trigger is read on derated arrivals and so moved 11 registers that sign-off held inside the
  limit, and the tree builder's own port-register set leaves out the scan chains' ends.

Later change
------------

Commit bc89e0a moved the port-register procedure that the clock step and the check share into
``flow/tmn/routed.tcl``. Run on run 027's databases, the clock step printed the same 55 lines as
this run's step 2, and the check the same figures as its step 18; on the unrepaired detailed
route the check still flags setup -75.5 ps and 44 port registers.

