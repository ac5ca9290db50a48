Floorplan, clocks and power
===========================

The block is a strip between the video decoder cluster (north) and the DDR PHY row
(south). Each lane's whole datapath sits over its own copy of the curve tables, lane
0 in the west half and lane 1 in the east half, so the two halves carry about the
same logic and every knot read stays inside its half. The engine sits in the
middle, where it reaches both lanes' histograms and curve groups.

::

               north: video decoder cluster
    AXI4-Lite, cfg_phase          clk rst_n scan_en
   +--------------------------------------------------------------------+
   | regs  [h0|h1][h2|h3] lane 0              [h0|h1][h2|h3] lane 1     |
  W| pixel in, lane 0 datapath   engine       lane 1 datapath pixel out |E
   |   [c0|c1][c2|c3][c4|c5][c6|c7]           [c0|c1][c2|c3][c4|c5][c6|c7]
   +--------------------------------------------------------------------+
               south: DDR PHY row, no pins

Outline
-------

The core is sized from the synthesized area at 52% utilization, where utilization
is standard cells and macros over the core area, and kept near 3.5:1. The height is
a whole number of 2.16 um (eight rows), the width a whole number of sites. The
flow's ``make core-size`` prints the numbers from the synthesis report.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - macros, 16 x 16.72 x 42.00 + 8 x 8.36 x 33.60
     - 13,483 um2
   * - synthesized standard cells of the frozen RTL (run 011)
     - 19,609 um2
   * - synthesized area, cells and macros
     - 33,092 um2
   * - core at 52%
     - 63,638 um2
   * - locked core
     - 475.200 x 133.92 um (63,639 um2, 3.55:1), 62 double rows
   * - locked die, with a 2.16 um margin
     - 479.52 x 138.24 um

The plan's first outline of 380 x 108 um assumed 8,000 um2 of cells. The first
synthesis found 2.4 times that (see the run record on trial synthesis), so the
outline grew with it. It was fixed at RTL freeze from that netlist's area (run 011);
runs 008 to 010 used 477.79 x 136.08 um, sized from an earlier 33,811 um2.

Memories
--------

The 16 curve banks stand in one row along the south edge, flush with the core
edge. The macros have all their pins on the west edge (M4), so in each pair the
left bank is mirrored (MY) and the right one is in R0, and the two pin edges face an
8.1 um channel. The pairs abut back to back. Each lane's group of eight banks
(166 um) is centred in its half of the core. The channel is meant for the pair's
bank mux and its request registers, and the knot register for the middle of the
group, about 80 um from the farthest bank pin. The placer puts them there by
connectivity; no region holds them yet.

The 8 histogram macros stand on the north edge, flush with the core edge, in two
pairs for each lane centred over the lane's curve group, with the same mirrored
arrangement. Soft placement blockages 4 um deep cover each channel's mouth, so
global placement leaves room for the wires that leave the macro pins on M2 to M4.
Macros block M1 to M4; signals cross them on M5 to M7.

The floorplan script (``flow/tmn/floorplan.tcl``) finds the macros by instance
name and stops if one has no place or a bank is missing.

Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - layer
   * - west
     - ``pix_in_*`` over the core height, with ``scan_in[i]`` beside the i-th eighth
     - M4
   * - east
     - ``pix_out_*`` in the same order, with ``scan_out[i]``
     - M4
   * - north, 2 to 58 um from the west corner
     - AXI4-Lite, ``cfg_irq``, ``cfg_phase``
     - M5
   * - north, middle
     - ``scan_en``, ``rst_n``, ``clk``
     - M5
   * - south
     - none
     -

Power grid
----------

M1 and M2 carry the row rails. Straps run on M5 (0.12 um at 5.4 um), M6 (0.288 um
at 5.4 um) and M7 (0.544 um at 5.4 um). M8 and M9 carry the chip's grid over the
block (1.6 um at 10.8 um), and the M9 straps are the block's power pins. Over each
macro, M5 straps cross its horizontal M4 supply pins at the pins' own pitch, which
the script reads from the macro's LEF. The M6 to M7 and M8 to M9 vias use a wider
cut pitch, because the default arrays break the cut spacing rules. Static IR drop
is judged by the sign-off ``ir`` check at the workload's power, with 4 mW for each
``fakeram_256x64`` and 5 mW for each ``fakeregfile_128x64``, against 2% per rail,
with the M9 straps as the sources.

