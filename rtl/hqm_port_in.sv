// Input register and input FIFO of one port.
module hqm_port_in
  import hqm_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // CROSSBAR TAP
  input  logic                    xin_valid,
  input  logic [DATA_WIDTH-1:0]   xin_data,
  input  logic                    xin_last,
  input  logic [CLASS_WIDTH-1:0]  xin_class,
  input  logic [LENGTH_WIDTH-1:0] xin_length,
  input  logic [SOURCE_WIDTH-1:0] xin_source,
  output logic                    xin_credit,

  // HEAD HEADER
  output logic                    head_present,    // word 0 of the oldest header is held
  output logic                    head_complete,   // both of its words are held
  output logic [META_WIDTH-1:0]   head_meta,
  input  logic                    pop,

  // BANK WRITE DATA
  input  logic                    slot_second,
  output logic [DATA_WIDTH-1:0]   write_data
);

  localparam int DEPTH = PORT_IN_HEADERS;
  localparam int PTR_WIDTH = $clog2(DEPTH);
  localparam int COUNT_WIDTH_IN = $clog2(DEPTH + 1);

  // INPUT REGISTER
  logic                    in_valid;
  logic [DATA_WIDTH-1:0]   in_data;
  logic                    in_last;
  logic [META_WIDTH-1:0]   in_meta;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end
    else begin
      in_valid <= xin_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= xin_data;
    in_last <= xin_last;
    in_meta <= {xin_class, xin_length, xin_source};
  end

  // POINTERS AND COUNTS
  logic [PTR_WIDTH-1:0]      write_ptr;
  logic [PTR_WIDTH-1:0]      read_ptr;
  logic [PTR_WIDTH-1:0]      popped_ptr;         // header whose word 1 is written this cycle
  logic [COUNT_WIDTH_IN-1:0] started;            // headers with word 0 held
  logic [COUNT_WIDTH_IN-1:0] complete;           // headers with both words held
  logic                      write_word0;
  logic                      write_word1;

  assign write_word0 = in_valid & ~in_last;
  assign write_word1 = in_valid & in_last;

  function automatic logic [PTR_WIDTH-1:0] next_ptr(input logic [PTR_WIDTH-1:0] ptr);
    if (ptr == PTR_WIDTH'(DEPTH - 1)) begin
      return '0;
    end
    return ptr + 1'b1;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      started <= '0;
      complete <= '0;
      xin_credit <= 1'b0;
    end
    else begin
      if (write_word1) begin
        write_ptr <= next_ptr(write_ptr);
      end
      if (pop) begin
        read_ptr <= next_ptr(read_ptr);
      end
      started <= started + COUNT_WIDTH_IN'(write_word0) - COUNT_WIDTH_IN'(pop);
      complete <= complete + COUNT_WIDTH_IN'(write_word1) - COUNT_WIDTH_IN'(pop);
      xin_credit <= pop;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      popped_ptr <= read_ptr;
    end
  end

  assign head_present = (started != '0);
  assign head_complete = (complete != '0);

  // WORD STORAGE
  // Each word and sideband entry sits on its own gated clock, so no enable muxes.
  logic [DATA_WIDTH-1:0] word0 [DEPTH];
  logic [DATA_WIDTH-1:0] word1 [DEPTH];
  logic [META_WIDTH-1:0] meta  [DEPTH];

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic word0_clk;
    logic word1_clk;

    hqm_clock_gate u_gate_word0 (
      .clk       (clk),
      .enable    (write_word0 && write_ptr == PTR_WIDTH'(entry)),
      .scan_en   (scan_en),
      .gated_clk (word0_clk)
    );

    hqm_clock_gate u_gate_word1 (
      .clk       (clk),
      .enable    (write_word1 && write_ptr == PTR_WIDTH'(entry)),
      .scan_en   (scan_en),
      .gated_clk (word1_clk)
    );

    logic [DATA_WIDTH-1:0] word0_q;
    logic [DATA_WIDTH-1:0] word1_q;
    logic [META_WIDTH-1:0] meta_q;

    always_ff @(posedge word0_clk) begin
      word0_q <= in_data;
      meta_q <= in_meta;
    end

    always_ff @(posedge word1_clk) begin
      word1_q <= in_data;
    end

    assign word0[entry] = word0_q;
    assign word1[entry] = word1_q;
    assign meta[entry] = meta_q;
  end

  // HEAD READ
  // The muxes name every entry, so a pointer past the last entry reads zero in simulation
  // and netlist alike.
  logic [DATA_WIDTH-1:0] head_word0;
  logic [DATA_WIDTH-1:0] popped_word1;

  always_comb begin
    head_meta = '0;
    head_word0 = '0;
    popped_word1 = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (read_ptr == PTR_WIDTH'(entry)) begin
        head_meta = meta[entry];
        head_word0 = word0[entry];
      end
      if (popped_ptr == PTR_WIDTH'(entry)) begin
        popped_word1 = word1[entry];
      end
    end
  end

  // Word 0 of the head goes to the slot edge, word 1 of the header popped there to the next edge
  assign write_data = slot_second ? head_word0 : popped_word1;

endmodule
