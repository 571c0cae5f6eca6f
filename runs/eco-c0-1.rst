eco-c0-1: revision C0 as a metal-only change on the B0 base
============================================================

C0 was made by ``make eco-c0`` on the routed B0 databases of both levels, built on the base with spares of ``spares-1``. The partition was then signed off whole with ``signoff/hqm_port-c0.toml`` and the top with ``signoff/hqm-c0.toml``. Figures rest on the SRAMs' typical-only views and are estimates.

RTL and bench
-------------

``eco/c0.patch`` changes two files of B0's copy. ``hqm_pkg.sv`` sets ``BLOCK_ID`` to ``0x48514D02``. ``hqm_port.sv`` registers the handshake on egress word 1 (``eg_valid & eg_ready & eg_last``) and its class beside the egress output, and takes each class's count event from those four registers instead of the dequeue slot. ``eco/c0_tb.patch`` folds the new checks into B0's twelve runs: ``ID`` is expected as ``0x48514D02`` wherever the bench reads it, ``DEQ_COUNT`` is held to a count of headers taken on the egress, and every run ends by stopping one port with a header of each class at its egress and checking that the held headers are not counted, then released and counted.

.. code-block:: text

   make bench-c0            every one of the 12 runs: BENCH PASS
   make bench-c0-on-b0      BENCH FAIL with 12 errors, only of the two kinds:
     read 0000 gave 48514d00 resp 0, expected 48514d02 resp 0
     port 1: DEQ_COUNT[2] reads 196 resp 0 with the egress stopped, 195 headers of the class were taken
   make bench-c0-class-off  BENCH FAIL with 20 errors, all of them
     port 0: DEQ_COUNT[0] reads 183 resp 0 once drained, 184 headers of the class were taken

Patch
-----

``eco/c0_patch.py`` simulates the routed B0 netlist and the synthesized C0 netlist of each level on 4,096 register states. In the partition 256 counter bits change and C0 has four new registers. B0's counters read the old event of each class through one to three boundary nets. With ``slot_second`` taken low, ``deq_slot`` high and the class's one-hot select replaced by the new event, each boundary net becomes the new event, its inverse or zero, so its loads move there (48 loads, 7 of them to a tie-low). The new registers take spare flops, and the decode of the registered class is shared over the eight classes.

.. code-block:: text

   registers whose next state changes: 256; new registers: eg_taken, eg_taken_class[0], eg_taken_class[1], eg_taken_class[2]
   class 0: old event sources slot_second as low, u_bank_ctrl.deq_slot as high, u_deq.deq_slot_class[0] as event; 7 loads on 1 boundary nets move
   class 1: old event sources slot_second as low, u_bank_ctrl.deq_slot as high, u_deq.deq_slot_class[1] as event; 6 loads on 3 boundary nets move
   gate eco_c0_net_1     buf   on spare_c02_buf_0        at (   65.61,    5.94),  10.2 um from its pins' centre
   gate eco_c0_net_6     flop  on spare_c16_flop_1       at (   54.16,   89.10),  10.4 um from its pins' centre
   gate eco_c0_net_37    inv   on spare_c01_inv_2        at (   33.64,  129.60),  28.8 um from its pins' centre
   patched netlist: every one of 7071 registers has C0's next state on 4096 patterns

The partition uses 37 spares: 2 buffers, 4 flops, 15 inverters, 8 NAND2 and 8 NOR2, from clusters ``c00``, ``c01``, ``c02``, ``c03``, ``c04``, ``c09``, ``c14``, ``c16``, ``c20`` and ``c24``. The farthest stands 32.5 um from the centre of its pins (``build/c0/hqm_port/patch.txt`` lists each one).

At the top one register changes, bit 1 of the top registers' read data. It reads 18 leaves, so the read of ``ID`` was taken from its full truth table (262,144 states): the AND of ``top_access``, the core reset's last stage, ``~bus_write`` and the ten address bits low. Three B0 nets already decode 9 of those 13 terms. The read data's next state is 13 levels deep, so the read of ``ID`` joins at an inverter near its end (``_22881_``, the inverter of ``_22880_``), whose one load moves to a spare NAND2 of the inverter's input and the inverse of the read.

.. code-block:: text

   read of ID: AND of ~u_regbus.bus_addr[0], ..., ~u_regbus.bus_addr[9], ~u_regbus.bus_write, u_regbus.top_access, u_reset.core_chain[2]
   B0 net net13724 decodes 4 of them
   B0 net net13727 decodes 3 of them
   B0 net _11949_ decodes 2 of them
   the read of ID joins at _22881_, the inverter of _22880_, whose 1 loads move to a NAND2
   patched u_regbus.u_top_regs.response_rdata[1]: equal to C0 over all 262144 states of its 18 leaves

