port-signoff-1: first whole sign-off run of the partition
=========================================================

A whole ``signoff run`` of ``hqm_port`` on the routed database of run ``port-route-1`` with a hold margin of 15 ps (netlist of the RTL before the gate-level fix below). Every layout, timing and deck check passed; three checks failed, none of them from the layout.

.. code-block:: text

   setup_slack_func_SS_ns 0.1216      hold_slack_func_FF_ns 0.0097
   setup_slack_shift_SS_ns 5.733      hold_slack_shift_FF_ns 0.0097
   clock_skew_ns 0.0203               clock_slew_ps 34.4 (limit 60)
   port_skew_ns 0.0127                ir_drop_pct 0.526 (limit 1.5)
   router_violations 0                drc_violations 0
   utilisation_pct 55.13              power_mw 32.4 (macros 25.9)

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause and fix
   * - gatesim
     - fail
     - Every run, from every random start, stopped at the first edges on the allocator's check in the top's RTL, which these runs simulate around the partition's netlist. A random start state pulses each unit's reset input before the real reset arrives. The top's checks now wait for a reset input held low for 8 cycles. A second run then showed the bench judging the egress streams before the reset reaches a partition started at random; the bench is being changed to wait for it.
   * - structure
     - fail
     - 14 unread inputs, the reserved write-data bits of ``CLASS_CFG``. Listed under ``[[allow]]`` with the reason.
   * - record
     - error
     - The run was made under a copy of the configuration, so ``runs/signoff.csv`` has no row for ``hqm_port``. The next whole run records it.

- Hold at FF is 9.7 ps, so the 15 ps repair margin left about 5 ps. Flat timing reads a block's hold 4 to 6 ps worse, so that margin is thin and the next run checks it flat.
- Utilization grew from 52.1% at the floorplan to 55.1%: about 4,000 hold buffers, mostly on scan shift paths and on inputs with a minimum delay of 0, and 670 port buffers.
- Through ``hqm_bank_ctrl``, ``hqm_deq`` and ``hqm_qtable`` the setup slack is at least 186 ps, so the 60 ps reserve for the B0 change holds.

These figures rest on the SRAMs' typical-only views and are estimates.
