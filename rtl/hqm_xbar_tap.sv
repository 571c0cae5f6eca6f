// Crossbar tap and credit register in front of one partition.
module hqm_xbar_tap
  import hqm_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic [LANE_WIDTH-1:0]   lane [NUM_STREAMS],
  input  logic [NUM_STREAMS-1:0]  select,       // one-hot lane, zero when idle

  output logic                    xin_valid,
  output logic [DATA_WIDTH-1:0]   xin_data,
  output logic                    xin_last,
  output logic [CLASS_WIDTH-1:0]  xin_class,
  output logic [LENGTH_WIDTH-1:0] xin_length,
  output logic [SOURCE_WIDTH-1:0] xin_source,

  input  logic                    xin_credit,
  output logic                    credit
);

  logic [LANE_WIDTH-1:0] word;

  // LANE SELECT
  always_comb begin
    word = '0;
    for (int stream = 0; stream < NUM_STREAMS; stream++) begin
      word = word | (lane[stream] & {LANE_WIDTH{select[stream]}});
    end
  end

  // CROSSBAR REGISTER
  always_ff @(posedge clk) begin
    {xin_data, xin_last, xin_class, xin_length, xin_source} <= word;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xin_valid <= 1'b0;
      credit <= 1'b0;
    end else begin
      xin_valid <= select != '0;
      credit <= xin_credit;
    end
  end

endmodule
