eco-b0-1: the B0 ECO on the routed A0 partition, and sign-off of both B0 levels
================================================================================

The ECO ran by ``make eco-b0`` on the A0 databases of ``release-1`` (the partition and top DEFs are byte-identical to that run's). Sign-off then ran whole on ``hqm_port-b0`` and on ``hqm-b0``, each with ``--record``, and the project's B0 checks followed. Figures rest on the SRAMs' typical-only views and are estimates.

Patch
-----

``eco/b0_patch.py`` compared the routed A0 netlist with the synthesized B0 netlist (18,259 cells) on 4,096 register states:

.. code-block:: text

   substitute A0 net _07640_ by B0 net _07684_: 4 loads
   new registers: u_bank_ctrl.loss_count[0] u_bank_ctrl.loss_count[1]
   departure points: 637 B0 nets on 569 A0 roots; replaced: _07640_
   cells added: 18 gates and 2 flops; loads moved: 4
   compared by simulation: 0 mismatches

``_07640_`` is A0's dequeue go term (``slot_second`` and a request). The 18 gates build the conflict term from the dequeue's bank (``_07761_``, the head cell's bank bit), the next-free valid bits, the waiting header and the loss count, gate the go term with it, and update the count.

The first patch failed sign-off's ``equiv`` check: ``2 of 7067 registers' next states differ from the synthesised netlist: u_bank_ctrl.loss_count[0], u_bank_ctrl.loss_count[1]``. ABC's counterexample set 136 of 7,942 inputs, and the script's own simulation found nothing. The patch had reused an A0 counter-enable net of the register block for the count's reset-and-slot term. The two agreed on every random pattern but the A0 net read many more registers. A reused net now needs the same registers in its support, and one with 16 or fewer is proved by its full truth table. The next patch took another net for that term and passed ``equiv``. The script's check was seen to fail on a bad input: with one AND2 of the A0 netlist turned into an OR2 it reported ``the patched A0 netlist differs from B0 at 2 points`` (register ``slot_second``) and exited 1.

Layout
------

.. code-block:: text

   cells added 20, removed 0, resized 2, moved 0; nets rerouted 46
   clock sink u_bank_ctrl.loss_count\[0\]$_SDFFE_PP0P_ on clknet_leaf_3_clk beside u_qtable.link_cell\[1\]$_DFFE_PP_
   clock sink u_bank_ctrl.loss_count\[1\]$_SDFFE_PP0P_ on clknet_leaf_3_clk beside u_bank_ctrl.enq_cell_slot\[2\]$_DFFE_PP_
   scan: u_bank_ctrl.loss_count[0]$_SDFFE_PP0P_, u_bank_ctrl.loss_count[1]$_SDFFE_PP0P_ ahead of u_port_in.in_valid$_SDFF_PP0_

.. image:: images/eco-b0-1.png
   :alt: Control column of the B0 partition with the 18 new gates (green) and the two loss-count flops (yellow)
   :width: 40%

The picture (``make picture-eco-b0``) shows the control column between the two header banks, with the new gates in green and the two flops in yellow. The two flops joined the leaf ``clknet_leaf_3_clk`` and chain 15, which grew from 353 to 355 flops. The router's check and the wiring check found nothing. On the extracted routes before repair, 3 endpoints missed setup by up to 14.8 ps. The repair closed them with three threshold swaps (two of A0 cells, one of a new cell). Hold was met at both corners, so hold repair was skipped and no buffer was added. Sign-off's ``frozen`` check counted 112 rerouted nets against the script's 46, because the router also moved wires of neighbouring nets.

Three earlier tries on the way were fixed before this run:

- New flops named ``u_bank_ctrl.loss_count[0]$...`` without the database's escaped brackets left 9 nets with partial parasitics at sign-off. They now take the escaped names.
- The new flops took ``scan_en`` from the port, not from a branch of its buffer tree, and missed hold by 25 ps at their ``SE`` pins. They now take their neighbour's branch.
- The routed repair padded 53 narrow A0 hold endpoints that the change does not reach. Hold repair now runs only where hold fails.

Dequeue loop
------------

The worst path through the nets that the patch reads, from the stage's own timing at SS (``eco_loop_a0.rpt``, ``eco_loop_b0.rpt``):

.. list-table::
   :header-rows: 1

   * - Net
     - A0
     - B0
   * - ``_07761_``, the dequeue's bank (head cell bit 7)
     - +123.9 ps
     - +10.8 ps
   * - ``_07640_``, the A0 go term
     - +223.0 ps
     - +184.6 ps
   * - ``_00264_``, ``nonempty[7]`` into the select
     - +138.9 ps
     - +12.2 ps
   * - ``_06791_``, ``_06792_``, next-free valid bits
     - +315.9, +366.2 ps
     - +161.2, +243.9 ps

A0 kept the reserve that the plan asked for, 123.9 ps against 60 ps, on the dequeue's bank. B0 puts that bank into the go term, which then decides the class counts in the same cycle, so the loop's worst path now ends at ``u_qtable.count[4][7]``. Sign-off reads +23.2 ps there.

Sign-off of the partition
-------------------------

.. code-block:: text

   SIGNOFF PASS hqm_port-b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   figures: bench_enqueue_wait_slots=2 synth_cells=18259 cell_area_um2=4032.5 power_mw=32.54 setup_slack_ns=0.023167 hold_slack_ns=0.011186

.. list-table::
   :header-rows: 1

   * - Figure
     - A0 (``release-1``)
     - B0
   * - Setup WNS at SS
     - +126.8 ps
     - +23.2 ps
   * - Hold WNS at FF
     - +11.2 ps
     - +11.2 ps
   * - Placed cells, cell area
     - 21,485, 4,030.1 um2
     - 21,505, 4,032.5 um2
   * - Utilization
     - 52.58%
     - 52.59%
   * - Power (leakage)
     - 32.53 mW (0.66 mW)
     - 32.54 mW (0.66 mW)
   * - Static IR drop
     - 0.30%
     - 0.30% (2.1 mV)
   * - DRC, LVS
     - 0, passed
     - 0, passed
   * - Frozen
     - 
     - ports, pins, pin order, outline and clock tree kept, the two new sinks excepted; cells moved 0 (goal at most 150)
   * - Bench, coverage, mutants
     - 11 runs; 100% mutants
     - 12 runs with conflict_bound (longest wait 2 slots); lines and branches 100%; 30 of 30 mutants and 20 of 20 control mutants killed

``make equiv-port-b0`` proved the routed B0 netlist equal to the patched RTL (``Verdict: EQUIVALENT``, 15 s), and sign-off's ``equiv`` and ``rtl`` checks passed. The project's checks on the B0 partition: scan shift 21 of 21 chains (chain 15 with 355 flops), targets 6 of 6 (SLVT 2.4%, utilization 52.59%, skew 54.5 ps and insertion 226.2 ps at SS, chains of 353 to 355).

Sign-off of the top
-------------------

The B0 top is the A0 top's own DEF and netlist with the B0 partition's abstract, timing models and GDS. Its ``[frozen]`` start is the A0 top's routed netlist, because sign-off refuses a start that is the final layout itself, and the ports, netlist and clock tree were found unchanged.

.. code-block:: text

   SIGNOFF PASS hqm-b0: 30 passed; not applicable: antenna, rebuilt, faults, record
   figures: synth_cells=24074 cell_area_um2=8250.2 power_mw=292.67 setup_slack_ns=0.01709 hold_slack_ns=0.008614

.. list-table::
   :header-rows: 1

   * - Figure
     - A0 (``release-1``)
     - B0
   * - Setup WNS at SS
     - +16.9 ps
     - +17.1 ps
   * - Hold WNS at FF
     - +8.6 ps
     - +8.6 ps
   * - Power, block (leakage of the top's own cells)
     - 292.61 mW (0.19 mW)
     - 292.67 mW (0.19 mW)
   * - Static IR drop
     - 0.92% (6.5 mV)
     - 0.92% (6.5 mV)
   * - DRC, LVS
     - 0, passed
     - 0, passed
   * - Levels
     - ``hqm_port`` passed
     - ``hqm_port-b0`` passed

The run took 129 minutes with eight jobs, most of it in placement, DRC and IR. Flat timing of the A0 top with eight copies of the B0 partition (``make flat-timing-b0``) passed in both modes:

.. code-block:: text

   func  SS  PASS  setup WNS 22.6 ps TNS 0.0 ps  hold WNS 20.2 ps TNS 0.0 ps  unconstrained endpoints 0
   func  FF  PASS  setup WNS 298.9 ps TNS 0.0 ps  hold WNS 8.6 ps TNS 0.0 ps  unconstrained endpoints 0
   shift SS  PASS  setup WNS 5380.5 ps TNS 0.0 ps  hold WNS 20.2 ps TNS 0.0 ps  unconstrained endpoints 0
   shift FF  PASS  setup WNS 5686.5 ps TNS 0.0 ps  hold WNS 8.6 ps TNS 0.0 ps  unconstrained endpoints 0

The worst flat setup path is the partition's new one, at +22.6 ps against +23.2 ps in the partition's own sign-off. Scan shift at the top with the B0 partition netlist passed 185 of 185 chains, the top's targets passed 6 of 6, and the four-state runs of the B0 design passed 12 of 12. ``make bench-conflict-a0`` ran the B0 bench's conflict run on A0 and ended as A0's known behaviour (``FIGURE enqueue_wait_slots 125``, the two-slot assertion failing on every port), and ``make bench-conflict-b0`` passed with 2.

Not run
-------

- The typical corner's views were built and read back by ``make handoff`` but not judged.
- ``make signoff`` as one run from a clean checkout, A0 and B0 together, has not been run yet; this record comes from the stages and sign-off runs named above on the A0 databases of ``release-1``.
