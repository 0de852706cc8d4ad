// ============================================================================
// tsr_first_set.sv
// Lowest set bit of a vector, as a tree
// ============================================================================

module tsr_first_set #(
  parameter  int WIDTH      = 64,
  localparam int INDEX_BITS = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0]      bits,
  output logic                  found,
  output logic [INDEX_BITS-1:0] index
);

  // Pairs of nodes are joined level by level, the lower one first, so the
  // depth grows with the log of the width. WIDTH must be a power of two.
  logic                  node_found [INDEX_BITS+1][WIDTH];
  logic [INDEX_BITS-1:0] node_index [INDEX_BITS+1][WIDTH];

  always_comb begin
    for (int level = 0; level <= INDEX_BITS; level++) begin
      for (int n = 0; n < WIDTH; n++) begin
        node_found[level][n] = 1'b0;
        node_index[level][n] = '0;
      end
    end

    for (int n = 0; n < WIDTH; n++) begin
      node_found[0][n] = bits[n];
    end

    for (int level = 1; level <= INDEX_BITS; level++) begin
      for (int n = 0; n < (WIDTH >> level); n++) begin
        node_found[level][n] = node_found[level-1][2*n] || node_found[level-1][2*n+1];
        if (node_found[level-1][2*n]) begin
          node_index[level][n] = node_index[level-1][2*n];
        end else begin
          node_index[level][n] = node_index[level-1][2*n+1];
          node_index[level][n][level-1] = 1'b1;
        end
      end
    end
  end

  assign found = node_found[INDEX_BITS][0];
  assign index = node_index[INDEX_BITS][0];

endmodule
