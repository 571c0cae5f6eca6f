// Bank read register, egress FIFO and egress output register.
module hqm_port_out
  import hqm_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    slot_second,

  // HEADER BEING READ
  input  logic                    deq_slot,           // a dequeue runs in this slot
  input  logic                    read_bank,
  input  logic [DATA_WIDTH-1:0]   bank_read_data [2],
  input  logic [META_WIDTH-1:0]   deq_meta,           // valid in the second cycle of the slot
  output logic                    egress_room,

  // EGRESS
  output logic                    eg_valid,
  input  logic                    eg_ready,
  output logic [DATA_WIDTH-1:0]   eg_data,
  output logic                    eg_last,
  output logic [CLASS_WIDTH-1:0]  eg_class,
  output logic [LENGTH_WIDTH-1:0] eg_length,
  output logic [SOURCE_WIDTH-1:0] eg_source
);

  localparam int DEPTH = EGRESS_FIFO_WORDS;
  localparam int HEADERS = EGRESS_FIFO_WORDS / 2;
  localparam int PTR_WIDTH = $clog2(DEPTH);
  localparam int FILL_WIDTH = $clog2(DEPTH + 1);

  // READ REGISTER
  logic [DATA_WIDTH-1:0] read_word;
  logic                  word1_due;                   // read_word holds word 1 in the first cycle

  always_ff @(posedge clk) begin
    read_word <= read_bank ? bank_read_data[1] : bank_read_data[0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word1_due <= 1'b0;
    end
    else begin
      word1_due <= slot_second & deq_slot;
    end
  end

  // FIFO POINTERS
  logic                  write_word0;
  logic                  write_word;
  logic                  take;
  logic                  load;
  logic                  fifo_nonempty;
  logic [PTR_WIDTH-1:0]  write_ptr;
  logic [PTR_WIDTH-1:0]  read_ptr;
  logic [FILL_WIDTH-1:0] fill;
  logic [FILL_WIDTH-1:0] reserved;                    // words in the FIFO or on their way

  assign write_word0 = slot_second & deq_slot;
  assign write_word = write_word0 | (~slot_second & word1_due);
  assign fifo_nonempty = (fill != '0);

  // Only eg_ready and the output register's own valid decide a load, so a stall never
  // repeats a word.
  assign load = eg_ready | ~eg_valid;
  assign take = load & fifo_nonempty;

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
      fill <= '0;
      reserved <= '0;
      eg_valid <= 1'b0;
    end
    else begin
      if (write_word) begin
        write_ptr <= next_ptr(write_ptr);
      end
      if (take) begin
        read_ptr <= next_ptr(read_ptr);
      end
      if (load) begin
        eg_valid <= fifo_nonempty;
      end
      fill <= fill + FILL_WIDTH'(write_word) - FILL_WIDTH'(take);
      reserved <= reserved + ((!slot_second && deq_slot) ? FILL_WIDTH'(2) : '0) - FILL_WIDTH'(take);
    end
  end

  // A dequeue starts only if both of its words fit beside every word already promised.
  assign egress_room = (reserved <= FILL_WIDTH'(DEPTH - 2));

  // FIFO STORAGE
  logic [DATA_WIDTH-1:0] word [DEPTH];
  logic [META_WIDTH-1:0] meta [HEADERS];

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_word
    logic word_clk;

    hqm_clock_gate u_gate (
      .clk       (clk),
      .enable    (write_word && write_ptr == PTR_WIDTH'(entry)),
      .scan_en   (scan_en),
      .gated_clk (word_clk)
    );

    logic [DATA_WIDTH-1:0] word_q;

    always_ff @(posedge word_clk) begin
      word_q <= read_word;
    end

    assign word[entry] = word_q;
  end

  for (genvar entry = 0; entry < HEADERS; entry++) begin : g_meta
    logic meta_clk;

    hqm_clock_gate u_gate (
      .clk       (clk),
      .enable    (write_word0 && write_ptr == PTR_WIDTH'(2 * entry)),
      .scan_en   (scan_en),
      .gated_clk (meta_clk)
    );

    logic [META_WIDTH-1:0] meta_q;

    always_ff @(posedge meta_clk) begin
      meta_q <= deq_meta;
    end

    assign meta[entry] = meta_q;
  end

  // OUTPUT REGISTER
  logic                  out_clk;
  logic [META_WIDTH-1:0] out_meta;

  hqm_clock_gate u_gate_out (
    .clk       (clk),
    .enable    (take),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  logic [DATA_WIDTH-1:0] out_word;

  // Every entry is named, so a pointer past the last entry reads zero in simulation and netlist alike
  always_comb begin
    out_word = '0;
    out_meta = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (read_ptr == PTR_WIDTH'(entry)) begin
        out_word = word[entry];
        out_meta = meta[entry / 2];
      end
    end
  end

  always_ff @(posedge out_clk) begin
    eg_data <= out_word;
    eg_last <= read_ptr[0];
    {eg_class, eg_length, eg_source} <= out_meta;
  end

endmodule