The straps follow from the current and the drop budget. At 237 mW and 0.7 V (run 011,
typical corner, bench workload with the memories' stated power) the block draws about
340 mA, or 5.3 mA for each 1,000 um2 of core; 2% of the rail is 14 mV. The M1 and M2
rails reach an M5 strap every 5.4 um, so no point of a row is more than 2.7 um of rail
from one; such a segment carries the current of about 1.5 um2 of cells, some 8 uA.
Run 011's average drop of 0.37% (2.6 mV) shows that the lower grid holds.

The upper grid did not. Run 011 had M7 every 10.8 um and M8 and M9 every 21.6 um, and
dropped 4.18% on VDD and 3.17% on VSS. The 6,937 pins above 2% all lie in the histogram
band, whose four ``fakeregfile_128x64`` a lane (20 mW in about 1,100 um2) and dense
logic draw about five times the core's average current density. The branch currents of
that sign-off run show where the drop builds: the largest, up to 10.6 mA, run along the
one M8 strap over the band (y = 118 um) towards the M9 straps, and up to 6.9 mA run up
the M7 straps into it. A 1.6 um M8 strap at 0.401 ohm a square has 0.25 ohm a micron,
so 10 mA over the 10.8 um between two M9 straps drops about 13 mV by itself, nearly the
whole budget. Halving the M8 and M9 pitches to 10.8 um halves both the current that
each M8 strap collects and the distance it carries it; halving the M7 pitch to 5.4 um
does the same for M7 under it. OpenROAD's ``analyze_power_grid`` on run 011's placed
database, with the instance powers of run 011's sign-off run and the M9 straps as
sources, gave a worst VDD drop of 3.58% with run 011's grid, 1.53% with M8 and M9 at
10.8 um, and 0.86% with M7 at 5.4 um as well (VSS 0.89%). That grid is the one built
from run 012 on. M8 and M9 carry no signals; the M7 pairs take 2 x 0.544 um of every
5.4 um, a fifth of the layer.

Clocks
------

One tree starts at ``clk``, whose pin is in the middle of the north edge. It reaches
21,435 registers and 24 memories (32 clock pins) across the 475 x 134 um strip. Five
clock gates take ``clk`` directly, so none is behind another:

.. list-table::
   :header-rows: 1

   * - branch
     - registers
     - region
   * - no gate
     - 11,985
     - the whole strip
   * - staged register set (``u_regs.u_staged_gate``)
     - 2,636
     - north-west, beside lane 0's histograms
   * - active register set (``u_regs.u_active_gate``)
     - 2,634
     - north-west and middle
   * - engine bin stores (``g_store[0]``, ``g_store[1]``)
     - 2,048 each
     - middle, about 200 um wide
   * - ``clk_cfg`` (the divider gate in ``tmn_clkgen``)
     - 84
     - north-west corner

The tree is built by the flow's tree builder, which lays an H-tree from the clock pin
over each sink region and then balances the gated branches against the rest. On a
strip of 3.5:1 fed from the north middle, the first levels of the H-tree run east and
west along the strip and the lower ones fold into its height, so every register sees
about the same number of stages (nine buffers on the ungated branch). The builder finds each
branch's latency through its gate and adds delay buffers ahead of the early gates.
It finds none through the divider gate, whose output starts the generated
``clk_cfg``, and on run 013's placement it left that branch at 740 ps against a
register mean of 427 ps at SS. So the generated clock is taken out while the tree is
built, ``clk_core`` reaches those registers through the gate, and the branch lands
within 20 ps of the mean like the others. The constraints are read again after the
build.

The memories keep their own place in the schedule. Their clock pins leave the tree
before it is built, because the builder gives macros a separate tree that clocks
them well apart from the registers. Each memory then gets a BUFx8 of its own beside
its clock pins, whose input joins the tree net that brings the memory about
``TMN_BANK_CLOCK_LEAD_PS`` (50 ps) before the register mean. That lead gives the knot
and histogram reads more of the cycle and the bank inputs hold margin.

Leaf size follows from the register density and the slew limit. The registers
average 0.34 per um2 of core, and a leaf of 20 registers at that density spans
about 8 um, but the banks and channels make the density uneven, so a leaf can reach
several tens of microns. Each clock pin is 0.46 fF, and a leaf wire on M2 and M3
adds about 0.17 fF and 40 ohm per micron. Twenty pins and 80 um of wire then load a
leaf driver with about 23 fF, and the far pins see a slew set mostly by the wire's
own RC (about 3 kohm), so it changes little between SS and TT (run 013: 108 ps at SS
and 105 ps at TT on the same pin). The sign-off limit of 60 ps at TT is therefore
held at SS, with 5 ps to spare for routing, as 55 ps. The builder's own choice of
cluster size and diameter meets that on placement parasitics (size 20 and diameter
50 um on the ungated branch, 10 to 30 below the gates), where fixed clusters of 30
within 30 um left 14 pins over 55 ps and a wider spread of arrivals. Every buffer of
the tree is a BUFx24 in LVT, which keeps the stage delay of the upper levels low
against their long wires.

We judged three trees on run 013's placement, each on global-route parasitics after the hold
step (runs 019 and 021). Arrivals are at the register clock pins, skew is their spread, and clock slew is
the worst at a register clock pin at SS.

.. list-table::
   :header-rows: 1

   * - tree
     - skew at SS
     - skew at FF
     - clock slew
     - hold buffers
   * - run 015's tree, with the moves after the build (gates, ports, split leaves)
     - 189.5 ps (after routing)
     - 174.5 ps (after routing)
     - 82.6 ps at TT (after routing)
     - 6,295
   * - clusters of 30 within 30 um, BUFx24 throughout
     - 121 ps (418 to 539 ps)
     - 111 ps (251 to 362 ps)
     - 146 ps
     - 5,381
   * - clusters chosen by the builder, BUFx24 throughout (kept)
     - 120 ps (413 to 533 ps)
     - 106 ps (253 to 359 ps)
     - 75 ps
     - 4,153
   * - clusters chosen by the builder, BUFx8 at the leaves (run 021)
     - 124 ps (472 to 596 ps)
     - not measured
     - 69 ps
     - 5,935

On placement parasitics the kept tree spreads the registers over 75 ps (389 to 464 ps), and the
memories' buffers widen that to 87 ps. Global routing adds about 35 ps of skew, most of it in the
bin stores' branch (100 ps wide against 50 on placement parasitics), whose upper nets drive up
to 15 leaf buffers over 50 to 95 um and see 130 to 220 ps of slew at those inputs. The clock
slew at the register pins is still over the target there. Smaller leaf buffers (BUFx8, 0.82 fF
of input against 2.27 fF) lowered it by only 6 ps and added 60 ps of insertion delay, which on
5% derates cost 1,782 more hold buffers and put port registers up to 59 ps after the mean, so
the tree keeps BUFx24 throughout. The leaf slew of the bin stores' branch is still to be
mended, at the nets above its leaves.

Port registers, whose budgets are counted from the register mean, may be at most 5%
of the period (47 ps) from it at sign-off. The tree meets that as built (all 386
within 40 ps), so no register is moved after the build. The routes then lay the
clock nets differently from the tree step's estimate (run 024: port registers up to
84.7 ps after the mean at SS, and 14 clock pins over 60 ps of slew at TT), so the
timing ECO's first repair step (``flow/tmn/eco_clock.tcl``) hangs each port register
beyond the window less 10 ps, and each clock pin with too slow an edge, on a nearby
net of its own branch. The scan chains' first and last registers count as port registers
too, since ``scan_in`` and ``scan_out`` have budgets in the functional mode. A port register
goes to a net whose latest pin sees the clock within the window less 15 ps, as near the
register's own arrival as that allows (a port register moved to the mean takes as much setup
from the input paths into it: run 025, ``rst_n`` from -18.3 to -37.3 ps). We judge the new
net by its latest pin and keep the wider margin because the route lays both nets again and
put the moved registers' clock 6 to 17 ps later than the placement estimate in run 026. The
ECO's hold and setup repairs follow, then its route, and a check of the routed result at each
corner alone sends the ECO round again when a limit is missed (run 027: two rounds, port
registers within 37.4 ps of the mean at SS). When the second round's check still finds a miss,
a last round takes each clock pin with too slow an edge to the nearest net of its branch that
keeps it within the limits, and repairs hold once more, with no move for distance from the mean
(run 029: three rounds, port registers within 44.2 ps of the mean at SS and clock slew 50.4 ps
at TT in sign-off). After the tree is built the
step stops if any memory or gate clock pin is behind a gate. The SDC is read again,
so that the port budgets follow the real clock arrival, and slew and setup are
repaired with the slow corner alone.

