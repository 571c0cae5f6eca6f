// Crossbar from four ingress streams to eight partitions.
module hqm_xbar
  import hqm_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [NUM_PORTS-1:0]    slice_rst_n,  // taps, one per slice

  input  logic [NUM_STREAMS-1:0]  request,
  input  logic [PORT_WIDTH-1:0]   request_port [NUM_STREAMS],
  output logic [NUM_STREAMS-1:0]  grant,
  input  logic [LANE_WIDTH-1:0]   launch [NUM_STREAMS],

  output logic [NUM_PORTS-1:0]    xin_valid,
  output logic [DATA_WIDTH-1:0]   xin_data [NUM_PORTS],
  output logic [NUM_PORTS-1:0]    xin_last,
  output logic [CLASS_WIDTH-1:0]  xin_class [NUM_PORTS],
  output logic [LENGTH_WIDTH-1:0] xin_length [NUM_PORTS],
  output logic [SOURCE_WIDTH-1:0] xin_source [NUM_PORTS],
  input  logic [NUM_PORTS-1:0]    xin_credit
);

  logic [NUM_PORTS-1:0]   credit;
  logic [NUM_STREAMS-1:0] tap_select [NUM_PORTS];
  logic [LANE_WIDTH-1:0]  lane [NUM_STREAMS];
  logic [NUM_STREAMS-1:0] select [NUM_PORTS];

  // ALLOCATOR
  hqm_xbar_alloc u_alloc (
    .clk          (clk),
    .rst_n        (rst_n),
    .request      (request),
    .request_port (request_port),
    .grant        (grant),
    .credit       (credit),
    .tap_select   (tap_select)
  );

  // LANES
  // Every lane and every tap select take the same LANE_STAGES registers, so the
  // words of two streams never meet at one tap register.
  if (LANE_STAGES == 0) begin : g_lane
    assign lane = launch;
    assign select = tap_select;
  end else begin : g_lane
    logic [LANE_WIDTH-1:0]  lane_stage [LANE_STAGES][NUM_STREAMS];

    always_ff @(posedge clk) begin
      lane_stage[0] <= launch;
      for (int stage = 1; stage < LANE_STAGES; stage++) begin
        lane_stage[stage] <= lane_stage[stage - 1];
      end
    end

    for (genvar port = 0; port < NUM_PORTS; port++) begin : g_select
      logic [NUM_STREAMS-1:0] select_stage [LANE_STAGES];

      always_ff @(posedge clk) begin
        if (!slice_rst_n[port]) begin
          for (int stage = 0; stage < LANE_STAGES; stage++) begin
            select_stage[stage] <= '0;
          end
        end else begin
          select_stage[0] <= tap_select[port];
          for (int stage = 1; stage < LANE_STAGES; stage++) begin
            select_stage[stage] <= select_stage[stage - 1];
          end
        end
      end

      assign select[port] = select_stage[LANE_STAGES - 1];
    end

    assign lane = lane_stage[LANE_STAGES - 1];
  end

  // TAPS
  for (genvar port = 0; port < NUM_PORTS; port++) begin : g_tap
    hqm_xbar_tap u_tap (
      .clk        (clk),
      .rst_n      (slice_rst_n[port]),
      .lane       (lane),
      .select     (select[port]),
      .xin_valid  (xin_valid[port]),
      .xin_data   (xin_data[port]),
      .xin_last   (xin_last[port]),
      .xin_class  (xin_class[port]),
      .xin_length (xin_length[port]),
      .xin_source (xin_source[port]),
      .xin_credit (xin_credit[port]),
      .credit     (credit[port])
    );
  end

endmodule
