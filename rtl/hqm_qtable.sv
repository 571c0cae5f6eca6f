// Head, tail, count and tail metadata of each class queue.
module hqm_qtable
  import hqm_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // ENQUEUE AT THE SLOT EDGE
  input  logic                   enq_go,
  input  logic [NUM_CLASSES-1:0] enq_class,
  input  logic [CELL_WIDTH-1:0]  enq_cell,
  input  logic [META_WIDTH-1:0]  enq_meta,

  // DEQUEUE AT THE SLOT EDGE
  input  logic                   deq_go,
  input  logic [NUM_CLASSES-1:0] deq_class,
  input  logic                   head_write,        // new head of the class dequeued one slot before
  input  logic [NUM_CLASSES-1:0] head_write_class,
  input  logic [CELL_WIDTH-1:0]  head_write_cell,

  // TABLES
  output logic [CELL_WIDTH-1:0]  head      [NUM_CLASSES],
  output logic [META_WIDTH-1:0]  tail_meta [NUM_CLASSES],
  output logic [NUM_CLASSES-1:0] nonempty,          // valid in the second cycle of a slot
  output logic [NUM_CLASSES-1:0] single,            // exactly one header, same timing

  // DESCRIPTOR LINK, WRITTEN IN THE FIRST CYCLE OF THE SLOT
  output logic                   link_valid,
  output logic [CELL_WIDTH-1:0]  link_cell,
  output logic [DESC_WIDTH-1:0]  link_data
);

  logic [CELL_WIDTH-1:0]  tail  [NUM_CLASSES];
  logic [COUNT_WIDTH-1:0] count [NUM_CLASSES];

  // COUNTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int c = 0; c < NUM_CLASSES; c++) begin
        count[c] <= '0;
      end
    end
    else begin
      for (int c = 0; c < NUM_CLASSES; c++) begin
        if (enq_go && enq_class[c] && !(deq_go && deq_class[c])) begin
          count[c] <= count[c] + 1'b1;
        end
        else if (deq_go && deq_class[c] && !(enq_go && enq_class[c])) begin
          count[c] <= count[c] - 1'b1;
        end
      end
    end
  end

  // Counts move only at slot edges, so flags taken one edge later hold for the second cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      nonempty <= '0;
      single <= '0;
    end
    else begin
      for (int c = 0; c < NUM_CLASSES; c++) begin
        nonempty[c] <= (count[c] != '0);
        single[c] <= (count[c] == COUNT_WIDTH'(1));
      end
    end
  end

  // HEAD AND TAIL
  always_ff @(posedge clk) begin
    for (int c = 0; c < NUM_CLASSES; c++) begin
      if (enq_go && enq_class[c]) begin
        tail[c] <= enq_cell;
        tail_meta[c] <= enq_meta;
      end
      if (enq_go && enq_class[c] && !nonempty[c]) begin
        head[c] <= enq_cell;
      end
      else if (head_write && head_write_class[c]) begin
        head[c] <= head_write_cell;
      end
    end
  end

  // LINK
  // The old tail's descriptor gets its own metadata and the new cell as next pointer.
  logic [CELL_WIDTH-1:0] old_tail;
  logic [META_WIDTH-1:0] old_meta;
  logic                  class_nonempty;

  always_comb begin
    old_tail = '0;
    old_meta = '0;
    class_nonempty = 1'b0;
    for (int c = 0; c < NUM_CLASSES; c++) begin
      old_tail = old_tail | (enq_class[c] ? tail[c] : '0);
      old_meta = old_meta | (enq_class[c] ? tail_meta[c] : '0);
      class_nonempty = class_nonempty | (enq_class[c] & nonempty[c]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_valid <= 1'b0;
    end
    else begin
      link_valid <= enq_go & class_nonempty;
    end
  end

  logic [META_WIDTH-1:0] link_meta;
  logic [CELL_WIDTH-1:0] link_next;

  always_ff @(posedge clk) begin
    if (enq_go) begin
      link_cell <= old_tail;
      link_meta <= old_meta;
      link_next <= enq_cell;
    end
  end

  assign link_data = {(DESC_WIDTH - META_WIDTH - CELL_WIDTH)'(0), link_meta, link_next};

endmodule
