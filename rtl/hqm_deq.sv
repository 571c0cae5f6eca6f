// Dequeue loop: descriptor register, strict-priority select and head update.
module hqm_deq
  import hqm_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   slot_second,

  // DESCRIPTOR MACRO READ DATA
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [DESC_WIDTH-1:0]  desc_read_data,     // upper bits spare
  /* verilator lint_on UNUSEDSIGNAL */

  // QUEUE TABLE
  input  logic [CELL_WIDTH-1:0]  head      [NUM_CLASSES],
  input  logic [META_WIDTH-1:0]  tail_meta [NUM_CLASSES],
  input  logic [NUM_CLASSES-1:0] nonempty,
  input  logic [NUM_CLASSES-1:0] single,
  output logic                   head_write,
  output logic [NUM_CLASSES-1:0] head_write_class,
  output logic [CELL_WIDTH-1:0]  head_write_cell,

  // SLOT
  input  logic                   egress_room,
  input  logic [CELL_WIDTH-1:0]  enq_cell_slot,      // cell written by the enqueue of this slot
  output logic                   deq_request,
  output logic [NUM_CLASSES-1:0] deq_class,
  output logic [CELL_WIDTH-1:0]  deq_cell,
  input  logic                   deq_go,

  // HEADER BEING READ
  input  logic                   deq_slot,           // a dequeue runs in this slot
  output logic [NUM_CLASSES-1:0] deq_slot_class,
  output logic [META_WIDTH-1:0]  deq_meta            // valid in the second cycle of the slot
);

  // DESCRIPTOR REGISTER AT THE MACRO PINS
  logic [CELL_WIDTH-1:0] desc_next;
  logic [META_WIDTH-1:0] desc_meta;

  always_ff @(posedge clk) begin
    desc_next <= desc_read_data[CELL_WIDTH-1:0];
    desc_meta <= desc_read_data[CELL_WIDTH +: META_WIDTH];
  end

  // STATE OF THE SLOT'S DEQUEUE
  logic                  was_last;                     // the header read was the only one of its class
  logic [META_WIDTH-1:0] last_meta;
  logic                  higher;
  logic                  repeat_class;
  logic [CELL_WIDTH-1:0] table_head;
  logic [META_WIDTH-1:0] selected_tail_meta;

  always_ff @(posedge clk) begin
    if (slot_second) begin
      deq_slot_class <= deq_class;
      was_last <= |(deq_class & single);
      last_meta <= selected_tail_meta;
    end
  end

  // NEXT HEAD OF THE CLASS IN FLIGHT
  // A header that was the last of its class has no descriptor yet. Its class is nonempty
  // again only if this slot's enqueue went to it, and that new cell is then the head.
  logic [CELL_WIDTH-1:0] next_head;

  assign next_head = was_last ? enq_cell_slot : desc_next;
  assign head_write = slot_second & deq_slot & |(deq_slot_class & nonempty);
  assign head_write_class = deq_slot_class;
  assign head_write_cell = next_head;
  assign deq_meta = was_last ? last_meta : desc_meta;

  // STRICT PRIORITY SELECT

  always_comb begin
    higher = 1'b0;
    for (int c = NUM_CLASSES - 1; c >= 0; c--) begin
      deq_class[c] = nonempty[c] & ~higher;
      higher = higher | nonempty[c];
    end
  end

  always_comb begin
    table_head = '0;
    selected_tail_meta = '0;
    for (int c = 0; c < NUM_CLASSES; c++) begin
      table_head = table_head | (deq_class[c] ? head[c] : '0);
      selected_tail_meta = selected_tail_meta | (deq_class[c] ? tail_meta[c] : '0);
    end
  end

  // The class read in this slot and chosen again takes its head from the descriptor register.
  assign repeat_class = deq_slot & |(deq_class & deq_slot_class);
  assign deq_cell = repeat_class ? next_head : table_head;
  assign deq_request = egress_room & |nonempty;

  // LOOP CHECK
  // A class taken in two slots in a row reads the cell that the macro gave out one edge ago.
  always_ff @(posedge clk) begin
    if (rst_n && deq_go && repeat_class && !was_last) begin
      chain_from_descriptor : assert (deq_cell == desc_next);
    end
  end

endmodule
