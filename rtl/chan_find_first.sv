// Lowest set request as one-hot and index, built as a parallel prefix tree
module chan_find_first #(
  parameter int WIDTH = 128,
  parameter int INDEX_BITS = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0]      request,
  output logic [WIDTH-1:0]      onehot,
  output logic [INDEX_BITS-1:0] index,
  output logic                  any
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0] prefix [LEVELS+1];
  logic [WIDTH-1:0] below;

  // inclusive prefix OR, Sklansky form
  always_comb begin
    prefix[0] = request;
    for (int level = 0; level < LEVELS; level++) begin
      for (int i = 0; i < WIDTH; i++) begin
        if (((i >> level) & 1) == 1) begin
          prefix[level+1][i] = prefix[level][i] | prefix[level][((i >> level) << level) - 1];
        end else begin
          prefix[level+1][i] = prefix[level][i];
        end
      end
    end
  end

  always_comb begin
    below[0] = 1'b0;
    for (int i = 1; i < WIDTH; i++) begin
      below[i] = prefix[LEVELS][i-1];
    end
  end

  assign onehot = request & ~below;
  assign any = prefix[LEVELS][WIDTH-1];

  // index bits as OR trees over the one-hot
  always_comb begin
    for (int b = 0; b < INDEX_BITS; b++) begin
      logic [WIDTH-1:0] select;
      for (int i = 0; i < WIDTH; i++) begin
        select[i] = ((i >> b) & 1) == 1;
      end
      index[b] = |(onehot & select);
    end
  end

endmodule
