// Queue choice of both subchannels by deficit round robin over the 32 queues.
// In a subchannel's eligibility cycle we choose among the queues that the
// picker's view shows with work waiting, uncapped ones first and capped ones
// only when no uncapped queue is in the view. The choice stays on the
// previous one while its deficit is positive, and otherwise goes to the next
// queue with a positive deficit. When no queue of that class is positive, a
// round begins in the same cycle: every queue adds its quantum times a power
// of two, and the choice goes to the next queue that the round makes
// positive. The power of two gives the largest quantum of the class at least
// two column commands, so that small quanta cost no run of empty rounds, and
// it is the same for every queue of a round, so every round keeps the
// quanta's ratio. Each column command costs its queue QUEUE_COST. The choice
// serves the next eligibility of that subchannel, so a deficit may run below
// zero by a few commands.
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
  output logic [4:0]              choice,
  output logic                    choice_capped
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
  logic                           current_capped_q;
  logic                           other_capped_q;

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
  localparam int ROUND_UNITS = 2 * QUEUE_COST;
  localparam int SHIFT_MAX = $clog2(ROUND_UNITS);
  localparam int SHIFTED_BITS = QUANTUM_BITS + SHIFT_MAX;
  localparam int SUM_BITS = DEFICIT_BITS + 2;

  logic [NUM_QUEUES-1:0]   positive;
  logic [NUM_QUEUES-1:0]   positive_after_round;
  logic [NUM_QUEUES-1:0]   uncapped_eligible;
  logic [NUM_QUEUES-1:0]   capped_eligible;
  logic [NUM_QUEUES-1:0]   class_eligible;
  logic [NUM_QUEUES-1:0]   candidates;
  logic [NUM_QUEUES-1:0]   round_candidates;
  logic [NUM_QUEUES-1:0]   at_or_after;
  logic [5:0]              found_positive;
  logic                    any_positive;
  logic [5:0]              found_round;
  logic                    any_round;
  logic [QUANTUM_BITS-1:0] class_quanta;
  logic [2:0]              round_shift;
  logic [2:0]              current_shift_q;
  logic [2:0]              other_shift_q;
  logic                    next_valid;
  logic [4:0]              next_choice;
  logic                    replenish;
  logic signed [SUM_BITS-1:0]     with_round [NUM_QUEUES];

  // A round adds the quantum shifted by the power of two found at the
  // subchannel's previous eligibility, which keeps the search for it out of
  // the choice's path. An addition over the deficit's range saturates anyway,
  // so it is held to the largest deficit first.
  always_comb begin
    for (int q = 0; q < NUM_QUEUES; q++) begin
      logic [SHIFTED_BITS-1:0] shifted;
      logic [DEFICIT_BITS:0]   addend;
      shifted = SHIFTED_BITS'(quantum_q[q]) << current_shift_q;
      addend = (shifted > SHIFTED_BITS'(2 * DEFICIT_MAX + 1)) ? (DEFICIT_BITS + 1)'(2 * DEFICIT_MAX + 1)
               : shifted[DEFICIT_BITS:0];
      with_round[q] = SUM_BITS'(current_deficit_q[q]) + $signed({1'b0, addend});
      positive[q] = current_deficit_q[q] > 0;
      positive_after_round[q] = with_round[q] > 0;
      at_or_after[q] = 5'(q) >= current_choice_q;
    end
  end

  assign uncapped_eligible = eligible_queues & ~cap_q;
  assign capped_eligible = eligible_queues & cap_q;
  assign class_eligible = (uncapped_eligible != '0) ? uncapped_eligible : capped_eligible;
  assign candidates = class_eligible & positive;
  assign round_candidates = class_eligible & positive_after_round;

  chan_find_first #(
    .WIDTH(2 * NUM_QUEUES)
  ) u_positive (
    .request({candidates, candidates & at_or_after}),
    .onehot(),
    .index(found_positive),
    .any(any_positive)
  );

  chan_find_first #(
    .WIDTH(2 * NUM_QUEUES)
  ) u_round (
    .request({round_candidates, round_candidates & at_or_after}),
    .onehot(),
    .index(found_round),
    .any(any_round)
  );

  always_comb begin
    next_valid = 1'b1;
    replenish = 1'b0;
    next_choice = found_positive[4:0];
    if (!any_positive) begin
      next_choice = found_round[4:0];
      next_valid = any_round;
      replenish = class_eligible != '0;
    end
  end

  // power of two for the next round, from the highest bit set in any quantum
  // of the class
  always_comb begin
    class_quanta = '0;
    for (int q = 0; q < NUM_QUEUES; q++) begin
      if (class_eligible[q]) begin
        class_quanta = class_quanta | quantum_q[q];
      end
    end
    round_shift = 3'(SHIFT_MAX);
    for (int b = 0; b < QUANTUM_BITS; b++) begin
      if (class_quanta[b]) begin
        round_shift = (b >= SHIFT_MAX) ? 3'd0 : 3'(SHIFT_MAX - b);
      end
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
      current_shift_q <= '0;
      other_shift_q <= '0;
      current_capped_q <= 1'b0;
      other_capped_q <= 1'b0;
    end else begin
      current_valid_q <= other_valid_q;
      current_choice_q <= other_choice_q;
      other_valid_q <= next_valid;
      if (next_valid) begin
        other_choice_q <= next_choice;
      end else begin
        other_choice_q <= current_choice_q;
      end
      current_shift_q <= other_shift_q;
      other_shift_q <= round_shift;
      current_capped_q <= other_capped_q;
      other_capped_q <= next_valid && uncapped_eligible == '0;
    end
  end

  assign choice_valid = current_valid_q;
  assign choice = current_choice_q;
  assign choice_capped = current_capped_q;

  // Deficits. The subchannel in phase is charged for the column command in
  // the event register and takes its round, if one begins, at the same edge.
  for (genvar q = 0; q < NUM_QUEUES; q++) begin : g_queue
    logic signed [SUM_BITS-1:0] base;
    logic signed [SUM_BITS-1:0] charged;

    assign base = replenish ? with_round[q] : SUM_BITS'(current_deficit_q[q]);
    assign charged = (charge && charge_queue == 5'(q)) ? base - SUM_BITS'(QUEUE_COST) : base;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        current_deficit_q[q] <= '0;
        other_deficit_q[q] <= '0;
      end else begin
        current_deficit_q[q] <= other_deficit_q[q];
        if (charged > $signed(SUM_BITS'(DEFICIT_MAX))) begin
          other_deficit_q[q] <= DEFICIT_BITS'(DEFICIT_MAX);
        end else if (charged < $signed(SUM_BITS'(DEFICIT_MIN))) begin
          other_deficit_q[q] <= DEFICIT_BITS'(DEFICIT_MIN);
        end else begin
          other_deficit_q[q] <= charged[DEFICIT_BITS-1:0];
        end
      end
    end
  end

endmodule
