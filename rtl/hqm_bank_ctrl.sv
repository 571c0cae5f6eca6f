// Bank choice, macro enables and addresses for the dequeue and the enqueue of each slot.
module hqm_bank_ctrl
  import hqm_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      slot_second,

  // REQUESTS, SECOND CYCLE OF THE SLOT
  input  logic                      deq_request,
  input  logic [CELL_WIDTH-1:0]     deq_cell,
  input  logic                      enq_pending,
  input  logic [1:0]                next_valid,
  input  logic [CELL_WIDTH-2:0]     next_cell [2],
  output logic                      deq_go,
  output logic                      enq_go,
  output logic [CELL_WIDTH-1:0]     enq_cell,

  // SLOT STATE
  output logic                      deq_slot,           // the dequeue of this slot runs
  output logic [CELL_WIDTH-1:0]     deq_cell_slot,
  output logic [CELL_WIDTH-1:0]     enq_cell_slot,

  // DESCRIPTOR LINK
  input  logic                      link_valid,
  input  logic [CELL_WIDTH-1:0]     link_cell,

  // HEADER MACROS
  output logic [1:0]                bank_enable,
  output logic [1:0]                bank_write,
  output logic [HDR_ADDR_WIDTH-1:0] bank_address [2],

  // DESCRIPTOR MACRO
  output logic                      desc_enable,
  output logic                      desc_write,
  output logic [CELL_WIDTH-1:0]     desc_address
);

  logic enq_slot;

  // BANK CHOICE
  // The enqueue takes the bank that the dequeue leaves alone. When that bank has no free
  // cell the slot is a bank conflict: the dequeue wins and the enqueue waits.
  logic deq_bank;
  logic enq_bank;
  logic enq_bank_free;

  assign deq_bank = deq_cell[CELL_WIDTH-1];
  assign deq_go = slot_second & deq_request;
  assign enq_bank = deq_go ? ~deq_bank : ~next_valid[0];
  assign enq_bank_free = next_valid[enq_bank];
  assign enq_go = slot_second & enq_pending & enq_bank_free;
  assign enq_cell = {enq_bank, next_cell[enq_bank]};

  // SLOT STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      deq_slot <= 1'b0;
      enq_slot <= 1'b0;
    end
    else if (slot_second) begin
      deq_slot <= deq_go;
      enq_slot <= enq_go;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_second) begin
      deq_cell_slot <= deq_cell;
      enq_cell_slot <= enq_cell;
    end
  end

  // HEADER MACROS
  // Word 0 is addressed at the slot edge from this cycle's choice, word 1 one edge later
  // from the slot state.
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic deq_here;
    logic enq_here;
    logic deq_here_slot;
    logic enq_here_slot;

    assign deq_here = deq_go & (deq_bank == 1'(bank));
    assign enq_here = enq_go & (enq_bank == 1'(bank));
    assign deq_here_slot = deq_slot & (deq_cell_slot[CELL_WIDTH-1] == 1'(bank));
    assign enq_here_slot = enq_slot & (enq_cell_slot[CELL_WIDTH-1] == 1'(bank));

    always_comb begin
      if (slot_second) begin
        bank_enable[bank] = deq_here | enq_here;
        bank_write[bank] = enq_here;
        bank_address[bank] = enq_here ? {enq_cell[CELL_WIDTH-2:0], 1'b0} : {deq_cell[CELL_WIDTH-2:0], 1'b0};
      end
      else begin
        bank_enable[bank] = deq_here_slot | enq_here_slot;
        bank_write[bank] = enq_here_slot;
        bank_address[bank] = enq_here_slot ? {enq_cell_slot[CELL_WIDTH-2:0], 1'b1} : {deq_cell_slot[CELL_WIDTH-2:0], 1'b1};
      end
    end
  end

  // DESCRIPTOR MACRO
  // Read for the dequeue at the slot edge, written for the link one edge later.
  always_comb begin
    if (slot_second) begin
      desc_enable = deq_go;
      desc_write = 1'b0;
      desc_address = deq_cell;
    end
    else begin
      desc_enable = link_valid;
      desc_write = link_valid;
      desc_address = link_cell;
    end
  end

endmodule
