synth-1: first synthesis of both levels
=======================================

We synthesized both levels at full size with ``NUM_CLASSES`` = 8 to set the class count. The partition came out at 18,415 cells and the top at 24,161 with the partitions as black boxes, so eight partitions and the top give about 171,500 cells against the planned 176,000. Eight is the largest class count the architecture allows and gives the count nearest the plan, so it stays.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``hqm_port``
     - ``hqm``
   * - Cells
     - 18,415
     - 24,161
   * - Flops
     - 7,065
     - 8,949
   * - Inverters
     - 2,879
     - 6,966
   * - Clock gates
     - 20
     - 16
   * - Standard-cell area
     - 3,204 um2, macros 5,848 um2
     - 4,068 um2
   * - SLVT share
     - 1.46%
     - 0.27%
   * - Slack by the synthesis layout estimate, late derate 1.20
     - +5.2 ps
     - +8.9 ps

Notes:

- The partition has about 1,000 more flops than the plan's 6,000, from the input register stage ahead of the input FIFO and the per-class tail metadata. The top has 8,949 flops against the plan's 5,600 to 7,800, from four-word skid buffers, launch registers and eight taps. Both are within their limits.
- The top has many inverters because the only scan-capable flop type gives QN, and register polarity is kept, so each flop that drives a port or a partition pin gets one.
- The worst partition path runs through the admission counts (``u_admit.class_count`` to ``u_admit.cells_used``, 24 cells). The worst top path is ``ing1_valid`` into the 32-bit header counter of its ingress unit, after the 500 ps input budget.
