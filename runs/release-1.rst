release-1: make signoff from a clean checkout
==============================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a fresh clone of commit ``d7befc1`` with an empty build directory. It synthesized both levels, built the partition and the top to GDS with the partition's views, ran the whole sign-off of each level with eight jobs, and then the project's own checks. It took 181 minutes and ended with every step passed:

.. code-block:: text

   SIGNOFF PASS hqm_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS hqm: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   sign-off passed: hqm_port, hqm and the project's checks

   figures (hqm_port): synth_cells=18410 cell_area_um2=4030.1 power_mw=32.532 setup_slack_ns=0.12678 hold_slack_ns=0.011189
   figures (hqm):      synth_cells=24074 cell_area_um2=8250.2 power_mw=292.61 setup_slack_ns=0.016939 hold_slack_ns=0.008614

With ``--record`` the record check writes the run's figures to ``runs/signoff.csv`` instead of comparing them, so it stands as not applicable here. The file committed with this record is the one the run wrote, and it replaces the top's rows that had been copied by hand from ``top-signoff-2``. The next whole run compares with it.

Sign-off figures (timing at SS for setup and FF for hold, in both modes; estimates, since the SRAMs have typical views only):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``hqm_port``
     - ``hqm``
   * - Setup WNS
     - +126.8 ps
     - +16.9 ps
   * - Hold WNS
     - +11.2 ps
     - +8.6 ps
   * - Placed cells
     - 21,485
     - 51,792
   * - Cell area
     - 4,030.1 um2
     - 8,250.2 um2
   * - Utilization
     - 52.58%
     - 71.08% (with the partitions)
   * - Power (leakage)
     - 32.53 mW (0.66 mW)
     - 292.61 mW (0.19 mW)
   * - Static IR drop
     - 0.30%
     - 0.92% (6.5 mV)
   * - Coverage, mutants
     - 100% of mutants and control mutants
     - lines 100%, branches 99.7%, mutants 100%, control mutants 95%

The project's checks on the same layouts:

- Flat timing of the top with eight copies of the partition passed in both modes: ``func`` setup +26.5 ps at SS and hold +8.6 ps at FF, ``shift`` setup +5,381 ps and hold +8.6 ps, no unconstrained endpoint.
- Scan shift simulation: 21 of 21 at the partition (every chain in the order that its tree stage wrote) and 185 of 185 at the top.
- Targets: partition utilization 52.58%, SLVT 2.4%, skew 54.5 ps and insertion 226.2 ps at SS, chains of 353 to 354; top SLVT 12.8%, skew 86.5 ps (``clk``) and 58.2 ps (``axi_clk``) at SS, insertion 464.9 ps (``clk``), chains of 165 to 383, die 1,204.848 x 200.610 um (6.006:1), channels 10.152 um.
- Four-state runs: 11 of 11, with no unknown control output after reset.

Against ``top-signoff-2`` the top lost 8.8 ps of setup and 4.2 ps of hold, and its SLVT share rose from 6.4% to 12.8%, which doubled its leakage. On this run's placement the first global route left 308 endpoints short of setup, the worst by 175.8 ps at tap 0's registers behind a detoured tap-select net, and the repair on the global routes resized 13,307 cells to recover them (2,414 of them by threshold voltage). The global route overflowed by 1,336 tracks, which the router closed (``top-route-4``).

Not run: the typical corner's views were built but not judged (sign-off judges SS and FF). DRC ran on 42 of the partition's 210 windows and 509 of the top's 2,541, as the sign-off command draws them.
