// Reset registers, stretcher and distribution for both clock domains.
module hqm_reset
  import hqm_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   axi_clk,
  input  logic                   axi_rst_n,

  output logic [NUM_PORTS-1:0]   port_rst_n,    // partition ports, registered once more inside
  output logic [NUM_PORTS-1:0]   slice_rst_n,   // taps and register bus stages
  output logic [NUM_STREAMS-1:0] stream_rst_n,  // ingress buffers
  output logic                   core_rst_n,    // allocator and register bus root
  output logic                   core_in_reset, // level seen by the AXI slave
  output logic                   axi_core_rst_n
);

  localparam int STRETCH_WIDTH = $clog2(RESET_STRETCH);

  // PORT REGISTERS
  logic rst_n_port;
  logic axi_rst_n_port;

  always_ff @(posedge clk) begin
    rst_n_port <= rst_n;
  end

  always_ff @(posedge axi_clk) begin
    axi_rst_n_port <= axi_rst_n;
  end

  assign axi_core_rst_n = axi_rst_n_port;

  // STRETCHER
  logic [STRETCH_WIDTH-1:0] stretch_count;
  logic                   stretched_rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n_port) begin
      stretch_count <= '0;
      stretched_rst_n <= 1'b0;
    end else if (!stretched_rst_n) begin
      stretch_count <= stretch_count + 1'b1;
      stretched_rst_n <= stretch_count == STRETCH_WIDTH'(RESET_STRETCH - 1);
    end
  end

  // DISTRIBUTION
  // A partition registers its rst_n once more, so every top unit gets one
  // stage more than the partition ports and all leave reset at one edge.
  // Each chain is a separate set of registers to be placed along the strip.
  for (genvar port = 0; port < NUM_PORTS; port++) begin : g_port
    logic [RESET_STAGES-1:0] port_chain;
    logic [RESET_STAGES:0]   slice_chain;

    always_ff @(posedge clk) begin
      port_chain[0] <= stretched_rst_n;
      for (int stage = 1; stage < RESET_STAGES; stage++) begin
        port_chain[stage] <= port_chain[stage - 1];
      end
    end

    always_ff @(posedge clk) begin
      slice_chain <= {slice_chain[RESET_STAGES-1:0], stretched_rst_n};
    end

    assign port_rst_n[port] = port_chain[RESET_STAGES-1];
    assign slice_rst_n[port] = slice_chain[RESET_STAGES];
  end

  for (genvar stream = 0; stream < NUM_STREAMS; stream++) begin : g_stream
    logic [RESET_STAGES:0] stream_chain;

    always_ff @(posedge clk) begin
      stream_chain <= {stream_chain[RESET_STAGES-1:0], stretched_rst_n};
    end

    assign stream_rst_n[stream] = stream_chain[RESET_STAGES];
  end

  logic [RESET_STAGES:0] core_chain;

  always_ff @(posedge clk) begin
    core_chain <= {core_chain[RESET_STAGES-1:0], stretched_rst_n};
  end

  assign core_rst_n = core_chain[RESET_STAGES];

  // CORE RESET LEVEL
  // Rises from the port register, ahead of the core units, and falls at the
  // edge where the core units see their reset released. The whole chain is
  // checked so that a one-cycle rst_n pulse cannot let the level drop early.
  always_ff @(posedge clk) begin
    core_in_reset <= !rst_n_port || !stretched_rst_n || core_chain[RESET_STAGES-1:0] != '1;
  end

endmodule
