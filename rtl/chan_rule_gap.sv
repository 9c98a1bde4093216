// Assertion that a second kind of command leaves at least CYCLES cycles after
// a first kind, for the DRAM timing rules
module chan_rule_gap #(
  parameter int CYCLES = 4
) (
  input logic clk,
  input logic rst_n,
  input logic first,
  input logic second
);

  // Assertions wait until the reset has been low for eight cycles, which no
  // random start of the reset pipeline shows, so they judge nothing that the
  // pin's reset has not reached. Every reset is longer than that.
  logic [3:0] reset_cycles = 4'd0;
  logic       assert_armed;

  always_ff @(posedge clk) begin
    if (reset_cycles != 4'd8) begin
      reset_cycles <= rst_n ? 4'd0 : reset_cycles + 4'd1;
    end
  end

  assign assert_armed = reset_cycles == 4'd8;

  localparam int BITS = $clog2(CYCLES);

  logic [BITS-1:0] quiet_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quiet_q <= '0;
    end else if (first) begin
      quiet_q <= BITS'(CYCLES - 1);
    end else if (quiet_q != '0) begin
      quiet_q <= quiet_q - 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !assert_armed) second |-> quiet_q == '0)
    else $error("DRAM timing rule of %0d cycles broken", CYCLES);

endmodule
