// Free-cell bitmap with a registered next-free cell per bank.
module hqm_freelist
  import hqm_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // ALLOCATION AT A SLOT EDGE
  input  logic                  alloc,
  input  logic [CELL_WIDTH-1:0] alloc_cell,

  // RELEASE BY THE DEQUEUE
  input  logic                  release_cell,
  input  logic [CELL_WIDTH-1:0] released_cell,

  // NEXT FREE CELL
  output logic [1:0]            next_valid,
  output logic [CELL_WIDTH-2:0] next_cell [2]
);

  localparam int BANK_INDEX_WIDTH = CELL_WIDTH - 1;

  // BITMAP
  // Allocation comes only at slot edges and release only between them, so one bit never
  // sees both at one edge.
  logic [CELLS-1:0] free_map;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_map <= '1;
    end
    else begin
      if (alloc) begin
        free_map[alloc_cell] <= 1'b0;
      end
      if (release_cell) begin
        free_map[released_cell] <= 1'b1;
      end
    end
  end

  // NEXT FREE PER BANK
  // The register lags the bitmap by one edge. The allocator reads it only in the second
  // cycle of a slot, when the allocation of the slot before is already out of it.
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic                        bank_found;
    logic [BANK_INDEX_WIDTH-1:0] bank_index;

    hqm_first_free #(
      .WIDTH (BANK_CELLS)
    ) u_first_free (
      .bits  (free_map[bank*BANK_CELLS +: BANK_CELLS]),
      .found (bank_found),
      .index (bank_index)
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        next_valid[bank] <= 1'b0;
      end
      else begin
        next_valid[bank] <= bank_found;
      end
    end

    always_ff @(posedge clk) begin
      next_cell[bank] <= bank_index;
    end
  end

endmodule
