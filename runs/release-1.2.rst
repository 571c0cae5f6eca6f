release-1.2: A0 and B0 with the top's strip rebuilt
===================================================

``make -j2 signoff SIGNOFF_FLAGS=--record SIGNOFF_TOPS_TOGETHER=1`` ran on a fresh clone of commit ``0dacacb`` with an empty build directory, on 15 cores. Against ``release-1.1`` the commit changes the top's layout scripts (lane repeaters in columns, the strip's own nets on M2 and M3, the grid of the strip, the repairs on the global routes), the partition's earliest input arrival at ``xin_*`` and ``rb_*`` (constraints and both partition configurations), the hooks of the layout tool, the specification, the review table and the R8 row of ``signoff/pending``. It changes no RTL and no test; the testbench is locked. The run started at 23:51 and ended at 01:32 (101 minutes) with every step passed:

.. code-block:: text

   SIGNOFF PASS hqm_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS hqm_port-b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS hqm: 30 passed; not applicable: frozen, antenna, rebuilt, record
   SIGNOFF PASS hqm-b0: 30 passed; not applicable: antenna, rebuilt, faults, record
   sign-off passed: hqm_port, hqm, hqm_port-b0, hqm-b0 and the project's checks

``make handoff`` then ran in the same checkout (2 minutes) and ended with ``A0 against B0: no difference at the ports and registers``.

With ``--record`` the record check writes each run's figures to ``runs/signoff.csv`` instead of comparing them, so it stands as not applicable. The file is committed as the run wrote it.

Later commits change only documents, run records and the release-targets script.

Steps
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Start
     - Minutes
   * - Synthesis and layout of the A0 partition and top, the B0 ECO stage, views and GDS of both revisions
     - 23:51
     - 9
   * - Sign-off of ``hqm_port``, beside the top's layout
     - 23:52
     - 15
   * - Sign-off of ``hqm_port-b0``
     - 00:07
     - 13
   * - Sign-off of ``hqm``, beside ``hqm_port-b0`` and ``hqm-b0``
     - 00:07
     - 71
   * - Sign-off of ``hqm-b0``, beside ``hqm``
     - 00:20
     - 64
   * - Own checks: flat timing of A0 and B0, scan shift simulations, targets, the B0 equivalence proof, ``make proof-b0``, four-state runs
     - 01:24
     - 8

Memory, sampled every 30 s, peaked at 38.6 GB used of 48 at 00:33, with the two tops' sign-offs running and, beside them in another checkout, the power runs of ``top-account-2`` and two IR trials of ``top-strip-1``.

Layouts
-------

.. code-block:: text

   4fc5f92d297f1c2e13cdb6bee11c51eaa71918f6a6649ffae444cd4466aeb6d5  hqm_port/final.def
   7d501e515a2268d4fd6804935e554333c8355e2db7d1a470cae01b0bbacda1ff  hqm_port/final.gds
   f58b26e64298deeefeb83c392295660a8f480f5b43971177b37805104bef2b30  hqm/final.def
   bb145f7746ccd6876c5cc3a54749c7c8cf27cdd2f0d05fe354a2a2808bcd63da  hqm/final.gds
   95fca4f3b6fbf1f8958401e789c069dd2c8e1f61c5ee0f95d816d15343714d26  b0/hqm_port/final.def
   6dc77c1ec95f0eb369f49673133b8e235f37c6fa6422a3229515155370246150  b0/hqm_port/final.gds
   b449c1e83e83ed8ced70bef5a8ae7bb1274f49417a4aee31b459774837b2e653  b0/hqm/final.gds

The three DEF files equal those of the project's own build of ``69ae4d6`` (trial m of ``top-strip-1``), on which ``top-account-2`` was measured.

What moved
----------

.. list-table:: ``runs/signoff.csv`` against ``release-1.1``
   :header-rows: 1

   * - Figure
     - ``release-1.1``
     - ``release-1.2``
   * - ``hqm`` cell area
     - 8,250.2 um2
     - 7,261.6 um2
   * - ``hqm`` wire length
     - 1,726,770 um
     - 1,583,020 um
   * - ``power_mw``, ``hqm`` and ``hqm-b0``
     - 289.29 and 289.35
     - 284.32 and 284.38
   * - ``power_mw``, ``hqm_port`` and ``hqm_port-b0``
     - 32.33 and 32.34
     - 32.28 and 32.29
   * - ``setup_slack_ns``, ``hqm`` and ``hqm-b0``
     - +0.0169 and +0.0171
     - +0.0173 and +0.0173
   * - ``hold_slack_ns``, ``hqm`` and ``hqm-b0``
     - +0.0086
     - +0.0057
   * - ``setup_slack_ns``, ``hqm_port`` and ``hqm_port-b0``
     - +0.1268 and +0.0232
     - +0.1370 and +0.0228
   * - ``cell_area_um2``, ``hqm_port``
     - 4,030.1
     - 3,982.4

Why:

