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