The top uses 11 spares (6 NAND2, one NOR2, one inverter and three buffers) from ``c00``, ``c02``, ``c05``, ``c07``, ``c09``, ``c27``, ``c31`` and ``c40``. The decode stands near the address registers and the join 340 um east of it, by the read data register, so the wire between them (349 um) passes three spare buffers about 110 um apart.

.. code-block:: text

   wire eco_c0_net_7: 349 um from spare_c00_nand2_3 to spare_c05_nand2_2, 3 spare buffers

The script's final check was seen to fail on a bad patch. With its NAND2 and NOR2 swapped in one branch of the tree builder it ended with ``c0 patch: 257 registers still differ from C0`` and exit code 1.

Layout
------

.. code-block:: text

   hqm_port: cells added 0, removed 0, moved or resized 0; spares used 37; tie connections cut 53; loads moved 48; nets routed again 69
   hqm:      cells added 0, removed 0, moved or resized 0; spares used 11; tie connections cut 18; loads moved 1; nets routed again 28
   router check: 0 markers, routed 1 (both levels)

The nets routed again use M1 to M6 in the partition (M4 on 46 of the 69, M6 on 16) and M1 to M7 at the top (M7 on 6 of 28). The tie cells stay on their remaining spare inputs.

.. image:: images/spares-port-c0.png
   :alt: The C0 partition with its spare clusters highlighted and the spares that C0 took in a second colour
   :width: 45%

.. image:: images/spares-top-c0.png
   :alt: The C0 top with its 42 spare clusters along the strip and the egress band
   :width: 100%

Worst path through any used spare, at the end of the stage (``eco_paths.rpt``):

.. list-table::
   :header-rows: 1

   * - Level
     - Setup at SS
     - Hold at FF
   * - ``hqm_port``
     - +285.1 ps, ``spare_c04_flop_0/QN`` to ``deq_count[0][31]``
     - +39.4 ps, ``eg_ready`` to ``spare_c16_flop_1/D``
   * - ``hqm``
     - +167.4 ps, ``top_access`` to ``response_rdata[1]``
     - +63.5 ps

What failed on the way
----------------------

- The first C0 counted the handshake in its own cycle. The layout stage gave -50.8 ps at SS on ``eg_ready`` to ``deq_count[3][16]``: ``eg_ready`` arrives 484 ps into the cycle, its 130 um wire to the north band took 67 ps at a 155 ps slope, two spare gates 132 ps and B0's counter enable tree 386 ps. The counters stand in the north band and the egress pins at the south edge, so no choice of spares could close 60 ps. The handshake is now registered beside the egress output, which the 32 idle cycles of the count rule allow, and the specification says why.
- The registered version missed hold at FF by 2.2 ps on ``eg_ready`` to the handshake's flop. Two spare buffers now delay ``eg_ready`` (+39.4 ps).
- The spare gates tapped the ``eg_ready`` port net itself. The new wire loaded the partition's pin with 8.4 fF, and at the top the hold cell that drives ``u_port7/eg_ready`` took 146 ps, which gave -72.7 ps at the top. The patch now taps ports after their input buffer.
- At the top the read of ``ID`` was first ORed at the flop's D, behind the 12-level read data mux: -26.0 ps. Joined at the inverter instead, with the NAND2 placed by the centre of all its pins, the gate stood 100 um from the path and gave -309.2 ps. A gate on an existing path is now placed by that path alone (+54.7 ps).
- That top, signed off in the working build, failed ``electrical``: ``slew/func/SS: worst spare_c05_nand2_2/B 0.9113 ns (at most 0.32)`` and ``capacitance/func/SS: worst spare_c00_nand2_3/Y 78.18 fF (at most 23.04)``, on the 349 um wire from the decode to the join. The 18 other checks that had finished when the run was stopped passed, ``frozen``, ``equiv``, ``slack`` and ``grid`` among them. The patch now puts spare buffers on any wire between two spares longer than 110 um at the top (60 um in a partition), and the path has +167.4 ps.

Sign-off
--------

``hqm_port-c0`` passed every check but ``record``, which fails until the configuration has a row in ``runs/signoff.csv`` (a run with ``--record`` writes it):

.. code-block:: text

   PASS  frozen       6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   figures: ... setup_slack_ns=0.023407 hold_slack_ns=0.011399 ...
   cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 69
   SIGNOFF FAIL hqm_port-c0 (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

The partition's worst setup path is B0's (+23.4 ps, the same as ``hqm_port-b0``), and the C0 paths have more. The sign-off of ``hqm-c0`` and the release with ``--record`` are in ``release-1.3``.

The four spare flops that C0 uses are not on a scan chain and are not covered by scan test. ``make spares-port-c0`` and ``make spares-top-c0`` list the used spares and find every other spare still tied and open.
