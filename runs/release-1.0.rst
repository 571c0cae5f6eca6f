release-1.0: A0 and B0 from a clean checkout
=============================================

``make -j2 signoff SIGNOFF_FLAGS=--record`` ran on a fresh clone of commit ``d63934c`` with an empty build directory, on 15 cores. It synthesized both levels, built the A0 partition and top to GDS with the partition's views, ran the B0 ECO stage on the routed A0 partition and streamed the B0 top, ran the whole sign-off of the four configurations one after another with eight jobs each, and then the project's own checks. It started at 03:27 and ended at 08:25 (298 minutes) with every step passed:

.. code-block:: text

   SIGNOFF PASS hqm_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS hqm_port-b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS hqm: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS hqm-b0: 30 passed; not applicable: antenna, rebuilt, faults, record
   sign-off passed: hqm_port, hqm, hqm_port-b0, hqm-b0 and the project's checks

``make handoff`` ran in the same checkout while the top's sign-off ran (3.6 minutes) and ended with ``A0 against B0: no difference at the ports and registers``.

With ``--record`` the record check writes each run's figures to ``runs/signoff.csv`` instead of comparing them, so it stands as not applicable. The file that the run wrote is byte for byte the one committed before it, since every figure repeated.

Steps
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Start
     - Minutes
   * - Synthesis of both levels and of B0, layout of the A0 partition and top, the B0 ECO stage, views and GDS of both revisions
     - 03:27
     - 12
   * - Sign-off of ``hqm_port``, beside the top's layout
     - 03:29
     - 19
   * - Sign-off of ``hqm_port-b0``
     - 03:48
     - 21
   * - Sign-off of ``hqm``
     - 04:09
     - 116
   * - Sign-off of ``hqm-b0``
     - 06:05
     - 132
   * - Own checks: flat timing of A0 and B0, scan shift simulations, targets, the B0 equivalence proof, four-state runs
     - 08:17
     - 9

A top's sign-off is most of the run. Its checks wait for the eight job slots, and the routing check's tiles ran last. The machine's memory use, sampled every 30 s, peaked at 25.3 GB while a landing check ran beside the top's sign-off.

Every layout came out byte for byte as in ``release-1`` (A0) and ``eco-b0-1`` (B0): the partition's and top's DEF and GDS, the B0 partition's DEF and the B0 top's GDS have the same SHA-256 as those runs'. The 40 hand-off views are the same files as those of the earlier ``make handoff``. The sign-off figures are therefore those runs' figures.

Timing
------

Worst slack at sign-off, with extracted parasitics and 5% OCV. Timing rests on the SRAMs' typical-only views and is an estimate.

.. list-table::
   :header-rows: 1

   * - Level
     - Mode
     - Setup at SS
     - Setup at TT
     - Hold at TT
     - Hold at FF
   * - ``hqm_port``
     - ``func``
     - +126.8 ps
     - +271.3 ps
     - +20.7 ps
     - +11.2 ps
   * - ``hqm_port``
     - ``shift``
     - +5,754.0 ps
     - +5,828.4 ps
     - +20.7 ps
     - +11.2 ps
   * - ``hqm``
     - ``func``
     - +16.9 ps
     - +209.8 ps
     - +13.5 ps
     - +8.6 ps
   * - ``hqm``
     - ``shift``
     - +5,371.3 ps
     - +5,576.7 ps
     - +13.5 ps
     - +8.6 ps
   * - ``hqm_port-b0``
     - ``func``
     - +23.2 ps
     - +271.3 ps
     - +20.7 ps
     - +11.2 ps
   * - ``hqm_port-b0``
     - ``shift``
     - +5,752.4 ps
     - +5,828.6 ps
     - +20.7 ps
     - +11.2 ps
   * - ``hqm-b0``
     - ``func``
     - +17.1 ps
     - +209.8 ps
     - +13.5 ps
     - +8.6 ps
   * - ``hqm-b0``
     - ``shift``
     - +5,371.3 ps
     - +5,576.7 ps
     - +13.5 ps
     - +8.6 ps

Flat timing of the top with its eight partitions, from each level's sign-off parasitics, found no unconstrained endpoint:

.. list-table::
   :header-rows: 1

   * - Revision
     - ``func`` setup at SS
     - ``func`` hold at FF
     - ``shift`` setup at SS
     - ``shift`` hold at FF
   * - A0
     - +26.5 ps
     - +8.6 ps
     - +5,381.2 ps
     - +8.6 ps
   * - B0
     - +22.6 ps
     - +8.6 ps
     - +5,380.5 ps
     - +8.6 ps

The other own checks passed on both revisions: scan shift simulation of every chain at both levels, the targets, the B0 equivalence proof of the routed partition against the patched RTL, and the four-state runs.

Other figures
-------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``hqm_port``
     - ``hqm``
     - ``hqm_port-b0``
     - ``hqm-b0``
   * - Placed cells
     - 21,485
     - 51,792
     - 21,505
     - 51,792 (the A0 top)
   * - Cell area
     - 4,030.1 um2
     - 8,250.2 um2
     - 4,032.5 um2
     - 8,250.2 um2
   * - Power, workload run (leakage)
     - 32.53 mW (0.66 mW)
     - 292.61 mW (0.19 mW)
     - 32.54 mW (0.66 mW)
     - 292.67 mW (0.19 mW)
   * - Static IR drop
     - 0.30%
     - 0.92%
     - 0.30%
     - 0.92%
   * - Coverage and mutants
     - lines and branches 100%, mutants 100%, control mutants 100%
     - lines 100%, branches 99.7%, mutants 100%, control mutants 95%
     - lines and branches 100%, mutants 100%, control mutants 100%
     - lines 100%, branches 99.7%, mutants 100%, control mutants 90%
   * - ECO (sign-off's frozen check)
     - 
     - 
     - 20 cells added, 0 removed, 2 resized, 0 moved (goal at most 150), 112 nets rerouted
     - 0 cells added, removed or resized; ports, netlist and clock tree unchanged

Not run or not judged
---------------------

- The typical corner's views were built but not judged as a corner of their own. Sign-off judges setup at SS and hold at FF, and prints TT as above.
- DRC ran on a drawn subset of windows at each level, as the sign-off command draws them: 42 of the partition's 210 windows (A0 and B0) and 509 of the top's 2,541 (A0 and B0).
- Global route of the top still overflows the adjusted capacity in the strip (R8, pending). The router closes it with no violation.
- The workload run meets only the early slot phase, so its idle latency of 13 cycles is not the worst case. A later probe measured 14 in the late phase on A0 and B0 (review R22).
- The formal proof of the B0 bank choice (``make proof-b0``) came in a later commit and is not part of this run.
