// The B0 bank choice against a copy with another loss-count rule, on the same inputs.
module hqm_bank_ctrl_miter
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
  logic started;

  initial started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_second <= 1'b0;
    end
    else begin
      slot_second <= ~slot_second;
    end
  end

  logic [CELL_WIDTH-2:0] next_cell [2];

  assign next_cell[0] = next_cell_0;
  assign next_cell[1] = next_cell_1;

  // B0
  logic                      deq_go_b0;
  logic                      enq_go_b0;
  logic [CELL_WIDTH-1:0]     enq_cell_b0;
  logic                      deq_slot_b0;
  logic [CELL_WIDTH-1:0]     deq_cell_slot_b0;
  logic [CELL_WIDTH-1:0]     enq_cell_slot_b0;
  logic [1:0]                bank_enable_b0;
  logic [1:0]                bank_write_b0;
  logic [HDR_ADDR_WIDTH-1:0] bank_address_b0 [2];
  logic                      desc_enable_b0;
  logic                      desc_write_b0;
  logic [CELL_WIDTH-1:0]     desc_address_b0;

  hqm_bank_ctrl u_b0 (
    .clk, .rst_n, .slot_second, .deq_request, .deq_cell, .enq_pending, .next_valid, .next_cell,
    .link_valid, .link_cell,
    .deq_go        (deq_go_b0),
    .enq_go        (enq_go_b0),
    .enq_cell      (enq_cell_b0),
    .deq_slot      (deq_slot_b0),
    .deq_cell_slot (deq_cell_slot_b0),
    .enq_cell_slot (enq_cell_slot_b0),
    .bank_enable   (bank_enable_b0),
    .bank_write    (bank_write_b0),
    .bank_address  (bank_address_b0),
    .desc_enable   (desc_enable_b0),
    .desc_write    (desc_write_b0),
    .desc_address  (desc_address_b0)
  );

  // MUTANT
  logic                      deq_go_mutant;
  logic                      enq_go_mutant;
  logic [CELL_WIDTH-1:0]     enq_cell_mutant;
  logic                      deq_slot_mutant;
  logic [CELL_WIDTH-1:0]     deq_cell_slot_mutant;
  logic [CELL_WIDTH-1:0]     enq_cell_slot_mutant;
  logic [1:0]                bank_enable_mutant;
  logic [1:0]                bank_write_mutant;
  logic [HDR_ADDR_WIDTH-1:0] bank_address_mutant [2];
  logic                      desc_enable_mutant;
  logic                      desc_write_mutant;
  logic [CELL_WIDTH-1:0]     desc_address_mutant;

  hqm_bank_ctrl_mutant u_mutant (
    .clk, .rst_n, .slot_second, .deq_request, .deq_cell, .enq_pending, .next_valid, .next_cell,
    .link_valid, .link_cell,
    .deq_go        (deq_go_mutant),
    .enq_go        (enq_go_mutant),
    .enq_cell      (enq_cell_mutant),
    .deq_slot      (deq_slot_mutant),
    .deq_cell_slot (deq_cell_slot_mutant),
    .enq_cell_slot (enq_cell_slot_mutant),
    .bank_enable   (bank_enable_mutant),
    .bank_write    (bank_write_mutant),
    .bank_address  (bank_address_mutant),
    .desc_enable   (desc_enable_mutant),
    .desc_write    (desc_write_mutant),
    .desc_address  (desc_address_mutant)
  );

  // ENVIRONMENT
  // With FREE_CELL, the free-cell lemma that b0_free_cell proves on the partition.
  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
`ifdef FREE_CELL
    if (enq_pending) begin
      assume (|next_valid);
    end
`endif
  end

  // SAME BEHAVIOUR
  always_comb begin
    if (started) begin
      assert (u_b0.loss_count == u_mutant.loss_count);
      assert (deq_go_b0 == deq_go_mutant);
      assert (enq_go_b0 == enq_go_mutant);
      assert (enq_cell_b0 == enq_cell_mutant);
      assert (bank_enable_b0 == bank_enable_mutant);
      assert (bank_write_b0 == bank_write_mutant);
      if (bank_enable_b0[0]) begin
        assert (bank_address_b0[0] == bank_address_mutant[0]);
      end
      if (bank_enable_b0[1]) begin
        assert (bank_address_b0[1] == bank_address_mutant[1]);
      end
      assert (desc_enable_b0 == desc_enable_mutant);
      assert (desc_write_b0 == desc_write_mutant);
      if (desc_enable_b0) begin
        assert (desc_address_b0 == desc_address_mutant);
      end
      assert (deq_slot_b0 == deq_slot_mutant);
      assert (u_b0.enq_slot == u_mutant.enq_slot);
      if (deq_slot_b0) begin
        assert (deq_cell_slot_b0 == deq_cell_slot_mutant);
      end
      if (u_b0.enq_slot) begin
        assert (enq_cell_slot_b0 == enq_cell_slot_mutant);
      end
    end
  end

endmodule
