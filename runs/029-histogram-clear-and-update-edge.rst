The registered histogram clear and the update at the copy edge, from an empty build folder
==========================================================================================

Run 029 is ``make signoff NUM_CORES=12`` in a clean clone of commit bbf486e, from an empty
build folder. Against the frozen RTL of run 027 (f9fdff7) it carries two changes: the histogram
clear reaches its bank one edge after the read (696b486), and a CTRL write with update accepted
at the ``clk_cfg`` edge of a copy is taken at the next ``sof`` (bbf486e). The flow is that of
run 027 up to the ECO's second round; the ECO's last round comes from commit da6ba5c (below).
The run started at 15:07 and signed off at 02:10 the next day, after a stop of 40 minutes.

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - synthesis
     - 154,204 cells, 33,119.14 um2 (run 026: 153,979 cells, 33,091.65 um2); sign-off
       ``size`` on this netlist (``--only size``) passed with 135,863 cells, buffers and ties
       aside, against its bar of 150,000
   * - floorplan, placement (15:14 to 15:37)
     - the locked outline (479.52 x 138.24 um) and the memory positions of run 026, as the flow
       places them from the same settings
   * - tree and hold at the ``clk_cfg`` registers (15:37 to 15:46)
     - 23 hold buffers at the fast corner, none at the slow one
   * - global route (to 15:58)
     - no overflow on any layer, 1,358,666 um (run 026: 1,359,514 um)
   * - repair on global-route parasitics (15:58 to 16:26)
     - setup -158.35 ps and hold -126.60 ps before; 595 slew buffers, 4,523 hold buffers in two
       passes (the bound), setup +0.66 ps and hold -92.22 ps after, with both corners loaded.
       27 min, as in run 026, where run 028's took about 2 h
   * - detailed route (16:27 to 17:53)
     - 0 violations after the eighth iteration (60,873, 9,978, 7,564, 241, 7, 5, 5, 0; run
       026: 61,872 after the first), 1,104,237 um, 1 h 26 min, peak 48.9 GB with up to 21 GB
       of swap in use

The global-route and repair lines are excerpted in ``029-excerpts/global-route.txt``, the
detailed route's and the ECO's first route in ``029-excerpts/routing.txt``.

ECO, round 1
------------

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - clock (2)
     - register mean 418.9 ps at SS; 69 clock pins outside the limits, all hung on another net
       of their branch, wires of 31 clock nets removed
   * - hold at ``clk_cfg`` registers (3, 4)
     - fast corner 16 buffers; slow corner none
   * - shift-mode hold (5)
     - 63 buffers in two passes
   * - main repair (6)
     - 888 nets of the input ports' repeater trees held out of hold repair; slew 28 buffers on
       25 nets, setup 3 buffers and 10 resized cells, hold 699 buffers on 688 endpoints; 749
       cells changed, wires of 1,929 nets removed
   * - route (7)
     - 2,854 nets, 0 violations after the fifth iteration (6,548, 401, 306, 8), 18:17 to
       19:17, peak 47.7 GB
   * - threshold-voltage pass (8)
     - 186 swaps, setup -0.73 ps with both corners loaded
   * - check (9, 10)
     - SS: setup -0.7 ps, hold +23.9 ps, port registers up to 50.1 ps from the mean of 419.4
       ps (7 beyond 47.2), clock slew up to 86.7 ps (14 pins over 60). FF: setup +138.8 ps,
       hold -4.3 ps, port registers within 43.9 ps of the mean. Both checks left the marker
       for a second round

Round 1 added 778 hold buffers (16 at the ``clk_cfg`` registers, 63 in the shift mode, 699 in the
main repair), against 931 in run 027's first round.

ECO, round 2
------------

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - clock (11)
     - register mean 419.4 ps at SS; 31 clock pins outside the limits, moved (``pair_rgb0`` and
       ``pair_eol`` among them, from 37.5 to 46.8 ps to about 31 ps from the mean)
   * - hold at ``clk_cfg`` registers (12, 13)
     - none failing at either corner
   * - shift-mode hold (14)
     - 6 buffers
   * - main repair (15)
     - 894 nets of the input ports' repeater trees held out; hold 140 buffers, 145 cells
       changed, wires of 347 nets removed
   * - route (16)
     - 521 nets, 0 violations after the sixth iteration (1,367, 100, 70, 3, 3), 19:48 to about
       20:38
   * - threshold-voltage pass (17)
     - 12 swaps
   * - check (18, 19)
     - SS: setup +8.6 ps, hold +7.9 ps, port registers within 46.3 ps of the mean (limit
       47.15), clock slew up to 77.9 ps (12 pins over 60). FF: setup +139.5 ps, hold -8.2 ps.
       The ECO has two rounds, so the flow went on to fill (20:42) with these misses in the
       flow's reading

