// Register bus stage next to one partition, east-going request and west-going response.
module hqm_regbus_stage
  import hqm_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     west_valid,
  input  logic [PORT_WIDTH-1:0]    west_target,
  input  logic                     west_write,
  input  logic [RB_ADDR_WIDTH-1:0] west_addr,
  input  logic [RB_DATA_WIDTH-1:0] west_wdata,
  input  logic [3:0]               west_wstrb,
  output logic                     west_resp_valid,
  output logic [RB_DATA_WIDTH-1:0] west_rdata,
  output logic [1:0]               west_resp,

  output logic                     east_valid,
  output logic [PORT_WIDTH-1:0]    east_target,
  output logic                     east_write,
  output logic [RB_ADDR_WIDTH-1:0] east_addr,
  output logic [RB_DATA_WIDTH-1:0] east_wdata,
  output logic [3:0]               east_wstrb,
  input  logic                     east_resp_valid,
  input  logic [RB_DATA_WIDTH-1:0] east_rdata,
  input  logic [1:0]               east_resp,

  output logic                     rb_valid,
  output logic                     rb_write,
  output logic [RB_ADDR_WIDTH-1:0] rb_addr,
  output logic [RB_DATA_WIDTH-1:0] rb_wdata,
  output logic [3:0]               rb_wstrb,
  input  logic                     rb_resp_valid,
  input  logic [RB_DATA_WIDTH-1:0] rb_rdata,
  input  logic [1:0]               rb_resp
);

  localparam logic [PORT_WIDTH-1:0] HERE = PORT_WIDTH'(PORT);

  // REQUEST
  // One set of data registers feeds both the partition and the next stage.
  always_ff @(posedge clk) begin
    east_target <= west_target;
    east_write <= west_write;
    east_addr <= west_addr;
    east_wdata <= west_wdata;
    east_wstrb <= west_wstrb;
  end

  assign rb_write = east_write;
  assign rb_addr = east_addr;
  assign rb_wdata = east_wdata;
  assign rb_wstrb = east_wstrb;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rb_valid <= 1'b0;
      east_valid <= 1'b0;
    end else begin
      rb_valid <= west_valid && west_target == HERE;
      east_valid <= west_valid && west_target != HERE;
    end
  end

  // RESPONSE
  // Only one access is in flight, so the two sources never meet.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      west_resp_valid <= 1'b0;
      west_rdata <= '0;
      west_resp <= 2'd0;
    end else begin
      west_resp_valid <= rb_resp_valid || east_resp_valid;
      west_rdata <= rb_resp_valid ? rb_rdata : east_rdata;
      west_resp <= rb_resp_valid ? rb_resp : east_resp;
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

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(rb_resp_valid && east_resp_valid));

endmodule
