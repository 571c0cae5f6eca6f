// Lowest set bit of a vector, found by a balanced tree.
module hqm_first_free #(
  parameter int WIDTH = 128,
  parameter int INDEX_WIDTH = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0]       bits,
  output logic                   found,
  output logic [INDEX_WIDTH-1:0] index
);

  // TREE
  // A node at level L covers 2**L bits and holds whether one is set and the lowest one's
  // offset inside its span.
  for (genvar level = 0; level <= INDEX_WIDTH; level++) begin : g_level
    localparam int NODES = WIDTH >> level;

    logic [NODES-1:0]                  node_found;
    logic [NODES-1:0][INDEX_WIDTH-1:0] node_index;

    if (level == 0) begin : g_leaf
      assign node_found = bits;
      assign node_index = '0;
    end
    else begin : g_pair
      for (genvar node = 0; node < NODES; node++) begin : g_node
        logic                   left_found;
        logic                   right_found;
        logic [INDEX_WIDTH-1:0] left_index;
        logic [INDEX_WIDTH-1:0] right_index;

        assign left_found = g_level[level-1].node_found[2*node];
        assign right_found = g_level[level-1].node_found[2*node+1];
        assign left_index = g_level[level-1].node_index[2*node];
        assign right_index = g_level[level-1].node_index[2*node+1];
        assign node_found[node] = left_found | right_found;
        assign node_index[node] = left_found ? left_index : (right_index | INDEX_WIDTH'(1 << (level - 1)));
      end
    end
  end

  assign found = g_level[INDEX_WIDTH].node_found[0];
  assign index = g_level[INDEX_WIDTH].node_index[0];

endmodule