Hold is repaired in two parts. With both corners loaded, OpenSTA gives the generated
``clk_cfg`` the slow corner's latency up to its gate at the fast corner as well (run
011's tree: 432 ps at a ``clk_cfg`` register against 287 ps with the fast corner
alone), so the hold checks at ``clk_cfg`` registers are repaired first with one
corner loaded at a time (``flow/tmn/hold_cfg.tcl``), fast and then slow, and every
other check after global routing, on its parasitics, with both corners
(``flow/tmn/grt_repair.tcl``), so that the repair sees setup at SS. Until run 021
that second part ran ahead of global routing on placement parasitics, and global
routing then widened the skew by about 35 ps: on run 019's tree its 4,153 buffers
left 2,401 endpoints within the 10 ps margin on global-route parasitics, which took
3,719 more (run 022). After global routing the repair runs to zero slack first and
then to the margin: the resizer visits every endpoint within its margin once per pass,
and with the 10 ps margin in a single call its buffers ran out in the first pass with
each miss given one buffer (run 022); in two calls tree F took 2,092 and 3,250
buffers and left one endpoint below zero (run 023). The timing ECO on the routed
database repeats both parts. ``scan_en``, held at 0 in the functional mode, is released for the slew and
hold repairs, so that its buffer tree is repaired and the shift paths get hold repair.

Scan
----

After synthesis every flip-flop is replaced by the scan flop ``SDFHx*``, which has
only an inverted output, so a chain inverts at every stage. After global placement
the flops are stitched into eight chains of about 2,390 flops, each chain ending at
its ``scan_out`` pin, which is gated by ``scan_en`` so that it stays low in
function. Chain i takes the i-th band of flops from the south; within the band it
walks the ungated flops first and then the flops of each clock gate, each group in
columns from west to east. The gated branches are clocked up to about 100 ps apart
from the rest, and a walk by place alone crossed between branches at thousands of
stages, each a hold check on a shift path (run 010: 8,489 hold endpoints failing
before repair). By branch, a chain crosses at most once for each of the five gates.
``scan_en`` reaches the flops through a buffer tree.
