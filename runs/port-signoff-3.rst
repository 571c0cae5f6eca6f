port-signoff-3: the partition on its new outline
================================================

The partition was taken from its floorplan to GDS and views again after three changes (commit ``a796a48``):

- The core is sized for the cell area plus half of the growth that the tree, hold repair and port buffers brought in ``port-signoff-2`` (10% of the cell area), so that placement and routing fall either side of 52%.
- The outline allows for the top's new egress band of 2.16 um.
- Hold on ``eg_ready`` is repaired against an arrival 25 ps ahead of its budget, since the first routed top missed hold on it by 9.6 ps at FF.

The whole ``signoff run`` passed 27 checks and failed only the record check, whose figures were those of the old outline (setup 113.1 ps against the recorded 142.5 ps). ``runs/signoff.csv`` now holds the new figures, and a second whole run from a clean build at commit ``7d911b8`` gave the same figures and ``SIGNOFF PASS hqm_port: 28 passed``.

.. code-block:: text

   setup_slack_func_SS_ns 0.1131      hold_slack_func_FF_ns 0.0123
   setup_slack_shift_SS_ns 5.752      hold_slack_shift_FF_ns 0.0123
   clock_skew_ns 0.0209               clock_latency_ns 0.196
   ir_drop_pct 0.298 (limit 1.5)      power_mw 32.6 (macros 25.9)
   router_violations 0                drc_violations 0
   FAIL  record       16 of 17 items passed
           fail setup_slack_ns: 0.11311, recorded as 0.14248 (within 0.0222)
   SIGNOFF FAIL hqm_port (not signed off): 27 passed; failed: record

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - ``port-signoff-2``
     - ``port-signoff-3``
   * - Die
     - 134.7 x 144.2 um
     - 136.7 x 144.7 um
   * - Utilization, placed and routed
     - 52.6%, 54.6%
     - 51.4%, 53.5%
   * - Setup, SS, func
     - +142.5 ps
     - +113.1 ps
   * - Hold, FF
     - +11.9 ps
     - +12.3 ps
   * - IR drop
     - 0.41%
     - 0.30%
   * - Targets check
     - utilization, skew and latency missed or unread
     - 6 of 6 pass (skew 57 ps, insertion 234 ps at SS)

The clock-tree stage still adds about 3,100 hold buffers. Most sit on scan shift paths (``word0_q`` to ``word1_q`` of the input FIFO entries, and the egress FIFO words), where the direct connection of a chain meets the 8 ps uncertainty but not the flow's 15 ps hold margin. Before repair the registers' clock arrival spreads over only 17 ps at SS, so the buffers come from the margin, not from skew. Lowering the margin was not tried.

These figures rest on the SRAMs' typical-only views and are estimates.
