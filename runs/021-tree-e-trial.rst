Tree with small leaf buffers
============================

Run 021 takes tree E of run 019 (the builder's own clusters with BUFx8 leaf buffers, passed as
``-sink_clustering_buffer BUFx8_ASAP7_75t_L``) through the whole tree step, the hold stages and
global routing, on run 013's placement, with the flow of commit 9784217. It is the first run in
which the tree step puts buffer trees on the write-mask nets before its repair, and in which the
hold stage at ``clk_cfg`` registers ran through the Makefile's stage macro.

The smaller leaf buffers were to lower the slew on the bin stores' upper nets, which drive up to
15 leaf buffers (BUFx8 takes 0.82 fF at its input, BUFx24 2.27 fF).

.. list-table:: global-route parasitics unless noted, SS
   :header-rows: 1

   * - figure
     - tree C (run 019)
     - tree E (this run)
   * - registers as built (placement)
     - 389 to 464 ps
     - 451 to 519 ps
   * - registers
     - 413 to 533 ps (120), mean 464
     - 472 to 596 ps (124), mean 526
   * - port registers
     - 441 to 504 ps, within 40 ps of the mean
     - 499 to 585 ps, up to 59 ps after the mean
   * - clock slew at register pins
     - 75 ps
     - 69 ps
   * - hold step ahead of global routing
     - 3,112 endpoints, 4,153 buffers
     - 4,554 endpoints, 5,935 buffers
   * - hold failing after it (both corners loaded)
     - 1,451 endpoints
     - 581 endpoints, worst -125.6 ps
   * - setup before the repair at global route
     - -213.6 ps
     - -308.9 ps
   * - tree step's setup after its repair (placement)
     - -13.2 ps
     - -20.0 ps

The write-mask trees replaced 27 to 31 repair buffers on each of the 16 mask nets with 4 groups.
The hold stage at ``clk_cfg`` registers read 5.9 ps at FF before its repair (3 buffers) and
35.1 ps at SS.

Tree E lowers the clock slew by only 6 ps and adds 60 ps of insertion delay, which on 5% derates
costs hold at every path that does not share its leaves: 1,782 hold buffers more than tree C, and
its port registers fall outside the 47 ps that sign-off allows. Tree C stays the flow's tree.
The repair at global route was stopped before it ended, so its result is not given.
