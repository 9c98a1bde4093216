// Partition stand-in: link endpoint and both payload collars
module mbist_unit_channel (
  input  logic clk,
  input  logic rst_n,
  input  logic mbist_in,
  output logic mbist_out,
  output logic busy,
  output int   operations
);

  logic       bist_sel;
  logic       bist_rd;
  logic       bist_wr;
  logic [6:0] bist_addr;
  logic       bist_value;
  logic       bist_checker;
  logic       bist_check;
  logic       bist_clear;
  logic       fail_a;
  logic       fail_b;

  mbist_endpoint u_endpoint (
    .clk(clk),
    .rst_n(rst_n),
    .mbist_in(mbist_in),
    .mbist_out(mbist_out),
    .busy(busy),
    .bist_sel(bist_sel),
    .bist_rd(bist_rd),
    .bist_wr(bist_wr),
    .bist_addr(bist_addr),
    .bist_value(bist_value),
    .bist_checker(bist_checker),
    .bist_check(bist_check),
    .bist_clear(bist_clear),
    .fail_a(fail_a),
    .fail_b(fail_b)
  );

  sram_1r1w #(
    .DEPTH(128),
    .WIDTH(64)
  ) u_payload_a (
    .clk(clk),
    .test_mode(1'b0),
    .rd_en(1'b0),
    .rd_addr(7'd0),
    .rd_data(),
    .wr_en(1'b0),
    .wr_addr(7'd0),
    .wr_data(64'd0),
    .bist_sel(bist_sel),
    .bist_rd(bist_rd),
    .bist_wr(bist_wr),
    .bist_addr(bist_addr),
    .bist_value(bist_value),
    .bist_checker(bist_checker),
    .bist_check(bist_check),
    .bist_clear(bist_clear),
    .bist_fail(fail_a)
  );

  sram_1r1w #(
    .DEPTH(128),
    .WIDTH(64)
  ) u_payload_b (
    .clk(clk),
    .test_mode(1'b0),
    .rd_en(1'b0),
    .rd_addr(7'd0),
    .rd_data(),
    .wr_en(1'b0),
    .wr_addr(7'd0),
    .wr_data(64'd0),
    .bist_sel(bist_sel),
    .bist_rd(bist_rd),
    .bist_wr(bist_wr),
    .bist_addr(bist_addr),
    .bist_value(bist_value),
    .bist_checker(bist_checker),
    .bist_check(bist_check),
    .bist_clear(bist_clear),
    .bist_fail(fail_b)
  );

  // March operations since the last clear
  always_ff @(posedge clk) begin
    if (bist_clear) begin
      operations <= 1;
    end else if (bist_rd || bist_wr) begin
      operations <= operations + 1;
    end
  end

endmodule
