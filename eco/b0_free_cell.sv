// Admission's free cell for every pending enqueue, proved on the port partition.
module hqm_port_free_cell
  import hqm_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        xin_valid,
  input  logic [DATA_WIDTH-1:0]       xin_data,
  input  logic                        xin_last,
  input  logic [CLASS_WIDTH-1:0]      xin_class,
  input  logic [LENGTH_WIDTH-1:0]     xin_length,
  input  logic [SOURCE_WIDTH-1:0]     xin_source,
  input  logic                        eg_ready,
  input  logic                        rb_valid,
  input  logic                        rb_write,
  input  logic [RB_ADDR_WIDTH-1:0]    rb_addr,
  input  logic [RB_DATA_WIDTH-1:0]    rb_wdata,
  input  logic [3:0]                  rb_wstrb,
  input  logic                        scan_en,
  input  logic [PORT_SCAN_CHAINS-1:0] scan_in
);

  // PARTITION
  logic                        xin_credit;
  logic                        eg_valid;
  logic [DATA_WIDTH-1:0]       eg_data;
  logic                        eg_last;
  logic [CLASS_WIDTH-1:0]      eg_class;
  logic [LENGTH_WIDTH-1:0]     eg_length;
  logic [SOURCE_WIDTH-1:0]     eg_source;
  logic                        rb_resp_valid;
  logic [RB_DATA_WIDTH-1:0]    rb_rdata;
  logic [1:0]                  rb_resp;
  logic [PORT_SCAN_CHAINS-1:0] scan_out;

  hqm_port u_port (.*);

  // PROBES
  logic                  slot_second;
  logic                  enq_pending;
  logic [1:0]            next_valid;
  logic                  deq_request;
  logic [CELL_WIDTH-1:0] deq_cell;
  logic                  deq_slot;
  logic [CELL_WIDTH-1:0] deq_cell_slot;
  logic [COUNT_WIDTH:0]  cells_used;
  logic                  admitted_held;                 // admitted and not yet given a cell
  logic [CELLS-1:0]      free_map;

  assign slot_second = u_port.slot_second;
  assign enq_pending = u_port.enq_pending;
  assign next_valid = u_port.next_valid;
  assign deq_request = u_port.deq_request;
  assign deq_cell = u_port.deq_cell;
  assign deq_slot = u_port.deq_slot;
  assign deq_cell_slot = u_port.deq_cell_slot;
  assign cells_used = {1'b0, u_port.cells_used};
  assign admitted_held = u_port.u_admit.decided & u_port.u_admit.admitted;
  assign free_map = u_port.u_freelist.free_map;

  // START
  // The partition registers its reset, so its state is known from the third cycle on.
  logic [1:0] age;

  initial age = '0;

  always_ff @(posedge clk) begin
    if (age != 2'd2) begin
      age <= age + 1'b1;
    end
  end

  // DEQUEUE
  // The queue table and the dequeue loop are cut, so their outputs are free. They may
  // only dequeue a cell that is in a queue, which is a cell missing from the bitmap.
  always_comb begin
    if (age == 2'd0) begin
      assume (!rst_n);
    end
    if (slot_second & deq_request) begin
      assume (!free_map[deq_cell]);
    end
  end

  // FREE CELLS
  // Shadow counts follow the bitmap's own writes, one per group of 16 cells and one per node
  // of a tree over the groups. Each is asserted against its own 16 bits or its two children,
  // because the solver cannot relate one count to all 256 bits in reasonable time.
  localparam int GROUPS = 16;
  localparam int GROUP_CELLS = CELLS / GROUPS;
  localparam int GROUP_WIDTH = $clog2(GROUP_CELLS + 1);

  logic                   alloc;
  logic [CELL_WIDTH-1:0]  alloc_cell;
  logic                   release_cell;
  logic [COUNT_WIDTH:0]   free_total;
  logic [GROUP_WIDTH-1:0] group_free [GROUPS];
  logic [GROUP_WIDTH-1:0] group_bits [GROUPS];

  assign alloc = u_port.enq_go;
  assign alloc_cell = u_port.enq_cell;
  assign release_cell = ~slot_second & deq_slot;

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    logic taken;
    logic returned;

    assign taken = alloc & (alloc_cell / GROUP_CELLS == CELL_WIDTH'(group));
    assign returned = release_cell & (deq_cell_slot / GROUP_CELLS == CELL_WIDTH'(group));

    always_ff @(posedge clk) begin
      if (!u_port.reset_n) begin
        group_free[group] <= GROUP_WIDTH'(GROUP_CELLS);
      end
      else begin
        group_free[group] <= group_free[group] - GROUP_WIDTH'(taken) + GROUP_WIDTH'(returned);
      end
    end

    always_comb begin
      group_bits[group] = '0;
      for (int index = 0; index < GROUP_CELLS; index++) begin
        group_bits[group] = group_bits[group] + GROUP_WIDTH'(free_map[group*GROUP_CELLS+index]);
      end
    end
  end

  // TREE OVER THE GROUPS
  // Heap order, with node 1 the root and the groups as leaves 16 to 31.
  logic [COUNT_WIDTH:0] tree_node  [GROUPS];
  logic [COUNT_WIDTH:0] tree_child [2*GROUPS];
  logic [3:0]           alloc_group;
  logic [3:0]           release_group;

  assign alloc_group = alloc_cell[CELL_WIDTH-1 -: 4];
  assign release_group = deq_cell_slot[CELL_WIDTH-1 -: 4];

  for (genvar node = 1; node < GROUPS; node++) begin : g_tree
    localparam int LEVEL = $clog2(node + 1) - 1;
    localparam int SHIFT = 4 - LEVEL;

    logic taken;
    logic returned;

    assign taken = alloc & ((5'(GROUPS) + 5'(alloc_group)) >> SHIFT == 5'(node));
    assign returned = release_cell & ((5'(GROUPS) + 5'(release_group)) >> SHIFT == 5'(node));

    always_ff @(posedge clk) begin
      if (!u_port.reset_n) begin
        tree_node[node] <= (COUNT_WIDTH + 1)'(CELLS >> LEVEL);
      end
      else begin
        tree_node[node] <= tree_node[node] - (COUNT_WIDTH + 1)'(taken) + (COUNT_WIDTH + 1)'(returned);
      end
    end

    assign tree_child[node] = tree_node[node];
  end

  for (genvar group = 0; group < GROUPS; group++) begin : g_tree_leaf
    assign tree_child[GROUPS+group] = (COUNT_WIDTH + 1)'(group_free[group]);
  end

  assign free_total = tree_node[1];

  // LEMMA AND INVARIANTS
  // A cell freed by the dequeue is in the bitmap one edge before admission counts it.
  always_comb begin
    if (age == 2'd2) begin
      free_cell : assert (!enq_pending | (|next_valid));
      cells_bound : assert (cells_used <= (COUNT_WIDTH + 1)'(CELLS));
      for (int node = 1; node < GROUPS; node++) begin
        assert (tree_node[node] == tree_child[2*node] + tree_child[2*node+1]);
      end
      for (int group = 0; group < GROUPS; group++) begin
        assert (group_free[group] == group_bits[group]);
      end
      cells_balance : assert (cells_used + free_total == (COUNT_WIDTH + 1)'(CELLS) + (COUNT_WIDTH + 1)'(admitted_held)
                              + (COUNT_WIDTH + 1)'(slot_second & deq_slot));
      if (deq_slot & ~slot_second) begin
        release_held : assert (!free_map[deq_cell_slot]);
      end
      if (slot_second & next_valid[0]) begin
        next_free_0 : assert (free_map[{1'b0, u_port.next_cell[0]}]);
      end
      if (slot_second & next_valid[1]) begin
        next_free_1 : assert (free_map[{1'b1, u_port.next_cell[1]}]);
      end
    end
  end

  // REACH
  always_comb begin
    if (age == 2'd2) begin
      cover (u_port.enq_go);
      cover (u_port.deq_go & u_port.enq_go);
      cover (slot_second & deq_slot & enq_pending);
    end
  end

endmodule
