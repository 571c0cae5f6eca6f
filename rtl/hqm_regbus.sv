// Core side of the register bus: handshake, decode, top registers and the stage chain.
module hqm_regbus
  import hqm_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic [NUM_PORTS-1:0]     slice_rst_n,

  input  logic                     request,     // axi_clk level
  input  logic                     request_write,
  input  logic [15:0]              request_address,
  input  logic [31:0]              request_wdata,
  input  logic [3:0]               request_wstrb,
  output logic                     acknowledge,
  output logic                     core_busy,
  output logic [31:0]              response_rdata,
  output logic [1:0]               response_code,

  input  logic [31:0]              ing_headers [NUM_STREAMS],

  output logic [NUM_PORTS-1:0]     rb_valid,
  output logic [NUM_PORTS-1:0]     rb_write,
  output logic [RB_ADDR_WIDTH-1:0] rb_addr [NUM_PORTS],
  output logic [RB_DATA_WIDTH-1:0] rb_wdata [NUM_PORTS],
  output logic [3:0]               rb_wstrb [NUM_PORTS],
  input  logic [NUM_PORTS-1:0]     rb_resp_valid,
  input  logic [RB_DATA_WIDTH-1:0] rb_rdata [NUM_PORTS],
  input  logic [1:0]               rb_resp [NUM_PORTS]
);

  localparam logic [1:0] DECERR = 2'd3;

  typedef enum logic [1:0] {
    SETTLE,                                     // wait for the request level to fall
    IDLE,
    WAIT_RESPONSE,
    ACKNOWLEDGED
  } state_t;

  state_t state;

  // DECODE
  logic [3:0] region;
  logic       take;

  assign region = request_address[15:12];
  assign take = state == IDLE && request;

  // ISSUE REGISTERS
  logic                     top_access;
  logic                     bus_valid;
  logic [PORT_WIDTH-1:0]    bus_target;
  logic                     bus_write;
  logic [RB_ADDR_WIDTH-1:0] bus_addr;
  logic [RB_DATA_WIDTH-1:0] bus_wdata;
  logic [3:0]               bus_wstrb;
  logic                     decode_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      top_access <= 1'b0;
      bus_valid <= 1'b0;
      decode_error <= 1'b0;
    end else begin
      top_access <= take && region == 4'd0;
      bus_valid <= take && region >= 4'd1 && region <= 4'(NUM_PORTS);
      decode_error <= take && region > 4'(NUM_PORTS);
    end
  end

  // The access is loaded in every idle cycle, not only on take, so that the
  // request level from axi_clk drives a few registers and not the whole access.
  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      bus_target <= PORT_WIDTH'(region - 4'd1);
      bus_write <= request_write;
      bus_addr <= request_address[RB_ADDR_WIDTH+1:2];
      bus_wdata <= request_wdata;
      bus_wstrb <= request_wstrb;
    end
  end

  // TOP REGISTERS
  logic        top_valid;
  logic [31:0] top_rdata;
  logic [1:0]  top_code;

  hqm_top_regs u_top_regs (
    .clk            (clk),
    .rst_n          (rst_n),
    .access         (top_access),
    .write          (bus_write),
    .address        (bus_addr),
    .ing_headers    (ing_headers),
    .response_valid (top_valid),
    .response_rdata (top_rdata),
    .response_code  (top_code)
  );

  // STAGE CHAIN
  logic                     chain_valid [NUM_PORTS+1];
  logic [PORT_WIDTH-1:0]    chain_target [NUM_PORTS+1];
  logic                     chain_write [NUM_PORTS+1];
  logic [RB_ADDR_WIDTH-1:0] chain_addr [NUM_PORTS+1];
  logic [RB_DATA_WIDTH-1:0] chain_wdata [NUM_PORTS+1];
  logic [3:0]               chain_wstrb [NUM_PORTS+1];
  logic                     return_valid [NUM_PORTS+1];
  logic [RB_DATA_WIDTH-1:0] return_rdata [NUM_PORTS+1];
  logic [1:0]               return_code [NUM_PORTS+1];

  assign chain_valid[0] = bus_valid;
  assign chain_target[0] = bus_target;
  assign chain_write[0] = bus_write;
  assign chain_addr[0] = bus_addr;
  assign chain_wdata[0] = bus_wdata;
  assign chain_wstrb[0] = bus_wstrb;

  assign return_valid[NUM_PORTS] = 1'b0;
  assign return_rdata[NUM_PORTS] = '0;
  assign return_code[NUM_PORTS] = 2'd0;

  for (genvar port = 0; port < NUM_PORTS; port++) begin : g_stage
    hqm_regbus_stage #(
      .PORT (port)
    ) u_stage (
      .clk             (clk),
      .rst_n           (slice_rst_n[port]),
      .west_valid      (chain_valid[port]),
      .west_target     (chain_target[port]),
      .west_write      (chain_write[port]),
      .west_addr       (chain_addr[port]),
      .west_wdata      (chain_wdata[port]),
      .west_wstrb      (chain_wstrb[port]),
      .west_resp_valid (return_valid[port]),
      .west_rdata      (return_rdata[port]),
      .west_resp       (return_code[port]),
      .east_valid      (chain_valid[port+1]),
      .east_target     (chain_target[port+1]),
      .east_write      (chain_write[port+1]),
      .east_addr       (chain_addr[port+1]),
      .east_wdata      (chain_wdata[port+1]),
      .east_wstrb      (chain_wstrb[port+1]),
      .east_resp_valid (return_valid[port+1]),
      .east_rdata      (return_rdata[port+1]),
      .east_resp       (return_code[port+1]),
      .rb_valid        (rb_valid[port]),
      .rb_write        (rb_write[port]),
      .rb_addr         (rb_addr[port]),
      .rb_wdata        (rb_wdata[port]),
      .rb_wstrb        (rb_wstrb[port]),
      .rb_resp_valid   (rb_resp_valid[port]),
      .rb_rdata        (rb_rdata[port]),
      .rb_resp         (rb_resp[port])
    );
  end

  // HANDSHAKE
  // The acknowledge level rises with the response and falls once the request
  // level has fallen. After a reset nothing starts until the request is low.
  logic response_ready;

  assign response_ready = top_valid || return_valid[0] || decode_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= SETTLE;
      acknowledge <= 1'b0;
      core_busy <= 1'b0;
      response_rdata <= 32'h0;
      response_code <= 2'd0;
    end else begin
      case (state)
        SETTLE: begin
          if (!request) begin
            state <= IDLE;
          end
        end
        IDLE: begin
          if (request) begin
            state <= WAIT_RESPONSE;
            core_busy <= 1'b1;
          end
        end
        WAIT_RESPONSE: begin
          if (response_ready) begin
            state <= ACKNOWLEDGED;
            acknowledge <= 1'b1;
            response_rdata <= top_valid ? top_rdata : return_valid[0] ? return_rdata[0] : 32'h0;
            response_code <= top_valid ? top_code : return_valid[0] ? return_code[0] : DECERR;
          end
        end
        default: begin
          if (!request) begin
            state <= IDLE;
            acknowledge <= 1'b0;
            core_busy <= 1'b0;
          end
        end
      endcase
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

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !chain_valid[NUM_PORTS]);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !response_ready || state == WAIT_RESPONSE);

endmodule
