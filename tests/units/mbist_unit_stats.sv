// Statistics stand-in: the bytes and latency collars, 64x64 each
module mbist_unit_stats (
  input  logic       clk,
  input  logic       bist_sel,
  input  logic       bist_rd,
  input  logic       bist_wr,
  input  logic [5:0] bist_addr,
  input  logic       bist_value,
  input  logic       bist_checker,
  input  logic       bist_check,
  input  logic       bist_clear,
  output logic [1:0] bist_fail
);

  sram_1r1w #(
    .DEPTH(64),
    .WIDTH(64)
  ) u_bytes_ram (
    .clk(clk),
    .test_mode(1'b0),
    .rd_en(1'b0),
    .rd_addr(6'd0),
    .rd_data(),
    .wr_en(1'b0),
    .wr_addr(6'd0),
    .wr_data(64'd0),
    .bist_sel(bist_sel),
    .bist_rd(bist_rd),
    .bist_wr(bist_wr),
    .bist_addr(bist_addr),
    .bist_value(bist_value),
    .bist_checker(bist_checker),
    .bist_check(bist_check),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail[0])
  );

  sram_1r1w #(
    .DEPTH(64),
    .WIDTH(64)
  ) u_latency_ram (
    .clk(clk),
    .test_mode(1'b0),
    .rd_en(1'b0),
    .rd_addr(6'd0),
    .rd_data(),
    .wr_en(1'b0),
    .wr_addr(6'd0),
    .wr_data(64'd0),
    .bist_sel(bist_sel),
    .bist_rd(bist_rd),
    .bist_wr(bist_wr),
    .bist_addr(bist_addr),
    .bist_value(bist_value),
    .bist_checker(bist_checker),
    .bist_check(bist_check),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail[1])
  );

endmodule
