top-signoff-2: the top's second whole sign-off run
==================================================

The layout of ``top-route-3`` (commit ``4b32536``, with the SDC and ``[[allow]]`` fixes of ``top-signoff-1``) went through the whole ``signoff run signoff/hqm.toml`` with eight jobs, after the partition's whole run had passed on the same GDS.

Every check that ended before the run was stopped passed: lock, size, design, structure (the eight listed unread inputs), bench (15 of 15), equivalence and comparison with the RTL, coverage, gate-level simulation, placement, mutants, the grid, crossings, macros, LVS, parasitics, slack (36 of 36), corners and power. Static IR drop, DRC (half of the 509 windows done), electrical rules, clocks, the SDC checks, levels and record had no verdict yet.

Sign-off's timing checks on the top, with the partitions timed by their Liberty views:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup WNS at SS
     - Hold WNS at FF
   * - ``func``
     - +25.7 ps
     - +12.8 ps
   * - ``shift``
     - +5,467 ps
     - +12.8 ps

Flat timing (``make flat-timing`` on the layout and parasitics of this run and of the partition's run) passed in both modes at both corners, with no unconstrained endpoint:

.. code-block:: text

   func  SS  PASS  setup WNS 32.1 ps TNS 0.0 ps  hold WNS 34.5 ps TNS 0.0 ps  unconstrained endpoints 0
   func  FF  PASS  setup WNS 284.5 ps TNS 0.0 ps  hold WNS 12.3 ps TNS 0.0 ps  unconstrained endpoints 0
   shift SS  PASS  setup WNS 5473.5 ps TNS 0.0 ps  hold WNS 34.5 ps TNS 0.0 ps  unconstrained endpoints 0
   shift FF  PASS  setup WNS 5737.2 ps TNS 0.0 ps  hold WNS 12.3 ps TNS 0.0 ps  unconstrained endpoints 0

The closest boundary paths in ``func`` at SS are the egress ready into the partitions (+65.2 ps into ``u_port7``) and the egress outputs (+161.6 ps); at FF the scan inputs of the partitions (+14.8 ps of hold).

The scan shift simulation (``make scan-sim-top``) passed on all 184 chains of this layout, and the targets check (``make targets-top``) on all six targets (``top-route-3``). The four-state runs of the bench (``tools/bench_fourstate.py``) passed all eleven runs.

The mutant check left control mutant 100 of ``hqm_axi_slave`` alive again, as in ``top-signoff-1``.

These figures rest on the SRAMs' typical-only views and are estimates.
