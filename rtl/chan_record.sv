// Record stage: one completed slot per cycle to the completion FIFO.
// We choose the lowest done slot a cycle ahead, take it while a record
// credit is left, read its tag, LD and arrival from payload B, and send the
// record two cycles later from the output register. The slot turns recorded
// at the edge that takes it.
module chan_record
  import qos_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic [NUM_SLOTS-1:0] done,
  input  logic [NUM_SLOTS-1:0] error,
  input  logic [NUM_SLOTS-1:0] write,
  input  logic [NUM_SLOTS-1:0] class_bit,
  input  logic [NUM_SLOTS-1:0] gen,
  input  logic                 credit_return,
  output logic [NUM_SLOTS-1:0] take,

  output logic                 read_enable,
  output logic [SLOT_BITS-1:0] read_address,
  input  logic [63:0]          payload,

  output logic                 rec_valid,
  output logic [REC_BITS-1:0]  rec_data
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

  localparam int CREDIT_BITS = $clog2(RECORD_CREDITS + 1);

  logic [CREDIT_BITS-1:0] credits_q;
  logic                   chosen_q;
  logic [SLOT_BITS-1:0]   chosen_slot_q;
  logic [NUM_SLOTS-1:0]   chosen;
  logic                   send;
  logic                   next_any;
  logic [SLOT_BITS-1:0]   next_slot;

  always_comb begin
    for (int i = 0; i < NUM_SLOTS; i++) begin
      chosen[i] = chosen_slot_q == SLOT_BITS'(i);
    end
  end

  assign send = chosen_q && credits_q != '0;
  assign take = send ? chosen : '0;

  // the next choice, less the slot taken now
  chan_index_tree #(
    .WIDTH(NUM_SLOTS)
  ) u_next (
    .request(done & ~take),
    .any(next_any),
    .index(next_slot)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chosen_q <= 1'b0;
    end else begin
      chosen_q <= next_any;
    end
    chosen_slot_q <= next_slot;
  end

  // credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_q <= CREDIT_BITS'(RECORD_CREDITS);
    end else if (send && !credit_return) begin
      credits_q <= credits_q - 1'b1;
    end else if (credit_return && !send && credits_q != CREDIT_BITS'(RECORD_CREDITS)) begin
      credits_q <= credits_q + 1'b1;
    end
  end

  // slot fields, then the payload read
  logic                 taken_q;
  logic [SLOT_BITS-1:0] taken_slot_q;
  logic [3:0]           taken_bits_q;
  logic                 reading_q;
  logic [SLOT_BITS-1:0] reading_slot_q;
  logic [3:0]           reading_bits_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken_q <= 1'b0;
      reading_q <= 1'b0;
    end else begin
      taken_q <= send;
      reading_q <= taken_q;
    end
  end

  always_ff @(posedge clk) begin
    taken_slot_q <= chosen_slot_q;
    taken_bits_q <= {|(chosen & gen), |(chosen & error), |(chosen & write), |(chosen & class_bit)};
    reading_slot_q <= taken_slot_q;
    reading_bits_q <= taken_bits_q;
  end

  assign read_enable = taken_q;
  assign read_address = taken_slot_q;

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec_valid <= 1'b0;
      rec_data <= '0;
    end else begin
      rec_valid <= reading_q;
      if (reading_q) begin
        rec_data <= {payload[34:20], reading_bits_q[3], 7'(reading_slot_q), reading_bits_q[2:0],
                     payload[19:0]};
      end else begin
        rec_data <= '0;
      end
    end
  end

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !assert_armed) !(credit_return && !send && credits_q == CREDIT_BITS'(RECORD_CREDITS)))
    else $error("record credit returned beyond the FIFO depth");
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !assert_armed) send |-> (done & chosen) != '0)
    else $error("record of a slot that is not done");

endmodule
