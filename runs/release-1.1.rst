release-1.1: A0 and B0 from a clean checkout, with the bench's weaknesses closed
==================================================================================

``make -j2 signoff SIGNOFF_FLAGS=--record SIGNOFF_TOPS_TOGETHER=1`` ran on a fresh clone of commit ``1bdf6bb`` with an empty build directory, on 15 cores. Against ``release-1.0`` the commit changes the testbench, the B0 bench patch, one fault of the top's sign-off, the project's checks in ``make signoff`` and their order, and adds the free-cell proof and the cell account. It changes no RTL, constraint or layout script. The run started at 19:51 and ended at 21:38 (107 minutes) with every step passed:

.. code-block:: text

   SIGNOFF PASS hqm_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS hqm_port-b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS hqm: 30 passed; not applicable: frozen, antenna, rebuilt, record
   SIGNOFF PASS hqm-b0: 30 passed; not applicable: antenna, rebuilt, faults, record
   sign-off passed: hqm_port, hqm, hqm_port-b0, hqm-b0 and the project's checks

``make handoff`` then ran in the same checkout (2 minutes) and ended with ``A0 against B0: no difference at the ports and registers``.

With ``--record`` the record check writes each run's figures to ``runs/signoff.csv`` instead of comparing them, so it stands as not applicable. The file is committed as the run wrote it. ``hqm`` now has a fault of its own, so its ``faults`` check passed where ``release-1.0`` had none to judge.

Later commits change only documents and run records.

Steps
-----

With ``SIGNOFF_TOPS_TOGETHER=1`` each top starts as soon as its own partition has passed, and every sign-off runs with seven jobs. ``hqm`` therefore ran beside ``hqm_port-b0`` and then beside ``hqm-b0``.

.. list-table::
   :header-rows: 1

   * - Step
     - Start
     - Minutes
   * - Synthesis and layout of the A0 partition and top, the B0 ECO stage, views and GDS of both revisions
     - 19:51
     - 6
   * - Sign-off of ``hqm_port``, beside the top's layout
     - 19:52
     - 12
   * - Sign-off of ``hqm_port-b0``
     - 20:04
     - 13
   * - Sign-off of ``hqm``, beside ``hqm_port-b0`` and ``hqm-b0``
     - 20:04
     - 78
   * - Sign-off of ``hqm-b0``, beside ``hqm``
     - 20:17
     - 74
   * - Own checks: flat timing of A0 and B0, scan shift simulations, targets, the B0 equivalence proof, ``make proof-b0``, four-state runs
     - 21:30
     - 8

The machine's memory use, sampled every 30 s, peaked at 35.4 GB used, with 13.0 GB still available, while both tops' sign-offs ran (48 GB installed). The layouts were built much faster than in ``release-1.0`` (6 minutes against 12), and the two tops' sign-offs took 78 and 74 minutes side by side against 116 and 132 one after the other. We did not look into why a top's run was faster with seven jobs beside another than with eight alone.

Layouts
-------

``release-1.0`` did not record checksums, so the layouts were compared with a rebuild of its layout scripts in this session (the scripts are unchanged since ``d63934c``), whose cell counts, areas, SLVT shares and hold-buffer counts are the ones that ``release-1.0`` reports. All seven files are the same:

.. code-block:: text

   8997b399bad0f39d03f635cfcf7c6e1137beadbe472f7fd6d6ef2b6bbcd8de44  hqm_port/final.def
   0716d24d21416bdcced221ddcce440166f4e202ddecd97c6dd2e572a94fe05ee  hqm_port/final.gds
   9ee10a012bb1f6e6690e942ca9af3fc195ec4153f54a17dd437ada9dcb7712ac  hqm/final.def
   455fb663a4f19bdb5c020ef9b64781def018651d95164d661d4d57251a4a86d9  hqm/final.gds
   34f39b9b0498316169704aad2c4cf313f3781fe80dcb16ccdb5b4d3155b96f7e  b0/hqm_port/final.def
   8ece18735265e77dc1633cf76ba244c846691e207abecc9c4d0642c7aea5dca2  b0/hqm_port/final.gds
   b01c3aec37ec1bd1ba5cd6721e837449b75d24ef94ea961b7ab83d196f7b8aed  b0/hqm/final.gds

