port-signoff-2: the partition signs off
=======================================

A whole ``signoff run`` of ``hqm_port`` on commit ``7895786`` gives SIGNOFF PASS: 28 checks pass and the rest do not apply (no frozen start, no antenna rules in the kit, no hardened block inside, no goal or fault listed). The run before it, with ``--record``, passed the same 27 checks and failed only the record check on its own pending row, which was then removed.

.. code-block:: text

   setup_slack_func_SS_ns 0.1425      hold_slack_func_FF_ns 0.0119
   setup_slack_shift_SS_ns 5.721      hold_slack_shift_FF_ns 0.0119
   clock_skew_ns 0.0202               clock_latency_ns 0.193
   port_skew_ns 0.0105                clock_slew_ps 33.9 (limit 60)
   ir_drop_pct 0.410 (limit 1.5)      power_mw 32.6 (macros 25.9)
   router_violations 0                drc_violations 0
   lines_percent 100                  branches_percent 100
   mutants_percent 100                control_mutants_percent 100
   SIGNOFF PASS hqm_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - ``port-signoff-1``
     - ``port-signoff-2``
   * - Setup, SS, func
     - +121.6 ps
     - +142.5 ps
   * - Hold, FF
     - +9.7 ps
     - +11.9 ps
   * - Gate-level runs
     - 0 of 22 pass
     - 22 of 22 pass
   * - Unread inputs
     - 14 unlisted
     - 14 listed with their reason
   * - IR drop
     - 0.53%
     - 0.41%
   * - Utilization
     - 55.1%
     - 54.6%

Two fixes made the gate-level runs pass: the top's RTL checks wait for a real reset, and the testbench judges no output before the reset reaches a partition that starts at random.

Still open at this level, by the project's own checks: utilization is 54.6% against the 52% target, because the outline is sized from the synthesized area and the clock-tree stage adds about 3,100 hold buffers on some 2,400 endpoints (most on scan shift paths between gated and ungated branches, about 80 ps apart at hold) and 670 port buffers. Hold at FF has 11.9 ps, and flat timing at the top may read it 4 to 6 ps worse.

These figures rest on the SRAMs' typical-only views and are estimates.
