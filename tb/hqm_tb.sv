// Self-checking testbench of the queue manager, checked against the reference model.
`timescale 1ns/1ps

module hqm_tb;
  import hqm_pkg::*;
  import hqm_tb_pkg::*;

  // CHECK SETTINGS
  localparam int PRIORITY_SETTLE = 16;  // cycles from word 1 taken until a header is surely stored
  localparam int PRIORITY_AHEAD = 4;    // headers the egress FIFO and output register can hold
  localparam int RESET_SETTLE = 6;      // edges from rst_n sampled low until every port is idle
  localparam int AXI_RESET_SETTLE = 4;  // edges from rst_n sampled low until the AXI readies are low
  localparam int RESET_RECOVER = 40;    // edges from rst_n sampled high until ing_ready is back
  localparam int AXI_TIMEOUT = 3000;    // axi_clk cycles for one access
  localparam int MAX_ERRORS = 20;
  localparam int SCRIPT_WORDS = 16384;

  // CLOCKS
  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  real period_ns = 1.111;
  int cycle = 0;
  int axi_cycle = 0;

  // axi_clk toggles in the same step as each clk rise, so both rise together.
  initial begin
    int period_ps;
    real high_ns;
    real low_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ns = (period_ps / 2) / 1000.0;
    low_ns = (period_ps - period_ps / 2) / 1000.0;
    forever begin
      #(low_ns);
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #(high_ns);
      clk = 1'b0;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge axi_clk) axi_cycle <= axi_cycle + 1;

  // DUT PORTS
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;

  logic ing_valid [NUM_STREAMS] = '{default: 1'b0};
  logic ing_ready [NUM_STREAMS];
  logic [DATA_WIDTH-1:0] ing_data [NUM_STREAMS] = '{default: '0};
  logic ing_last [NUM_STREAMS] = '{default: 1'b0};
  logic [PORT_WIDTH-1:0] ing_port [NUM_STREAMS] = '{default: '0};
  logic [CLASS_WIDTH-1:0] ing_class [NUM_STREAMS] = '{default: '0};
  logic [LENGTH_WIDTH-1:0] ing_length [NUM_STREAMS] = '{default: '0};

  logic egr_valid [NUM_PORTS];
  logic egr_ready [NUM_PORTS] = '{default: 1'b0};
  logic [DATA_WIDTH-1:0] egr_data [NUM_PORTS];
  logic egr_last [NUM_PORTS];
  logic [CLASS_WIDTH-1:0] egr_class [NUM_PORTS];
  logic [LENGTH_WIDTH-1:0] egr_length [NUM_PORTS];
  logic [SOURCE_WIDTH-1:0] egr_source [NUM_PORTS];

  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [15:0] s_axi_awaddr = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [15:0] s_axi_araddr = '0;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;

  logic scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  hqm dut (
    .clk(clk),
    .rst_n(rst_n),
    .axi_clk(axi_clk),
    .axi_rst_n(axi_rst_n),
    .ing0_valid(ing_valid[0]), .ing0_ready(ing_ready[0]), .ing0_data(ing_data[0]), .ing0_last(ing_last[0]),
    .ing0_port(ing_port[0]), .ing0_class(ing_class[0]), .ing0_length(ing_length[0]),
    .ing1_valid(ing_valid[1]), .ing1_ready(ing_ready[1]), .ing1_data(ing_data[1]), .ing1_last(ing_last[1]),
    .ing1_port(ing_port[1]), .ing1_class(ing_class[1]), .ing1_length(ing_length[1]),
    .ing2_valid(ing_valid[2]), .ing2_ready(ing_ready[2]), .ing2_data(ing_data[2]), .ing2_last(ing_last[2]),
    .ing2_port(ing_port[2]), .ing2_class(ing_class[2]), .ing2_length(ing_length[2]),
    .ing3_valid(ing_valid[3]), .ing3_ready(ing_ready[3]), .ing3_data(ing_data[3]), .ing3_last(ing_last[3]),
    .ing3_port(ing_port[3]), .ing3_class(ing_class[3]), .ing3_length(ing_length[3]),
    .egr0_valid(egr_valid[0]), .egr0_ready(egr_ready[0]), .egr0_data(egr_data[0]), .egr0_last(egr_last[0]),
    .egr0_class(egr_class[0]), .egr0_length(egr_length[0]), .egr0_source(egr_source[0]),
    .egr1_valid(egr_valid[1]), .egr1_ready(egr_ready[1]), .egr1_data(egr_data[1]), .egr1_last(egr_last[1]),
    .egr1_class(egr_class[1]), .egr1_length(egr_length[1]), .egr1_source(egr_source[1]),
    .egr2_valid(egr_valid[2]), .egr2_ready(egr_ready[2]), .egr2_data(egr_data[2]), .egr2_last(egr_last[2]),
    .egr2_class(egr_class[2]), .egr2_length(egr_length[2]), .egr2_source(egr_source[2]),
    .egr3_valid(egr_valid[3]), .egr3_ready(egr_ready[3]), .egr3_data(egr_data[3]), .egr3_last(egr_last[3]),
    .egr3_class(egr_class[3]), .egr3_length(egr_length[3]), .egr3_source(egr_source[3]),
    .egr4_valid(egr_valid[4]), .egr4_ready(egr_ready[4]), .egr4_data(egr_data[4]), .egr4_last(egr_last[4]),
    .egr4_class(egr_class[4]), .egr4_length(egr_length[4]), .egr4_source(egr_source[4]),
    .egr5_valid(egr_valid[5]), .egr5_ready(egr_ready[5]), .egr5_data(egr_data[5]), .egr5_last(egr_last[5]),
    .egr5_class(egr_class[5]), .egr5_length(egr_length[5]), .egr5_source(egr_source[5]),
    .egr6_valid(egr_valid[6]), .egr6_ready(egr_ready[6]), .egr6_data(egr_data[6]), .egr6_last(egr_last[6]),
    .egr6_class(egr_class[6]), .egr6_length(egr_length[6]), .egr6_source(egr_source[6]),
    .egr7_valid(egr_valid[7]), .egr7_ready(egr_ready[7]), .egr7_data(egr_data[7]), .egr7_last(egr_last[7]),
    .egr7_class(egr_class[7]), .egr7_length(egr_length[7]), .egr7_source(egr_source[7]),
    .s_axi_awvalid(s_axi_awvalid), .s_axi_awready(s_axi_awready), .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid), .s_axi_wready(s_axi_wready), .s_axi_wdata(s_axi_wdata), .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid), .s_axi_bready(s_axi_bready), .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid), .s_axi_arready(s_axi_arready), .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid), .s_axi_rready(s_axi_rready), .s_axi_rdata(s_axi_rdata), .s_axi_rresp(s_axi_rresp),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // RUN STATE
  string test_name = "workload";
  string cases = "tests/cases";
  int unsigned seed = 1;
  int unsigned errors = 0;
  bit trace = 1'b0;                     // +trace lists every header taken and out
  bit core_reset_acted = 1'b0;          // the first core reset has cleared every unit
  int watchdog_cycles = 200000;
  int unsigned prng_state = 32'h1234_5678;
  int unsigned next_tag = 32'h2000_0000;

  function automatic int unsigned rand32();
    prng_state = prng_state ^ (prng_state << 13);
    prng_state = prng_state ^ (prng_state >> 17);
    prng_state = prng_state ^ (prng_state << 5);
    return prng_state;
  endfunction

  function automatic int rand_below(input int limit);
    return int'(rand32() % limit);
  endfunction

  function automatic bit chance(input int percent);
    return rand_below(100) < percent;
  endfunction

  function automatic int queue_class(input int cls);
    return cls < NUM_CLASSES ? cls : NUM_CLASSES - 1;
  endfunction

  function automatic void finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d checks failed in run %s", errors, test_name);
    end
    $finish;
  endfunction

  function automatic void fail(input string message);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, message);
    if (errors >= MAX_ERRORS) begin
      finish_run();
    end
  endfunction

  always @(posedge clk) begin
    if (cycle >= watchdog_cycles) begin
      fail($sformatf("watchdog: run %s still going after %0d cycles", test_name, cycle));
      finish_run();
    end
  end

  // SCOREBOARD
  header_t pending [NUM_PORTS][int unsigned];  // taken and not yet out, by tag
  header_t lost [int unsigned];                 // in flight when the core reset
  int next_sequence [NUM_STREAMS][NUM_PORTS][8];
  int last_sequence [NUM_STREAMS][NUM_PORTS][8];
  int sent_count [NUM_PORTS][8];
  int out_count [NUM_PORTS][8];
  int stream_count [NUM_STREAMS];
  bit priority_check = 1'b0;
  int priority_cases = 0;               // exits that passed a stored header of a lower class
  int deepest_queue = 0;
  bit collect_exits = 1'b0;
  int unsigned exits [NUM_PORTS][$];
  int exit_cycles [NUM_PORTS][$];
  int last_exit_cycle = 0;
  int max_latency = 0;
  bit measure_latency = 1'b0;
  bit latency_seen [NUM_STREAMS][NUM_PORTS][2];  // by parity of the word 0 cycle

  function automatic void clear_scoreboard();
    for (int port = 0; port < NUM_PORTS; port++) begin
      pending[port].delete();
      exits[port].delete();
      for (int qclass = 0; qclass < 8; qclass++) begin
        sent_count[port][qclass] = 0;
        out_count[port][qclass] = 0;
        for (int stream = 0; stream < NUM_STREAMS; stream++) begin
          next_sequence[stream][port][qclass] = 0;
          last_sequence[stream][port][qclass] = -1;
        end
      end
    end
    for (int stream = 0; stream < NUM_STREAMS; stream++) begin
      stream_count[stream] = 0;
    end
  endfunction

  function automatic void note_taken(input header_t header);
    int qclass;
    qclass = queue_class(header.cls);
    header.order = next_sequence[header.source][header.port][qclass];
    next_sequence[header.source][header.port][qclass]++;
    header.exits_after_stored = 0;
    header.overtaken = 1'b0;
    pending[header.port][header.tag] = header;
    if (trace) begin
      $display("cycle %0d: taken %h stream %0d port %0d class %0d number %0d",
               cycle, header.tag, header.source, header.port, header.cls, header.order);
    end
    sent_count[header.port][qclass]++;
    stream_count[header.source]++;
  endfunction

  // A header that was stored for PRIORITY_SETTLE cycles may see at most
  // PRIORITY_AHEAD headers leave before it, because those can already sit in
  // the egress FIFO. A lower class leaving after that is a priority miss,
  // confirmed only when the waiting header itself leaves (it may be dropped).
  function automatic void note_exit(input int port, input header_t header);
    int qclass;
    int unsigned tag;
    bit lower_waiting;
    qclass = queue_class(header.cls);
    lower_waiting = 1'b0;
    if (header.order <= last_sequence[header.source][port][qclass]) begin
      fail($sformatf("port %0d class %0d: header %h (number %0d from stream %0d, taken at cycle %0d) left after number %0d",
                     port, header.cls, header.tag, header.order, header.source, header.taken_cycle,
                     last_sequence[header.source][port][qclass]));
    end
    last_sequence[header.source][port][qclass] = header.order;
    if (trace) begin
      $display("cycle %0d: out %h stream %0d port %0d class %0d number %0d",
               cycle, header.tag, header.source, port, header.cls, header.order);
    end
    pending[port].delete(header.tag);
    out_count[port][qclass]++;
    last_exit_cycle = cycle;
    if (collect_exits) begin
      exits[port].push_back(header.tag);
    end
    exit_cycles[port].push_back(cycle);
    if (header.overtaken) begin
      fail($sformatf("port %0d: class %0d header %h stored since cycle %0d was passed by lower class header %h",
                     port, header.cls, header.tag, header.taken_cycle + PRIORITY_SETTLE, header.overtaken_by));
    end
    if (pending[port].size() > deepest_queue) begin
      deepest_queue = pending[port].size();
    end
    if (priority_check && pending[port].first(tag) != 0) begin
      do begin
        if (pending[port][tag].taken_cycle + PRIORITY_SETTLE <= cycle) begin
          pending[port][tag].exits_after_stored++;
          if (queue_class(pending[port][tag].cls) < qclass) begin
            lower_waiting = 1'b1;
          end
          if (queue_class(pending[port][tag].cls) > qclass && !pending[port][tag].overtaken
              && pending[port][tag].exits_after_stored > PRIORITY_AHEAD) begin
            pending[port][tag].overtaken = 1'b1;
            pending[port][tag].overtaken_by = header.tag;
          end
        end
      end while (pending[port].next(tag) != 0);
      if (lower_waiting) begin
        priority_cases++;
      end
    end
  endfunction

  // INGRESS DRIVERS
  header_t send_queue [NUM_STREAMS][$];
  header_t ing_current [NUM_STREAMS] = '{default: '{default: 0}};
  int ing_phase [NUM_STREAMS] = '{default: 0};     // idle, word 0, between words, word 1
  int gap_between = 0;                              // percent of cycles idle before a header
  int gap_inside = 0;                               // percent of cycles idle between the words
  int hold_until [NUM_STREAMS] = '{default: 0};
  int last_taken [NUM_STREAMS] = '{default: 0};
  bit measure_ingress = 1'b0;
  int taken_cycles [NUM_STREAMS][$];
  bit record_takes = 1'b0;
  int take_order [$];                               // streams in the order their headers were taken

  function automatic header_t make_header(input int stream, input int port, input int cls,
                                           input int length, input int unsigned tag);
    header_t header;
    header.tag = tag;
    header.source = stream;
    header.port = port;
    header.cls = cls;
    header.length = length;
    header.gap = 0;
    header.order = 0;
    header.word0_cycle = 0;
    header.taken_cycle = 0;
    header.exits_after_stored = 0;
    header.overtaken = 1'b0;
    header.overtaken_by = 0;
    return header;
  endfunction

  function automatic void send(input int stream, input int port, input int cls, input int length = -1);
    if (length < 0) begin
      length = 64 + rand_below(9153);
    end
    send_queue[stream].push_back(make_header(stream, port, cls, length, next_tag));
    next_tag++;
  endfunction

  function automatic bit ingress_idle();
    for (int stream = 0; stream < NUM_STREAMS; stream++) begin
      if (send_queue[stream].size() != 0 || ing_phase[stream] != 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic void sample_ingress();
    if (!core_reset_acted) begin
      return;
    end
    for (int stream = 0; stream < NUM_STREAMS; stream++) begin
      if ($isunknown(ing_ready[stream])) begin
        fail($sformatf("ing%0d_ready is unknown", stream));
      end
      if (ing_valid[stream] && ing_ready[stream] === 1'b1) begin
        if (ing_phase[stream] == 1) begin
          ing_current[stream].word0_cycle = cycle;
          ing_phase[stream] = 2;
        end else if (ing_phase[stream] == 3) begin
          ing_current[stream].taken_cycle = cycle;
          last_taken[stream] = cycle;
          note_taken(ing_current[stream]);
          if (measure_ingress) begin
            taken_cycles[stream].push_back(cycle);
          end
          if (record_takes) begin
            take_order.push_back(stream);
          end
          ing_phase[stream] = 0;
        end
      end
    end
  endfunction

  // Idle cycles carry random words, so a sampled word outside a transfer shows.
  function automatic void drive_ingress();
    for (int stream = 0; stream < NUM_STREAMS; stream++) begin
      if (ing_phase[stream] == 0 && send_queue[stream].size() != 0 && cycle >= hold_until[stream]
          && cycle > last_taken[stream] + send_queue[stream][0].gap && !chance(gap_between)) begin
        ing_current[stream] = send_queue[stream].pop_front();
        ing_phase[stream] = 1;
      end else if (ing_phase[stream] == 2 && !chance(gap_inside)) begin
        ing_phase[stream] = 3;
      end
      ing_valid[stream] = ing_phase[stream] == 1 || ing_phase[stream] == 3;
      if (ing_phase[stream] == 1) begin
        ing_data[stream] = header_word(ing_current[stream].tag, 0);
        ing_last[stream] = 1'b0;
        ing_port[stream] = PORT_WIDTH'(ing_current[stream].port);
        ing_class[stream] = CLASS_WIDTH'(ing_current[stream].cls);
        ing_length[stream] = LENGTH_WIDTH'(ing_current[stream].length);
      end else begin
        if (ing_phase[stream] == 3) begin
          ing_data[stream] = header_word(ing_current[stream].tag, 1);
          ing_last[stream] = 1'b1;
        end else begin
          ing_data[stream] = {8{rand32()}};
          ing_last[stream] = 1'(rand32());
        end
        ing_port[stream] = PORT_WIDTH'(rand32());
        ing_class[stream] = CLASS_WIDTH'(rand32());
        ing_length[stream] = LENGTH_WIDTH'(rand32());
      end
    end
  endfunction

  // EGRESS MONITORS
  egress_mode_t egress_mode [NUM_PORTS] = '{default: EGRESS_GO};
  int egress_percent [NUM_PORTS] = '{default: 100};
  int release_left [NUM_PORTS] = '{default: 0};
  bit exit_open [NUM_PORTS] = '{default: 1'b0};
  header_t exit_header [NUM_PORTS] = '{default: '{default: 0}};
  bit exit_lost [NUM_PORTS] = '{default: 1'b0};
  int valid_since [NUM_PORTS] = '{default: -1};
  bit held [NUM_PORTS] = '{default: 1'b0};
  logic [DATA_WIDTH+22-1:0] held_word [NUM_PORTS] = '{default: '0};

  function automatic void check_word(input int port, input header_t header, input int word);
    if (egr_data[port] !== header_word(header.tag, word)) begin
      fail($sformatf("port %0d: word %0d of header %h corrupted", port, word, header.tag));
    end
    if (egr_class[port] !== CLASS_WIDTH'(header.cls) || egr_length[port] !== LENGTH_WIDTH'(header.length)
        || egr_source[port] !== SOURCE_WIDTH'(header.source)) begin
      fail($sformatf("port %0d: word %0d of header %h has class %0d length %0d source %0d, sent %0d %0d %0d",
                     port, word, header.tag, egr_class[port], egr_length[port], egr_source[port],
                     header.cls, header.length, header.source));
    end
  endfunction

  function automatic void egress_word(input int port);
    int unsigned tag;
    header_t header;
    bit found;
    if (!egr_last[port]) begin
      if (exit_open[port]) begin
        fail($sformatf("port %0d: word 0 of a new header before word 1 of %h", port, exit_header[port].tag));
      end
      tag = egr_data[port][31:0];
      found = 1'b0;
      exit_lost[port] = 1'b0;
      if (pending[port].exists(tag)) begin
        header = pending[port][tag];
        found = 1'b1;
      end else if (lost.exists(tag) && lost[tag].port == port) begin
        header = lost[tag];
        lost.delete(tag);
        exit_lost[port] = 1'b1;
        found = 1'b1;
      end else begin
        for (int other = 0; other < NUM_PORTS; other++) begin
          if (pending[other].exists(tag)) begin
            fail($sformatf("port %0d: header %h for port %0d", port, tag, other));
          end
        end
      end
      if (!found) begin
        fail($sformatf("port %0d: header %h was never sent, or already left", port, tag));
        return;
      end
      check_word(port, header, 0);
      if (measure_latency && !exit_lost[port]) begin
        latency_seen[header.source][port][header.word0_cycle % 2] = 1'b1;
        if (valid_since[port] - header.word0_cycle > max_latency) begin
          max_latency = int'(valid_since[port] - header.word0_cycle);
        end
      end
      exit_header[port] = header;
      exit_open[port] = 1'b1;
    end else begin
      if (!exit_open[port]) begin
        fail($sformatf("port %0d: word 1 without word 0 (data %h)", port, egr_data[port][31:0]));
        return;
      end
      check_word(port, exit_header[port], 1);
      exit_open[port] = 1'b0;
      if (!exit_lost[port]) begin
        note_exit(port, exit_header[port]);
      end
      if (egress_mode[port] == EGRESS_RELEASE && release_left[port] > 0) begin
        release_left[port]--;
      end
    end
  endfunction

  // A word that was offered and not taken must stay, with its sideband.
  function automatic void sample_egress();
    logic [DATA_WIDTH+22-1:0] word;
    if (!core_reset_acted) begin
      return;
    end
    for (int port = 0; port < NUM_PORTS; port++) begin
      if ($isunknown(egr_valid[port])) begin
        fail($sformatf("egr%0d_valid is unknown", port));
      end
      word = {egr_data[port], egr_last[port], egr_class[port], egr_length[port], egr_source[port]};
      if (held[port] && !core_reset_span(cycle)) begin
        if (egr_valid[port] !== 1'b1) begin
          fail($sformatf("egr%0d_valid fell before its word was taken", port));
        end else if (word !== held_word[port]) begin
          fail($sformatf("egr%0d word changed before it was taken", port));
        end
      end
      held[port] = egr_valid[port] === 1'b1 && !egr_ready[port];
      held_word[port] = word;
      if (egr_valid[port] === 1'b1 && valid_since[port] < 0) begin
        valid_since[port] = cycle;
      end
      if (egr_valid[port] === 1'b1 && egr_ready[port]) begin
        egress_word(port);
        valid_since[port] = -1;
      end
    end
  endfunction

  function automatic void drive_egress();
    for (int port = 0; port < NUM_PORTS; port++) begin
      case (egress_mode[port])
        EGRESS_STOP: egr_ready[port] = 1'b0;
        EGRESS_GO: egr_ready[port] = 1'b1;
        EGRESS_RANDOM: egr_ready[port] = chance(egress_percent[port]);
        default: egr_ready[port] = release_left[port] > 0;
      endcase
    end
  endfunction

  function automatic void set_egress(input logic [7:0] mask, input egress_mode_t mode, input int percent = 100);
    for (int port = 0; port < NUM_PORTS; port++) begin
      if (mask[port]) begin
        egress_mode[port] = mode;
        egress_percent[port] = percent;
      end
    end
  endfunction

  // CORE RESET WINDOWS
  int core_low_edge = -1000;
  int core_high_edge = -1000;
  bit core_low = 1'b0;
  bit ready_seen [NUM_STREAMS] = '{default: 1'b0};

  function automatic bit core_window(input int edge_number, input int settle = RESET_SETTLE);
    int last;
    last = core_low ? edge_number : core_high_edge + 15;
    return core_low_edge >= 0 && edge_number >= core_low_edge + settle && edge_number <= last;
  endfunction

  // The ingress pipes reset with the core, and start again only once the
  // block's own registered reset has had time to drop ing_ready.
  function automatic void core_reset_edge();
    int unsigned tag;
    for (int stream = 0; stream < NUM_STREAMS; stream++) begin
      hold_until[stream] = core_low_edge + RESET_SETTLE + 1;
      ing_phase[stream] = 0;
    end
    for (int port = 0; port < NUM_PORTS; port++) begin
      if (exit_open[port]) begin
        exit_lost[port] = 1'b1;
      end
      if (pending[port].first(tag) != 0) begin
        do begin
          lost[tag] = pending[port][tag];
        end while (pending[port].next(tag) != 0);
      end
    end
    clear_scoreboard();
  endfunction

  function automatic bit core_reset_span(input int edge_number);
    return edge_number >= core_low_edge && (core_low || edge_number <= core_high_edge + 20);
  endfunction

  function automatic void sample_core_reset();
    if (!rst_n && !core_low) begin
      core_low = 1'b1;
      core_low_edge = cycle;
      if (trace) begin
        $display("cycle %0d: core reset", cycle);
      end
    end
    if (!rst_n) begin
      core_reset_edge();
    end
    if (rst_n && core_low) begin
      core_low = 1'b0;
      core_high_edge = cycle;
      for (int stream = 0; stream < NUM_STREAMS; stream++) begin
        ready_seen[stream] = 1'b0;
      end
    end
    if (cycle == core_low_edge + RESET_SETTLE) begin
      lost.delete();
      for (int port = 0; port < NUM_PORTS; port++) begin
        exit_open[port] = 1'b0;
        held[port] = 1'b0;
        valid_since[port] = -1;
      end
    end
    if (core_window(cycle)) begin
      for (int stream = 0; stream < NUM_STREAMS; stream++) begin
        if (ing_ready[stream] !== 1'b0) begin
          fail($sformatf("ing%0d_ready is high while the core is in reset", stream));
        end
      end
      for (int port = 0; port < NUM_PORTS; port++) begin
        if (egr_valid[port] !== 1'b0) begin
          fail($sformatf("egr%0d_valid is high while the core is in reset", port));
        end
      end
    end
    if (core_low_edge >= 0 && !core_low && cycle > core_high_edge + 15) begin
      for (int stream = 0; stream < NUM_STREAMS; stream++) begin
        if (ing_ready[stream] === 1'b1) begin
          ready_seen[stream] = 1'b1;
        end
        if (cycle == core_high_edge + RESET_RECOVER && !ready_seen[stream]) begin
          fail($sformatf("ing%0d_ready still low %0d cycles after the core reset", stream, RESET_RECOVER));
        end
      end
    end
  endfunction

  // The netlist and the bench's own variables start random, so the streams
  // are judged only from the edge at which the first core reset has cleared
  // every unit, and the bench starts its records afresh there.
  function automatic void start_clean();
    clear_scoreboard();
    lost.delete();
    for (int port = 0; port < NUM_PORTS; port++) begin
      exit_open[port] = 1'b0;
      exit_lost[port] = 1'b0;
      held[port] = 1'b0;
      valid_since[port] = -1;
      exits[port].delete();
      exit_cycles[port].delete();
    end
    for (int stream = 0; stream < NUM_STREAMS; stream++) begin
      taken_cycles[stream].delete();
    end
    take_order.delete();
    last_exit_cycle = cycle;
    priority_cases = 0;
    deepest_queue = 0;
    max_latency = 0;
    core_reset_acted = 1'b1;
  endfunction

  always @(posedge clk) begin
    if (!core_reset_acted && core_low_edge >= 0 && cycle >= core_low_edge + RESET_SETTLE) begin
      start_clean();
    end
    sample_ingress();
    sample_egress();
    sample_core_reset();
  end

  always @(negedge clk) begin
    drive_ingress();
    drive_egress();
  end

  // AXI MASTER
  typedef struct {
    int id;
    bit write;
    logic [15:0] addr;
    logic [31:0] data;
    logic [3:0] strb;
    int aw_delay;
    int w_delay;
  } axi_request_t;

  typedef struct {
    logic [31:0] data;
    logic [1:0] resp;
    bit aborted;
    int others;        // accesses of the other kind completed while this one waited
  } axi_result_t;

  axi_request_t read_queue [$];
  axi_request_t write_queue [$];
  axi_result_t axi_results [int];
  int next_axi_id = 0;
  int axi_accesses = 0;
  int ready_percent = 100;          // rready and bready
  int axi_reset_left = 10;          // axi_clk cycles of axi_rst_n still to drive low
  bit axi_low = 1'b0;
  int axi_low_edge = -1000;
  int axi_high_edge = -1000;

  bit read_busy = 1'b0;
  bit read_addressed = 1'b0;
  axi_request_t read_current = '{default: 0};
  int read_age = 0;
  int read_others = 0;
  bit write_busy = 1'b0;
  bit write_addressed = 1'b0;
  bit write_data_taken = 1'b0;
  axi_request_t write_current = '{default: 0};
  int write_age = 0;
  int write_others = 0;
  bit rvalid_held = 1'b0;
  logic [33:0] rvalid_word = '0;
  bit bvalid_held = 1'b0;
  logic [1:0] bvalid_word = '0;
  bit axi_reset_acted = 1'b0;

  function automatic int axi_start(input bit write, input logic [15:0] addr, input logic [31:0] data = 0,
                                   input logic [3:0] strb = 4'hF, input int aw_delay = 0, input int w_delay = 0);
    axi_request_t request;
    request.id = next_axi_id;
    next_axi_id++;
    request.write = write;
    request.addr = addr;
    request.data = data;
    request.strb = strb;
    request.aw_delay = aw_delay;
    request.w_delay = w_delay;
    if (write) begin
      write_queue.push_back(request);
    end else begin
      read_queue.push_back(request);
    end
    return request.id;
  endfunction

  function automatic void axi_finish(input int id, input logic [31:0] data, input logic [1:0] resp,
                                     input bit aborted, input int others);
    axi_result_t result;
    result.data = data;
    result.resp = resp;
    result.aborted = aborted;
    result.others = others;
    axi_results[id] = result;
  endfunction

  function automatic bit write_presented();
    return write_busy && (write_age >= write_current.aw_delay || write_age >= write_current.w_delay);
  endfunction

  // The slave registers axi_rst_n, so its ready outputs must be low from the
  // second edge after axi_rst_n is sampled low until one edge after it is high.
  // The core's reset level reaches the slave one clk edge after rst_n is
  // sampled low, and the slave registers its readies from it at its next
  // edge, so they are low at every axi_clk edge from AXI_RESET_SETTLE on.
  function automatic bit axi_window(input int edge_number);
    bit in_axi_reset;
    if (axi_low) begin
      in_axi_reset = edge_number >= axi_low_edge + 2;
    end else begin
      in_axi_reset = edge_number >= axi_low_edge + 2 && edge_number <= axi_high_edge + 1;
    end
    return in_axi_reset || core_window(cycle, AXI_RESET_SETTLE);
  endfunction

  // Responses are judged against the state before this edge's handshakes.
  // At the edge that first sees axi_rst_n high the slave's outputs are still
  // those of before its own registered reset, so that edge is not judged.
  // Nothing is judged before the first AXI reset has cleared the slave.
  function automatic void sample_axi();
    logic [33:0] rword;
    if (!axi_rst_n && !axi_low) begin
      axi_low = 1'b1;
      axi_low_edge = axi_cycle;
    end
    if (axi_rst_n && axi_low) begin
      axi_low = 1'b0;
      axi_high_edge = axi_cycle;
    end
    if (!axi_reset_acted && axi_low_edge >= 0 && axi_cycle >= axi_low_edge + 2) begin
      axi_reset_acted = 1'b1;
      rvalid_held = 1'b0;
      bvalid_held = 1'b0;
    end
    if (!axi_reset_acted) begin
      return;
    end
    if ($isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_rvalid, s_axi_bvalid})) begin
      fail("an AXI ready or valid output is unknown");
    end
    if (axi_window(axi_cycle) && (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0)) begin
      fail("an AXI ready output is high while a domain is in reset");
    end
    if (!axi_rst_n) begin
      if (read_busy) begin
        axi_finish(read_current.id, 0, 0, 1'b1, 0);
      end
      if (write_busy) begin
        axi_finish(write_current.id, 0, 0, 1'b1, 0);
      end
      read_busy = 1'b0;
      write_busy = 1'b0;
      rvalid_held = 1'b0;
      bvalid_held = 1'b0;
      return;
    end
    if (axi_cycle == axi_high_edge) begin
      return;
    end

    rword = {s_axi_rdata, s_axi_rresp};
    if (rvalid_held && (s_axi_rvalid !== 1'b1 || rword !== rvalid_word)) begin
      fail("rvalid fell or read data changed before rready");
    end
    if (bvalid_held && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== bvalid_word)) begin
      fail("bvalid fell or bresp changed before bready");
    end
    rvalid_held = s_axi_rvalid === 1'b1 && !s_axi_rready;
    rvalid_word = rword;
    bvalid_held = s_axi_bvalid === 1'b1 && !s_axi_bready;
    bvalid_word = s_axi_bresp;

    if (s_axi_rvalid === 1'b1 && !(read_busy && read_addressed)) begin
      fail($sformatf("read response (data %h resp %0d) with no read outstanding", s_axi_rdata, s_axi_rresp));
    end else if (s_axi_rvalid === 1'b1 && s_axi_rready) begin
      axi_finish(read_current.id, s_axi_rdata, s_axi_rresp, 1'b0, read_others);
      read_busy = 1'b0;
      axi_accesses++;
      if (write_presented()) begin
        write_others++;
      end
    end
    if (s_axi_bvalid === 1'b1 && !(write_busy && write_addressed && write_data_taken)) begin
      fail($sformatf("write response %0d with no complete write outstanding", s_axi_bresp));
    end else if (s_axi_bvalid === 1'b1 && s_axi_bready) begin
      axi_finish(write_current.id, 0, s_axi_bresp, 1'b0, write_others);
      write_busy = 1'b0;
      axi_accesses++;
      if (read_busy) begin
        read_others++;
      end
    end
    if (s_axi_arvalid && s_axi_arready === 1'b1) begin
      read_addressed = 1'b1;
    end
    if (s_axi_awvalid && s_axi_awready === 1'b1) begin
      write_addressed = 1'b1;
    end
    if (s_axi_wvalid && s_axi_wready === 1'b1) begin
      write_data_taken = 1'b1;
    end
    if (read_busy) begin
      read_age++;
      if (read_age > AXI_TIMEOUT) begin
        fail($sformatf("read of %h not answered", read_current.addr));
        axi_finish(read_current.id, 0, 0, 1'b1, 0);
        read_busy = 1'b0;
      end
    end
    if (write_busy) begin
      write_age++;
      if (write_age > AXI_TIMEOUT) begin
        fail($sformatf("write of %h not answered", write_current.addr));
        axi_finish(write_current.id, 0, 0, 1'b1, 0);
        write_busy = 1'b0;
      end
    end
  endfunction

  // The master drives axi_rst_n itself. Every valid and ready stays low while
  // it is low and in the cycle that releases it, so a valid is first seen at
  // the edge after the one that samples axi_rst_n high.
  function automatic void drive_axi();
    if (axi_reset_left > 0 || !axi_rst_n) begin
      axi_rst_n = axi_reset_left == 0;
      if (axi_reset_left > 0) begin
        axi_reset_left--;
      end
      s_axi_arvalid = 1'b0;
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      s_axi_rready = 1'b0;
      s_axi_bready = 1'b0;
      return;
    end
    if (!read_busy && read_queue.size() != 0) begin
      read_current = read_queue.pop_front();
      read_busy = 1'b1;
      read_addressed = 1'b0;
      read_age = 0;
      read_others = 0;
    end
    if (!write_busy && write_queue.size() != 0) begin
      write_current = write_queue.pop_front();
      write_busy = 1'b1;
      write_addressed = 1'b0;
      write_data_taken = 1'b0;
      write_age = 0;
      write_others = 0;
    end
    s_axi_arvalid = read_busy && !read_addressed;
    s_axi_araddr = s_axi_arvalid ? read_current.addr : 16'(rand32());
    s_axi_awvalid = write_busy && !write_addressed && write_age >= write_current.aw_delay;
    s_axi_awaddr = s_axi_awvalid ? write_current.addr : 16'(rand32());
    s_axi_wvalid = write_busy && !write_data_taken && write_age >= write_current.w_delay;
    s_axi_wdata = s_axi_wvalid ? write_current.data : rand32();
    s_axi_wstrb = s_axi_wvalid ? write_current.strb : 4'(rand32());
    s_axi_rready = chance(ready_percent);
    s_axi_bready = chance(ready_percent);
  endfunction

  always begin
    @(posedge axi_clk);
    sample_axi();
    @(negedge clk);
    drive_axi();
  end

  task automatic axi_wait(input int id, output axi_result_t result);
    while (!axi_results.exists(id)) begin
      @(negedge clk);
    end
    result = axi_results[id];
    axi_results.delete(id);
  endtask

  task automatic axi_read(input logic [15:0] addr, output logic [31:0] data, output logic [1:0] resp);
    axi_result_t result;
    axi_wait(axi_start(1'b0, addr), result);
    data = result.data;
    resp = result.resp;
  endtask

  task automatic axi_write(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           output logic [1:0] resp, input int aw_delay = 0, input int w_delay = 0);
    axi_result_t result;
    axi_wait(axi_start(1'b1, addr, data, strb, aw_delay, w_delay), result);
    resp = result.resp;
  endtask

  task automatic expect_read(input logic [15:0] addr, input logic [31:0] expected,
                             input logic [1:0] expected_resp = RESP_OKAY);
    logic [31:0] data;
    logic [1:0] resp;
    axi_read(addr, data, resp);
    if (data !== expected || resp !== expected_resp) begin
      fail($sformatf("read %h gave %h resp %0d, expected %h resp %0d", addr, data, resp, expected, expected_resp));
    end
  endtask

  task automatic expect_write(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb,
                              input logic [1:0] expected_resp, input int aw_delay = 0, input int w_delay = 0);
    logic [1:0] resp;
    axi_write(addr, data, strb, resp, aw_delay, w_delay);
    if (resp !== expected_resp) begin
      fail($sformatf("write %h of %h strobe %b gave resp %0d, expected %0d", addr, data, strb, resp, expected_resp));
    end
  endtask

  // A write and a read in flight together. Their order is free, so a read of
  // the register being written may return its old or its new value. A positive
  // lag presents the write that many axi_clk cycles after the read, a negative
  // one presents the read once the write has been taken.
  task automatic expect_pair(input logic [15:0] write_addr, input logic [31:0] write_data,
                             input logic [3:0] write_strb, input logic [1:0] write_resp,
                             input logic [15:0] read_addr, input logic [31:0] read_old,
                             input logic [31:0] read_new, input logic [1:0] read_resp, input int lag);
    int write_id;
    int read_id;
    axi_result_t write_result;
    axi_result_t read_result;
    if (lag < 0) begin
      write_id = axi_start(1'b1, write_addr, write_data, write_strb);
      while (!axi_results.exists(write_id)
             && !(write_busy && write_current.id == write_id && write_addressed && write_data_taken)) begin
        @(negedge clk);
      end
      read_id = axi_start(1'b0, read_addr);
    end else begin
      read_id = axi_start(1'b0, read_addr);
      write_id = axi_start(1'b1, write_addr, write_data, write_strb, lag, lag);
    end
    axi_wait(write_id, write_result);
    axi_wait(read_id, read_result);
    if (write_result.aborted || write_result.resp !== write_resp) begin
      fail($sformatf("write %h beside a read of %h (lag %0d) gave resp %0d, expected %0d",
                     write_addr, read_addr, lag, write_result.resp, write_resp));
    end
    if (read_result.aborted || read_result.resp !== read_resp
        || !(read_result.data === read_old || read_result.data === read_new)) begin
      fail($sformatf("read %h beside a write of %h (lag %0d) gave %h resp %0d, expected %h or %h resp %0d",
                     read_addr, write_addr, lag, read_result.data, read_result.resp, read_old, read_new,
                     read_resp));
    end
  endtask

  // SEQUENCES
  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_quiet(input int extra = 64);
    int waited;
    waited = 0;
    while (!ingress_idle()) begin
      @(negedge clk);
      waited++;
      if (waited == 100000) begin
        fail("ingress streams never emptied");
        return;
      end
    end
    wait_cycles(extra);
  endtask

  task automatic drain(input int settle = 100);
    set_egress(8'hFF, EGRESS_GO);
    wait_quiet(0);
    while (cycle < last_exit_cycle + settle) begin
      @(negedge clk);
    end
  endtask

  task automatic core_reset(input int low_cycles = 1, input bit wait_ready = 1'b1);
    @(negedge clk);
    rst_n = 1'b0;
    wait_cycles(low_cycles);
    rst_n = 1'b1;
    if (wait_ready) begin
      wait_cycles(RESET_RECOVER + 4);
    end
  endtask

  task automatic axi_reset(input int low_cycles = 1);
    axi_reset_left = low_cycles;
    wait (axi_rst_n == 1'b0);
    wait (axi_rst_n == 1'b1);
  endtask

  // Every counter of every port and stream, against the scoreboard, once drained.
  task automatic check_counters();
    int dropped;
    drain();
    wait_cycles(40);
    for (int stream = 0; stream < NUM_STREAMS; stream++) begin
      expect_read(REG_ING_HEADERS + 16'(4 * stream), stream_count[stream]);
    end
    for (int port = 0; port < NUM_PORTS; port++) begin
      for (int qclass = 0; qclass < NUM_CLASSES; qclass++) begin
        dropped = sent_count[port][qclass] - out_count[port][qclass];
        expect_read(port_address(port, REG_ENQ_COUNT + 16'(4 * qclass)), out_count[port][qclass]);
        expect_read(port_address(port, REG_DEQ_COUNT + 16'(4 * qclass)), out_count[port][qclass]);
        expect_read(port_address(port, REG_DROP_COUNT + 16'(4 * qclass)), dropped);
        expect_read(port_address(port, REG_OCCUPANCY + 16'(4 * qclass)), 0);
      end
      expect_read(port_address(port, REG_CELLS_USED), 0);
    end
    $display("counters checked: %0d headers out, %0d dropped", total_out(), total_sent() - total_out());
  endtask

  function automatic int total_sent();
    int total;
    total = 0;
    for (int port = 0; port < NUM_PORTS; port++) begin
      for (int qclass = 0; qclass < 8; qclass++) begin
        total += sent_count[port][qclass];
      end
    end
    return total;
  endfunction

  function automatic int total_out();
    int total;
    total = 0;
    for (int port = 0; port < NUM_PORTS; port++) begin
      for (int qclass = 0; qclass < 8; qclass++) begin
        total += out_count[port][qclass];
      end
    end
    return total;
  endfunction

  // Keeps the queue of each stream in stream_mask topped up for a number of
  // cycles. Streams in paired mode feed ports s and s + 4 alone; target mode
  // aims them all at one port.
  typedef enum int {TRAFFIC_ANY, TRAFFIC_PAIRED, TRAFFIC_OWN, TRAFFIC_TARGET} traffic_t;

  task automatic traffic(input int cycles, input traffic_t kind, input int target = 0,
                         input logic [7:0] class_mask = 8'hFF, input int load = 100,
                         input logic [NUM_STREAMS-1:0] stream_mask = '1);
    int stop_cycle;
    int port;
    int cls;
    stop_cycle = cycle + cycles;
    while (cycle < stop_cycle) begin
      for (int stream = 0; stream < NUM_STREAMS; stream++) begin
        if (stream_mask[stream] && send_queue[stream].size() < 2 && chance(load)) begin
          case (kind)
            TRAFFIC_PAIRED: port = stream + 4 * rand_below(2);
            TRAFFIC_OWN: port = target + stream;
            TRAFFIC_TARGET: port = target;
            default: port = rand_below(NUM_PORTS);
          endcase
          do begin
            cls = rand_below(8);
          end while (!class_mask[cls]);
          send(stream, port, cls);
        end
      end
      @(negedge clk);
    end
  endtask

  task automatic random_egress(input logic [7:0] mask, input int low, input int high);
    for (int port = 0; port < NUM_PORTS; port++) begin
      if (mask[port]) begin
        set_egress(1 << port, EGRESS_RANDOM, low + rand_below(high - low + 1));
      end
    end
  endtask

  // Cycles per header of a run of take or exit edges, after the first skip entries.
  function automatic real rate(input int edges [$], input int skip);
    if (edges.size() < skip + 2) begin
      return 1000.0;
    end
    return real'(edges[edges.size() - 1] - edges[skip]) / real'(edges.size() - 1 - skip);
  endfunction

  // SCRIPT REPLAY
  logic [127:0] script [SCRIPT_WORDS];
  int unsigned expected_exits [NUM_PORTS][$];
  int plugs_held [NUM_PORTS] = '{default: 0};
  int unsigned last_plug [NUM_PORTS];
  int next_plug [NUM_PORTS] = '{default: 0};
  bit random_write_order = 1'b0;

  task automatic plug_ports(input logic [7:0] mask, input int cls);
    logic [31:0] data;
    logic [1:0] resp;
    logic [7:0] remaining;
    remaining = mask;
    for (int round = 0; round < 16 && remaining != 0; round++) begin
      for (int port = 0; port < NUM_PORTS; port++) begin
        if (remaining[port]) begin
          last_plug[port] = PLUG_TAG_BASE | port << 16 | next_plug[port];
          send_queue[port % NUM_STREAMS].push_back(make_header(port % NUM_STREAMS, port, cls, 64, last_plug[port]));
          next_plug[port]++;
        end
      end
      wait_quiet(48);
      for (int port = 0; port < NUM_PORTS; port++) begin
        if (remaining[port]) begin
          axi_read(port_address(port, REG_CELLS_USED), data, resp);
          if (data == 1) begin
            remaining[port] = 1'b0;
          end else if (data != 0 || resp != RESP_OKAY) begin
            fail($sformatf("port %0d: CELLS_USED read %0d resp %0d while plugging", port, data, resp));
            remaining[port] = 1'b0;
          end else begin
            expected_exits[port].push_back(last_plug[port]);
            plugs_held[port]++;
          end
        end
      end
    end
    if (remaining != 0) begin
      fail($sformatf("ports %b never stored a header with egress stopped", remaining));
    end
  endtask

  task automatic release_headers(input int port, input int count);
    int waited;
    release_left[port] = count;
    egress_mode[port] = EGRESS_RELEASE;
    waited = 0;
    while (release_left[port] > 0 && waited < 10000) begin
      @(negedge clk);
      waited++;
    end
    if (release_left[port] > 0) begin
      fail($sformatf("port %0d: %0d of %0d released headers never left", port, release_left[port], count));
    end
  endtask

  task automatic check_exits(input logic [7:0] exact, input logic [7:0] clear);
    int waited;
    for (int port = 0; port < NUM_PORTS; port++) begin
      if (!exact[port]) begin
        continue;
      end
      waited = 0;
      while (exits[port].size() < expected_exits[port].size() && waited < 20000) begin
        @(negedge clk);
        waited++;
      end
    end
    wait_cycles(100);
    for (int port = 0; port < NUM_PORTS; port++) begin
      if (exact[port]) begin
        if (exits[port].size() != expected_exits[port].size()) begin
          fail($sformatf("port %0d: %0d headers left, the model expects %0d",
                         port, exits[port].size(), expected_exits[port].size()));
        end
        for (int index = 0; index < exits[port].size() && index < expected_exits[port].size(); index++) begin
          if (exits[port][index] != expected_exits[port][index]) begin
            fail($sformatf("port %0d: header %0d out is %h, the model expects %h",
                           port, index, exits[port][index], expected_exits[port][index]));
            break;
          end
        end
      end
      if (clear[port]) begin
        exits[port].delete();
        expected_exits[port].delete();
      end
    end
  endtask

  task automatic run_script(input string path);
    logic [127:0] word;
    logic [7:0] opcode;
    logic [7:0] a;
    logic [15:0] b;
    logic [31:0] c;
    logic [31:0] d;
    logic [31:0] expected;
    logic [31:0] data;
    logic [1:0] resp;
    header_t header;
    int port;
    int operations;
    // Unread words keep an opcode that no script uses, also in a two-state simulator.
    for (int index = 0; index < SCRIPT_WORDS; index++) begin
      script[index] = {8'hFF, 120'h0};
    end
    $readmemh(path, script);
    if (script[0][127:120] !== OP_CLASSES) begin
      fail($sformatf("script %s could not be read", path));
      return;
    end
    collect_exits = 1'b1;
    operations = 0;
    for (int index = 0; index < SCRIPT_WORDS; index++) begin
      word = script[index];
      if ($isunknown(word) || word[127:120] == 8'hFF) begin
        fail($sformatf("script %s ends without END at line %0d", path, index));
        break;
      end
      {opcode, a, b, c, d} = word[127:32];
      operations++;
      case (opcode)
        OP_END: break;
        OP_CLASSES: begin
          if (c != NUM_CLASSES) begin
            fail($sformatf("script %s was written for %0d classes, hqm_pkg has %0d", path, c, NUM_CLASSES));
            break;
          end
        end
        OP_RESET: begin
          core_reset();
          set_egress(8'hFF, EGRESS_GO);
          for (port = 0; port < NUM_PORTS; port++) begin
            expected_exits[port].delete();
            exits[port].delete();
            plugs_held[port] = 0;
          end
        end
        OP_EGRESS: set_egress(a, c == 0 ? EGRESS_STOP : EGRESS_GO);
        OP_SEND: begin
          header = make_header(int'(a), int'(b[15:8]), int'(b[7:0]), c, d);
          header.gap = int'(word[31:0]);
          send_queue[a[1:0]].push_back(header);
        end
        OP_QUIET: wait_quiet(c);
        OP_WAIT: wait_cycles(c);
        OP_PLUG: plug_ports(a, int'(b));
        OP_RELEASE: release_headers(int'(a), c);
        OP_WRITE: begin
          if (random_write_order) begin
            axi_write(b, c, a[3:0], resp, rand_below(4), rand_below(4));
          end else begin
            axi_write(b, c, a[3:0], resp);
          end
          if (resp !== d[1:0]) begin
            fail($sformatf("script line %0d: write %h of %h strobe %b gave resp %0d, the model says %0d",
                           index, b, c, a[3:0], resp, d[1:0]));
          end
        end
        OP_READ: begin
          expected = c;
          port = int'(b[15:12]) - 1;
          if (a[0] && port >= 0 && port < NUM_PORTS) begin
            expected += plugs_held[port];
          end
          if (a[1]) begin
            expected += plugs_held[(b - REG_ING_HEADERS) / 4] + plugs_held[(b - REG_ING_HEADERS) / 4 + 4];
          end
          axi_read(b, data, resp);
          if (data !== expected || resp !== d[1:0]) begin
            fail($sformatf("script line %0d: read %h gave %h resp %0d, the model says %h resp %0d",
                           index, b, data, resp, expected, d[1:0]));
          end
        end
        OP_EXPECT: expected_exits[a[2:0]].push_back(d == PLUG_TAG ? last_plug[a[2:0]] : d);
        OP_CHECK: check_exits(a, b[7:0]);
        OP_NOTE: $display("script %s part %0d at cycle %0d", path, c, cycle);
        default: begin
          fail($sformatf("script %s line %0d: unknown operation %h", path, index, opcode));
          break;
        end
      endcase
    end
    collect_exits = 1'b0;
    $display("script %s: %0d operations", path, operations);
  endtask

  // RUNS
  task automatic test_workload();
    real worst_ingress;
    real worst_egress;
    real value;

    // ingress, four ports at a time, one stream each
    worst_ingress = 0.0;
    for (int half = 0; half < 2; half++) begin
      for (int stream = 0; stream < NUM_STREAMS; stream++) begin
        taken_cycles[stream].delete();
      end
      measure_ingress = 1'b1;
      for (int index = 0; index < 160; index++) begin
        for (int stream = 0; stream < NUM_STREAMS; stream++) begin
          send(stream, stream + 4 * half, rand_below(8));
        end
      end
      wait_quiet(64);
      measure_ingress = 1'b0;
      for (int stream = 0; stream < NUM_STREAMS; stream++) begin
        value = rate(taken_cycles[stream], 32);
        $display("port %0d takes a header every %0.3f cycles", stream + 4 * half, value);
        if (value > worst_ingress) begin
          worst_ingress = value;
        end
      end
    end

    // egress, all eight ports draining a backlog
    set_egress(8'hFF, EGRESS_STOP);
    for (int index = 0; index < 96; index++) begin
      for (int port = 0; port < NUM_PORTS; port++) begin
        send((port + index) % NUM_STREAMS, port, rand_below(8));
      end
    end
    wait_quiet(200);
    for (int port = 0; port < NUM_PORTS; port++) begin
      exit_cycles[port].delete();
    end
    set_egress(8'hFF, EGRESS_GO);
    wait_cycles(400);
    worst_egress = 0.0;
    for (int port = 0; port < NUM_PORTS; port++) begin
      value = rate(exit_cycles[port], 8);
      $display("port %0d sends a header every %0.3f cycles", port, value);
      if (value > worst_egress) begin
        worst_egress = value;
      end
    end
    drain();

    // idle crossing from every stream to every port, in both slot phases
    measure_latency = 1'b1;
    max_latency = 0;
    for (int stream = 0; stream < NUM_STREAMS; stream++) begin
      for (int port = 0; port < NUM_PORTS; port++) begin
        for (int phase = 0; phase < 2; phase++) begin
          latency_seen[stream][port][phase] = 1'b0;
        end
      end
    end
    for (int stream = 0; stream < NUM_STREAMS; stream++) begin
      for (int port = 0; port < NUM_PORTS; port++) begin
        for (int phase = 0; phase < 2; phase++) begin
          wait_quiet(40);
          if (cycle % 2 != phase) begin
            wait_cycles(1);
          end
          send(stream, port, rand_below(8));
        end
      end
    end
    wait_quiet(40);
    measure_latency = 1'b0;
    for (int stream = 0; stream < NUM_STREAMS; stream++) begin
      for (int port = 0; port < NUM_PORTS; port++) begin
        if (!latency_seen[stream][port][0] || !latency_seen[stream][port][1]) begin
          fail($sformatf("idle crossing from stream %0d to port %0d not measured in both slot phases", stream, port));
        end
      end
    end

    $display("FIGURE ingress_cycles_per_header %0.3f", worst_ingress);
    $display("FIGURE egress_cycles_per_header %0.3f", worst_egress);
    $display("FIGURE idle_latency_cycles %0d", max_latency);
    if (worst_ingress > 2.0) begin
      fail($sformatf("a port takes a header every %0.3f cycles, the specification asks for 2", worst_ingress));
    end
    if (worst_egress > 2.0) begin
      fail($sformatf("a port sends a header every %0.3f cycles, the specification asks for 2", worst_egress));
    end
    if (max_latency > 14) begin
      fail($sformatf("idle latency %0d cycles, the specification allows 14", max_latency));
    end

    // mixed traffic over every port and class for the activity
    gap_between = 10;
    random_egress(8'hFF, 80, 100);
    fork
      traffic(6000, TRAFFIC_ANY);
      begin
        for (int index = 0; index < 12; index++) begin
          logic [1:0] resp;
          axi_write(port_address(index % NUM_PORTS, REG_CLASS_CFG + 16'(4 * (index % NUM_CLASSES))),
                    32'h00C0_0000 | (8 + index), 4'hF, resp);
          wait_cycles(300);
        end
      end
    join
    gap_between = 0;
    check_counters();
  endtask

  task automatic test_priority();
    gap_inside = 30;
    gap_between = 20;
    priority_check = 1'b1;
    for (int step = 0; step < 8; step++) begin
      random_egress(8'hFF, 15, 100);
      traffic(1000, TRAFFIC_PAIRED);
    end
    wait_quiet(64);
    random_egress(8'hFF, 50, 100);
    wait_cycles(2000);
    drain();
    priority_check = 1'b0;
    $display("priority: %0d exits passed a stored lower class, deepest port backlog %0d headers",
             priority_cases, deepest_queue);
    for (int step = 0; step < 4; step++) begin
      random_egress(8'hFF, 20, 100);
      traffic(800, TRAFFIC_ANY);
    end
    gap_inside = 0;
    gap_between = 0;
    check_counters();
  endtask

  // Headroom raised and lowered while one port is backed up from every stream.
  task automatic raise_headroom_under_load();
    logic [1:0] resp;
    random_egress(8'h01, 20, 30);
    fork
      traffic(5000, TRAFFIC_TARGET, 0);
      begin
        wait_cycles(1500);
        for (int qclass = 0; qclass < NUM_CLASSES; qclass++) begin
          axi_write(port_address(0, REG_CLASS_CFG + 16'(4 * qclass)), 32'h0100_0000 | (16 + 4 * qclass), 4'hF, resp);
          if (resp !== RESP_OKAY) begin
            fail($sformatf("headroom write under load gave resp %0d", resp));
          end
          wait_cycles(150);
        end
        axi_write(port_address(0, REG_CLASS_CFG), 32'h0100_00F0, 4'hF, resp);
        if (resp !== RESP_SLVERR) begin
          fail($sformatf("headroom sum over 256 under load gave resp %0d", resp));
        end
        wait_cycles(800);
        for (int qclass = 0; qclass < NUM_CLASSES; qclass++) begin
          axi_write(port_address(0, REG_CLASS_CFG + 16'(4 * qclass)), 32'h0040_0000 | 8, 4'hF, resp);
        end
      end
    join
  endtask

  task automatic test_admission();
    run_script({cases, "/admission.memh"});
    core_reset();
    raise_headroom_under_load();
    check_counters();
  endtask

  task automatic test_fill();
    run_script({cases, "/fill.memh"});
    check_counters();
  endtask

  // Conflicts need one bank full, so the port is kept near 256 cells; its
  // CELLS_USED is sampled to show that it was.
  task automatic watch_cells(input int port, input int cycles);
    logic [31:0] data;
    logic [1:0] resp;
    int stop_cycle;
    int lowest;
    int highest;
    lowest = 1000;
    highest = -1;
    stop_cycle = cycle + cycles;
    while (cycle < stop_cycle) begin
      wait_cycles(50);
      axi_read(port_address(port, REG_CELLS_USED), data, resp);
      if (resp !== RESP_OKAY || data > 256) begin
        fail($sformatf("port %0d: CELLS_USED read %0d resp %0d", port, data, resp));
      end
      if (int'(data) < lowest) begin
        lowest = int'(data);
      end
      if (int'(data) > highest) begin
        highest = int'(data);
      end
    end
    $display("port %0d held %0d to %0d cells", port, lowest, highest);
  endtask

  // Streams that always hold a header for one port are granted in turn.
  // Once their skid buffers have filled, a stream's next header is taken
  // when its last one is granted, so every run of takes as long as the
  // group holds each of its streams once.
  function automatic logic [NUM_STREAMS-1:0] stream_group(input int first, input int members);
    logic [NUM_STREAMS-1:0] group;
    group = '0;
    for (int index = 0; index < members; index++) begin
      group[(first + index) % NUM_STREAMS] = 1'b1;
    end
    return group;
  endfunction

  task automatic round_robin(input int port, input logic [NUM_STREAMS-1:0] group);
    int members;
    logic [NUM_STREAMS-1:0] seen;
    members = $countones(group);
    take_order.delete();
    record_takes = 1'b1;
    traffic(160 + 40 * members, TRAFFIC_TARGET, port, 8'hFF, 100, group);
    record_takes = 1'b0;
    if (take_order.size() < 40) begin
      fail($sformatf("port %0d: only %0d headers taken from streams %b", port, take_order.size(), group));
    end
    for (int index = 3 * members; index + members <= take_order.size(); index++) begin
      seen = '0;
      for (int offset = 0; offset < members; offset++) begin
        seen[take_order[index + offset]] = 1'b1;
      end
      if (seen != group) begin
        fail($sformatf("port %0d: streams %b not served in turn, takes %0d to %0d came from streams %b",
                       port, group, index, index + members - 1, seen));
        break;
      end
    end
    wait_quiet(32);
  endtask

  task automatic test_conflict();
    set_egress(8'hFF, EGRESS_GO);
    for (int port = 0; port < NUM_PORTS; port++) begin
      for (int members = 2; members <= NUM_STREAMS; members++) begin
        round_robin(port, stream_group(port, members));
      end
    end
    random_egress(8'h01, 55, 70);
    fork
      begin
        traffic(4000, TRAFFIC_TARGET, 0);
        set_egress(8'h01, EGRESS_STOP);
        traffic(700, TRAFFIC_TARGET, 0);
        set_egress(8'h01, EGRESS_GO);
        traffic(1500, TRAFFIC_TARGET, 0);
      end
      watch_cells(0, 6000);
    join
    wait_quiet(0);
    random_egress(8'h80, 40, 60);
    gap_inside = 20;
    fork
      traffic(3000, TRAFFIC_TARGET, 7, 8'hA5);
      watch_cells(7, 2900);
    join
    gap_inside = 0;
    check_counters();
  endtask

  // A full port of one class starts to drain and takes new headers of that
  // class from every stream: none may be dropped, they leave behind the
  // stored ones, and the egress keeps its rate while the enqueue loses
  // bank conflicts. The plugs keep the dequeue idle during the fill, so
  // the cells fill bank 0 first and the first new header waits. The fill
  // brings the port's count of headers to a multiple of its input FIFO
  // entries, so that header sits in entry 0 while the others fill up
  // behind it.
  task automatic conflict_behind_full_port(input int port);
    logic [31:0] drops_before;
    logic [31:0] drops_after;
    logic [1:0] resp;
    real value;
    int passed;
    int fill;
    set_egress(8'(1 << port), EGRESS_STOP);
    plug_ports(8'(1 << port), 0);
    passed = 0;
    for (int qclass = 0; qclass < 8; qclass++) begin
      passed += sent_count[port][qclass];
    end
    fill = 300 + (PORT_IN_HEADERS - (passed + 300) % PORT_IN_HEADERS) % PORT_IN_HEADERS;
    for (int index = 0; index < fill; index++) begin
      send(index % NUM_STREAMS, port, 0);
    end
    wait_quiet(100);
    axi_read(port_address(port, REG_DROP_COUNT), drops_before, resp);
    exit_cycles[port].delete();
    set_egress(8'(1 << port), EGRESS_GO);
    wait_cycles(20);
    traffic(600, TRAFFIC_TARGET, port, 8'h01);
    wait_quiet(100);
    axi_read(port_address(port, REG_DROP_COUNT), drops_after, resp);
    if (drops_after != drops_before) begin
      fail($sformatf("port %0d dropped %0d headers behind a draining full queue", port, drops_after - drops_before));
    end
    value = rate(exit_cycles[port], 16);
    $display("port %0d drained a full queue at one header every %0.3f cycles", port, value);
    if (value > 2.0) begin
      fail($sformatf("port %0d sends a header every %0.3f cycles while its enqueue waits", port, value));
    end
  endtask

  task automatic test_murphi();
    run_script({cases, "/murphi.memh"});
    core_reset();
    for (int port = 0; port < NUM_PORTS; port++) begin
      conflict_behind_full_port(port);
    end
    check_counters();
  endtask

  // Full rate on every port, then every stream at each port in turn.
  task automatic credit_check();
    real value;
    set_egress(8'hFF, EGRESS_GO);
    for (int half = 0; half < 2; half++) begin
      for (int stream = 0; stream < NUM_STREAMS; stream++) begin
        taken_cycles[stream].delete();
      end
      measure_ingress = 1'b1;
      traffic(300, TRAFFIC_OWN, 4 * half);
      wait_quiet(32);
      measure_ingress = 1'b0;
      for (int stream = 0; stream < NUM_STREAMS; stream++) begin
        value = rate(taken_cycles[stream], 16);
        if (value > 2.0) begin
          fail($sformatf("after reset port %0d takes a header every %0.3f cycles", stream + 4 * half, value));
        end
      end
    end
    for (int port = 0; port < NUM_PORTS; port++) begin
      exit_cycles[port].delete();
      traffic(200, TRAFFIC_TARGET, port);
      value = rate(exit_cycles[port], 16);
      if (value > 2.0) begin
        fail($sformatf("after reset port %0d fed by four streams sends a header every %0.3f cycles", port, value));
      end
    end
    wait_quiet(32);
  endtask

  // Last access a write, odd count; a replay after the reset would show.
  task automatic replay_check(input bit core_domain);
    logic [1:0] resp;
    logic [31:0] data;
    logic [15:0] address;
    address = port_address(core_domain ? 2 : 5, REG_CLASS_CFG + 16'(4 * (NUM_CLASSES - 1)));
    if (axi_accesses % 2 == 1) begin
      expect_read(REG_ID, ID_VALUE);
    end
    expect_write(address, 32'h00A0_0011, 4'hF, RESP_OKAY);
    expect_read(address, 32'h00A0_0011);
    expect_write(address, 32'h0090_0022, 4'hF, RESP_OKAY);
    if (axi_accesses % 2 == 0) begin
      fail("replay check did not end on an odd access count");
    end
    wait_cycles(20);
    if (core_domain) begin
      core_reset();
      expect_read(address, CLASS_CFG_RESET);
    end else begin
      axi_reset();
      wait_cycles(40);
      expect_read(REG_ID, ID_VALUE);
      expect_read(address, 32'h0090_0022);
      expect_write(address, 32'h0080_0033, 4'hF, RESP_OKAY);
      wait_cycles(40);
      expect_read(address, 32'h0080_0033);
    end
  endtask

  // A read may be on its way to u_port7 when the core resets, and a second
  // one is presented while the AXI readies are low, so it is taken in the
  // first cycle that they are high again.
  task automatic test_core_reset();
    int caught_id;
    int first_id;
    axi_result_t result;
    logic [15:0] far;
    far = port_address(7, REG_CLASS_CFG);
    replay_check(1'b1);

    for (int trial = 0; trial < 3; trial++) begin
      expect_write(far, 32'h0070_0007, 4'hF, RESP_OKAY);
      random_egress(8'hFF, 60, 100);
      gap_inside = 10;
      fork
        traffic(900 + 97 * trial, TRAFFIC_ANY);
        begin
          wait_cycles(500 + 61 * trial);
          if (trial > 0) begin
            caught_id = axi_start(1'b0, port_address(7, REG_ENQ_COUNT));
            wait_cycles(4 * trial);
          end

          // The slave sees the core's reset level at axi_clk edges only, so
          // the one-cycle pulses start once on each phase of axi_clk. In
          // trial 0 the edge after the one that samples rst_n low is an
          // axi_clk edge, in trial 1 the sampling edge is one.
          @(negedge clk);
          if (trial < 2 && axi_clk !== 1'(trial == 0)) begin
            @(negedge clk);
          end
          rst_n = 1'b0;
          wait_cycles(trial == 2 ? 5 : 1);
          rst_n = 1'b1;
          while (cycle < core_low_edge + RESET_SETTLE) begin
            @(negedge clk);
          end
          first_id = axi_start(1'b0, far);
          if (trial > 0) begin
            axi_wait(caught_id, result);
            if (result.aborted || !(result.resp == RESP_OKAY || (result.resp == RESP_SLVERR && result.data == 0))) begin
              fail($sformatf("read caught by the core reset gave %h resp %0d", result.data, result.resp));
            end
          end
          axi_wait(first_id, result);
          if (result.aborted || result.resp !== RESP_OKAY || result.data !== CLASS_CFG_RESET) begin
            fail($sformatf("first read after the core reset gave %h resp %0d", result.data, result.resp));
          end
        end
      join
      gap_inside = 0;
      credit_check();
    end
    check_counters();
  endtask

  task automatic test_axi_reset();
    int read_id;
    int write_id;
    axi_result_t result;
    logic [15:0] far;
    logic [31:0] value;
    replay_check(1'b0);
    far = port_address(7, REG_CLASS_CFG + 16'h4);
    random_egress(8'hFF, 60, 100);
    gap_inside = 10;
    fork
      traffic(9000, TRAFFIC_ANY);
      begin
        for (int trial = 0; trial < 8; trial++) begin
          wait_cycles(200);
          read_id = axi_start(1'b0, port_address(7, REG_OCCUPANCY));
          while (!(read_busy && read_current.id == read_id && read_addressed)) begin
            @(negedge clk);
          end
          repeat (trial) @(posedge axi_clk);
          axi_reset();
          axi_wait(read_id, result);
          if (!result.aborted) begin
            continue;
          end
          value = 32'h0030_0000 | trial;
          write_id = axi_start(1'b1, far, value);
          axi_wait(write_id, result);
          if (result.aborted || result.resp !== RESP_OKAY) begin
            fail($sformatf("first write after the AXI reset gave resp %0d", result.resp));
          end
          expect_read(far, value);
          expect_read(REG_ID, ID_VALUE);
        end
        // a write caught by the reset lands or not, never twice or late
        for (int trial = 0; trial < 4; trial++) begin
          expect_write(far, 32'h0011_0000, 4'hF, RESP_OKAY);
          write_id = axi_start(1'b1, far, 32'h0022_0000, 4'hF, trial, 0);
          repeat (trial + 1) @(posedge axi_clk);
          axi_reset(1 + trial % 2);
          axi_wait(write_id, result);
          wait_cycles(60);
          read_id = axi_start(1'b0, far);
          axi_wait(read_id, result);
          if (result.resp !== RESP_OKAY || !(result.data == 32'h0011_0000 || result.data == 32'h0022_0000)) begin
            fail($sformatf("after a write caught by the AXI reset the register reads %h resp %0d",
                           result.data, result.resp));
          end
        end
      end
    join
    gap_inside = 0;
    check_counters();
  endtask

  task automatic test_axi();
    int ids [$];
    axi_result_t result;
    logic [15:0] address;
    logic [31:0] class_config [NUM_PORTS];   // CLASS_CFG[3] of each port
    logic [31:0] config_value;
    logic [31:0] value;
    logic [15:0] own;
    logic [15:0] neighbour;
    int port;
    int other;
    int lag;
    int lags [4] = '{0, 2, 0, -1};
    random_write_order = 1'b1;
    ready_percent = 70;
    run_script({cases, "/regmap.memh"});
    random_write_order = 1'b0;

    // write address and data apart, both orders
    for (int delay = 1; delay < 6; delay++) begin
      address = port_address(delay, REG_CLASS_CFG + 16'h4);
      expect_write(address, 32'h0050_0000 | delay, 4'hF, RESP_OKAY, 0, delay);
      expect_read(address, 32'h0050_0000 | delay);
      expect_write(address, 32'h0060_0000 | delay, 4'hF, RESP_OKAY, delay, 0);
      expect_read(address, 32'h0060_0000 | delay);
    end

    // reads and writes together; neither kind waits for more than one other
    for (int round = 0; round < 3; round++) begin
      ids.delete();
      for (int index = 0; index < 6; index++) begin
        ids.push_back(axi_start(1'b0, port_address((index + round) % NUM_PORTS, REG_CLASS_CFG)));
        ids.push_back(axi_start(1'b1, port_address(index, REG_CLASS_CFG + 16'h8), 32'h0070_0000 | index,
                                4'hF, round, 2 - round));
      end
      foreach (ids[index]) begin
        axi_wait(ids[index], result);
        if (result.aborted || result.resp !== RESP_OKAY) begin
          fail($sformatf("access %0d of the mixed burst gave resp %0d", index, result.resp));
        end
        if (result.others > 2) begin
          fail($sformatf("access %0d of the mixed burst waited for %0d accesses of the other kind",
                         index, result.others));
        end
      end
    end
    for (int index = 0; index < 6; index++) begin
      expect_read(port_address(index, REG_CLASS_CFG + 16'h8), 32'h0070_0000 | index);
    end
    ready_percent = 100;

    // a write and a read together, each with its own response and data
    // Watermarks of 256 and up drop nothing, so these values leave admission as it was.
    // The slave alternates, so the second pair at lag 0 of each group, which follows a
    // write that finished last, starts its read while its write waits.
    config_value = 32'(NUM_STREAMS << 8 | NUM_PORTS << 4 | NUM_CLASSES);
    for (int index = 0; index < NUM_PORTS; index++) begin
      class_config[index] = 32'h0100_0000 | 32'(index) << 20;
      expect_write(port_address(index, REG_CLASS_CFG + 16'hC), class_config[index], 4'hF, RESP_OKAY);
    end
    for (int step = 0; step < 32; step++) begin
      lag = lags[step % 4];
      port = step % NUM_PORTS;
      other = (port + 3) % NUM_PORTS;
      own = port_address(port, REG_CLASS_CFG + 16'hC);
      neighbour = port_address(other, REG_CLASS_CFG + 16'hC);
      value = 32'h0100_0000 | 32'(port) << 20 | 32'(step / NUM_PORTS + 1) << 16;
      case (step / 4)
        0: begin
          expect_pair(own, value, 4'hF, RESP_OKAY, own, class_config[port], value, RESP_OKAY, lag);
          class_config[port] = value;
        end
        1: begin
          expect_pair(own, value, 4'hF, RESP_OKAY, neighbour, class_config[other], class_config[other], RESP_OKAY,
                      lag);
          class_config[port] = value;
        end
        2: expect_pair(REG_ID, value, 4'hF, RESP_SLVERR, own, class_config[port], class_config[port], RESP_OKAY,
                       lag);
        3: begin
          expect_pair(own, value, 4'hF, RESP_OKAY, 16'h9000 + 16'(step) * 16'h0300, 0, 0, RESP_DECERR, lag);
          class_config[port] = value;
        end
        4: expect_pair(16'hFFFC - 16'(step) * 16'h0100, value, 4'hF, RESP_DECERR, REG_ID, ID_VALUE, ID_VALUE,
                       RESP_OKAY, lag);
        5: expect_pair(port_address(port, REG_ENQ_COUNT), value, 4'hF, RESP_SLVERR, REG_CONFIG, config_value,
                       config_value, RESP_OKAY, lag);
        6: expect_pair(own, value, 4'h0, RESP_OKAY, own, class_config[port], class_config[port], RESP_OKAY, lag);
        default: expect_pair(port_address(port, 16'h0800), value, 4'hF, RESP_DECERR, neighbour, class_config[other],
                             class_config[other], RESP_OKAY, lag);
      endcase
    end
    for (int index = 0; index < NUM_PORTS; index++) begin
      expect_read(port_address(index, REG_CLASS_CFG + 16'hC), class_config[index]);
    end

    // traffic while registers are read
    gap_inside = 20;
    fork
      traffic(2000, TRAFFIC_ANY);
      for (int index = 0; index < 40; index++) begin
        logic [31:0] data;
        logic [1:0] resp;
        axi_read(port_address(index % NUM_PORTS, REG_ENQ_COUNT + 16'(4 * (index % NUM_CLASSES))), data, resp);
        if (resp !== RESP_OKAY) begin
          fail($sformatf("counter read under traffic gave resp %0d", resp));
        end
      end
    join
    gap_inside = 0;
    check_counters();
  endtask

  task automatic test_random();
    logic [1:0] resp;
    gap_inside = 15;
    gap_between = 15;
    for (int step = 0; step < 6; step++) begin
      random_egress(8'hFF, 10, 100);
      fork
        traffic(1200, step % 2 == 1 ? TRAFFIC_ANY : TRAFFIC_PAIRED);
        for (int index = 0; index < 4; index++) begin
          axi_write(port_address(rand_below(NUM_PORTS), REG_CLASS_CFG + 16'(4 * rand_below(NUM_CLASSES))),
                    rand_below(300) << 16 | rand_below(48), 4'hF, resp);
          wait_cycles(200);
        end
      join
    end
    gap_inside = 0;
    gap_between = 0;
    check_counters();
  endtask

  // INPUT FIFO FULL
  localparam int FULL_CELLS = 1 << CELL_WIDTH;
  localparam int FULL_ROUNDS = 5;
  localparam int FULL_CYCLES = 1000;       // cycles of arrivals in each round

  // Both banks are filled with the lowest class while the egress is stopped, bank 0 first. Once
  // the egress runs, the dequeue drains bank 0 while bank 1 stays full, so every arrival of the
  // highest class meets a bank conflict. The fill leaves the port's header count at a multiple of
  // the input FIFO entries, so the first arrival is written to entry 0, where A0 holds it until
  // bank 0 is empty. B0 pops a header every third slot, which only just covers the credit loop, so
  // the arrivals alone never complete a fifth header. Each rewrite of the class configuration holds
  // admission for four edges and stretches some of those waits past the loop.
  task automatic input_full(input int port);
    logic [31:0] data;
    logic [1:0] resp;
    int passed;
    int fill;
    int writes;
    int stop_cycle;
    logic [31:0] drops_before;         // the run may start with drops from its first part
    real value;

    axi_read(port_address(port, REG_DROP_COUNT + 16'(4 * (NUM_CLASSES - 1))), data, resp);
    drops_before = data;
    writes = 0;
    for (int round = 0; round < FULL_ROUNDS; round++) begin

      // fill behind a plug
      set_egress(8'(1 << port), EGRESS_STOP);
      plug_ports(8'(1 << port), 0);
      passed = 0;
      for (int qclass = 0; qclass < 8; qclass++) begin
        passed += sent_count[port][qclass];
      end
      fill = FULL_CELLS - 1 + (PORT_IN_HEADERS - (passed + FULL_CELLS - 1) % PORT_IN_HEADERS) % PORT_IN_HEADERS;
      for (int index = 0; index < fill; index++) begin
        send(index % NUM_STREAMS, port, 0);
      end
      wait_quiet(100);
      axi_read(port_address(port, REG_CELLS_USED), data, resp);
      if (data != FULL_CELLS || resp !== RESP_OKAY) begin
        fail($sformatf("port %0d: CELLS_USED read %0d resp %0d after the fill", port, data, resp));
      end

      // drain with arrivals and headroom writes
      exit_cycles[port].delete();
      set_egress(8'(1 << port), EGRESS_GO);
      wait_cycles(20);
      stop_cycle = cycle + FULL_CYCLES;
      fork
        traffic(FULL_CYCLES, TRAFFIC_TARGET, port, 8'h80);
        while (cycle < stop_cycle) begin
          axi_write(port_address(port, REG_CLASS_CFG + 16'(4 * (NUM_CLASSES - 1))), CLASS_CFG_RESET, 4'hF, resp);
          if (resp !== RESP_OKAY) begin
            fail($sformatf("port %0d: class configuration write gave resp %0d", port, resp));
          end
          writes++;
          wait_cycles(rand_below(12));
        end
      join
      value = rate(exit_cycles[port], 16);
      if (value > 3.0) begin
        fail($sformatf("port %0d sends a header every %0.3f cycles while its enqueue waits", port, value));
      end

      wait_quiet(0);
      for (int waited = 0; pending[port].size() != 0 && waited < 4 * FULL_CELLS; waited++) begin
        @(negedge clk);
      end
    end

    axi_read(port_address(port, REG_DROP_COUNT + 16'(4 * (NUM_CLASSES - 1))), data, resp);
    if (data != drops_before || resp !== RESP_OKAY) begin
      fail($sformatf("port %0d dropped %0d arrivals of the highest class (resp %0d)", port, data - drops_before, resp));
    end
    $display("port %0d: %0d arrivals, %0d headroom writes, last round one header out every %0.3f cycles",
             port, sent_count[port][NUM_CLASSES - 1], writes, value);
  endtask

  task automatic test_input_full();
    for (int port = 0; port < NUM_PORTS; port++) begin
      input_full(port);
    end
    check_counters();
  endtask

  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", cases));
    trace = $test$plusargs("trace");
    prng_state = 32'h1234_5678 ^ (seed * 32'h9E37_79B9);
    if (prng_state == 0) begin
      prng_state = 1;
    end
    void'(rand32());
    clear_scoreboard();
    $display("run %s seed %0d, clk period %0.3f ns, %0d classes", test_name, seed, period_ns, NUM_CLASSES);

    wait_cycles(20);
    rst_n = 1'b1;
    wait_cycles(RESET_RECOVER);
    for (int stream = 0; stream < NUM_STREAMS; stream++) begin
      if (ing_ready[stream] !== 1'b1) begin
        fail($sformatf("ing%0d_ready not high after reset", stream));
      end
    end

    case (test_name)
      "workload": test_workload();
      "priority": test_priority();
      "admission": test_admission();
      "fill": test_fill();
      "conflict": begin
        test_conflict();
        drain();
        test_input_full();
      end
      "core_reset": test_core_reset();
      "axi_reset": test_axi_reset();
      "axi": test_axi();
      "random": test_random();
      "murphi": test_murphi();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    $display("run %s done at cycle %0d, %0d headers taken", test_name, cycle, total_sent());
    finish_run();
  end

endmodule
