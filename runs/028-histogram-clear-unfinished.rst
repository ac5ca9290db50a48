The histogram clear one edge after its read, not finished
=========================================================

Run 028 was ``make signoff NUM_CORES=12`` from an empty build folder in a clean clone, started
on the RTL of commit 696b486 (the histogram clear reaches its bank one edge after the read).
The clone was brought to 7d467d9 during the tree and global-route stages, which changed only
the testbench, ``design.json``'s bench runs and the documents. The machine was replaced while
the detailed route ran, and its build folder and logs went with it, so the run has no result
and no sign-off. The figures below were read off its log while it ran.

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - synthesis
     - 154,139 cells, 33,115.97 um2 (run 026, the RTL before 696b486: 153,979 cells,
       33,091.65 um2)
   * - placement, tree, hold at the ``clk_cfg`` registers
     - done about 1 h after the start, as in run 026
   * - repair on global-route parasitics
     - about 2 h, against 27 min in run 026. It read setup -90 ps at the scan input of
       ``pair_rgb0[28]`` on the way and -1.056 ps at ``u_lane1.luma_q[50]/D`` near its end
   * - detailed route
     - 9,804 violations after the first iteration; the second was running 3 h 32 min after
       the start, at 46.5 GB with swap in use, when the log ends

What it decided: nothing about timing or routing. The synthesized count stands as the first
measure of the RTL with the registered clear (160 cells and 24 um2 more than run 026). The long
repair after global routing was not explained, since its log was lost; run 029 repeats the
layout on the RTL of bbf486e, which adds one register-set change to 696b486.
