// Reset pin register followed by three pipeline registers
module reset_pipe (
  input  logic clk,
  input  logic rst_pin_n,
  output logic rst_early_n,
  output logic rst_n
);

  logic       pin_q;
  logic [2:0] pipe_q;

  always_ff @(posedge clk) begin
    pin_q <= rst_pin_n;
    pipe_q <= {pipe_q[1:0], pin_q};
  end

  // Ports stop accepting from the pin register, before the logic resets
  assign rst_early_n = pin_q;
  assign rst_n = pipe_q[2];

endmodule
