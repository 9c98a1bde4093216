// March C- sequencer for one or more BIST collars of the same depth.
// A run steps through the six March elements, one operation a cycle, first with
// the solid and then with the checkerboard background. Each collar control is
// decoded from the next state into a flop. Done comes two cycles after the last
// read, once its check has reached the collars' fail flags.
module mbist_seq #(
  parameter int DEPTH = 128
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     start,
  input  logic                     abort,
  output logic                     busy,
  output logic                     done,
  output logic                     bist_sel,
  output logic                     bist_rd,
  output logic                     bist_wr,
  output logic [$clog2(DEPTH)-1:0] bist_addr,
  output logic                     bist_value,
  output logic                     bist_checker,
  output logic                     bist_check,
  output logic                     bist_clear
);

  localparam int ADDR_BITS = $clog2(DEPTH);
  localparam logic [ADDR_BITS-1:0] LAST_ADDR = ADDR_BITS'(DEPTH - 1);

  // March elements: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
  localparam logic [2:0] FIRST_ELEMENT = 3'd0;
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  logic                 marching_q;
  logic                 draining_q;
  logic                 checker_q;
  logic [2:0]           element_q;
  logic                 second_q;
  logic [ADDR_BITS-1:0] addr_q;

  logic                 single_op;
  logic                 descending;
  logic                 word_end;
  logic                 element_end;
  logic                 run_end;
  logic                 finishing;

  logic                 next_marching;
  logic                 next_checker;
  logic [2:0]           next_element;
  logic                 next_second;
  logic [ADDR_BITS-1:0] next_addr;
  logic                 next_descending;

  // position in the March
  assign single_op = (element_q == FIRST_ELEMENT) || (element_q == LAST_ELEMENT);
  assign descending = (element_q == 3'd3) || (element_q == 3'd4);
  assign word_end = single_op || second_q;
  assign element_end = word_end && (addr_q == (descending ? '0 : LAST_ADDR));
  assign run_end = element_end && (element_q == LAST_ELEMENT) && checker_q;
  assign finishing = marching_q && run_end && !abort;
  assign next_descending = (next_element == 3'd3) || (next_element == 3'd4);

  // next operation
  always_comb begin
    next_marching = marching_q;
    next_checker = checker_q;
    next_element = element_q;
    next_second = second_q;
    next_addr = addr_q;

    if (!marching_q) begin
      if (start && !busy) begin
        next_marching = 1'b1;
        next_checker = 1'b0;
        next_element = FIRST_ELEMENT;
        next_second = 1'b0;
        next_addr = '0;
      end
    end else if (abort || run_end) begin
      next_marching = 1'b0;
    end else if (!word_end) begin
      next_second = 1'b1;
    end else if (!element_end) begin
      next_second = 1'b0;
      next_addr = descending ? addr_q - 1'b1 : addr_q + 1'b1;
    end else begin
      next_second = 1'b0;
      if (element_q == LAST_ELEMENT) begin
        next_checker = 1'b1;
        next_element = FIRST_ELEMENT;
      end else begin
        next_element = element_q + 3'd1;
      end
      next_addr = next_descending ? LAST_ADDR : '0;
    end
  end

  // March state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      marching_q <= 1'b0;
      draining_q <= 1'b0;
      done <= 1'b0;
    end else begin
      marching_q <= next_marching;
      draining_q <= finishing;
      done <= draining_q && !abort;
    end
  end

  always_ff @(posedge clk) begin
    checker_q <= next_checker;
    element_q <= next_element;
    second_q <= next_second;
    addr_q <= next_addr;
  end

  // collar controls
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      bist_rd <= 1'b0;
      bist_wr <= 1'b0;
      bist_check <= 1'b0;
      bist_clear <= 1'b0;
    end else begin
      busy <= next_marching || finishing;
      bist_rd <= next_marching && (next_element != FIRST_ELEMENT) && !next_second;
      bist_wr <= next_marching && ((next_element == FIRST_ELEMENT) || next_second);
      bist_check <= bist_rd && !abort;
      bist_clear <= next_marching && !marching_q;
    end
  end

  always_ff @(posedge clk) begin
    case (next_element)
      3'd1,
      3'd3: bist_value <= next_second;
      3'd2,
      3'd4: bist_value <= !next_second;
      default: bist_value <= 1'b0;
    endcase
  end

  assign bist_sel = busy;
  assign bist_addr = addr_q;
  assign bist_checker = checker_q;

endmodule
