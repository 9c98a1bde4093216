// Reset pin register followed by three pipeline registers. The last stage
// is copied once for each unit that it resets, so that each copy can stand
// beside its unit's registers.
module reset_pipe #(
  parameter int UNITS = 1
) (
  input  logic             clk,
  input  logic             rst_pin_n,
  output logic             rst_early_n,
  output logic [UNITS-1:0] rst_n
);

  logic       pin_q;
  logic [1:0] pipe_q;

  always_ff @(posedge clk) begin
    pin_q <= rst_pin_n;
    pipe_q <= {pipe_q[0], pin_q};
    rst_n <= {UNITS{pipe_q[1]}};
  end

  // Ports stop accepting from the pin register, before the logic resets
  assign rst_early_n = pin_q;

endmodule
