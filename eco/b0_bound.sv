// Properties of the B0 bank choice at the ports of hqm_bank_ctrl.
module hqm_bank_ctrl_bound
  import hqm_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  deq_request,
  input  logic [CELL_WIDTH-1:0] deq_cell,
  input  logic                  enq_pending,
  input  logic [1:0]            next_valid,
  input  logic [CELL_WIDTH-2:0] next_cell_0,
  input  logic [CELL_WIDTH-2:0] next_cell_1,
  input  logic                  link_valid,
  input  logic [CELL_WIDTH-1:0] link_cell
);

  // SLOT PHASE
  logic slot_second;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_second <= 1'b0;
    end
    else begin
      slot_second <= ~slot_second;
    end
  end

  // UNIT
  logic [CELL_WIDTH-2:0]     next_cell [2];
  logic                      deq_go;
  logic                      enq_go;
  logic [CELL_WIDTH-1:0]     enq_cell;
  logic                      deq_slot;
  logic [CELL_WIDTH-1:0]     deq_cell_slot;
  logic [CELL_WIDTH-1:0]     enq_cell_slot;
  logic [1:0]                bank_enable;
  logic [1:0]                bank_write;
  logic [HDR_ADDR_WIDTH-1:0] bank_address [2];
  logic                      desc_enable;
  logic                      desc_write;
  logic [CELL_WIDTH-1:0]     desc_address;

  assign next_cell[0] = next_cell_0;
  assign next_cell[1] = next_cell_1;

  hqm_bank_ctrl u_bank_ctrl (.*);

  // ENVIRONMENT
  // Admission drops a header when no cell is free, so an admitted enqueue always finds one.
  logic started;

  initial started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
    if (enq_pending) begin
      assume (|next_valid);
    end
  end

  // WAIT COUNTS
  logic [2:0] enq_waits;                                // slots lost in a row by the pending enqueue
  logic       deq_stalled;                              // the last slot's dequeue was held back

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enq_waits <= '0;
      deq_stalled <= 1'b0;
    end
    else if (slot_second) begin
      enq_waits <= (enq_pending & ~enq_go) ? enq_waits + 1'b1 : '0;
      deq_stalled <= deq_request & ~deq_go;
    end
  end

  // PROPERTIES
  always_comb begin
    if (rst_n & started) begin
      assert (enq_waits <= 3'd2);
      if (slot_second) begin
        if (deq_request & ~deq_go) begin
          assert (enq_go);
          assert (~deq_stalled);
        end
        if (enq_go) begin
          assert (next_valid[enq_cell[CELL_WIDTH-1]]);
        end
        if (deq_go & enq_go) begin
          assert (enq_cell[CELL_WIDTH-1] != deq_cell[CELL_WIDTH-1]);
        end
      end
      cover (slot_second & enq_waits == 3'd2 & enq_go);
      cover (slot_second & deq_stalled & deq_go);
    end
  end

endmodule
