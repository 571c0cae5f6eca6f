// The 256x32 descriptor macro, indexed by cell.
module hqm_sram_desc
  import hqm_pkg::*;
(
  input  logic                  clk,
  input  logic                  chip_enable,
  input  logic                  write_enable,
  input  logic [CELL_WIDTH-1:0] address,
  input  logic [DESC_WIDTH-1:0] write_data,
  output logic [DESC_WIDTH-1:0] read_data
);

  fakeram7_256x32 u_macro (
    .rd_out  (read_data),
    .addr_in (address),
    .we_in   (write_enable),
    .wd_in   (write_data),
    .clk     (clk),
    .ce_in   (chip_enable)
  );

endmodule
