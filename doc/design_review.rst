HQM design review
=================

The plan was reviewed before design work by reviewers who had only the requirements and the plan, and who reported only faults they could show with a failing case. Findings R1 to R11 come from that review and R12 to R17 from a second review of the corrected plan. R18 is a weakness that the mutant check found later, R19 to R21 came up in the B0 ECO, R22 from a later probe of the workload run, and R23 from the mutant check of the B0 top. R24 to R31 come from a review of the strip's new structure (specification, "Strip"), by a reviewer who had only the requirements and that plan. R32 to R42 come from a review of the plan for spare cells and revision C0 (specification, "Metal-only changes" and "Revision C0") by a reviewer who had only the requirements, the specification and the interface note. The fixes below are in the specification. Where a covering test is planned but not yet written, the last column says so.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The kit's SRAM models OR each write into the stored word and start as X. The first descriptor link reads back as ``XXXX_XXX1``, the next head becomes X and the array then turns to X. Preloaded with zeros, a reused cell reads old OR new data and a list jumps to a wrong cell.
     - critical
     - The project writes its own model of each macro (plain write, X read data when ``ce_in`` is low, array X on an X address) and uses it in every simulation.
     - Bench run fill, which fills every port, drains it and fills the same cells again with other data. All bench runs on RTL and netlists.
   * - R2
     - ``eg_ready`` registered at the partition boundary. A word taken at one edge is still presented in the next cycle and is taken twice.
     - major
     - ``eg_ready`` drives the egress output register's enable and the FIFO read pointer in the same cycle, with its own boundary budget.
     - Bench runs priority and random, with random ``egr*_ready``, checking each word once, on RTL and netlists.
   * - R3
     - An egress FIFO of four words refuses every other read, giving 3.0 to 4.0 cycles per header. An input FIFO of three headers against a credit loop of 7 to 9 cycles gives 2.33 to 2.67.
     - critical
     - Egress FIFO of six words, room counted from registered state. Input FIFO of five headers, from the counted credit loop. Partition area and outline redone with these flops.
     - Bench run workload, ``ingress_cycles_per_header`` and ``egress_cycles_per_header`` at most 2.0. Cycle counts of both loops in the specification.
   * - R4
     - The enqueue wrote word 0 while word 1, two cycles late after a gap on the ingress stream, had not reached the partition.
     - major
     - Grants cover whole headers whose words travel back to back. The enqueue starts only when both words are in the input FIFO.
     - Bench runs priority and random, with random gaps inside headers on all streams, checked against the reference model.
   * - R5
     - A class at count 0 with headroom 0 takes a cell reserved for another class, which later loses a header below its headroom. With no free cell the enqueue waited, the port's credits ran out and all four streams stopped. A watermark below the headroom, or both at 0 after reset, dropped every header.
     - critical
     - Drop at or above max(W, R), at or above R with the shared pool used up, or with no free cell. Headroom sum over 256 refused with SLVERR. Reset values R = 0, W = 256. The enqueue waits only for a bank conflict.
     - Bench run admission: headroom 256 on one class, watermark below headroom, one port full with its egress stopped while the others flow, headroom raised while full and under load, headroom sum refused.
   * - R6
     - A core reset in mid-traffic cut a header in half on a stream. A reset reaching the allocator two edges before the partitions let a credit return into a fresh counter (five credits for four headers). A one-cycle reset pulse could fall between two ``axi_clk`` edges.
     - major
     - Core reset stretched and delivered to all core units after equal stages. The ingress and egress pipes take the same core reset (integration notes). The AXI side sees the stretched reset as a level. ``rst_n`` must be held low over at least six ``clk`` edges, because the units are reset five edges after it is first sampled and until then ``ing<i>_ready`` and ``egr<p>_valid`` still move words.
     - Bench run core_reset: three resets in mid-traffic, of one edge (once on each phase of ``axi_clk``) and of five edges, so all shorter than the minimum. Two have a read of ``u_port7`` waiting, and a read presented during each reset is taken in the first cycle that the AXI readies are high again. Full-rate traffic on every port follows each reset, with its rate checked, and every header and counter is checked at the end. The bench's streams stop at the reset and start again only after ``ing<i>_ready`` has fallen, and its egress counts a header taken before the units are reset as lost. No run drives pipes that keep moving words until the units are reset, so the six-edge minimum rests on the count of reset stages (specification, "Core reset").
   * - R7
     - An AXI reset during a read of ``u_port7`` let the first write after the reset take the read's response. A pulse between the domains could be missed or a level seen twice.
     - major
     - Level handshakes only between the domains. After an AXI reset the AXI readies stay low until the core side is idle. ``axi_rst_n`` must be held low over at least two ``axi_clk`` edges, because the slave's response valids fall one edge after it is first sampled.
     - Bench run axi_reset: eight resets of one edge during a read of ``u_port7``, each followed, where it cut the read off, by a write taken in the first cycle that the readies are high again; then four resets of one or two edges during a write, after which the register holds the old or the new value. The bench's master keeps its response readies low at the edge that first samples ``axi_rst_n`` high, so the run cannot show the stale response that a one-edge reset gives a master on the same reset. The two-edge minimum rests on the count of reset stages (specification, "AXI reset").
   * - R8
     - With every skid buffer at the centre, the cut beside the centre carried 1,500 to 1,900 wires against about 1,370 usable M4 and M6 tracks in a 50 um strip.
     - major
     - Each skid buffer and lane launch sit under their own pin group, only valid and port go to the allocator, and each lane crosses any cut once.
     - Top global route with no overflow in the strip, congestion map in the run record. Not closed: the cut beside the centre has room, but the strip's south band overflows above the end channels, where every lane runs into the end taps, and at the register-bus stage of ``u_port4``. The overflow moves between 25 and 8,186 tracks with small changes of placement, 1,336 in ``release-1`` (``top-route-4``), and the detailed router closes it.
   * - R9
     - With a mid-lane stage the top's pipeline holds about 7,800 flops, nearly half of the 16,000-cell estimate, while one stage reaches the far tap in about 600 ps.
     - major
     - No lane stage unless placed timing needs one. The top may reach 20,000 cells and the 32,000 limit stands.
     - First synthesis count of the top (24,161 cells, 8,980 flops) and placed timing of the lanes, in a run record. At first placement (run top-place-1) the longest lanes have about 130 ps of slack without a stage. Routed timing is not yet run.
   * - R10
     - The ``rb_*`` pins of ``u_port7`` are about 1,000 um from the root, so the 60% outside budget of the partition's ``rb_*`` ports cannot be met.
     - major
     - The register bus is registered once per slice along the strip.
     - Flat timing across the hierarchy (``make flat-timing``), which reports the register bus into and out of the partitions as groups of their own. It passed on the layouts of ``top-signoff-2`` and ``release-1``.
   * - R11
     - Four streams carry at most two headers a cycle, so a workload on all eight ports gives 4.0 cycles per header at every port.
     - minor
     - Ingress rate measured on four ports at a time, each fed by its own stream. Egress rate on all eight ports draining a backlog.
     - Bench run workload, its FIGURE lines.
   * - R12
     - A stream granted on word 0 alone, with a gap before word 1 on its ingress, puts word 0 on the lane and leaves a hole where word 1 belongs. The partition sees a split header.
     - major
     - A stream asks for a grant only when both words of its oldest header are held. Idle latency grows by one cycle and stays within 14.
     - Bench runs priority and random (gaps inside headers), and the ``idle_latency_cycles`` figure of bench run workload.
   * - R13
     - A lane stage added on one lane only: a header from stream 0 and one from stream 3 granted to ``u_port7`` two cycles apart meet at its tap register in one cycle, and one is lost.
     - major
     - Lane stages, if ever added, are equal for all four streams to any partition, the tap select is delayed to match, and the credit loop is counted again.
     - The lane stage count is one parameter for all lanes and tap selects. No stage exists, so no bench run covers an unequal one. The allocator asserts in every bench run that each tap selects at most one lane in a cycle. A trial of the RTL with one stage gave a credit loop of 8 or 9 cycles and an idle latency of 14 or 15 (counted to the edge at which the egress takes word 0, see R22), so the latency limit leaves no room for a stage. Adding a stage reruns bench runs workload and conflict, which aims all four streams at one port.
   * - R14
     - After a reset the acknowledge of an earlier access is still high. A new request takes it at once as its own response.
     - major
     - Only the four-phase level handshake crosses between the domains. After either reset no access starts until request and acknowledge are both low.
     - Bench runs core_reset and axi_reset, each with an access in the first cycle after the reset and a check that no access is replayed.
   * - R15
     - ``axi_clk`` arrives 10 ps after ``clk``. A hold path from ``clk`` to ``axi_clk`` timed with 8 ps of uncertainty fails on silicon.
     - major
     - The arrivals may differ by at most 10 ps, a requirement on integration. The constraints add 10 ps to setup and hold uncertainty between the clocks (43 and 18 ps).
     - Timing sign-off of the top in functional mode at SS and FF, passed in ``top-signoff-2`` and ``release-1``.
   * - R16
     - The top's IR analysis loads the partitions evenly or not at all. Each level shows 1.5%, but the drop at a partition's M6 pins under its SRAMs is higher, and the sum passes 3%.
     - major
     - The top-level IR check loads each partition with its own power at its M6 supply pins: 4 x 3 mW + 1 mW of SRAMs plus its measured logic and clock power.
     - Top-level IR sign-off, with each partition's power from its own sign-off run at its M6 pins (0.92% in ``top-signoff-2`` and in ``release-1``).
   * - R17
     - Eight classes with headroom 32 hold 32 headers each and fill the port. A dequeue of class c lowers its count at once, but the freed cell is not yet visible to the allocator. A header of class c arriving in that cycle is below its headroom and finds no cell, so it is dropped.
     - critical
     - The class count that admission uses falls only when the freed cell is visible to the allocator.
     - Bench run admission (each class at its headroom and all cells used, then one dequeue), and the slot model's check of the same case.
   * - R18
     - Control mutant 100 of the AXI slave goes from ``WAIT_ACK`` straight to ``IDLE`` and skips ``SETTLE``, and the bench still passes.
     - minor
     - None, and the survivor stays listed. ``SETTLE`` holds the next access until the core side's reset level, acknowledge and busy are low, so that a request never takes the acknowledge of the last one. The register bus sees the request fall at the next ``clk`` edge and drops acknowledge and busy there, one edge before the slave's next ``axi_clk`` edge, so after an acknowledge ``SETTLE`` always finds the core side idle and the mutant only starts a waiting access one ``axi_clk`` cycle sooner. After an access ended by a core reset, the reset level stays high for at least 19 ``clk`` cycles and the mutant returns to ``SETTLE`` at once. A reset in that one cycle changes whether the waiting access has started, but both outcomes are allowed (SLVERR or a normal completion after a core reset, a write that lands or is dropped after an AXI reset). The interface sets no latency for a register access, so only a test that fixes the slave's latency to the cycle would kill the mutant, and that would test the implementation rather than the interface.
     - Bench runs core_reset and axi_reset accept both outcomes. A probe that swept a core reset and an AXI reset over 44 ``clk`` offsets around a queued write behind a read of ``u_port7`` found only those allowed differences.
   * - R19
     - The first B0 patch reused an A0 net for the loss count's reset-and-slot term. It matched the B0 term on all 4,096 random patterns of the patch script but read many more registers, so the loss count's next state differed in rare states. The script's own simulation passed it.
     - critical
     - A reused net must read the same registers as the B0 net, and one with 16 inputs or fewer is proved by its full truth table. The patterns include nearly-all-zero and nearly-all-one states.
     - Sign-off's ``equiv`` check failed the first patch and passes the present one, with ``rtl`` and the proof of ``make equiv-port-b0`` (``runs/eco-b0-1.rst``).
   * - R20
     - Under sustained conflicts the B0 dequeue runs in two slots of every three, so the murphi run, which keeps conflicts going, drains at about 2.56 cycles per header and fails the A0 bench's bound of 2.0 there.
     - minor
     - The specification states this rate. The B0 bench bounds that run at 3.0, and the workload run keeps the 2.0 bound in and out.
     - Bench runs murphi and workload on B0 (``runs/eco-b0-1.rst``).
   * - R21
     - The sign-off bench may not probe inside the design, so the B0 bench sees the slot only through egress timing. Its exact two-loss check covers one lone arrival per round, three per port, and its general bound counts only while bank 1 stays full.
     - minor
     - A formal proof of the bank choice at its own ports (``make proof-b0``, in CI) covers what the bench can't see: with free inputs, the slot phase of the partition and a free cell for every pending enqueue, the enqueue loses at most two slots in a row, a held dequeue goes in the next slot, an enqueue takes a free cell and never the dequeue's bank. A second proof removes the assumption of a free cell. By induction on the port partition, with admission, the input FIFO control, the free list and the B0 bank choice as written, every pending enqueue sees a next-free cell in some bank. The queue table, dequeue loop, egress, registers, macros and the input FIFO's storage are cut to free values. One condition stays assumed: a dequeue reads only a cell that is in use, which is the ownership property of the Murphi queue model and is not proved on the RTL.
     - Bench run conflict_bound, all 30 mutants of the B0 partition killed, and 6 of 8 hand-made loss-count mutants caught. The other two count a slot with no free cell as a loss, or keep the count through it. ``make proof-b0`` shows each equal to B0 at every output of the bank choice under the free-cell lemma (induction, depth 4) and different without it, so they are equivalent mutants in the partition and no test can kill them. The bank-choice proof passes on B0 by induction with both covers reached, and fails on A0 (an unbounded wait) and on a copy that keeps the count after a win (a dequeue held twice). The free-cell proof passes by induction at depth 3 with its three covers reached, and fails on a copy of admission that does not drop when all 256 cells are in use.
   * - R22
     - The specification counted the idle latency as 12 or 13 cycles and said the workload run meets the worse slot phase. The count stopped one edge before the one that "HQM interface" names, and every crossing of the workload run meets the early phase. A probe that sent each header one cycle later measured 14 on every stream-to-port pair, on the A0 and the B0 RTL, which is the limit.
     - major
     - The specification now gives 13 and 14 by phase, and allows no lane stage. The design meets the limit with no margin in the late phase. The workload run sends each pair in both phases, fails if a pair misses either phase, and reports the worst crossing.
     - Workload run (``bench_idle_latency_cycles`` 14, the limit). The top's sign-off plants one more register ahead of the egress FIFO as a fault, and the run fails on it at 15; the earlier run, which met the early phase only, passed that copy.
   * - R23
     - Control mutant 106 of the B0 top, in which word 1 of entry 0 of one port's input FIFO loads on every cycle while the write pointer is at 0, survived. It can only corrupt a header when all five entries are held and the pointer has come round to the oldest one. On A0 the ``murphi`` run fills the FIFO, since the enqueue waits at every conflict. On B0 a header is popped every third slot under sustained conflicts, which equals the credit loop from a pop to the next word 1, so no run held five complete headers.
     - minor
     - None in the design. The ``conflict`` run gained a part that fills each port's input FIFO under sustained conflicts and rewrites the arrivals' class configuration, whose admission hold stretches some B0 waits past the credit loop. It is part of that run because sign-off allows a bench at most twelve runs.
     - Bench run conflict on A0 and B0. The mutant check of ``hqm-b0`` catches mutant 106 in it, and a copy with the fault on every port fails it. On B0 the FIFO fills only 2 to 18 times per port with the bench's seed (a probe outside the bench), so the margin rests on random bus timing.
   * - R24
     - The plan's lane budget (80 + 50 + 450 + 120 = 700 ps against 1,045 ps) left out the setup time, 5% OCV, the skew between a launch register and a tap 750 um away, a share of the lanes on M2 and a launch stage that drove both first segments, up to 2 x 4/3 spacings. Recomputed, the longest lane keeps +92 ps on M4 alone and misses by up to 137 ps with a quarter of its length on M2. The first routed top of the plan had 32 launch-stage nets of about 306 um over the 320 ps slew limit, up to 642 ps.
     - major
     - The budget is written term by term with the skew. The launch repeater now drives both branches only up to the nearest column on each side, one spacing in all, and stands at the bit's height. Residual slew on a lane net is buffered by the routed ECO stage like any other net.
     - Timing of the paths from the launch registers to taps 0 and 7 at placement, on the global routes and on the extracted routes (``top-strip-1``), and sign-off's slack and electrical checks of the top.
   * - R25
     - The track budget at a strap column was optimistic. Beside a wide strap M6 needs 72 nm of spacing, so the ten 0.16 um pairs still cover about 95 tracks (usable about 508, not 535). The rails lie every 0.27 um and meet the 48 nm M4 tracks only every 2.16 um, so each off-track via stack blocks two M4 tracks, and a column of one net loses 16% to 18% of M4 (about 640 usable, not 695). M4 and M6 then give about 1,150 tracks against about 1,250 nets.
     - major
     - The budget is corrected: about 100 nets take M2 at each strap column, which the other nets leave free by keeping to M2 and M3 locally (about 560 of 823 M2 tracks beside the centre).
     - The top's first global route and the route after the repair (``top-strip-1``), and the strip map.
   * - R26
     - A column of six ``BUFx6f`` a row at full-rate random data draws about 27 uA a row. With the rails meeting a strap of their net only every 21.6 um, the rail drop midway is about 0.6%, with about 0.2% more in the straps, about 0.8% of the top's 1.5% before the M7 straps and pins. Fewer repeaters lower the lanes' switched capacitance by only about 7%, since most of it is wire.
     - major
     - The estimate is in the specification. Sign-off's static IR check with the workload run's activity decides; a short VDD and VSS strap pair through each column is the change held in reserve.
     - Sign-off's ir check of the top. It read 1.48% on VSS in ``release-1.2``, under the ingress port buffers at the north edge rather than a column; trials with paired M5 straps read about 0.6% (``top-strip-1``).
   * - R27
     - The 20 ps earliest arrival at ``xin_*`` and ``rb_*`` rests on one layout, and its 19.7 ps of margin is less than the 25 ps spread of the routed clock arrival at FF. A strip placed with its tap registers clocked earlier would fail hold at the partition pins after the partition is hardened.
     - major
     - The top's hold repair works on the paths into the partition pins against the partition's fast view, so such a placement gets its hold cells at the top. The specification says so.
     - The top's sign-off hold at the partition pins against the fast view, and flat hold at FF (``release-1.2``).
   * - R28
     - Launch registers stand in the north band, but lane heights span the whole strip, so about 60% of the lanes started their first stage with a vertical run of up to 48 um.
     - minor
     - The launch repeater stands at the bit's height straight above or below its register, and the vertical run is on the register's short net.
     - Placement of ``top-strip-1``.
   * - R29
     - Heights by rank 4 x bit + stream with four bits in nine on M6 put 20 M4 bits into 0.89 um (18.5 M4 tracks) and 16 M6 bits into 0.71 um (11 M6 tracks), so a bit could not keep its height on its layer.
     - minor
     - The bits of each layer are spread over the strip on their own and the two layers interleave.
     - Placement of ``top-strip-1``.
   * - R30
     - Every bit spans about 1.03 mm (tap 0 to tap 7), not 0.9 mm, so about 8,000 column repeaters are to be expected, not 7,100. With both layers' columns counted from the die centre, the centre column would hold all 1,112 bits.
     - minor
     - The count is corrected and the M6 columns sit half a spacing off the M4 columns.
     - Lane repeater count of ``make account-top`` (``top-account-2``).
   * - R31
     - Editorial: the egress band holds eight rows, not four; the strip is 49.4 um, not 50; M2 has 183 rail tracks (823 usable); ``BUFx6f`` is 15% slower than ``BUFx12f`` on M6; a point load doubles a rail's drop rather than quadrupling it.
     - minor
     - Corrected in the specification.
     - None, a change of text only.
   * - R32
     - The top's cover could never finish. The egress band, 2.16 um high between the core edge and the partitions, holds the buffers of the 2,240 egress ports, at least 145 um from any strip row, and every site in it is within 4 um of a partition, which the plan kept clusters from.
     - critical
     - Candidates are the centres of the free area of each grid square anywhere in the core, and the top keeps no distance from the partitions, so clusters stand in the egress band too.
     - The spare stage of the top placed 43 clusters, 17 of them in the egress band, and ``make spares-top`` measures every top cell within 60 um.
   * - R33
     - A hold buffer at a macro's write-data pin in the middle of a bank channel is at least 33 um from a cluster kept 6 um from every macro and out of the channels, so the partition's 30 um target cannot be met.
     - major
     - Cluster centres keep 4 um from the macros, so that the middle of a 15 um channel takes a cluster. The spares go in after routing, on free sites only, so they take no site that the base's hold buffers use.
     - ``make spares-port``: worst distance 25.3 um with clusters in both channels.
   * - R34
     - The C0 gate count was 16, not 17, and ``eg_ready`` passed four or five spare levels against a budget of two; with the counters north of the macro band a spare also drives an 84 um wire.
     - major
     - The handshake and its class are registered in spare flops beside the egress output, so ``eg_ready`` passes only the handshake's gates in its cycle and the decode has a whole cycle to the counters. A layout of the unregistered event missed by 50.8 ps, which confirmed the finding. The decode trees are shared over the classes, and the patch follows B0's counter logic, which reads the old event in both polarities.
     - The C0 patch report (37 spares, 4 of them flops) and the timing of the new paths in the C0 stage and in sign-off (``eco-c0-1``).
   * - R35
     - A spare flop clocked from the nearest flop's leaf sits behind a clock gate in about two thirds of the partition's flops, and a metal-only change cannot repair hold on a new flop-to-flop path, nor reset a spare flop without a gate.
     - major
     - Spare flops join only ungated leaves (``clk``, and ``axi_clk`` next to the AXI slave). A change that uses a spare flop must show its hold at FF with the spare buffers and inverters as delay, and build its reset from spare gates; the plan says so.
     - The spare stage's list of leaves; C0's four spare flops sit on ungated ``clk`` leaves, with their hold at FF met through two spare buffers (+39.4 ps, ``eco-c0-1``).
   * - R36
     - At the top one spare level 60 um away costs about 110 ps (12 ps for each wire's own delay), not 75 ps.
     - minor
     - The figure and the slack needed by a two-level fix at the top (about 240 ps) are corrected in the specification.
     - None, a change of text only.
   * - R37
     - A header's class on word 1 was not shown to be held, and with ``NUM_CLASSES`` below 8 a class at or above it is counted in ``ENQ_COUNT[NUM_CLASSES - 1]`` but in no ``DEQ_COUNT``.
     - minor
     - The interface states that class, length and source are on both words. The block is built with ``NUM_CLASSES`` = 8, and the interface states the C0 rule for fewer classes.
     - C0 bench: the held-header and drained-count checks in every run.
   * - R38
     - The tie-low cell is itself a spare whose output drives 30 to 35 pins, which the rule "no spare output connected" would fail, as would every spare that a change uses.
     - minor
     - The check leaves tie cells out of that rule, holds a tie's net to spare pins in the base, and lists used spares without failing on them in a changed layout.
     - ``scripts/check_spares.py`` on the base layouts and on C0.
   * - R39
     - Spares added after routing in the strip's low-density rows need M2 access where the lanes already use M2, and a repaired antenna there would need a diode, a new cell.
     - major
     - The tie and clock nets of the spares are routed incrementally and the stage stops on any rule marker or open net. A metal-only change repairs antennas only by layer jumps.
     - Router check of the spare stage (0 markers at both levels) and sign-off's antenna and DRC checks.
   * - R40
     - Editorial: the top cluster holds 20 cells, not 21; 60 - 4 is 56 um; the AOI21 and OAI21 are the same size at both levels.
     - minor
     - Corrected in the specification.
     - None, a change of text only.
   * - R41
     - Bit 10 of ``ID`` also reads ``CONFIG``, so only bits 8, 11 and 14 rest on a decode of address 0 alone, and synthesis may have merged that decode into complex gates, so a net for it need not exist.
     - minor
     - The patch looks for a net whose value is the read of ``ID`` by simulation and stops if there is none; the plan no longer assumes one.
     - The C0 patch report of the top (``eco-c0-1``).
   * - R42
     - A cluster 6 um from a macro with 4 um of spread puts spares 2 um from a pin edge, and the control column's required cluster falls on the descriptor macro's edge.
     - minor
     - Spares are placed by the legalizer on free sites only, after routing, so pin access and the base's hold buffers keep their sites. A required centre is moved to the nearest allowed candidate.
     - Placement check of the spare stage and sign-off's DRC.
