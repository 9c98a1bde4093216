// Completion FIFO stand-in: one 32x46 collar
module mbist_unit_fifo (
  input  logic       clk,
  input  logic       bist_sel,
  input  logic       bist_rd,
  input  logic       bist_wr,
  input  logic [4:0] bist_addr,
  input  logic       bist_value,
  input  logic       bist_checker,
  input  logic       bist_check,
  input  logic       bist_clear,
  output logic       bist_fail
);

  sram_1r1w #(
    .DEPTH(32),
    .WIDTH(46)
  ) u_ram (
    .clk(clk),
    .test_mode(1'b0),
    .rd_en(1'b0),
    .rd_addr(5'd0),
    .rd_data(),
    .wr_en(1'b0),
    .wr_addr(5'd0),
    .wr_data(46'd0),
    .bist_sel(bist_sel),
    .bist_rd(bist_rd),
    .bist_wr(bist_wr),
    .bist_addr(bist_addr),
    .bist_value(bist_value),
    .bist_checker(bist_checker),
    .bist_check(bist_check),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail)
  );

endmodule