- The top lost 7,123 placed cells (51,792 to 44,669), 989 um2 of cell area and 9% of its wire. The lanes hold 9,053 repeaters in columns instead of 14,164 (``top-strip-1``, ``top-account-2``).
- Power fell 4.97 mW at the block: 4.6 mW of the top's own cells (30.64 to 26.04 mW in the account), mostly the lane repeaters' internal power and the lane wires' switching, and 0.05 mW in each partition from its fewer input hold buffers.
- The top's hold at FF fell from +8.6 to +5.7 ps, since the hold repair now pads only the ends that miss its margin. The worst end is a sideband register of ingress stream 0, and flat timing finds the same +5.7 ps.
- The partition's setup at SS rose from +126.8 to +137.0 ps. The partition was laid out again with 525 fewer input hold cells; we did not trace the gain to a path. B0's dequeue loop keeps +22.8 ps.
- Static IR at the top went from 0.90% and 0.92% to 1.08% on VDD and 1.48% on VSS, under the ingress port buffers at the north edge. The strip's M5 straps alternate, each net every 21.6 um, and that cost the margin (``top-strip-1``, trials o and p read about 0.6% with the straps paired). The partition stays at 0.30%.

Release targets
---------------

``scripts/release_targets.py`` (``make release-targets``), run on the account of ``top-account-2``, this run's ``hqm`` report and its route reports:

.. code-block:: text

   PASS top_cells: 44,669 against at most 45,000 (top's own placed cells; release 1.1 51,792)
   PASS lane_repeaters: 9,053 against at most 9,500 (lane repeaters; release 1.1 14,164)
   PASS top_power_mw: 26.04 against at most 28.0 (top's own power, workload run, TT (mW); release 1.1 30.64)
   PASS block_power_mw: 284.32 against at most 286.5 (block power at sign-off (mW); release 1.1 289.29)
   PASS top_slvt_pct: 1.3 against at most 6.0 (top SLVT share (%); release 1.1 12.8)
   PASS port_input_hold: 382 against at most 450 (input-port hold buffers per partition; release 1.1 907)
   FAIL overflow_first: 55 against at most 0 (top global-route overflow, first route (tracks); release 1.1 1,336)
   FAIL overflow_repaired: 53 against at most 0 (top global-route overflow, after the repair (tracks); release 1.1 1,311)
   6 passed, 2 failed

The script was added after ``0dacacb`` and ran by hand with those files named; it fails on a missing file, a table row that is not a number, a missing row and a route report whose entries and figures disagree. The overflow stays in ``signoff/pending`` (R8).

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
     - +137.0 ps
     - +273.6 ps
     - +16.2 ps
     - +11.3 ps
   * - ``hqm_port``
     - ``shift``
     - +5,761.8 ps
     - +5,833.6 ps
     - +16.2 ps
     - +11.3 ps
   * - ``hqm``
     - ``func``
     - +17.3 ps
     - +205.3 ps
     - +15.0 ps
     - +5.7 ps
   * - ``hqm``
     - ``shift``
     - +5,487.8 ps
     - +5,655.7 ps
     - +15.0 ps
     - +5.7 ps
   * - ``hqm_port-b0``
     - ``func``
     - +22.8 ps
     - +273.4 ps
     - +16.4 ps
     - +11.4 ps
   * - ``hqm_port-b0``
     - ``shift``
     - +5,762.7 ps
     - +5,833.8 ps
     - +16.4 ps
     - +11.4 ps
   * - ``hqm-b0``
     - ``func``
     - +17.3 ps
     - +205.3 ps
     - +15.0 ps
     - +5.7 ps
   * - ``hqm-b0``
     - ``shift``
     - +5,487.8 ps
     - +5,655.7 ps
     - +15.0 ps
     - +5.7 ps

Flat timing of the top with its eight partitions, from each level's sign-off parasitics, found no unconstrained endpoint:

.. list-table::
   :header-rows: 1

   * - Revision
     - ``func`` setup at SS
     - ``func`` hold at FF
     - ``shift`` setup at SS
     - ``shift`` hold at FF
   * - A0
     - +21.1 ps
     - +5.7 ps
     - +5,491.7 ps
     - +5.7 ps
   * - B0
     - +19.7 ps
     - +5.7 ps
     - +5,490.3 ps
     - +5.7 ps

The top's setup at SS and flat ``func`` setup stay above +10 ps, and hold is met at FF at every level and flat. The partitions' 20 ps earliest arrival at ``xin_*`` and ``rb_*`` holds in context: sign-off of both tops times those pins against the partition's fast view, and in the flow's own extraction they hold by at least +27.0 ps at FF (``top-account-2``).

Project checks
--------------

All passed on both revisions: flat timing, scan shift simulation of every chain at both levels, the targets, the B0 equivalence proof of the routed partition against the patched RTL, ``make proof-b0`` and the four-state runs. The B0 ECO stage added 20 cells, removed none, resized one and moved none. Mutants: 100% at both partitions and at both tops, with 95% of the control mutants at the tops (only mutant 100, R18, survives).

Not run or not judged
---------------------

- The typical corner's views were built but not judged as a corner of their own. Sign-off judges setup at SS and hold at FF, and prints TT as above.
- DRC ran on a drawn subset of the top's windows (509 of 2,541), as the sign-off command draws them.
- The top's global route still overflows the adjusted capacity in the strip (R8, pending, 55 and 53 tracks). The router closes it with no violation.
- The top's static IR on VSS has 0.02% of margin to its 1.5% share.
- The account and the release targets were measured on the project's own build of the same layouts, not in this run's build, with this run's sign-off report of ``hqm`` for the block's power.
