// Queue choice of both subchannels by deficit round robin over the 32 queues.
// In a subchannel's eligibility cycle we choose, from the queues that had an
// eligible slot in its recent eligibility, the next one at or after the
// previous choice: first among uncapped queues with a positive deficit, then
// uncapped ones, then capped ones in the same two steps. When the first set of
// a class is empty every queue of that subchannel adds its quantum. Each
// column command costs its queue QUEUE_COST. The choice serves the next
// eligibility of that subchannel, so a deficit may run below zero by a few
// commands.
module chan_queues
  import qos_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    qos_valid,
  input  logic [4:0]              qos_queue,
  input  logic [QUANTUM_BITS-1:0] qos_quantum,
  input  logic                    qos_cap,
  output logic [NUM_QUEUES-1:0]   capped,

  input  logic [NUM_QUEUES-1:0]   eligible_queues,
  input  logic                    charge,
  input  logic [4:0]              charge_queue,

  output logic                    choice_valid,
  output logic [4:0]              choice
);

  localparam int DEFICIT_MAX = 2 ** (DEFICIT_BITS - 1) - 1;
  localparam int DEFICIT_MIN = -(2 ** (DEFICIT_BITS - 1));

  logic [QUANTUM_BITS-1:0] quantum_q [NUM_QUEUES];
  logic [NUM_QUEUES-1:0]   cap_q;

  // The state of the subchannel in phase sits in the current registers and
  // that of the other in the other registers, and the two swap at every
  // edge, so nothing here selects by phase.
  logic signed [DEFICIT_BITS-1:0] current_deficit_q [NUM_QUEUES];
  logic signed [DEFICIT_BITS-1:0] other_deficit_q [NUM_QUEUES];
  logic                           current_valid_q;
  logic                           other_valid_q;
  logic [4:0]                     current_choice_q;
  logic [4:0]                     other_choice_q;

  // quantum and cap table
  always_ff @(posedge clk) begin
    for (int q = 0; q < NUM_QUEUES; q++) begin
      if (!rst_n) begin
        quantum_q[q] <= QUANTUM_BITS'(QUANTUM_RESET);
        cap_q[q] <= 1'b0;
      end else if (qos_valid && qos_queue == 5'(q)) begin
        quantum_q[q] <= qos_quantum;
        cap_q[q] <= qos_cap;
      end
    end
  end

  assign capped = cap_q;

  // choice for the subchannel in phase
  logic [NUM_QUEUES-1:0] positive;
  logic [NUM_QUEUES-1:0] candidates [4];
  logic [NUM_QUEUES-1:0] at_or_after;
  logic [4:0]            found [4];
  logic [3:0]            found_any;
  logic                  next_valid;
  logic [4:0]            next_choice;
  logic                  replenish;

  always_comb begin
    for (int q = 0; q < NUM_QUEUES; q++) begin
      positive[q] = current_deficit_q[q] > 0;
      at_or_after[q] = 5'(q) >= current_choice_q;
    end
  end

  assign candidates[0] = eligible_queues & ~cap_q & positive;
  assign candidates[1] = eligible_queues & ~cap_q;
  assign candidates[2] = eligible_queues & cap_q & positive;
  assign candidates[3] = eligible_queues & cap_q;

  for (genvar k = 0; k < 4; k++) begin : g_round
    logic [5:0] index;

    chan_find_first #(
      .WIDTH(2 * NUM_QUEUES)
    ) u_first (
      .request({candidates[k], candidates[k] & at_or_after}),
      .onehot(),
      .index(index),
      .any(found_any[k])
    );

    assign found[k] = index[4:0];
  end

  always_comb begin
    next_valid = 1'b1;
    replenish = 1'b0;
    next_choice = found[3];
    if (found_any[0]) begin
      next_choice = found[0];
    end else if (found_any[1]) begin
      next_choice = found[1];
      replenish = 1'b1;
    end else if (found_any[2]) begin
      next_choice = found[2];
    end else if (found_any[3]) begin
      replenish = 1'b1;
    end else begin
      next_valid = 1'b0;
    end
  end

  // The choice serves this subchannel's next eligibility, when it is the
  // current one again, and the slots read it from there.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_valid_q <= 1'b0;
      other_valid_q <= 1'b0;
      current_choice_q <= '0;
      other_choice_q <= '0;
    end else begin
      current_valid_q <= other_valid_q;
      current_choice_q <= other_choice_q;
      other_valid_q <= next_valid;
      if (next_valid) begin
        other_choice_q <= next_choice;
      end else begin
        other_choice_q <= current_choice_q;
      end
    end
  end

  assign choice_valid = current_valid_q;
  assign choice = current_choice_q;

  // the quantum is added one edge after the choice that calls for it
  logic replenish_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replenish_q <= 1'b0;
    end else begin
      replenish_q <= replenish;
    end
  end

  // Deficits. The current subchannel is charged for the column command in
  // the event register, and the other one is replenished on the edge after
  // its choice.
  for (genvar q = 0; q < NUM_QUEUES; q++) begin : g_queue
    logic signed [DEFICIT_BITS:0] current;
    logic signed [DEFICIT_BITS:0] other;
    logic signed [DEFICIT_BITS:0] charged;
    logic signed [DEFICIT_BITS:0] added;

    assign current = {current_deficit_q[q][DEFICIT_BITS-1], current_deficit_q[q]};
    assign other = {other_deficit_q[q][DEFICIT_BITS-1], other_deficit_q[q]};
    assign charged = (charge && charge_queue == 5'(q)) ? current - $signed((DEFICIT_BITS + 1)'(QUEUE_COST)) : current;
    assign added = replenish_q ? other + $signed({2'b00, quantum_q[q]}) : other;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        current_deficit_q[q] <= '0;
        other_deficit_q[q] <= '0;
      end else begin
        current_deficit_q[q] <= (added > $signed((DEFICIT_BITS + 1)'(DEFICIT_MAX))) ? DEFICIT_BITS'(DEFICIT_MAX)
                                : added[DEFICIT_BITS-1:0];
        other_deficit_q[q] <= (charged < $signed((DEFICIT_BITS + 1)'(DEFICIT_MIN))) ? DEFICIT_BITS'(DEFICIT_MIN)
                              : charged[DEFICIT_BITS-1:0];
      end
    end
  end

endmodule