The second round did not converge: the FF hold miss grew from -4.3 to -8.2 ps and 12 clock
pins stay over 60 ps of slew at SS (sign-off judges clock slew at TT).

Sign-off after two rounds
-------------------------

The run's ``make signoff`` was stopped at 20:47, during the final report. It was resumed at 21:27
in the same clone and build folder: the flow's ``finish``
target (fill was done; the final report and the GDS ran again, 21:27 to 21:40), ``make
project-checks``, ``make views`` and ``signoff run --record -j 12`` (to 22:58). The clone was at
321cc0f, whose changes against bbf486e are documents, run records and a bench test, none of which
a layout stage reads. The verdict is excerpted in ``029-excerpts/signoff-two-rounds.txt``.

``SIGNOFF FAIL tmn``: 25 groups passed and two failed.

- ``slack``: hold at FF -8.2 ps at ``pair_eol`` (its scan input, from
  ``u_markers.g_stages.stage[1]``), 5 of 45,247 endpoints in the functional mode (the others
  -2.5 ps from ``pix_in_rgb0[5]``, -2.2 and -2.0 ps on two scan inputs of ``u_regs.frames``,
  -0.35 ps from ``scan_in[3]``); hold at TT -1.7 ps at ``pair_eol``. The same in the shift mode.
  Sign-off's FF reading of ``pair_eol`` equals the flow's check to 0.1 ps.
- ``clocks``: clock slew at TT up to 73.0 ps (limit 60) on 8 of 21,453 pins:
  ``u_clkgen.cfg_enable`` and ``u_regs.frames[5, 10, 11, 13, 15]`` (69.4 to 73.0 ps), all on
  ``clknet_leaf_101_clk_regs``, whose driver stands 50 to 57 um from them, and
  ``u_valid.g_stages.stage[26]`` and ``u_valid.data_out`` (63.4 and 60.1 ps) on
  ``clknet_leaf_160_clk_regs``, 30 to 60 um from its driver. The first round's clock step had
  hung all of them there, for their distance from the mean, and the second added six more pins
  to the first net.
- Passed, among others: setup +8.6 ps at SS, port registers within the limit, routing, DRC,
  LVS, IR drop, power (239.6 mW at TT) and the project checks (scan shift, four-state reset, SLVT
  12.3% of 158,734 cells, the halves within 4.5 points); the views were read back, with the
  models within 2.38 ps of the block's timing (33.45 ps on the early clock-to-output, tolerance
  40).

The cause of both misses is the clock step's reach. It takes a port register beyond its trigger
to the net of its branch whose clock fits best, up to 60 um away. Long new wires then slow the
clock edge at the far pins, and the route gives such a net more delay than the placement
estimate on which the round's hold repair judged it: ``pair_eol``, moved 18.9 um in round 2, was
expected at +30.8 ps from the mean at SS and came out at +46.3 ps.

ECO, last round
---------------

