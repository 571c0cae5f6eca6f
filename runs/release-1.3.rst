release-1.3: the base with spares, and C0 as a metal-only change
=================================================================

Release 1.3 is commit ``708e1aa``. ``make -j2 signoff SIGNOFF_FLAGS=--record SIGNOFF_TOPS_TOGETHER=1`` ran on a fresh clone of it with an empty build directory, on 15 cores, from 08:10 to 10:36 (2 h 26 min), and every configuration passed with the project's checks:

.. code-block:: text

   SIGNOFF PASS hqm_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS hqm_port-b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS hqm_port-c0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS hqm: 30 passed; not applicable: frozen, antenna, rebuilt, record
   SIGNOFF PASS hqm-b0: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS hqm-c0: 30 passed; not applicable: antenna, rebuilt, faults, record
   sign-off passed: hqm_port, hqm, hqm_port-b0, hqm-b0, hqm_port-c0, hqm-c0 and the project's checks

A first run, on ``8b859f0``, failed ``hqm`` and ``hqm-b0`` on the clock slew of the top's far spare flops. It is recorded below, after this run.

The same command was repeated on a replaced machine, on a fresh clone of ``b564a57`` with an empty build directory and 15 cores, from 15:29 to 18:08 (2 h 39 min). That commit holds the release's design and flow unchanged, with the release records and a CI script change on top. The six verdict lines above came out again, the project's checks passed, and ``runs/signoff.csv`` as this run wrote it equals the committed file line for line. ``make handoff`` took 3 minutes and named the same two differences between B0 and C0.

Steps of the release run
------------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Start
     - Minutes
   * - Synthesis and layout of A0, the B0 and C0 stages, views and GDS of the three revisions
     - 08:10
     - 9
   * - Sign-off of ``hqm_port``, beside the layout
     - 08:11
     - 12
   * - Sign-off of ``hqm_port-b0``, then ``hqm_port-c0``, beside ``hqm``
     - 08:24
     - 11 and 11
   * - Sign-off of ``hqm``, beside the partitions and ``hqm-b0``
     - 08:24
     - 59
   * - Sign-off of ``hqm-b0``, beside ``hqm`` and ``hqm-c0``
     - 08:47
     - 69
   * - Sign-off of ``hqm-c0``, beside ``hqm-b0``
     - 09:23
     - 63
   * - The project's checks
     - 10:26
     - 10
   * - ``make handoff``, after the run
     - 10:40
     - 2

Memory, sampled every 30 s, peaked at 40.6 GB used of 48 at 09:36, with two tops' sign-offs and a sign-off of ``hqm`` in the working build (stopped at 09:04 once the release's own ``hqm`` ran) beside them. The layouts of every level and revision (``final.def``) equal those of the working build byte for byte.

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Configuration
     - Setup at SS
     - Hold at FF
     - ``power_mw``
     - IR drop
   * - ``hqm_port``
     - +137.2 ps
     - +11.3 ps
     - 32.36
     - 0.30%
   * - ``hqm_port-b0``
     - +23.4 ps
     - +11.4 ps
     - 32.37
     - 0.30%
   * - ``hqm_port-c0``
     - +23.4 ps
     - +11.4 ps
     - 32.31
     - 0.30%
   * - ``hqm``
     - +17.1 ps
     - +5.7 ps
     - 285.39
     - 1.48% (VSS), 1.08% (VDD)
   * - ``hqm-b0``
     - +17.1 ps
     - +5.7 ps
     - 285.45
     - 1.48%
   * - ``hqm-c0``
     - +16.5 ps
     - +5.7 ps
     - 284.3
     - 1.47%

``hqm``'s clocks check: ``slew/func/TT: 39.158 ps (at most 60), u_regbus.g_stage[7].u_stage.east_wstrb[2]$_DFF_P_/CLK; 0 of 9037 pins over``. The frozen checks of ``hqm_port-c0`` and ``hqm-c0`` read 0 changes in each item, with cells added, removed, resized and moved all 0.

The project's checks, as the run printed them:

.. code-block:: text

   flat-timing (A0):  func SS setup +19.3 ps, hold +25.3 ps; func FF hold +0.8 ps; shift SS +5,492.1 ps
   flat-timing-b0:    func SS setup +19.1 ps; func FF hold +0.7 ps
   flat-timing-c0:    func SS setup +20.7 ps; func FF hold +5.7 ps
   no unconstrained endpoint in any mode or corner
   PASS scan-sim-port, scan-sim-top (8953 of 8953 flops on a chain; 84 spare flops left off by plan), and B0 and C0
   PASS targets-port (utilization 52.59%, skew 55.6 ps), targets-top (skew 86.0 ps, insertion 464.7 ps), and B0 and C0
   PASS equiv-port-b0, proof-b0, equiv-port-c0
   PASS spares-port, spares-top, spares-port-b0, spares-port-c0, spares-top-c0
   PASS bench-c0-on-b0, bench-c0-class-off
   PASS four-state hqm, hqm-b0, hqm-c0

``make handoff`` then ran in the same checkout: ``A0 against B0: no difference at the ports and registers`` and ``B0 against C0: 2 differences at the ports and registers, as specified: DEQ_COUNT counts a header when its word 1 is taken on the egress stream; ID reads 0x48514D02, the revision in its low byte``. Every view of the three revisions loaded again. The SPEF of the C0 partition reads 381 drivers without parasitics and that of the top 801, the open outputs of the unused spares.

``runs/signoff.csv`` is committed as this run wrote it.

