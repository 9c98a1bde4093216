// Bandwidth meter.
// Each queue counts its taken responses over windows of METER_WINDOW cycles.
// At the end of a window a queue is capped for the next one when its count
// was above 4 * (LIMIT + 1), so a LIMIT of 255 never caps. The update bus walks the queues in order, one a cycle,
// and carries each queue's quantum and cap to all partitions.
module top_meter
  import qos_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst_n,

  input  logic                                      take_valid,
  input  logic [4:0]                                take_queue,

  input  logic [NUM_QUEUES-1:0][QUANTUM_BITS-1:0]   alloc,
  input  logic [NUM_QUEUES-1:0][7:0]                limit,

  output logic [NUM_QUEUES-1:0]                     cap,

  output logic                                      qos_valid,
  output logic [4:0]                                qos_queue,
  output logic [QUANTUM_BITS-1:0]                   qos_quantum,
  output logic                                      qos_cap
);

  // Counts saturate at 1,023, below the largest bound of 4 * 256.
  localparam int COUNT_BITS = 10;
  localparam int WINDOW_BITS = $clog2(METER_WINDOW);

  logic [WINDOW_BITS-1:0]                window;
  logic                                  window_end;
  logic [NUM_QUEUES-1:0][COUNT_BITS-1:0] count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window <= '0;
    end else begin
      window <= window + 1'b1;
    end
  end

  assign window_end = window == '1;

  // Response counts and caps. A response taken in the last cycle of a window
  // counts in the next one, which keeps the compare off the increment.
  always_ff @(posedge clk) begin
    for (int q = 0; q < NUM_QUEUES; q++) begin
      if (!rst_n) begin
        count[q] <= '0;
        cap[q] <= 1'b0;
      end else if (window_end) begin
        count[q] <= COUNT_BITS'(take_valid && take_queue == q[4:0]);
        cap[q] <= {1'b0, count[q]} > {1'b0, limit[q], 2'b00} + 11'd4;
      end else if (take_valid && take_queue == q[4:0] && count[q] != '1) begin
        count[q] <= count[q] + 1'b1;
      end
    end
  end

  // update bus
  logic [4:0] pointer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= '0;
      qos_valid <= 1'b0;
    end else begin
      pointer <= pointer + 1'b1;
      qos_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    qos_queue <= pointer;
    qos_quantum <= alloc[pointer] == '0 ? QUANTUM_BITS'(1) : alloc[pointer];
    qos_cap <= cap[pointer];
  end

endmodule
