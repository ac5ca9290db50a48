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
   * - detailed route (from 16:27)
     - 60,873 violations after the first iteration (run 026: 61,872), 23 min, peak 47.7 GB
       with 21 GB of swap in use

The global-route and repair lines are excerpted in ``029-excerpts/global-route.txt``.
