The registered histogram clear and the update at the copy edge, from an empty build folder
==========================================================================================

Run 029 is ``make signoff NUM_CORES=12`` in a clean clone of commit bbf486e, from an empty
build folder. Against the frozen RTL of run 027 (f9fdff7) it carries two changes: the histogram
clear reaches its bank one edge after the read (696b486), and a CTRL write with update accepted
at the ``clk_cfg`` edge of a copy is taken at the next ``sof`` (bbf486e). The flow is that of
run 027 unchanged. The run started at 15:07.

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
pins stay over 60 ps of slew at SS (sign-off judges clock slew at TT). Sign-off's own reading
of this database has not been made.

What the run has not done yet: the final report and GDS were running at 20:47, when this record
was last written; the project checks, the views and ``signoff run --record`` follow. It has no sign-off, and the figures of release 1.0 (run 027) stay those of the RTL
before 696b486. The databases up to ``5_2_route_eco_15.odb`` are saved in the run's build
folder. The flow's own stages judge staleness by file date, so a later checkout, whose files are
all newer, would rebuild from synthesis under ``make signoff``; the ECO's stage restarts from
``5_2_route_pre_eco.odb`` by checksum.

What it decided so far
----------------------

- The changed RTL lays out like the frozen one: the same outline and memory plan, no overflow at
  global route, a detailed route with no violation in about the same time, and setup met after
  the repair on global-route parasitics.
- The ECO needed fewer hold buffers than in run 027 (778 against 931 in round 1), but two rounds
  did not close it: after round 2 the flow reads hold -8.2 ps at FF and clock slew up to 77.9
  ps at SS. A third round, or a hold margin at FF in the ECO's main repair, is the next step if
  sign-off confirms the miss.
