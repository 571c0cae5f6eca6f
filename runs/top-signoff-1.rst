top-signoff-1: the top's first whole sign-off run
=================================================

The layout of ``top-route-2`` was judged by the whole ``signoff run signoff/hqm.toml`` (four jobs), after the partition's whole run had passed (``SIGNOFF PASS hqm_port``, the figures of ``port-signoff-3`` again). Timing, clocks, exceptions, electrical rules, equivalence with the RTL, the testbench on RTL and netlists, gate-level simulation, coverage, mutants, placement, the grid, routing and LVS passed. The run was stopped after two and a half hours, half way through DRC, once the fixes below had changed the layout, so DRC, levels and record have no verdict from it. Six checks failed:

.. code-block:: text

   FAIL  structure    fail unread_input: 8 unread inputs not listed under [[allow]] what = "unread_input":
                      ing0_last, ing1_last, ing2_last, ing3_last, s_axi_araddr[0] and 3 more
   FAIL  crossings    fail unlisted/func: 160 crossings with no [[crossing]] entry: scan_in[183]
                      (asynchronous) to u_port7.scan_in[19] (clk)
   FAIL  ir           fail drop/VDD: 2.6416 % (at most 1.5), 18.5 mV at input21485 (447.444, 197.91)
                      fail drop/VSS: 2.8554 % (at most 1.5), 20 mV at input21478 (448.2, 198.18)
   FAIL  sdc          fail read/func: constraints/hqm.func.sdc:71: port 'scan_in\[[1-9][0-9]*\]' not found
   FAIL  slack        fail pending/*: nothing fails under the pending row hqm:slack: remove the row
   FAIL  electrical   fail pending/*: nothing fails under the pending row hqm:electrical: remove the row

Causes and fixes:

- Structure. A header is exactly two words, so the ingress counts words and checks ``ing*_last`` only by assertion, and the interface ignores the two low AXI address bits. Both are listed under ``[[allow]]`` with these reasons.
- Crossings and SDC. The top's SDC picked the ``clk`` scan ports with ``get_ports -regexp``, which the layout shell matched and OpenSTA did not, so in sign-off's sessions ``scan_in[1]`` to ``scan_in[183]`` had no input delay and counted as asynchronous. The ports are now listed bit by bit.
- IR drop. The drop lay under the ingress pins' port and skid buffers, in the top 10 um of the strip, which had no M6 strap above the pair at 188 um, with M5 straps (and so the rails' via stacks) every 21.6 um. The grid was tightened in ``top-route-3``.
- The open items for the top's slack and electrical rules were removed, since both checks now pass.

Flat timing (``make flat-timing`` on the outputs of this run and the partition's) passed in both modes at both corners:

.. code-block:: text

   func  SS  PASS  setup WNS 73.8 ps TNS 0.0 ps  hold WNS 31.8 ps TNS 0.0 ps  unconstrained endpoints 0
   func  FF  PASS  setup WNS 319.1 ps TNS 0.0 ps  hold WNS 6.7 ps TNS 0.0 ps  unconstrained endpoints 0
   shift SS  PASS  setup WNS 5505.6 ps TNS 0.0 ps  hold WNS 31.8 ps TNS 0.0 ps  unconstrained endpoints 0
   shift FF  PASS  setup WNS 5741.5 ps TNS 0.0 ps  hold WNS 6.7 ps TNS 0.0 ps  unconstrained endpoints 0

The scan shift simulation passed on all 184 chains of the top (24 of its own, 160 through the partitions) and the 20 chains of the partition.

One control mutant survives at the top (number 100, ``SETTLE`` skipped after an acknowledge in ``hqm_axi_slave``). A new bench check of a write and a read in flight together did not kill it: the core side is idle one ``clk`` edge after the request falls, so the mutant only starts a waiting access one ``axi_clk`` cycle sooner, and the interface fixes no AXI latency. The check does fail on a slave that sends a read to the waiting write's address, which the bench passed before.

These figures rest on the SRAMs' typical-only views and are estimates.
