// Urgent slot of each subchannel for the age bound.
// A scan finds the largest age among a subchannel's queued slots at order
// count zero, one bit every two cycles from the top, then the first slot with
// that age from the subchannel's start slot on, and makes it urgent if that
// age has reached the age limit. The scans alternate between the subchannels
// every 14 cycles and only fill a subchannel that has no urgent slot. The slot
// stays urgent until its column command leaves, and the start slot then moves
// past it, so slots whose ages have saturated take their turns in slot order.
// The urgent slot's bank and direction go out with it, so that the other slots
// can keep away from what would delay it.
module chan_urgent
  import qos_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 phase,
  input  logic [AGE_BITS-1:0]  age_limit,

  output logic                 scan_sub,
  output logic [AGE_BITS-1:0]  scan_age,
  input  logic [NUM_SLOTS-1:0] scan_hits,
  input  logic [2:0]           slot_bg [NUM_SLOTS],
  input  logic [1:0]           slot_bank [NUM_SLOTS],
  input  logic [NUM_SLOTS-1:0] slot_write,

  input  logic                 column_event,
  input  logic [SLOT_BITS-1:0] event_slot,

  output logic [4:0]           urgent_index [2],
  output logic                 urgent_active,
  output logic [SLOT_BITS-1:0] urgent_slot,
  output logic [2:0]           urgent_bg,
  output logic [1:0]           urgent_bank,
  output logic                 urgent_write
);

  localparam logic [2:0] FIND_STEP = 3'(AGE_BITS);
  localparam logic [2:0] PROMOTE_STEP = 3'(AGE_BITS + 1);

  logic [2:0]           step_q;
  logic                 settle_q;
  logic                 sub_q;
  logic [AGE_BITS-1:0]  best_q;
  logic [AGE_BITS-1:0]  scan_age_q;
  logic                 any_q;
  logic                 found_q;
  logic [SLOT_BITS-1:0] found_slot_q;
  logic                 valid_q [2];
  logic [SLOT_BITS-1:0] slot_q [2];
  logic [2:0]           bg_q [2];
  logic [1:0]           bank_q [2];
  logic                 write_q [2];

  logic                 any_hit;
  logic [SLOT_BITS:0]   first_hit;
  logic                 promote;
  logic                 leaves;

  assign scan_sub = sub_q;
  assign scan_age = scan_age_q;

  // First hit at or after the start slot, else the first hit. Each half is
  // padded to a power of two, so the low index bits name the slot.
  localparam int SPAN = 2 ** SLOT_BITS;

  logic [SLOT_BITS-1:0] start_q [2];
  logic [SPAN-1:0]      from_start;
  logic [SPAN-1:0]      all_hits;

  always_comb begin
    for (int i = 0; i < SPAN; i++) begin
      from_start[i] = SLOT_BITS'(i) >= start_q[sub_q];
    end
  end

  assign all_hits = SPAN'(scan_hits);

  chan_index_tree #(
    .WIDTH(2 * SPAN)
  ) u_first (
    .request({all_hits, all_hits & from_start}),
    .any(any_hit),
    .index(first_hit)
  );

  // Each bit takes a cycle to test and a cycle to settle, since the OR over
  // all slots and the next test value do not fit in one.
  always_ff @(posedge clk) begin
    any_q <= any_hit;
  end

  always_ff @(posedge clk) begin
    logic [AGE_BITS-1:0] best;
    if (!rst_n) begin
      step_q <= '0;
      settle_q <= 1'b0;
      sub_q <= 1'b0;
      best_q <= '0;
      scan_age_q <= AGE_BITS'(1) << (AGE_BITS - 1);
    end else if (step_q == PROMOTE_STEP) begin
      step_q <= '0;
      settle_q <= 1'b0;
      sub_q <= ~sub_q;
      best_q <= '0;
      scan_age_q <= AGE_BITS'(1) << (AGE_BITS - 1);
    end else if (step_q == FIND_STEP) begin
      step_q <= PROMOTE_STEP;
    end else if (!settle_q) begin
      settle_q <= 1'b1;
    end else begin
      best = any_q ? scan_age_q : best_q;
      settle_q <= 1'b0;
      step_q <= step_q + 3'd1;
      best_q <= best;
      if (step_q + 3'd1 < FIND_STEP) begin
        scan_age_q <= best | (AGE_BITS'(1) << (3'(AGE_BITS - 2) - step_q));
      end else begin
        scan_age_q <= best;
      end
    end
  end

  // The slot found must not be one whose column command has left since, at
  // the edge that found it or later.
  logic                 event_column_q;
  logic [SLOT_BITS-1:0] event_slot_q;

  always_ff @(posedge clk) begin
    event_column_q <= column_event && phase == sub_q;
    event_slot_q <= event_slot;
  end

  always_ff @(posedge clk) begin
    if (step_q == FIND_STEP) begin
      found_q <= any_hit && age_limit != '0 && best_q >= age_limit;
      found_slot_q <= first_hit[SLOT_BITS-1:0];
    end
  end

  assign leaves = (column_event && phase == sub_q && event_slot == found_slot_q)
                  || (event_column_q && event_slot_q == found_slot_q);
  assign promote = found_q && !leaves;

  // bank and direction of the slot found
  logic [2:0] found_bg;
  logic [1:0] found_bank;
  logic       found_write;

  always_comb begin
    found_bg = '0;
    found_bank = '0;
    found_write = 1'b0;
    for (int i = 0; i < NUM_SLOTS; i++) begin
      if (found_slot_q == SLOT_BITS'(i)) begin
        found_bg = found_bg | slot_bg[i];
        found_bank = found_bank | slot_bank[i];
        found_write = found_write | slot_write[i];
      end
    end
  end

  logic                 next_valid [2];
  logic [SLOT_BITS-1:0] next_slot [2];
  logic                 taking [2];

  for (genvar s = 0; s < 2; s++) begin : g_sub
    logic served;
    logic kept;

    assign served = column_event && phase == 1'(s) && event_slot == slot_q[s];
    assign kept = valid_q[s] && !served && age_limit != '0;
    assign taking[s] = step_q == PROMOTE_STEP && sub_q == 1'(s) && !kept && promote;

    always_comb begin
      next_valid[s] = kept;
      next_slot[s] = slot_q[s];
      if (taking[s]) begin
        next_valid[s] = 1'b1;
        next_slot[s] = found_slot_q;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_q[s] <= 1'b0;
        slot_q[s] <= '0;
      end else begin
        valid_q[s] <= next_valid[s];
        slot_q[s] <= next_slot[s];
      end
    end

    // start slot of the next turn
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        start_q[s] <= '0;
      end else if (valid_q[s] && served) begin
        start_q[s] <= slot_q[s] + 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bg_q[s] <= '0;
        bank_q[s] <= '0;
        write_q[s] <= 1'b0;
      end else if (taking[s]) begin
        bg_q[s] <= found_bg;
        bank_q[s] <= found_bank;
        write_q[s] <= found_write;
      end
    end

    assign urgent_index[s] = {bg_q[s], bank_q[s]};
  end

  // the urgent slot of the subchannel in the next phase, registered
  logic                 phase_valid_q;
  logic [SLOT_BITS-1:0] phase_slot_q;
  logic [2:0]           phase_bg_q;
  logic [1:0]           phase_bank_q;
  logic                 phase_write_q;
  logic                 promoting;

  assign promoting = taking[~phase];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_valid_q <= 1'b0;
      phase_slot_q <= '0;
    end else begin
      phase_valid_q <= next_valid[~phase];
      phase_slot_q <= next_slot[~phase];
    end
  end

  always_ff @(posedge clk) begin
    phase_bg_q <= promoting ? found_bg : bg_q[~phase];
    phase_bank_q <= promoting ? found_bank : bank_q[~phase];
    phase_write_q <= promoting ? found_write : write_q[~phase];
  end

  assign urgent_active = phase_valid_q;
  assign urgent_slot = phase_slot_q;
  assign urgent_bg = phase_bg_q;
  assign urgent_bank = phase_bank_q;
  assign urgent_write = phase_write_q;

endmodule