The flat hold of A0 and B0 at FF (+0.8 and +0.7 ps) is the path from ``g_ingress[0].u_ingress.g_entry[2].entry_data[232]`` to ``scan_out[5]``. The flat check counts the output budget from the register nearest the mean arrival over all registers of the flat design, most of them inside partitions, here ``u_port6/u_port_out.read_word[44]`` at 312.1 ps, with 3.4 ps of common path. The top's own sign-off counts from a top register and reads +5.7 ps. C0's flat run took another reference register. The figure is met, with little margin.

The first run, on ``8b859f0``
-----------------------------

``make -j2 signoff SIGNOFF_FLAGS=--record SIGNOFF_TOPS_TOGETHER=1`` ran on a fresh clone of commit ``8b859f0`` with an empty build directory, on 15 cores. Against ``release-1.2`` the commit adds the spare stage of both levels, lays the top out against the partition's views before its spares, adds revision C0 (RTL and bench patches, the patch script, the metal-only layout stage and two sign-off configurations), and extends the project's checks, the hand-off and CI. It changes no RTL in ``rtl/`` and no file of the locked testbench. The run started at 04:17. Its three partitions passed and its two A0 and B0 tops failed one check each:

.. code-block:: text

   SIGNOFF PASS hqm_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS hqm_port-b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS hqm_port-c0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL hqm (not signed off): 29 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, record
   SIGNOFF FAIL hqm-b0 (not signed off): 29 passed; failed: clocks; not applicable: antenna, rebuilt, faults, record
     fail slew/func/TT: 157.26 ps (at most 60), spare_c34_flop_1/CLK; 38 of 9037 pins over

``hqm-c0`` was stopped 12 minutes into its run once ``hqm`` had failed, since it has the same spare flops, and the run's own checks and ``make handoff`` did not run.

Steps of the first run
~~~~~~~~~~~~~~~~~~~~~~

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
~~~~~~~~~~~~~~~~~~~~~~

The clock pins over the limit at TT lie in the egress band and at the strip's east end, the worst at ``spare_c34_flop_1``. Those clusters have no flop of an ungated leaf nearby, so their flops joined strip leaves up to 145 um away. Sign-off holds every clock pin to 60 ps of slew at TT, unused or not. Commit ``5e6f99b`` gives a cluster spare flops only where a flop of an ungated leaf stands within 20 um, which leaves 19 of the 42 top clusters without a flop (802 top spares instead of 840). The partitions keep every spare, and their layouts did not change. The top's cells in the egress band were then up to 264.8 um from a spare flop against the 60 um target. Commit ``46cccc5`` gave those 19 clusters clock branches of their own, which brought every top cell within 55.3 um of a spare flop (``runs/spares-2.rst``); the release run above is of that fix.

Sign-off of the fix
~~~~~~~~~~~~~~~~~~~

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
   * - ``hqm`` and ``hqm-b0`` setup at SS / hold at FF
     - +17.3 / +5.7 ps
     - +17.1 / +5.7 ps
   * - ``hqm-c0`` setup / hold
     - 
     - +16.5 / +5.7 ps
   * - Flat ``func`` setup at SS / hold at FF, A0
     - +21.1 / +5.7 ps
     - +19.3 / +0.8 ps
   * - ``power_mw``, ``hqm_port``, ``-b0``, ``-c0``
     - 32.28, 32.29
     - 32.36, 32.37, 32.31
   * - ``power_mw``, ``hqm``, ``hqm-b0``, ``hqm-c0``
     - 284.32, 284.38
     - 285.39, 285.45, 284.3
   * - Static IR, ``hqm_port`` / ``hqm``
     - 0.30% / 1.48%
     - 0.30% / 1.48%
   * - ``hqm`` placed cells
     - 44,669
     - 45,548, of them 840 spares and 39 branch buffers

Why:

- The partition's layouts are release 1.2's with 425 spares in place of fill. Its setup and hold moved by under 1 ps; power rose 0.08 mW, mostly the spare flops' clock pins.
- The top's layout is release 1.2's with its spares and their clock branches, because it is laid out against the partition's base views. Setup at SS fell 0.2 ps. Block power rose 1.07 mW: 0.46 mW of the top's own (the spares and branches) and 0.08 mW in each partition.
- C0's partition power is 0.06 mW below B0's, because its counters now count at the egress.
- Flat hold of A0 fell from +5.7 to +0.8 ps at ``scan_out[5]``, because the flat check's reference register changed with the new registers (above).

Release targets
---------------

``make release-targets`` on the account of the working build (``make account-top`` again after the branches, ``make account-port`` of the unchanged partition), this run's ``hqm`` report and the top's route reports:

.. code-block:: text

   PASS top_cells: 44,708 against at most 45,000 (top's own placed cells, spares aside; release 1.2 44,669)
   PASS lane_repeaters: 9,053 against at most 9,500 (lane repeaters; release 1.2 9,053)
   PASS top_power_mw: 26.50 against at most 28.0 (top's own power with its spares, workload run, TT (mW); release 1.2 26.04)
   PASS block_power_mw: 285.39 against at most 286.5 (block power at sign-off (mW); release 1.2 284.32)
   PASS top_slvt_pct: 1.3 against at most 6.0 (top SLVT share, spares aside (%); release 1.2 1.3)
   PASS port_input_hold: 382 against at most 450 (input-port hold buffers per partition; release 1.2 382)
   PASS overflow_first: 55 against at most 55 (top global-route overflow, first route (tracks); release 1.2 55)
   PASS overflow_repaired: 53 against at most 53 (top global-route overflow, after the repair (tracks); release 1.2 53)
   top spare cells, not counted above: 840

The top's own cells include the 39 buffers of the spares' clock branches.

What was not run
----------------

- The typical corner's views are written but not judged, as in earlier releases.
- The overflow of 55 and 53 tracks in the strip is held to release 1.2's figures, not to zero (R8, in ``signoff/pending``).
