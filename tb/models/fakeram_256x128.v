// Simulation model of the 256x128 header macro: plain write, read before write.
module fakeram_256x128 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [127:0] rd_out;
  input      [7:0]    addr_in;
  input               we_in;
  input      [127:0] wd_in;
  input               clk;
  input               ce_in;

  reg [127:0] mem [0:255];
  integer      index;

  // An unknown enable, or an unknown address or write enable while enabled, spoils the whole array
  always @(posedge clk) begin
    if (ce_in === 1'b0) begin
      rd_out <= {128{1'bx}};
    end
    else if (ce_in === 1'b1 && we_in === 1'b0 && ^addr_in !== 1'bx) begin
      rd_out <= mem[addr_in];
    end
    else if (ce_in === 1'b1 && we_in === 1'b1 && ^addr_in !== 1'bx) begin
      rd_out <= mem[addr_in];
      mem[addr_in] <= wd_in;
    end
    else begin
      rd_out <= {128{1'bx}};
      for (index = 0; index < 256; index = index + 1) begin
        mem[index] <= {128{1'bx}};
      end
    end
  end

endmodule
