// Index of the lowest set request, as a tree of 2:1 selects.
// Each node passes on the index of its lower half if that half has a request,
// so the index arrives after one select per level, while the selects come from
// OR trees of the same depth. A width that is not a power of two is padded
// with zero requests up to the next power of two.
module chan_index_tree #(
  parameter int WIDTH = 128,
  parameter int INDEX_BITS = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0]      request,
  output logic                  any,
  output logic [INDEX_BITS-1:0] index
);

  localparam int LEVELS = $clog2(WIDTH);
  localparam int SPAN = 2 ** LEVELS;

  logic [SPAN-1:0]       padded;
  logic                  node_any [LEVELS+1][SPAN];
  logic [INDEX_BITS-1:0] node_index [LEVELS+1][SPAN];

  assign padded = SPAN'(request);

  always_comb begin
    for (int i = 0; i < SPAN; i++) begin
      node_any[0][i] = padded[i];
      node_index[0][i] = '0;
    end
    for (int level = 1; level <= LEVELS; level++) begin
      for (int i = 0; i < SPAN; i++) begin
        node_any[level][i] = 1'b0;
        node_index[level][i] = '0;
      end
      for (int i = 0; i < (SPAN >> level); i++) begin
        node_any[level][i] = node_any[level-1][2*i] | node_any[level-1][2*i+1];
        if (node_any[level-1][2*i]) begin
          node_index[level][i] = node_index[level-1][2*i];
        end else begin
          node_index[level][i] = node_index[level-1][2*i+1] | INDEX_BITS'(1 << (level - 1));
        end
      end
    end
  end

  assign any = node_any[LEVELS][0];
  assign index = node_index[LEVELS][0];

endmodule
