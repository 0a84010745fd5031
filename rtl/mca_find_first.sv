// First set slot

module mca_find_first
  import mca_pkg::*;
(
  input  logic [SLOTS-1:0]     request,
  output logic                 found,
  output logic [SLOT_BITS-1:0] index
);

  localparam int LEAVES = 1 << SLOT_BITS;

  logic [LEAVES-1:0] leaf;

  // Pad the request to a full tree
  always_comb begin
    leaf = '0;
    leaf[SLOTS-1:0] = request;
  end

  // Pair neighbours level by level, keeping the lower index of each pair that has a request
  for (genvar level = 0; level <= SLOT_BITS; level++) begin : g_level
    localparam int NODES = LEAVES >> level;

    logic [NODES-1:0]                 node_found;
    logic [NODES-1:0][SLOT_BITS-1:0]  node_index;

    if (level == 0) begin : g_leaf
      for (genvar n = 0; n < NODES; n++) begin : g_node
        assign node_found[n] = leaf[n];
        assign node_index[n] = SLOT_BITS'(n);
      end
    end else begin : g_pair
      for (genvar n = 0; n < NODES; n++) begin : g_node
        assign node_found[n] = g_level[level - 1].node_found[2 * n] | g_level[level - 1].node_found[2 * n + 1];
        assign node_index[n] = g_level[level - 1].node_found[2 * n] ? g_level[level - 1].node_index[2 * n] : g_level[level - 1].node_index[2 * n + 1];
      end
    end
  end

  assign found = g_level[SLOT_BITS].node_found[0];
  assign index = g_level[SLOT_BITS].node_index[0];

endmodule
