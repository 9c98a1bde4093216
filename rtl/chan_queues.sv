// Queue choice of both subchannels by deficit round robin over the 32 queues.
// In a subchannel's eligibility cycle we choose, from the queues that had an
// eligible slot in its recent eligibility, the next one at or after the
// previous choice whose deficit is positive, uncapped queues first and capped
// ones only when no uncapped queue is eligible. When no queue of that class is
// positive, every queue adds its quantum times the smallest power of two that
// makes one of them positive, and the choice goes to the next of those. Each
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
  // ready[0] marks the positive deficits, and ready[k] those that turn
  // positive when the quantum is added 2 ** (k - 1) times. Ten steps reach
  // from the deficit floor with a quantum of one.
  localparam int STEPS = 11;
  localparam int GROWN_BITS = QUANTUM_BITS + STEPS - 2;

  logic [NUM_QUEUES-1:0] ready [STEPS];
  logic [NUM_QUEUES-1:0] uncapped_eligible;
  logic [NUM_QUEUES-1:0] capped_eligible;
  logic [NUM_QUEUES-1:0] class_eligible;
  logic [STEPS-1:0]      hits;
  logic [STEPS-1:0]      step;
  logic [NUM_QUEUES-1:0] candidates;
  logic [NUM_QUEUES-1:0] at_or_after;
  logic [5:0]            found;
  logic                  found_any;
  logic                  next_valid;
  logic [4:0]            next_choice;
  logic                  replenish;
  logic [3:0]            replenish_shift;

  always_comb begin
    for (int q = 0; q < NUM_QUEUES; q++) begin
      logic [DEFICIT_BITS:0] shortfall;
      shortfall = -{current_deficit_q[q][DEFICIT_BITS-1], current_deficit_q[q]};
      ready[0][q] = current_deficit_q[q] > 0;
      for (int k = 1; k < STEPS; k++) begin
        logic [GROWN_BITS-1:0] grown;
        grown = GROWN_BITS'(quantum_q[q]) << (k - 1);
        ready[k][q] = ready[0][q] || grown > GROWN_BITS'(shortfall);
      end
      at_or_after[q] = 5'(q) >= current_choice_q;
    end
  end

  assign uncapped_eligible = eligible_queues & ~cap_q;
  assign capped_eligible = eligible_queues & cap_q;
  assign class_eligible = (uncapped_eligible != '0) ? uncapped_eligible : capped_eligible;

  // Smallest step at which a queue of the class is ready. With no step a
  // queue of quantum zero stays at the floor, and the class as a whole
  // competes after the largest step.
  always_comb begin
    for (int k = 0; k < STEPS; k++) begin
      hits[k] = (class_eligible & ready[k]) != '0;
    end
    step = hits & ~(hits - 1'b1);
    candidates = class_eligible;
    replenish = class_eligible != '0;
    replenish_shift = 4'(STEPS - 2);
    for (int k = 0; k < STEPS; k++) begin
      if (step[k]) begin
        candidates = class_eligible & ready[k];
        replenish = k != 0;
        replenish_shift = (k == 0) ? 4'd0 : 4'(k - 1);
      end
    end
  end

  chan_find_first #(
    .WIDTH(2 * NUM_QUEUES)
  ) u_first (
    .request({candidates, candidates & at_or_after}),
    .onehot(),
    .index(found),
    .any(found_any)
  );

  assign next_valid = found_any;
  assign next_choice = found[4:0];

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
  logic       replenish_q;
  logic [3:0] replenish_shift_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replenish_q <= 1'b0;
      replenish_shift_q <= '0;
    end else begin
      replenish_q <= replenish;
      replenish_shift_q <= replenish_shift;
    end
  end

  // Deficits. The current subchannel is charged for the column command in
  // the event register, and the other one is replenished on the edge after
  // its choice.
  for (genvar q = 0; q < NUM_QUEUES; q++) begin : g_queue
    localparam int SUM_BITS = GROWN_BITS + 2;

    logic signed [DEFICIT_BITS:0] current;
    logic signed [SUM_BITS-1:0]   other;
    logic signed [DEFICIT_BITS:0] charged;
    logic signed [SUM_BITS-1:0]   added;

    assign current = {current_deficit_q[q][DEFICIT_BITS-1], current_deficit_q[q]};
    assign other = SUM_BITS'(other_deficit_q[q]);
    assign charged = (charge && charge_queue == 5'(q)) ? current - $signed((DEFICIT_BITS + 1)'(QUEUE_COST)) : current;
    assign added = replenish_q ? other + $signed(SUM_BITS'(quantum_q[q]) << replenish_shift_q) : other;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        current_deficit_q[q] <= '0;
        other_deficit_q[q] <= '0;
      end else begin
        current_deficit_q[q] <= (added > $signed(SUM_BITS'(DEFICIT_MAX))) ? DEFICIT_BITS'(DEFICIT_MAX)
                                : added[DEFICIT_BITS-1:0];
        other_deficit_q[q] <= (charged < $signed((DEFICIT_BITS + 1)'(DEFICIT_MIN))) ? DEFICIT_BITS'(DEFICIT_MIN)
                              : charged[DEFICIT_BITS-1:0];
      end
    end
  end

endmodule
