// Port registers on the register bus: class configuration, counters and occupancy.
module hqm_port_regs
  import hqm_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // REGISTER BUS
  input  logic                     rb_valid,
  input  logic                     rb_write,
  input  logic [RB_ADDR_WIDTH-1:0] rb_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [RB_DATA_WIDTH-1:0] rb_wdata,          // only the CLASS_CFG fields are kept
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0]               rb_wstrb,
  output logic                     rb_resp_valid,
  output logic [RB_DATA_WIDTH-1:0] rb_rdata,
  output logic [1:0]               rb_resp,

  // EVENTS
  input  logic [NUM_CLASSES-1:0]   admit_event,
  input  logic [NUM_CLASSES-1:0]   drop_event,
  input  logic [NUM_CLASSES-1:0]   deq_event,

  // STATUS
  input  logic [COUNT_WIDTH-1:0]   class_count [NUM_CLASSES],
  input  logic [COUNT_WIDTH-1:0]   cells_used,

  // CONFIGURATION
  output logic [COUNT_WIDTH-1:0]   headroom  [NUM_CLASSES],
  output logic [COUNT_WIDTH-1:0]   watermark [NUM_CLASSES],
  output logic [COUNT_WIDTH-1:0]   pool,
  output logic                     cfg_changed,
  output logic [NUM_CLASSES-1:0]   cfg_class,
  output logic [COUNT_WIDTH-1:0]   cfg_headroom_old
);

  localparam logic [1:0] RESP_OKAY = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;
  localparam logic [1:0] RESP_DECERR = 2'd3;
  localparam int POOL_WIDTH = COUNT_WIDTH + 2;
  localparam int ADJUST_CYCLES = 3;                   // admission's pool adjustment after a headroom change

  // REQUEST REGISTER
  logic                     request;
  logic                     request_write;
  logic [RB_ADDR_WIDTH-1:0] request_addr;
  logic [COUNT_WIDTH-1:0]   request_headroom;
  logic [COUNT_WIDTH-1:0]   request_watermark;
  logic [3:0]               request_wstrb;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
    end
    else begin
      request <= rb_valid;
    end
  end

  always_ff @(posedge clk) begin
    request_write <= rb_write;
    request_addr <= rb_addr;
    request_headroom <= rb_wdata[COUNT_WIDTH-1:0];
    request_watermark <= rb_wdata[16 +: COUNT_WIDTH];
    request_wstrb <= rb_wstrb;
  end

  // COUNTERS
  logic [31:0] enq_count  [NUM_CLASSES];
  logic [31:0] deq_count  [NUM_CLASSES];
  logic [31:0] drop_count [NUM_CLASSES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int c = 0; c < NUM_CLASSES; c++) begin
        enq_count[c] <= '0;
        deq_count[c] <= '0;
        drop_count[c] <= '0;
      end
    end
    else begin
      for (int c = 0; c < NUM_CLASSES; c++) begin
        if (admit_event[c]) begin
          enq_count[c] <= enq_count[c] + 1'b1;
        end
        if (deq_event[c]) begin
          deq_count[c] <= deq_count[c] + 1'b1;
        end
        if (drop_event[c]) begin
          drop_count[c] <= drop_count[c] + 1'b1;
        end
      end
    end
  end

  // DECODE
  // Word offsets: CLASS_CFG 0x00, ENQ_COUNT 0x10, DEQ_COUNT 0x20, DROP_COUNT 0x30,
  // OCCUPANCY 0x40, CELLS_USED 0x48.
  logic [2:0]             request_index;
  logic [6:0]             request_group;
  logic                   class_ok;
  logic                   is_cfg;
  logic                   is_counter;
  logic                   is_cells;
  logic                   mapped;
  logic [NUM_CLASSES-1:0] request_class;

  assign request_index = request_addr[2:0];
  assign request_group = request_addr[RB_ADDR_WIDTH-1:3];
  assign class_ok = (32'(request_index) < NUM_CLASSES);
  assign is_cfg = (request_group == 7'd0) & class_ok;
  assign is_counter = ((request_group == 7'd2) | (request_group == 7'd4) | (request_group == 7'd6) | (request_group == 7'd8)) & class_ok;
  assign is_cells = (request_group == 7'd9) & (request_index == 3'd0);
  assign mapped = is_cfg | is_counter | is_cells;

  always_comb begin
    for (int c = 0; c < NUM_CLASSES; c++) begin
      request_class[c] = (request_index == 3'(c));
    end
  end

  // READ DATA
  logic [RB_DATA_WIDTH-1:0] read_value;

  always_comb begin
    read_value = '0;
    for (int c = 0; c < NUM_CLASSES; c++) begin
      if (request_class[c]) begin
        case (request_group)
          7'd0: read_value = {7'd0, watermark[c], 7'd0, headroom[c]};
          7'd2: read_value = enq_count[c];
          7'd4: read_value = deq_count[c];
          7'd6: read_value = drop_count[c];
          7'd8: read_value = 32'(class_count[c]);
          default: read_value = '0;
        endcase
      end
    end
    if (is_cells) begin
      read_value = 32'(cells_used);
    end
  end

  // CLASS_CFG WRITE
  // The headroom sum is checked one cycle after decode, stored one cycle later, and
  // answered when admission has taken the new headroom into its shared use.
  logic [COUNT_WIDTH-1:0] old_headroom;
  logic [COUNT_WIDTH-1:0] old_watermark;
  logic [COUNT_WIDTH-1:0] new_headroom;
  logic [COUNT_WIDTH-1:0] new_watermark;
  logic                   check;
  logic                   store;
  logic [POOL_WIDTH-1:0]  new_pool;
  logic [1:0]             wait_count;

  always_comb begin
    old_headroom = '0;
    old_watermark = '0;
    for (int c = 0; c < NUM_CLASSES; c++) begin
      old_headroom = old_headroom | (request_class[c] ? headroom[c] : '0);
      old_watermark = old_watermark | (request_class[c] ? watermark[c] : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (request) begin
      cfg_class <= request_class;
      cfg_headroom_old <= old_headroom;
      new_headroom[7:0] <= request_wstrb[0] ? request_headroom[7:0] : old_headroom[7:0];
      new_headroom[8] <= request_wstrb[1] ? request_headroom[8] : old_headroom[8];
      new_watermark[7:0] <= request_wstrb[2] ? request_watermark[7:0] : old_watermark[7:0];
      new_watermark[8] <= request_wstrb[3] ? request_watermark[8] : old_watermark[8];
    end
    if (check) begin
      new_pool <= POOL_WIDTH'(pool) + POOL_WIDTH'(cfg_headroom_old) - POOL_WIDTH'(new_headroom);
    end
  end

  // SEQUENCE AND RESPONSE
  logic apply;
  logic refuse;

  assign apply = store & ~new_pool[POOL_WIDTH-1];
  assign refuse = store & new_pool[POOL_WIDTH-1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check <= 1'b0;
      store <= 1'b0;
      cfg_changed <= 1'b0;
      wait_count <= '0;
      rb_resp_valid <= 1'b0;
      pool <= COUNT_WIDTH'(CELLS);
      for (int c = 0; c < NUM_CLASSES; c++) begin
        headroom[c] <= '0;
        watermark[c] <= COUNT_WIDTH'(CELLS);
      end
    end
    else begin
      check <= request & request_write & is_cfg & (request_wstrb != '0);
      store <= check;
      cfg_changed <= apply;
      if (apply) begin
        wait_count <= 2'(ADJUST_CYCLES - 1);
        pool <= COUNT_WIDTH'(new_pool);
        for (int c = 0; c < NUM_CLASSES; c++) begin
          if (cfg_class[c]) begin
            headroom[c] <= new_headroom;
            watermark[c] <= new_watermark;
          end
        end
      end
      else if (wait_count != '0) begin
        wait_count <= wait_count - 1'b1;
      end
      rb_resp_valid <= (request & ~(request_write & is_cfg & (request_wstrb != '0))) | refuse | (wait_count == 2'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (request) begin
      if (!mapped) begin
        rb_resp <= RESP_DECERR;
        rb_rdata <= '0;
      end
      else if (request_write && !is_cfg) begin
        rb_resp <= RESP_SLVERR;
        rb_rdata <= '0;
      end
      else if (request_write) begin
        rb_resp <= RESP_OKAY;
        rb_rdata <= '0;
      end
      else begin
        rb_resp <= RESP_OKAY;
        rb_rdata <= read_value;
      end
    end
    else if (refuse) begin
      rb_resp <= RESP_SLVERR;
    end
  end

endmodule
