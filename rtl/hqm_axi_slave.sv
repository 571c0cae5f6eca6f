// AXI4-Lite slave on axi_clk with a level handshake to the core register bus.
module hqm_axi_slave (
  input  logic        axi_clk,
  input  logic        axi_rst_n,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [15:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  input  logic        core_in_reset,            // clk domain level
  output logic        request,                  // held until acknowledge rises
  output logic        request_write,
  output logic [15:0] request_address,
  output logic [31:0] request_wdata,
  output logic [3:0]  request_wstrb,
  input  logic        acknowledge,              // clk domain level
  input  logic        core_busy,                // clk domain level
  input  logic [31:0] response_rdata,
  input  logic [1:0]  response_code
);

  localparam logic [1:0] SLVERR = 2'd2;

  typedef enum logic [1:0] {
    SETTLE,                                     // wait until the core side is idle
    IDLE,
    WAIT_ACK
  } state_t;

  state_t state;
  state_t state_next;

  // HELD ADDRESS AND DATA
  logic        write_address_held;
  logic [15:0] write_address;
  logic        write_data_held;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        read_address_held;
  logic [15:0] read_address;

  logic aw_take;
  logic w_take;
  logic ar_take;
  logic b_done;
  logic r_done;

  assign aw_take = s_axi_awvalid && s_axi_awready;
  assign w_take = s_axi_wvalid && s_axi_wready;
  assign ar_take = s_axi_arvalid && s_axi_arready;
  assign b_done = s_axi_bvalid && s_axi_bready;
  assign r_done = s_axi_rvalid && s_axi_rready;

  // ARBITRATION
  // A read and a write that wait together alternate.
  logic core_idle;
  logic write_waiting;
  logic read_waiting;
  logic start_write;
  logic start_read;
  logic last_was_write;
  logic online;
  logic online_next;

  assign core_idle = !core_in_reset && !acknowledge && !core_busy;
  assign write_waiting = write_address_held && write_data_held && !s_axi_bvalid;
  assign read_waiting = read_address_held && !s_axi_rvalid;
  assign start_write = state == IDLE && !core_in_reset && write_waiting && (!read_waiting || !last_was_write);
  assign start_read = state == IDLE && !core_in_reset && read_waiting && !start_write;

  always_comb begin
    state_next = state;
    case (state)
      SETTLE: begin
        if (core_idle) begin
          state_next = IDLE;
        end
      end
      IDLE: begin
        if (core_in_reset) begin
          state_next = SETTLE;
        end else if (start_write || start_read) begin
          state_next = WAIT_ACK;
        end
      end
      default: begin
        if (core_in_reset || acknowledge) begin
          state_next = SETTLE;
        end
      end
    endcase
  end

  // The readies stay low after either reset until the core side is idle.
  assign online_next = !core_in_reset && (online || core_idle);

  // STATE AND READIES
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      state <= SETTLE;
      online <= 1'b0;
      last_was_write <= 1'b0;
      write_address_held <= 1'b0;
      write_data_held <= 1'b0;
      read_address_held <= 1'b0;
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_arready <= 1'b0;
    end else begin
      state <= state_next;
      online <= online_next;
      if (start_write || start_read) begin
        last_was_write <= start_write;
      end
      write_address_held <= (write_address_held || aw_take) && !start_write;
      write_data_held <= (write_data_held || w_take) && !start_write;
      read_address_held <= (read_address_held || ar_take) && !start_read;
      s_axi_awready <= online_next && !((write_address_held || aw_take) && !start_write);
      s_axi_wready <= online_next && !((write_data_held || w_take) && !start_write);
      s_axi_arready <= online_next && !((read_address_held || ar_take) && !start_read);
    end
  end

  always_ff @(posedge axi_clk) begin
    if (aw_take) begin
      write_address <= s_axi_awaddr;
    end
    if (w_take) begin
      write_data <= s_axi_wdata;
      write_strobe <= s_axi_wstrb;
    end
    if (ar_take) begin
      read_address <= s_axi_araddr;
    end
  end

  // CORE REQUEST
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      request <= 1'b0;
    end else if (start_write || start_read) begin
      request <= 1'b1;
    end else if (state == WAIT_ACK && (core_in_reset || acknowledge)) begin
      request <= 1'b0;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (start_write || start_read) begin
      request_write <= start_write;
      request_address <= start_write ? write_address : read_address;
      request_wdata <= write_data;
      request_wstrb <= start_write ? write_strobe : 4'h0;
    end
  end

  // RESPONSES
  // A core reset while the request waits answers SLVERR, ahead of an acknowledge
  // seen at the same edge.
  logic       finish;
  logic [1:0] finish_code;
  logic [31:0] finish_data;

  assign finish = state == WAIT_ACK && (core_in_reset || acknowledge);
  assign finish_code = core_in_reset ? SLVERR : response_code;
  assign finish_data = core_in_reset ? 32'h0 : response_rdata;

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= 2'd0;
      s_axi_rvalid <= 1'b0;
      s_axi_rdata <= 32'h0;
      s_axi_rresp <= 2'd0;
    end else begin
      if (finish && request_write) begin
        s_axi_bvalid <= 1'b1;
      end else if (b_done) begin
        s_axi_bvalid <= 1'b0;
      end
      if (finish && !request_write) begin
        s_axi_rvalid <= 1'b1;
      end else if (r_done) begin
        s_axi_rvalid <= 1'b0;
      end
      if (finish && request_write) begin
        s_axi_bresp <= finish_code;
      end
      if (finish && !request_write) begin
        s_axi_rdata <= finish_data;
        s_axi_rresp <= finish_code;
      end
    end
  end

  // CHECKS
  // A random start state can break these checks before the reset arrives, and can even pulse the
  // reset input, so they wait until the input has been low for 4 cycles, which only a real AXI reset gives.
  logic [3:0] reset_cycles = '0;
  logic       reset_seen = 1'b0;

  always @(posedge axi_clk) begin
    if (axi_rst_n) begin
      reset_cycles <= '0;
    end else if (reset_cycles != 4'd4) begin
      reset_cycles <= reset_cycles + 4'd1;
    end
    if (reset_cycles == 4'd4) begin
      reset_seen <= 1'b1;
    end
  end

  assert property (@(posedge axi_clk) disable iff (axi_rst_n !== 1'b1 || !reset_seen) !request || state == WAIT_ACK);
  assert property (@(posedge axi_clk) disable iff (axi_rst_n !== 1'b1 || !reset_seen) !(start_write || start_read) || (!acknowledge && !core_busy));

endmodule