Every timing, area, cell and IR figure of the layouts is therefore that of ``release-1.0``.

What moved
----------

Only the bench's latency and the power moved in ``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``release-1.0``
     - ``release-1.1``
   * - ``bench_idle_latency_cycles``, all four configurations
     - 13
     - 14
   * - ``power_mw``, ``hqm_port`` and ``hqm_port-b0``
     - 32.53 and 32.54
     - 32.33 and 32.34
   * - ``power_mw``, ``hqm`` and ``hqm-b0``
     - 292.61 and 292.67
     - 289.29 and 289.35

The workload run now sends each stream-to-port pair in both slot phases and reports the worst crossing, 14 cycles, which is the limit (review R22). In ``release-1.0`` it met the early phase only. The top's sign-off now plants one more register ahead of the egress FIFO (``tests/cases/egress_extra_register.patch``), and the workload run fails on it with "idle latency 15 cycles". The earlier run passed that copy.

The power check takes its activity from the workload run. The idle crossings now take 64 headers and their quiet waits instead of 32, so the mixed traffic that follows starts later and meets a different state, and the activity over the run is about 1% lower. Static IR drop at the top is 0.90% on VDD and 0.92% on VSS (0.92% in ``release-1.0``), and 0.30% in the partition as before.

The B0 control mutant 106, which survived in ``release-1.0``, is caught by the conflict run's new part (review R23), so ``hqm-b0`` now kills 95% of its control mutants, as ``hqm`` does. The one survivor at both tops is mutant 100 of the AXI slave (review R18).

Timing
------

Worst slack at sign-off, with extracted parasitics and 5% OCV. It is the same as in ``release-1.0``, whose record gave ``hqm_port-b0``'s setup at TT as +271.3 ps, A0's figure. Timing rests on the SRAMs' typical-only views and is an estimate.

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
     - +271.5 ps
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

Project checks
--------------

All passed on both revisions: flat timing, scan shift simulation of every chain at both levels (21 and 185 items), the targets, the B0 equivalence proof of the routed partition against the patched RTL, and the four-state runs (eleven on A0, twelve on B0). ``make proof-b0`` ran for the first time inside ``make signoff``:

.. code-block:: text

   SBY 21:31:59 [b0_bound_prove] DONE (PASS, rc=0)
   SBY 21:32:00 [b0_bound_cover] DONE (PASS, rc=0)
   SBY 21:32:03 [b0_free_cell_cover] DONE (PASS, rc=0)
   SBY 21:35:50 [b0_free_cell_prove] DONE (PASS, rc=0)
   SBY 21:36:07 [b0_free_cell_prove] engine_0.induction: ##   0:04:04  Assert failed in hqm_port_free_cell: cells_bound
   mutant count: equal to B0 under the free-cell lemma, different without it
   mutant hold: equal to B0 under the free-cell lemma, different without it

The failed assertion is the expected one, on the copy of admission that never drops when every cell is in use. The bank-choice proof failed on A0 and on the held-count copy, as it must.

Not run or not judged
---------------------

- The typical corner's views were built but not judged as a corner of their own. Sign-off judges setup at SS and hold at FF, and prints TT as above.
- DRC ran on a drawn subset of windows at each level, as the sign-off command draws them: 42 of the partition's 210 windows and 509 of the top's 2,541, for A0 and B0.
- Global route of the top still overflows the adjusted capacity in the strip (R8, pending). The router closes it with no violation.
- The free-cell proof assumes that a dequeue reads only a cell in use, which is not proved on the RTL (R21).
- The account of the top's cells and power (``runs/top-account-1.rst``) was measured on a rebuild of the same layouts in another checkout, not in this run's build. Its power adds up to this run's figures.
