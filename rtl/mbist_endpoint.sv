// Partition end of the serial BIST link.
// The controller sends a start bit and two command bits, run then abort. A run
// steps both payload collars through March C- with one sequencer. Every run
// command is answered with exactly one status word (start bit, done, fail A,
// fail B), sent when the March finishes or, with done low, when it is aborted.
module mbist_endpoint #(
  parameter int DEPTH = 128
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     mbist_in,
  output logic                     mbist_out,
  output logic                     busy,
  output logic                     bist_sel,
  output logic                     bist_rd,
  output logic                     bist_wr,
  output logic [$clog2(DEPTH)-1:0] bist_addr,
  output logic                     bist_value,
  output logic                     bist_checker,
  output logic                     bist_check,
  output logic                     bist_clear,
  input  logic                     fail_a,
  input  logic                     fail_b
);

  logic       in_q;
  logic [1:0] receive_count_q;
  logic       run_bit_q;
  logic       run_command_q;
  logic       abort_command_q;
  logic       running_q;
  logic [3:0] status_q;
  logic       sending;
  logic       seq_start;
  logic       seq_done;

  // boundary register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_q <= 1'b0;
    end else begin
      in_q <= mbist_in;
    end
  end

  // command receiver
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      receive_count_q <= 2'd0;
      run_command_q <= 1'b0;
      abort_command_q <= 1'b0;
    end else begin
      run_command_q <= 1'b0;
      abort_command_q <= 1'b0;
      case (receive_count_q)
        2'd0: begin
          if (in_q) begin
            receive_count_q <= 2'd1;
          end
        end
        2'd1: begin
          receive_count_q <= 2'd2;
        end
        default: begin
          run_command_q <= run_bit_q && !in_q;
          abort_command_q <= in_q;
          receive_count_q <= 2'd0;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (receive_count_q == 2'd1) begin
      run_bit_q <= in_q;
    end
  end

  // March on both payload collars
  assign sending = |status_q;
  assign seq_start = run_command_q && !running_q && !sending;

  mbist_seq #(
    .DEPTH(DEPTH)
  ) u_seq (
    .clk(clk),
    .rst_n(rst_n),
    .start(seq_start),
    .abort(abort_command_q),
    .busy(),
    .done(seq_done),
    .bist_sel(bist_sel),
    .bist_rd(bist_rd),
    .bist_wr(bist_wr),
    .bist_addr(bist_addr),
    .bist_value(bist_value),
    .bist_checker(bist_checker),
    .bist_check(bist_check),
    .bist_clear(bist_clear)
  );

  // Status word. The shift register drains to zero, which is also the idle
  // level of the link, so busy may fall while trailing zero bits are still due.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running_q <= 1'b0;
      status_q <= 4'b0000;
    end else if (seq_done) begin
      running_q <= 1'b0;
      status_q <= {1'b1, 1'b1, fail_a, fail_b};
    end else if (abort_command_q && running_q) begin
      running_q <= 1'b0;
      status_q <= {1'b1, 1'b0, fail_a, fail_b};
    end else begin
      running_q <= running_q || seq_start;
      status_q <= {status_q[2:0], 1'b0};
    end
  end

  assign mbist_out = status_q[3];
  assign busy = running_q || sending;

endmodule
