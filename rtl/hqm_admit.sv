// Admission of the head header against headroom, watermark and the shared pool.
module hqm_admit
  import hqm_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // HEAD HEADER
  input  logic                   head_present,
  input  logic                   head_complete,
  input  logic [CLASS_WIDTH-1:0] head_class,
  output logic                   pop,

  // DECISION
  output logic                   enq_pending,        // admitted, both words held, waiting for a slot
  output logic [NUM_CLASSES-1:0] enq_class,          // queue class of the pending header
  input  logic                   enq_go,             // the enqueue takes this slot edge
  output logic [NUM_CLASSES-1:0] admit_event,        // one cycle after each decision
  output logic [NUM_CLASSES-1:0] drop_event,

  // CELLS FREED BY THE DEQUEUE
  input  logic                   free_visible,       // the cell shows in the next-free register at this edge
  input  logic [NUM_CLASSES-1:0] free_class,

  // CONFIGURATION
  input  logic [COUNT_WIDTH-1:0] headroom  [NUM_CLASSES],
  input  logic [COUNT_WIDTH-1:0] watermark [NUM_CLASSES],
  input  logic [COUNT_WIDTH-1:0] pool,               // 256 minus the sum of headroom
  input  logic                   cfg_changed,        // headroom of cfg_class was stored at the last edge
  input  logic [NUM_CLASSES-1:0] cfg_class,
  input  logic [COUNT_WIDTH-1:0] cfg_headroom_old,

  // COUNTS
  output logic [COUNT_WIDTH-1:0] class_count [NUM_CLASSES],
  output logic [COUNT_WIDTH-1:0] cells_used
);

  localparam int SHARED_WIDTH = COUNT_WIDTH + 1;

  // QUEUE CLASS OF THE HEAD
  // A class beyond the configured ones is queued as the highest class.
  logic [NUM_CLASSES-1:0] head_queue_class;

  always_comb begin
    for (int c = 0; c < NUM_CLASSES; c++) begin
      head_queue_class[c] = (head_class == CLASS_WIDTH'(c));
    end
    if (32'(head_class) >= NUM_CLASSES) begin
      head_queue_class[NUM_CLASSES-1] = 1'b1;
    end
  end

  // PER-CLASS LIMITS
  logic [COUNT_WIDTH-1:0]  shared_use;
  logic                    shared_full;
  logic                    cells_full;
  logic [NUM_CLASSES-1:0]  at_headroom;            // count >= headroom
  logic [NUM_CLASSES-1:0]  over_headroom;          // count > headroom
  logic [NUM_CLASSES-1:0]  at_watermark;
  logic [NUM_CLASSES-1:0]  class_drop;

  assign shared_full = (shared_use >= pool);
  assign cells_full = (cells_used >= COUNT_WIDTH'(CELLS));

  always_comb begin
    for (int c = 0; c < NUM_CLASSES; c++) begin
      at_headroom[c] = (class_count[c] >= headroom[c]);
      over_headroom[c] = (class_count[c] > headroom[c]);
      at_watermark[c] = (class_count[c] >= watermark[c]);
      class_drop[c] = (at_headroom[c] & at_watermark[c]) | (at_headroom[c] & shared_full) | cells_full;
    end
  end

  // DECISION REGISTER
  logic                   decided;
  logic                   admitted;
  logic                   hold;
  logic                   decide;
  logic                   drop_now;
  logic                   drop_pop;
  logic [NUM_CLASSES-1:0] admit_class;

  assign decide = head_present & ~decided & ~hold;
  assign drop_now = |(class_drop & head_queue_class);
  assign admit_class = (decide && !drop_now) ? head_queue_class : '0;
  assign drop_pop = decided & ~admitted & head_complete;
  assign pop = drop_pop | enq_go;
  assign enq_pending = decided & admitted & head_complete;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decided <= 1'b0;
      admit_event <= '0;
      drop_event <= '0;
    end
    else begin
      if (decide) begin
        decided <= 1'b1;
      end
      else if (pop) begin
        decided <= 1'b0;
      end
      admit_event <= admit_class;
      drop_event <= (decide && drop_now) ? head_queue_class : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (decide) begin
      admitted <= ~drop_now;
      enq_class <= head_queue_class;
    end
  end

  // CLASS COUNTS
  // A count falls only at the edge its freed cell reaches the next-free register, so a class
  // below headroom after a dequeue always finds the cell.
  logic [NUM_CLASSES-1:0] rise;
  logic [NUM_CLASSES-1:0] fall;
  logic                   shared_up;
  logic                   shared_down;

  assign rise = admit_class & ~(free_class & {NUM_CLASSES{free_visible}});
  assign fall = (free_class & {NUM_CLASSES{free_visible}}) & ~admit_class;
  assign shared_up = |(rise & at_headroom);
  assign shared_down = |(fall & over_headroom);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int c = 0; c < NUM_CLASSES; c++) begin
        class_count[c] <= '0;
      end
      cells_used <= '0;
    end
    else begin
      for (int c = 0; c < NUM_CLASSES; c++) begin
        if (rise[c]) begin
          class_count[c] <= class_count[c] + 1'b1;
        end
        else if (fall[c]) begin
          class_count[c] <= class_count[c] - 1'b1;
        end
      end
      cells_used <= cells_used + COUNT_WIDTH'(|admit_class) - COUNT_WIDTH'(free_visible);
    end
  end

  // HEADROOM CHANGE
  // A new headroom changes one class's share of the pool by the difference of its excess
  // counts. That difference is worked out over two cycles and added in the third, and no
  // header is decided meanwhile.
  logic                   adjust_first;
  logic                   adjust_second;
  logic [COUNT_WIDTH-1:0] changed_count;
  logic [COUNT_WIDTH-1:0] changed_headroom;
  logic [COUNT_WIDTH-1:0] excess_new;
  logic [COUNT_WIDTH-1:0] excess_old;
  logic [SHARED_WIDTH-1:0] excess_difference;

  always_comb begin
    changed_count = '0;
    changed_headroom = '0;
    for (int c = 0; c < NUM_CLASSES; c++) begin
      changed_count = changed_count | (cfg_class[c] ? class_count[c] : '0);
      changed_headroom = changed_headroom | (cfg_class[c] ? headroom[c] : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      adjust_first <= 1'b0;
      adjust_second <= 1'b0;
    end
    else begin
      adjust_first <= cfg_changed;
      adjust_second <= adjust_first;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_changed) begin
      excess_new <= (changed_count > changed_headroom) ? changed_count - changed_headroom : '0;
      excess_old <= (changed_count > cfg_headroom_old) ? changed_count - cfg_headroom_old : '0;
    end
    if (adjust_first) begin
      excess_difference <= SHARED_WIDTH'(excess_new) - SHARED_WIDTH'(excess_old);
    end
  end

  assign hold = cfg_changed | adjust_first | adjust_second;

  // SHARED USE
  logic [SHARED_WIDTH-1:0] shared_step;

  always_comb begin
    shared_step = '0;
    if (shared_up && !shared_down) begin
      shared_step = SHARED_WIDTH'(1);
    end
    if (shared_down && !shared_up) begin
      shared_step = '1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shared_use <= '0;
    end
    else if (adjust_second) begin
      shared_use <= COUNT_WIDTH'(SHARED_WIDTH'(shared_use) + shared_step + excess_difference);
    end
    else begin
      shared_use <= COUNT_WIDTH'(SHARED_WIDTH'(shared_use) + shared_step);
    end
  end

endmodule
