// Port partition: input FIFO, class queues in two header banks, egress and registers.
module hqm_port
  import hqm_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // CROSSBAR
  input  logic                        xin_valid,
  input  logic [DATA_WIDTH-1:0]       xin_data,
  input  logic                        xin_last,
  input  logic [CLASS_WIDTH-1:0]      xin_class,
  input  logic [LENGTH_WIDTH-1:0]     xin_length,
  input  logic [SOURCE_WIDTH-1:0]     xin_source,
  output logic                        xin_credit,

  // EGRESS
  output logic                        eg_valid,
  input  logic                        eg_ready,
  output logic [DATA_WIDTH-1:0]       eg_data,
  output logic                        eg_last,
  output logic [CLASS_WIDTH-1:0]      eg_class,
  output logic [LENGTH_WIDTH-1:0]     eg_length,
  output logic [SOURCE_WIDTH-1:0]     eg_source,

  // REGISTER BUS
  input  logic                        rb_valid,
  input  logic                        rb_write,
  input  logic [RB_ADDR_WIDTH-1:0]    rb_addr,
  input  logic [RB_DATA_WIDTH-1:0]    rb_wdata,
  input  logic [3:0]                  rb_wstrb,
  output logic                        rb_resp_valid,
  output logic [RB_DATA_WIDTH-1:0]    rb_rdata,
  output logic [1:0]                  rb_resp,

  // SCAN
  input  logic                        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [PORT_SCAN_CHAINS-1:0] scan_in,        // stitched after placement
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [PORT_SCAN_CHAINS-1:0] scan_out
);

  assign scan_out = '0;

  // RESET AND SLOT PHASE
  logic reset_n;
  logic slot_second;                                  // second cycle of the two-cycle slot

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_second <= 1'b0;
    end
    else begin
      slot_second <= ~slot_second;
    end
  end

  // INPUT FIFO
  logic                    head_present;
  logic                    head_complete;
  logic [META_WIDTH-1:0]   head_meta;
  logic                    pop;
  logic [DATA_WIDTH-1:0]   write_data;

  hqm_port_in u_port_in (
    .clk           (clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .xin_valid     (xin_valid),
    .xin_data      (xin_data),
    .xin_last      (xin_last),
    .xin_class     (xin_class),
    .xin_length    (xin_length),
    .xin_source    (xin_source),
    .xin_credit    (xin_credit),
    .head_present  (head_present),
    .head_complete (head_complete),
    .head_meta     (head_meta),
    .pop           (pop),
    .slot_second   (slot_second),
    .write_data    (write_data)
  );

  // ADMISSION
  logic                   enq_pending;
  logic [NUM_CLASSES-1:0] enq_class;
  logic                   enq_go;
  logic [NUM_CLASSES-1:0] admit_event;
  logic [NUM_CLASSES-1:0] drop_event;
  logic                   free_visible;
  logic [COUNT_WIDTH-1:0] headroom  [NUM_CLASSES];
  logic [COUNT_WIDTH-1:0] watermark [NUM_CLASSES];
  logic [COUNT_WIDTH-1:0] pool;
  logic                   cfg_changed;
  logic [NUM_CLASSES-1:0] cfg_class;
  logic [COUNT_WIDTH-1:0] cfg_headroom_old;
  logic [COUNT_WIDTH-1:0] class_count [NUM_CLASSES];
  logic [COUNT_WIDTH-1:0] cells_used;
  logic                   deq_slot;
  logic [NUM_CLASSES-1:0] deq_slot_class;

  hqm_admit u_admit (
    .clk              (clk),
    .rst_n            (reset_n),
    .head_present     (head_present),
    .head_complete    (head_complete),
    .head_class       (head_meta[META_WIDTH-1 -: CLASS_WIDTH]),
    .pop              (pop),
    .enq_pending      (enq_pending),
    .enq_class        (enq_class),
    .enq_go           (enq_go),
    .admit_event      (admit_event),
    .drop_event       (drop_event),
    .free_visible     (free_visible),
    .free_class       (deq_slot_class),
    .headroom         (headroom),
    .watermark        (watermark),
    .pool             (pool),
    .cfg_changed      (cfg_changed),
    .cfg_class        (cfg_class),
    .cfg_headroom_old (cfg_headroom_old),
    .class_count      (class_count),
    .cells_used       (cells_used)
  );

  // FREE LIST
  // A cell is released one edge after its word 1 is read. It shows in the next-free
  // register at the slot edge after that, which is where admission counts it free.
  logic [1:0]            next_valid;
  logic [CELL_WIDTH-2:0] next_cell [2];
  logic [CELL_WIDTH-1:0] deq_cell_slot;
  logic [CELL_WIDTH-1:0] enq_cell_slot;
  logic [CELL_WIDTH-1:0] enq_cell;

  assign free_visible = slot_second & deq_slot;

  hqm_freelist u_freelist (
    .clk           (clk),
    .rst_n         (reset_n),
    .alloc         (enq_go),
    .alloc_cell    (enq_cell),
    .release_cell  (~slot_second & deq_slot),
    .released_cell (deq_cell_slot),
    .next_valid    (next_valid),
    .next_cell     (next_cell)
  );

  // QUEUE TABLE
  logic [CELL_WIDTH-1:0]  head      [NUM_CLASSES];
  logic [META_WIDTH-1:0]  tail_meta [NUM_CLASSES];
  logic [NUM_CLASSES-1:0] nonempty;
  logic [NUM_CLASSES-1:0] single;
  logic                   head_write;
  logic [NUM_CLASSES-1:0] head_write_class;
  logic [CELL_WIDTH-1:0]  head_write_cell;
  logic                   deq_go;
  logic [NUM_CLASSES-1:0] deq_class;
  logic                   link_valid;
  logic [CELL_WIDTH-1:0]  link_cell;
  logic [DESC_WIDTH-1:0]  link_data;

  hqm_qtable u_qtable (
    .clk              (clk),
    .rst_n            (reset_n),
    .enq_go           (enq_go),
    .enq_class        (enq_class),
    .enq_cell         (enq_cell),
    .enq_meta         (head_meta),
    .deq_go           (deq_go),
    .deq_class        (deq_class),
    .head_write       (head_write),
    .head_write_class (head_write_class),
    .head_write_cell  (head_write_cell),
    .head             (head),
    .tail_meta        (tail_meta),
    .nonempty         (nonempty),
    .single           (single),
    .link_valid       (link_valid),
    .link_cell        (link_cell),
    .link_data        (link_data)
  );

  // DEQUEUE LOOP
  logic [DESC_WIDTH-1:0]  desc_read_data;
  logic                   egress_room;
  logic                   deq_request;
  logic [CELL_WIDTH-1:0]  deq_cell;
  logic [META_WIDTH-1:0]  deq_meta;

  hqm_deq u_deq (
    .clk              (clk),
    .rst_n            (reset_n),
    .slot_second      (slot_second),
    .desc_read_data   (desc_read_data),
    .head             (head),
    .tail_meta        (tail_meta),
    .nonempty         (nonempty),
    .single           (single),
    .head_write       (head_write),
    .head_write_class (head_write_class),
    .head_write_cell  (head_write_cell),
    .egress_room      (egress_room),
    .enq_cell_slot    (enq_cell_slot),
    .deq_request      (deq_request),
    .deq_class        (deq_class),
    .deq_cell         (deq_cell),
    .deq_go           (deq_go),
    .deq_slot         (deq_slot),
    .deq_slot_class   (deq_slot_class),
    .deq_meta         (deq_meta)
  );

  // BANK CONTROL
  logic [1:0]                bank_enable;
  logic [1:0]                bank_write;
  logic [HDR_ADDR_WIDTH-1:0] bank_address [2];
  logic                      desc_enable;
  logic                      desc_write;
  logic [CELL_WIDTH-1:0]     desc_address;

  hqm_bank_ctrl u_bank_ctrl (
    .clk           (clk),
    .rst_n         (reset_n),
    .slot_second   (slot_second),
    .deq_request   (deq_request),
    .deq_cell      (deq_cell),
    .enq_pending   (enq_pending),
    .next_valid    (next_valid),
    .next_cell     (next_cell),
    .deq_go        (deq_go),
    .enq_go        (enq_go),
    .enq_cell      (enq_cell),
    .deq_slot      (deq_slot),
    .deq_cell_slot (deq_cell_slot),
    .enq_cell_slot (enq_cell_slot),
    .link_valid    (link_valid),
    .link_cell     (link_cell),
    .bank_enable   (bank_enable),
    .bank_write    (bank_write),
    .bank_address  (bank_address),
    .desc_enable   (desc_enable),
    .desc_write    (desc_write),
    .desc_address  (desc_address)
  );

  // MACROS
  logic [DATA_WIDTH-1:0] bank_read_data [2];

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    hqm_hdr_bank u_hdr_bank (
      .clk          (clk),
      .chip_enable  (bank_enable[bank]),
      .write_enable (bank_write[bank]),
      .address      (bank_address[bank]),
      .write_data   (write_data),
      .read_data    (bank_read_data[bank])
    );
  end

  hqm_sram_desc u_sram_desc (
    .clk          (clk),
    .chip_enable  (desc_enable),
    .write_enable (desc_write),
    .address      (desc_address),
    .write_data   (link_data),
    .read_data    (desc_read_data)
  );

  // EGRESS
  hqm_port_out u_port_out (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .slot_second    (slot_second),
    .deq_slot       (deq_slot),
    .read_bank      (deq_cell_slot[CELL_WIDTH-1]),
    .bank_read_data (bank_read_data),
    .deq_meta       (deq_meta),
    .egress_room    (egress_room),
    .eg_valid       (eg_valid),
    .eg_ready       (eg_ready),
    .eg_data        (eg_data),
    .eg_last        (eg_last),
    .eg_class       (eg_class),
    .eg_length      (eg_length),
    .eg_source      (eg_source)
  );

  // REGISTERS
  logic [NUM_CLASSES-1:0] deq_event;

  assign deq_event = (deq_slot && !slot_second) ? deq_slot_class : '0;

  hqm_port_regs u_port_regs (
    .clk              (clk),
    .rst_n            (reset_n),
    .rb_valid         (rb_valid),
    .rb_write         (rb_write),
    .rb_addr          (rb_addr),
    .rb_wdata         (rb_wdata),
    .rb_wstrb         (rb_wstrb),
    .rb_resp_valid    (rb_resp_valid),
    .rb_rdata         (rb_rdata),
    .rb_resp          (rb_resp),
    .admit_event      (admit_event),
    .drop_event       (drop_event),
    .deq_event        (deq_event),
    .class_count      (class_count),
    .cells_used       (cells_used),
    .headroom         (headroom),
    .watermark        (watermark),
    .pool             (pool),
    .cfg_changed      (cfg_changed),
    .cfg_class        (cfg_class),
    .cfg_headroom_old (cfg_headroom_old)
  );

endmodule
