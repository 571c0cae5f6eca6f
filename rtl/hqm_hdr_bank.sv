// One header bank: two 256x128 macros side by side, 128 headers of two words.
module hqm_hdr_bank
  import hqm_pkg::*;
(
  input  logic                      clk,
  input  logic                      chip_enable,
  input  logic                      write_enable,
  input  logic [HDR_ADDR_WIDTH-1:0] address,
  input  logic [DATA_WIDTH-1:0]     write_data,
  output logic [DATA_WIDTH-1:0]     read_data
);

  hqm_sram_hdr u_low (
    .clk          (clk),
    .chip_enable  (chip_enable),
    .write_enable (write_enable),
    .address      (address),
    .write_data   (write_data[127:0]),
    .read_data    (read_data[127:0])
  );

  hqm_sram_hdr u_high (
    .clk          (clk),
    .chip_enable  (chip_enable),
    .write_enable (write_enable),
    .address      (address),
    .write_data   (write_data[255:128]),
    .read_data    (read_data[255:128])
  );

endmodule
