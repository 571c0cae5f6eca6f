// Top registers: identifier, configuration and ingress header counts.
module hqm_top_regs
  import hqm_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     access,      // one cycle
  input  logic                     write,
  input  logic [RB_ADDR_WIDTH-1:0] address,     // word address inside the region
  input  logic [31:0]              ing_headers [NUM_STREAMS],

  output logic                     response_valid,
  output logic [31:0]              response_rdata,
  output logic [1:0]               response_code
);

  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;
  localparam logic [1:0] DECERR = 2'd3;

  localparam logic [31:0] CONFIG = {20'h0, 4'(NUM_STREAMS), 4'(NUM_PORTS), 4'(NUM_CLASSES)};

  // DECODE
  logic        mapped;
  logic [31:0] value;

  always_comb begin
    mapped = 1'b1;
    value = 32'h0;
    case (address)
      10'h000: value = BLOCK_ID;
      10'h001: value = CONFIG;
      10'h004: value = ing_headers[0];
      10'h005: value = ing_headers[1];
      10'h006: value = ing_headers[2];
      10'h007: value = ing_headers[3];
      default: mapped = 1'b0;
    endcase
  end

  // RESPONSE
  // Every top register is read-only.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
      response_rdata <= 32'h0;
      response_code <= OKAY;
    end else begin
      response_valid <= access;
      if (access) begin
        response_rdata <= mapped && !write ? value : 32'h0;
        response_code <= !mapped ? DECERR : write ? SLVERR : OKAY;
      end
    end
  end

endmodule
