// Ingress skid buffer of two headers and lane launch for one stream.
module hqm_ingress
  import hqm_pkg::*;
#(
  parameter int STREAM = 0
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    ing_valid,
  output logic                    ing_ready,
  input  logic [DATA_WIDTH-1:0]   ing_data,
  input  logic                    ing_last,
  input  logic [PORT_WIDTH-1:0]   ing_port,
  input  logic [CLASS_WIDTH-1:0]  ing_class,
  input  logic [LENGTH_WIDTH-1:0] ing_length,

  output logic                    request,
  output logic [PORT_WIDTH-1:0]   request_port,
  input  logic                    grant,

  output logic [LANE_WIDTH-1:0]   launch,
  output logic [31:0]             header_count
);

  localparam logic [SOURCE_WIDTH-1:0] SOURCE = SOURCE_WIDTH'(STREAM);

  // STORAGE
  logic [DATA_WIDTH-1:0]   word_data [4];
  logic [PORT_WIDTH-1:0]   header_port [2];
  logic [CLASS_WIDTH-1:0]  header_class [2];
  logic [LENGTH_WIDTH-1:0] header_length [2];

  // POINTERS
  logic [2:0] write_pointer;                    // next word written, with wrap bit
  logic [2:0] read_pointer;                     // next word launched
  logic [2:0] write_pointer_next;
  logic [2:0] read_pointer_next;
  logic [2:0] held_after_launch;                // words held after this edge, without this cycle's take
  logic       request_slot;                     // oldest header without a grant
  logic [1:0] pending;                          // whole headers waiting for a grant
  logic       second_word;
  logic       header_taken;                     // header_done one edge late, for the count

  logic take;
  logic header_done;
  logic launch_word;

  assign take = ing_valid && ing_ready;
  assign header_done = take && write_pointer[0];
  assign launch_word = grant || second_word;

  assign write_pointer_next = write_pointer + 3'(take);
  assign read_pointer_next = read_pointer + 3'(launch_word);
  assign held_after_launch = write_pointer - read_pointer_next;

  // WRITE SIDE
  // Each word entry has its own clock gate in place of a load enable. The
  // sideband of a header is stored on the clock of its word 0 entry.
  for (genvar entry = 0; entry < 4; entry++) begin : g_entry
    logic                  entry_clk;
    logic [DATA_WIDTH-1:0] entry_data;

    hqm_clock_gate u_gate (
      .clk       (clk),
      .enable    (take && write_pointer[1:0] == 2'(entry)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= ing_data;
    end

    assign word_data[entry] = entry_data;

    if (entry % 2 == 0) begin : g_sideband
      logic [PORT_WIDTH-1:0]   entry_port;
      logic [CLASS_WIDTH-1:0]  entry_class;
      logic [LENGTH_WIDTH-1:0] entry_length;

      always_ff @(posedge entry_clk) begin
        entry_port <= ing_port;
        entry_class <= ing_class;
        entry_length <= ing_length;
      end

      assign header_port[entry / 2] = entry_port;
      assign header_class[entry / 2] = entry_class;
      assign header_length[entry / 2] = entry_length;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      ing_ready <= 1'b0;
      request_slot <= 1'b0;
      pending <= '0;
      second_word <= 1'b0;
      header_taken <= 1'b0;
      header_count <= '0;
    end else begin
      write_pointer <= write_pointer_next;
      read_pointer <= read_pointer_next;
      ing_ready <= take ? held_after_launch != 3'd3 : held_after_launch != 3'd4;
      request_slot <= request_slot ^ grant;
      pending <= pending + 2'(header_done) - 2'(grant);
      second_word <= grant;
      header_taken <= header_done;
      header_count <= header_count + 32'(header_taken);
    end
  end

  // ALLOCATOR REQUEST
  assign request = pending != 2'd0;
  assign request_port = header_port[request_slot];

  // LAUNCH REGISTER
  // The register loads every cycle from the word that the read pointer will
  // name after this edge, so the head word 0 is on the lane from the grant
  // edge on and word 1 follows at the next edge.
  always_ff @(posedge clk) begin
    launch <= {word_data[read_pointer_next[1:0]],
               read_pointer_next[0],
               header_class[read_pointer_next[1]],
               header_length[read_pointer_next[1]],
               SOURCE};
  end

  // CHECKS
  // A random start state can break these checks before the reset arrives, and can even pulse the
  // reset input, so they wait until the input has been low for 8 cycles, which only a real core reset gives.
  logic [3:0] reset_cycles = '0;
  logic       reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst_n) begin
      reset_cycles <= '0;
    end else if (reset_cycles != 4'd8) begin
      reset_cycles <= reset_cycles + 4'd1;
    end
    if (reset_cycles == 4'd8) begin
      reset_seen <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !take || ing_last == write_pointer[0]);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(grant && second_word));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !grant || request);

endmodule
