The ECO's second round, with the clock step, on run 024's layout
==================================================================

Run 025 takes run 024's final routed database (its ECO's step 7, after the threshold-voltage
pass; tree F on run 013's placement, frozen RTL f9fdff7) through the ECO's second round: the
steps that ``make eco`` runs again after a full route (steps 9 to 15 of ``TMN_ECO_STEPS``,
commit e35e025), then fill, the final report, the GDS and sign-off. Run 024's route had fallen
back to a full route, so this is the round that the flow now adds in that case. The steps ran
one by one from a scratch script over a worktree of e35e025, with the flow's own scripts,
settings and corners, 12 threads.

Causes
------

Run 024 left three faults after its full route:

- Hold -27.3 ps at FF (105 endpoints) and -12.3 ps at TT (19), and 146 pins over the slew limit
  at SS: the full route laid every net anew after the repairs had been judged on the old wires,
  and no repair followed it.
- Port registers up to 84.7 ps after the register mean at SS (11 of 307 over 47 ps) and clock
  slew up to 100.8 ps at TT at 14 pins.
- The route of the changed nets had stopped with DRT-0206, as in run 023.

Reading run 024's databases found the route's cause: the setup repair of step 5 had swapped the
A and B inputs of two AND2x4 cells (RSZ-0043, "Swapped pins on 2 instances"), ``_240764_`` and
``_240791_``. ``net9053`` moved from B to A of the first and ``_087307_`` from B to A of the
second, both cells kept their masters and places, so neither net lost its wires, and each wire
still ended at pin B. The router's report names exactly those pins as not visited (the drivers'
side of each net, "1 pin not visited"). Run 023's record blamed the router for breaking kept
wires; that reading was wrong (its Later reading section now says so).

Changes
-------

- f546f84: the ECO's snapshot holds each cell's pins and nets as well as its master, and
  ``tmn_eco_unroute`` removes the wires of every net that moved between the pins of a kept cell
  (``flow/tmn/routed.tcl``). A scratch probe on run 024's step-4 database unrouted no net
  without a change and both nets of ``_240764_`` after its A and B inputs were swapped by hand.
  After a full route the repairs, the route and the pass run again (the ``@again`` steps;
  ``flow/flow.mk`` passes a step's input on unchanged when no earlier step of the run left the
  route's marker). The stage's shell loop was run from a scratch makefile with a stand-in for
  the flow (at e35e025): all fifteen steps ran when the stand-in route left the marker, and
  eight without it, the other seven passing their input on.
- e35e025: a clock step ahead of the hold repairs (``flow/tmn/eco_clock.tcl``, slow corner):
  each port register more than 37.2 ps (5% of the period less a 10 ps margin) from the register
  mean at SS, and each register clock pin with more than 55 ps of slew at SS, is hung on the
  net of its own branch of the tree whose nearest pin, within 40 um, sees the clock nearest the
  mean (a port register) or nearest its own arrival (a slow pin), at most six moved pins a net.
  A first trial without the six-pin bound put 11 registers on one net above the leaves.

Repairs
-------

.. list-table::
   :header-rows: 1

   * - step
     - script, corners
     - result
   * - 9
     - ``eco_clock.tcl``, slow
     - register mean 431.1 ps at SS; 108 clock pins moved: 94 port registers from 37.3 to
       88.8 ps after the mean to -9.7 to +14.0 ps at their new nets' nearest pins, and 14 clock
       pins from 67.2 to 105.5 ps of slew to at most 26.9 ps there (the worst, at
       ``u_regs.win_cfg[1246]``, from ``clknet_leaf_50_u_regs.active_clk`` to
       ``clknet_leaf_17_u_regs.active_clk``); wires of 48 clock nets removed
   * - 10, 11
     - ``eco_cfg.tcl``, fast, then slow
     - 2 hold buffers at the fast corner, none at the slow one
   * - 12
     - ``eco_shift.tcl``, slow and fast
     - shift mode, worst hold -80.1 ps before (``u_regs.irq_status[1]`` into
       ``u_lane0.u_hist.bank_select[0]``, a port register that step 9 moved about 45 ps
       earlier); 14 hold buffers, 44 cells changed in all
   * - 13
     - ``eco.tcl``, slow and fast
     - before: setup -18.3 ps (``rst_n`` into ``pair_valid``, a port register that step 9 moved
       42 ps earlier); slew 58 buffers on 63 nets and 2 cells resized; setup 3 buffers, 11
       resized; hold 682 endpoints, 806 buffers, to +10.0 ps in the repair's scope; setup again
       1 buffer, 3 resized; after: setup -37.3 ps, TNS -259.8 ps (16 endpoints, ``rst_n`` into
       ``u_lane1.u_knot.channel_active[0]``). 879 cells changed; the wires of 2,106 nets
       removed, 902 of them on cells whose nets moved between pins

Step 9 moved 94 port registers earlier by 37 to 89 ps. Paths into them lost that much setup
slack and paths out of them as much hold slack: ``rst_n`` reaches most of them across the strip
in its 380 ps budget, and the registers of ``u_lane1.u_knot.channel_active``, whose late clock
had carried that path, now capture at the mean. The hold repair needed 806 buffers against
run 024's 512.

Route
-----

Step 14 first routed the 3,156 nets without wires at 12 threads (commit e35e025's step). Its
first iteration ended with 7,664 violations after about 25 min, its second with 493 after
26 min, and in the third the router stopped the session with DRT-1231: the scan-enable pins of
``u_regs.staged_coef[260]`` and ``u_lane0.u_gamut.partial_q[527]`` had no access point. Neither
cell nor its nets had been changed by the repairs. 'signoff help closing' records the same
error on untouched nets in an ECO and its cure: remove those nets' wires too and route again.
The step's fallback had begun to route the whole design again, which would have left this
round's repairs judged on wires that are gone, as in run 024; it was stopped.

Changes to the step (1ebf793, d8f69d2): a failed route of the changed nets is tried again from
the same input, up to twice, with the wires of every signal net on the cells that DRT-1231
names and of the nets that DRT-0206 names removed as well, before the whole design is routed
again; the names are kept with the input's checksum in the step's retry file, so that a new
run of the step on the same input starts from them. The first run of 1ebf793 stopped before any
route on a fault of its own (Tcl's ``exec`` takes ``2>@1`` only as its last word; d8f69d2 pipes
through ``|&``). The retry file for this input was written by a scratch command from the
first attempt's log, which ran under e35e025 and kept none.

The retry read that file, removed the wires of the ten nets on the two named cells besides the
step's own (3,166 nets to route), and was in the router's first iteration when the machine that
ran it was shut down. Every database of the run went with it: the build folder lives outside
the repository and is not kept when the machine is replaced. The run has no route, no
threshold-voltage pass, no final database, no GDS and no sign-off.

What it decided
---------------

- The clock step moves the clock pins that it aims at: each of the 108 pins it found went to a
  net of its own branch within the reach, with no warning, and its predicted arrivals and slews
  all met the limits. Whether they hold after the route was not seen (design review R28 stays
  open).
- Moving port registers to the mean costs the input paths into them as much setup as their
  clock moves: ``rst_n``'s setup went from -18.3 to -37.3 ps through steps 9 to 13, and the
  setup repair of step 13 did not take it back. Since 61e31d6 a port register goes to the net
  inside the window whose clock comes nearest its own arrival, not the mean.
- The retry of the changed nets' route reads its named cells and nets and removes their wires;
  whether the retried route ends clean was not seen.
