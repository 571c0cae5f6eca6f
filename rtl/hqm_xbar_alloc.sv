// Crossbar allocator with round robin per port and credits for each input FIFO.
module hqm_xbar_alloc
  import hqm_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic [NUM_STREAMS-1:0] request,
  input  logic [PORT_WIDTH-1:0]  request_port [NUM_STREAMS],
  output logic [NUM_STREAMS-1:0] grant,         // one cycle, to the stream
  input  logic [NUM_PORTS-1:0]   credit,        // registered at each tap
  output logic [NUM_STREAMS-1:0] tap_select [NUM_PORTS]
);

  localparam int STREAM_WIDTH = $clog2(NUM_STREAMS);
  localparam int CREDIT_WIDTH = $clog2(PORT_IN_HEADERS + 1);

  logic [NUM_STREAMS-1:0]  port_grant [NUM_PORTS];
  logic [NUM_STREAMS-1:0]  port_grant_next [NUM_PORTS];
  logic [NUM_STREAMS-1:0]  candidate [NUM_PORTS];
  logic [STREAM_WIDTH-1:0] turn [NUM_PORTS];
  logic [STREAM_WIDTH-1:0] turn_next [NUM_PORTS];
  logic [CREDIT_WIDTH-1:0] credits [NUM_PORTS];
  logic [NUM_STREAMS-1:0]  grant_next;

  // CANDIDATES
  // A stream granted at the last edge still shows that header in this cycle,
  // and a port is busy for both words, so both are masked for one cycle.
  always_comb begin
    for (int port = 0; port < NUM_PORTS; port++) begin
      for (int stream = 0; stream < NUM_STREAMS; stream++) begin
        candidate[port][stream] = request[stream]
                                  && request_port[stream] == PORT_WIDTH'(port)
                                  && !grant[stream]
                                  && port_grant[port] == '0
                                  && (credits[port] != '0 || credit[port]);
      end
    end
  end

  // ROUND ROBIN
  always_comb begin
    for (int port = 0; port < NUM_PORTS; port++) begin
      logic                    found;
      logic [STREAM_WIDTH-1:0] stream;
      port_grant_next[port] = '0;
      turn_next[port] = turn[port];
      found = 1'b0;
      for (int offset = 0; offset < NUM_STREAMS; offset++) begin
        stream = turn[port] + STREAM_WIDTH'(offset);
        if (!found && candidate[port][stream]) begin
          port_grant_next[port][stream] = 1'b1;
          turn_next[port] = stream + 1'b1;
          found = 1'b1;
        end
      end
    end
  end

  always_comb begin
    grant_next = '0;
    for (int port = 0; port < NUM_PORTS; port++) begin
      grant_next = grant_next | port_grant_next[port];
    end
  end

  // GRANT, CREDIT AND TAP REGISTERS
  // The tap takes word 0 one edge after the grant and word 1 two edges after.
  // A grant takes its credit one edge late, from port_grant, to keep the round robin out of the
  // count's adder. The port can't be granted in that cycle, since port_grant masks it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant <= '0;
      for (int port = 0; port < NUM_PORTS; port++) begin
        port_grant[port] <= '0;
        tap_select[port] <= '0;
        turn[port] <= '0;
        credits[port] <= CREDIT_WIDTH'(PORT_IN_HEADERS);
      end
    end else begin
      grant <= grant_next;
      for (int port = 0; port < NUM_PORTS; port++) begin
        port_grant[port] <= port_grant_next[port];
        tap_select[port] <= port_grant_next[port] | port_grant[port];
        turn[port] <= turn_next[port];
        credits[port] <= credits[port] + CREDIT_WIDTH'(credit[port]) - CREDIT_WIDTH'(port_grant[port] != '0);
      end
    end
  end

  // CHECKS
  // A random start state can break these checks before the reset arrives, and can even pulse the
  // reset input, so they wait until the input has been low for 8 cycles, which only a real core reset gives.
  logic [3:0] reset_cycles = '0;
  logic       reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst_n) begin
      reset_cycles <= '0;
    end else if (reset_cycles != 4'd8) begin
      reset_cycles <= reset_cycles + 4'd1;
    end
    if (reset_cycles == 4'd8) begin
      reset_seen <= 1'b1;
    end
  end

  for (genvar port = 0; port < NUM_PORTS; port++) begin : g_check
    logic [CREDIT_WIDTH-1:0] held;
    logic [NUM_STREAMS-1:0]  lanes;

    assign held = credits[port];
    assign lanes = tap_select[port];

    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) held <= CREDIT_WIDTH'(PORT_IN_HEADERS));
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) (lanes & (lanes - 1'b1)) == '0);
  end

endmodule
