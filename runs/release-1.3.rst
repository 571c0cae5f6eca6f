release-1.3: the base with spares, and C0 as a metal-only change
=================================================================

``make -j2 signoff SIGNOFF_FLAGS=--record SIGNOFF_TOPS_TOGETHER=1`` ran on a fresh clone of commit ``8b859f0`` with an empty build directory, on 15 cores. Against ``release-1.2`` the commit adds the spare stage of both levels, lays the top out against the partition's views before its spares, adds revision C0 (RTL and bench patches, the patch script, the metal-only layout stage and two sign-off configurations), and extends the project's checks, the hand-off and CI. It changes no RTL in ``rtl/`` and no file of the locked testbench. The run started at 04:17. Its three partitions passed and its two A0 and B0 tops failed one check each:

.. code-block:: text

   SIGNOFF PASS hqm_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS hqm_port-b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS hqm_port-c0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL hqm (not signed off): 29 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, record
   SIGNOFF FAIL hqm-b0 (not signed off): 29 passed; failed: clocks; not applicable: antenna, rebuilt, faults, record
     fail slew/func/TT: 157.26 ps (at most 60), spare_c34_flop_1/CLK; 38 of 9037 pins over

``hqm-c0`` was stopped 12 minutes into its run once ``hqm`` had failed, since it has the same spare flops, and the run's own checks and ``make handoff`` did not run.

Steps
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Start
     - Minutes
   * - Synthesis and layout of A0, the B0 and C0 stages, views and GDS of the three revisions
     - 04:17
     - 7
   * - Sign-off of ``hqm_port``, beside the layout
     - 04:18
     - 12
   * - Sign-off of ``hqm_port-b0``, then ``hqm_port-c0``, beside ``hqm``
     - 04:30
     - 13 and 12
   * - Sign-off of ``hqm``, beside the partitions and ``hqm-b0``
     - 04:30
     - 70
   * - Sign-off of ``hqm-b0``, beside ``hqm``
     - 04:43
     - 75
   * - Sign-off of ``hqm-c0``
     - 05:40
     - stopped at 12

Memory, sampled every 30 s, peaked at 34.2 GB used of 48 at 05:46, with the two tops' sign-offs running.

The layouts of the partition, the B0 partition and the C0 partition (``final.def``) equal those of the working build byte for byte, and so does the top's; the account of the release targets ran on the working build for that reason.

The clock slew failure
----------------------

The clock pins over the limit at TT lie in the egress band and at the strip's east end, the worst at ``spare_c34_flop_1``. Those clusters have no flop of an ungated leaf nearby, so their flops joined strip leaves up to 145 um away. Sign-off holds every clock pin to 60 ps of slew at TT, unused or not. Commit ``5e6f99b`` gives a cluster spare flops only where a flop of an ungated leaf stands within 20 um, which leaves 19 of the 42 top clusters without a flop (802 top spares instead of 840). The partitions keep every spare, and their layouts did not change. The top's cells in the egress band are then up to 264.8 um from a spare flop against the 60 um target, which stands in ``signoff/pending``.

Sign-off of the fix
-------------------

With ``5e6f99b`` the top's layouts were built again in the working build (the top's A0 layout and the C0 stage; the partitions are byte-identical to this run's), and ``hqm`` and ``hqm-c0`` were signed off there with ``--record``, beside each other, with this run's partition reports:

.. code-block:: text

   SIGNOFF PASS hqm: 30 passed; not applicable: frozen, antenna, rebuilt, record
   SIGNOFF PASS hqm-c0: 30 passed; not applicable: antenna, rebuilt, faults, record
   hqm:    setup +17.2 ps at SS, hold +5.7 ps at FF, power_mw 285.01, IR 1.48%, 45,471 placed cells
   hqm-c0: setup +16.5 ps at SS, hold +5.7 ps at FF, power_mw 283.92, IR 1.47%;
           cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 30

``hqm-b0`` was not run again on the fix: it is the A0 top's layout with the B0 partition's views, and its failure in this run was the same check on the same pins as ``hqm``'s.

The project's own checks ran on the working build after the fix (``make`` of each, one after the other, 14 minutes):

.. code-block:: text

   PASS scan-sim-port, scan-sim-top, targets-port, targets-top
   PASS equiv-port-b0, proof-b0, scan-sim-port-b0, scan-sim-top-b0, targets-port-b0, targets-top-b0
   PASS equiv-port-c0, scan-sim-port-c0, scan-sim-top-c0, targets-port-c0, targets-top-c0
   PASS spares-port, spares-port-b0, spares-port-c0
   FAIL spares-top, spares-top-c0: flop distance: worst 264.816 um from output29621 at (1198.503, 2.295), limit 60 um
   PASS bench-c0-on-b0, bench-c0-class-off
   PASS four-state hqm, hqm-b0, hqm-c0
   PASS flat-timing (A0): func SS setup +18.7 ps, hold +25.3 ps; func FF hold +0.6 ps at scan_out[5]; shift SS +5,489.3 ps
   PASS flat-timing-c0:   func SS setup +19.4 ps, hold +25.3 ps; func FF hold +5.7 ps; shift SS +5,490.0 ps
   no unconstrained endpoint in any mode or corner

