top-route-1: first routed top level
===================================

The top was taken through the clock tree, routing and finishing with the partition's views of ``port-signoff-2``. The clock tree honours the partitions' insertion delay from their slow view, so the taps, credit and register-bus registers of each slice are clocked with the partition's registers (about 500 to 512 ps at SS). ``axi_clk`` has only 165 sinks, so a chain of buffers at its root brings its mean arrival to that of ``clk``; without it every path between the clocks needed about 430 ps of hold delay and the repair ran out of buffers.

Global routing was judged first. The first placement left 317 tracks of overflow in the lower part of the strip. Three causes were found and fixed in the top's scripts: the repeaters of all 1,112 lane bits stood at the same stations (spread over 16 heights across the strip), the register-bus stages piled up on the edges of their guides (fanned out over 8 columns), and the grid's M2 to M5 via stacks under every M5 strap cut each gcell's horizontal capacity (cells kept off a band along each strap). Overflow fell to 47 tracks in one run, but moves between 47 and 362 with the same settings, one track on an edge, all on the via-stack columns. The detailed router closed every run with no violations, so the route stage accepts that overflow, reports it and lets the router's check decide. The remaining fix is in the grid: fewer via stacks in the strip.

Sign-off's timing checks on the routed database (``--only slack,electrical,clocks``, func mode):

.. list-table::
   :header-rows: 1

   * - Check
     - SS
     - FF
   * - Setup WNS
     - -32.0 ps, ``u_alloc.port_grant[1][2]`` to ``u_alloc.credits[1][1]``, the credit loop
     - met
   * - Next setup paths
     - -12.0 ps credit loop; -4.7 ps ``u_axi_slave.request`` to ``u_regbus.bus_wdata[9]``; -2.5 ps a lane into ``g_tap[0]``
     - 
   * - Hold WNS
     - met
     - -9.6 ps ``egr7_ready`` into ``u_port7``, -1.8 ps ``egr6_ready`` into ``u_port6``
   * - Max slew
     - 4 pins over 320 ps, delay cells of the hold repair driving long wires
     - none

.. list-table:: Before and after, flow's extracted timing at SS
   :header-rows: 1

   * - Figure
     - First route
     - Last route
   * - Setup WNS / TNS
     - -83.3 / -1,705 ps
     - -47.8 / -171 ps
   * - Hold WNS at FF
     - -20.0 ps
     - -24.4 ps (flow's own mean arrival; -9.6 ps at sign-off)
   * - Global-route overflow
     - 61 (accepted)
     - 362 (accepted)
   * - Router check
     - 0 markers
     - 0 markers
   * - Cells placed
     - 66,222
     - 61,720 (37,482 buffers, 13,258 of them lane repeaters)

Causes and next fixes:

- The credit loop of the allocator runs 22 cells from a grant through the round-robin select to the credit count's adder. It needs an RTL change: register the credit decrement, or keep the count one-hot.
- The lanes to the far taps moved between -90 and -0.4 ps over six routes with the same settings. One lane register stage on every lane (``LANE_STAGES`` = 1, review finding R9) would settle them for one more cycle of idle latency, 14 at most.
- ``egr*_ready`` goes straight to the partition's ``eg_ready`` with no top cell, so its hold at FF must come from the partition's budget: about 25 ps more hold margin on that input.
- The egress ports meet only the partitions' pins, with no top buffer, which sign-off's port-buffer rule will judge at the whole run.
- The whole top-level sign-off run, IR drop with the partitions' load and flat timing were not run.

These figures rest on the SRAMs' typical-only views and are estimates.