Commit da6ba5c adds a last round to the ECO, which runs when the second round's check or route
leaves a marker. Its first step (``flow/tmn/eco_slew.tcl``) takes each register clock pin whose
slew at SS is over 55 ps to the nearest net of its own branch that keeps it within the limits;
it moves no pin for its distance from the mean. The round's other steps are those of the rounds
before. The round ran on the saved round-2 database (``5_2_route_eco_19.odb``) by the stage's
own per-step commands, with the indices 20 to 28 that ``make`` gives them, and the stage's end
(its databases and stamp) was then written as ``make`` writes it.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - slow clock pins (20)
     - register mean 419.3 ps at SS; 19 pins over 55 ps, each moved to the nearest net of its
       branch, 0.8 to 9.0 um away (``u_valid.g_stages.stage[26]`` 19.4 um): the eight of
       sign-off's slew misses, ``u_regs.copy``, ``u_valid``'s stages 0 to 4 and the five
       ``pair_rgb0`` registers that round 2 had put on ``clknet_leaf_101_clk_regs``; wires of 11
       clock nets removed
   * - hold at ``clk_cfg`` registers (21, 22)
     - none failing at either corner
   * - shift-mode hold (23)
     - none failing (the input ports' worst +5.8 ps, ``pix_in_rgb0[5]``)
   * - main repair (24)
     - 895 nets of the input ports' repeater trees held out; 1 slew buffer, 32 hold buffers on
       49 endpoints, 52 cells changed, wires of 130 nets removed
   * - route (25)
     - 193 nets, 0 violations after the sixth iteration (459, 44, 40, 4, 4), 00:28 to 01:13,
       peak 47.7 GB
   * - threshold-voltage pass (26)
     - no swap
   * - check (27, 28)
     - SS: setup +7.7 ps, hold +27.6 ps, port registers within 46.4 ps of the mean of 419.4 ps
       (limit 47.15), clock slew up to 54.9 ps. FF: setup +138.1 ps, hold +7.3 ps, port
       registers within 40.0 ps, clock slew up to 49.1 ps. No miss

The last round took 1 h 19 min (00:04 to 01:23). The three rounds added 956 hold buffers (778,
146 and 32), against 978 in run 027's two.

Fill, the final report and the GDS followed (01:23 to 01:35), then ``signoff run --record -j
12`` (01:35 to 02:10) beside ``make project-checks`` and ``make views`` at three threads each.

Sign-off
--------

``SIGNOFF PASS tmn``: 27 groups passed; not applicable: lock (the clone has no locked copy beside
it; ``signoff lock`` on the project's own checkout compares it), frozen, antenna (the kit has no
antenna rules), rebuilt, levels, faults and record (figures written to ``runs/signoff.csv``). The
verdict is excerpted in ``029-excerpts/signoff.txt`` and the worst paths in
``029-excerpts/paths.txt``.

.. list-table::
   :header-rows: 1

   * - check
     - after two rounds
     - after the last round
   * - setup, SS, functional
     - +8.6 ps
     - +7.7 ps (``u_lane0.coef_win_copy[8]`` into ``u_lane0.coef[67]``); +94.9 ps at TT,
       +138.1 ps at FF
   * - hold, SS / TT / FF, functional
     - +7.9 / -1.7 / -8.2 ps (5 endpoints at FF)
     - +27.7 / +16.3 / +7.3 ps (``u_lane0.u_hist.last_count[8]`` into the scan input of
       ``previous_count[15]`` at TT and FF)
   * - hold, FF, shift mode
     - -8.2 ps
     - +1.4 ps (``s_axil_wdata[0]`` into ``u_axil.reg_wr_data[0]``)
   * - port registers from the mean, SS / TT / FF
     - 44.1 ps at SS (``pair_eol``), none over
     - 44.2 / 40.1 / 37.7 ps (``pair_eol``; limit 47.15), none of 315 over
   * - clock slew, TT
     - 73.0 ps, 8 pins over 60
     - 50.4 ps (``u_regs.frames[7]``)
   * - worst slew, SS
     - 294.0 ps
     - 286.6 ps (limit 320)
   * - routing
     - 0 violations, 0 opens of 159,632 signal nets
     - 0 violations, 0 opens of 159,684 signal nets, 1,104,322 um
   * - static IR drop, VDD / VSS
     - 1.31% / 1.18%
     - 1.31% / 1.18%
   * - power, TT, workload
     - 239.6 mW
     - 239.5 mW

The project checks passed: eight chains shift 64 bits, no control output unknown after reset,
SLVT 12.3% of 158,786 cells, 57.4% utilization with the halves within 4.5 points, registers
clocked from 376.3 to 496.5 ps at SS (skew 120.2 ps, with the constraints' derates), memories
49.0 ps before the register mean, no withdrawn shape in the netlists or the GDS. The views were
read back (158,810 instances in the netlist with supply pins, none open), and the timing models
were within 2.39 ps of the block's own timing (33.46 ps on the early clock-to-output at SS,
under its 40 ps tolerance).

What it decided
---------------

- The changed RTL (696b486, bbf486e) signs off: SIGNOFF PASS at ``tmn`` in both modes at every
  corner, with the project checks passing, the views read back and the outline at its goal.
- The ECO's clock step, which moves port registers onto the best-fitting net up to 60 um away,
  left both misses after two rounds. A last round that takes slow clock pins to their nearest
  net, with one hold repair after it, closed them in one incremental route of 193 nets.
- How the result was reached: the stages up to the ECO's second round ran in one ``make
  signoff`` from an empty build folder on bbf486e. The first sign-off and the last round were
  run on its saved databases, the last round by the ECO stage's own per-step commands (the
  stage's steps 20 to 28 with da6ba5c's scripts) and its end written as ``make`` writes it. A
  ``make signoff`` of da6ba5c from an empty build folder, which would run all three rounds in
  one invocation (about 6 h here), has not been run.
- Weaknesses that remain: port-register skew at SS is 44.2 ps against the limit of 47.15 ps
  (``pair_eol``); the shift mode's hold at FF has 1.4 ps to spare; the clock step's moves are
  still judged on placement estimates of the new clock wires, and only the last round's nearest
  moves avoid the long ones.