``make handoff`` ran on the working build: ``B0 against C0: 2 differences at the ports and registers, as specified: DEQ_COUNT counts a header when its word 1 is taken on the egress stream; ID reads 0x48514D02, the revision in its low byte``. ``A0 against B0: no difference at the ports and registers``. Every view of the three revisions loaded again; the C0 partition's SPEF reads 381 drivers without parasitics, the open outputs of its unused spares.

``runs/signoff.csv`` holds this run's rows for ``hqm_port``, ``hqm_port-b0``, ``hqm_port-c0`` and ``hqm-b0``, and the rows of the working build's runs of the fix for ``hqm`` and ``hqm-c0``.

What moved
----------

.. list-table:: Sign-off figures against ``release-1.2``
   :header-rows: 1

   * - Figure
     - ``release-1.2``
     - ``release-1.3``
   * - ``hqm_port`` setup at SS / hold at FF
     - +137.0 / +11.3 ps
     - +137.2 / +11.3 ps
   * - ``hqm_port-b0`` setup / hold
     - +22.8 / +11.4 ps
     - +23.4 / +11.4 ps
   * - ``hqm_port-c0`` setup / hold
     - 
     - +23.4 / +11.4 ps (B0's path; C0's own paths +285.1 and +39.4 ps in the flow)
   * - ``hqm`` setup at SS / hold at FF
     - +17.3 / +5.7 ps
     - +15.8 / +5.7 ps (this run, with the flops in the egress band); +17.2 / +5.7 ps on the fix
   * - ``hqm-c0`` setup / hold
     - 
     - +16.5 / +5.7 ps on the fix
   * - ``power_mw``, ``hqm_port``, ``-b0``, ``-c0``
     - 32.28, 32.29
     - 32.36, 32.37, 32.31
   * - ``power_mw``, ``hqm`` and ``hqm-b0``
     - 284.32 and 284.38
     - 285.18 and 285.24 (this run)
   * - Static IR, ``hqm_port`` / ``hqm``
     - 0.30% / 1.48%
     - 0.30% / 1.48%
   * - ``hqm`` placed cells
     - 44,669
     - 45,509 with 840 spares (this run); 45,471 with 802 after the fix

Why:

- The partition's layouts are release 1.2's with 425 spares in place of fill. Its setup and hold moved by under 1 ps; power rose 0.08 mW, mostly the spare flops' clock pins.
- The top's layout is release 1.2's with its spares, because it is laid out against the partition's base views. In this run setup at SS fell 1.5 ps, with the spare flops' load on 37 clock leaves making the latest register 5.6 ps later; on the fix, with 23 leaves, it is +17.2 ps. Block power rose 0.86 mW, of which 0.24 mW is the top's own (the spares themselves 0.09 mW) and 0.08 mW each partition's.
- C0's partition power is 0.06 mW below B0's, because its counters now count at the egress.

Release targets
---------------

``make release-targets`` on the account of the working build (``rm -rf build/account``, ``make account-top account-port``), this run's ``hqm`` report and its route reports:

.. code-block:: text

   PASS top_cells: 44,669 against at most 45,000 (top's own placed cells, spares aside; release 1.2 44,669)
   PASS lane_repeaters: 9,053 against at most 9,500 (lane repeaters; release 1.2 9,053)
   PASS top_power_mw: 26.28 against at most 28.0 (top's own power with its spares, workload run, TT (mW); release 1.2 26.04)
   PASS block_power_mw: 285.18 against at most 286.5 (block power at sign-off (mW); release 1.2 284.32)
   PASS top_slvt_pct: 1.3 against at most 6.0 (top SLVT share, spares aside (%); release 1.2 1.3)
   PASS port_input_hold: 382 against at most 450 (input-port hold buffers per partition; release 1.2 382)
   PASS overflow_first: 55 against at most 55 (top global-route overflow, first route (tracks); release 1.2 55)
   PASS overflow_repaired: 53 against at most 53 (top global-route overflow, after the repair (tracks); release 1.2 53)
   top spare cells, not counted above: 840

The account ran before the fix, with 840 top spares; the fix removes 38 spare flops and changes none of these figures but the top's own power, which it lowers. The block's ``power_mw`` on the fix is 285.01 mW.

What was not run
----------------

- ``hqm-b0`` on the fix, and a clean ``make signoff`` of the fix with ``--record``.
- The typical corner's views are written but not judged, as in earlier releases.
