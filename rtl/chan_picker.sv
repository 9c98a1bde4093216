// Pick stage of the subchannel whose eligibility was registered last cycle.
// Each eligible slot carries a rank from 1 to 6, or 7 for a capped queue's
// slot while the choice is on the uncapped queues (see the slot). We take the
// lowest slot of the highest rank from 6 down to 1, unless the refresh
// candidate wins, and a rank 7 slot only when neither is left. A forced
// refresh wins unless a column command or the urgent slot is eligible, and
// any other refresh only when no slot is. The picked slot index addresses
// payload A directly, so its column and write buffer are read at the same
// edge that loads the pick register.
module chan_picker
  import qos_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 phase,

  input  logic [2:0]           rank [NUM_SLOTS],
  input  logic [NUM_SLOTS-1:0] backlog,
  input  logic                 choice_capped,
  output logic [NUM_QUEUES-1:0] eligible_queues,
  input  logic                 refresh_valid,
  input  logic                 refresh_forced,
  input  logic [2:0]           refresh_op,
  input  logic [2:0]           refresh_bg,
  input  logic [1:0]           refresh_bank,

  input  logic [2:0]           slot_op [NUM_SLOTS],
  input  logic [2:0]           slot_bg [NUM_SLOTS],
  input  logic [1:0]           slot_bank [NUM_SLOTS],
  input  logic [ROW_BITS-1:0]  slot_row [NUM_SLOTS],
  input  logic [3:0]           slot_tag [NUM_SLOTS],
  input  logic [4:0]           slot_queue [NUM_SLOTS],
  input  logic                 slot_gen [NUM_SLOTS],

  output logic                 read_enable,
  output logic [SLOT_BITS-1:0] read_address,

  output logic                 pick_valid,
  output logic                 pick_from_slot,
  output logic                 pick_sub,
  output logic [2:0]           pick_op,
  output logic                 pick_activate,
  output logic                 pick_precharge,
  output logic                 pick_read,
  output logic                 pick_write,
  output logic                 pick_refresh,
  output logic [2:0]           pick_bg,
  output logic [1:0]           pick_bank,
  output logic [ROW_BITS-1:0]  pick_row,
  output logic [3:0]           pick_tag,
  output logic [4:0]           pick_queue,
  output logic                 pick_gen,
  output logic [SLOT_BITS-1:0] pick_slot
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

  // The upper half is one slot short when NUM_SLOTS is odd.
  localparam int HALF = (NUM_SLOTS + 1) / 2;

  logic [2:0] rank_q [NUM_SLOTS];
  logic [7:1] present_low_q;
  logic [7:1] present_high_q;
  logic       refresh_valid_q;
  logic       refresh_forced_q;
  logic       choice_capped_q;
  logic [2:0] refresh_op_q;
  logic [2:0] refresh_bg_q;
  logic [1:0] refresh_bank_q;

  // eligibility register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < NUM_SLOTS; i++) begin
        rank_q[i] <= '0;
      end
      present_low_q <= '0;
      present_high_q <= '0;
      refresh_valid_q <= 1'b0;
      choice_capped_q <= 1'b0;
    end else begin
      rank_q <= rank;
      refresh_valid_q <= refresh_valid;
      choice_capped_q <= choice_capped;
      for (int r = 1; r <= 7; r++) begin
        logic [HALF-1:0] ranked_low;
        logic [HALF-1:0] ranked_high;
        for (int i = 0; i < HALF; i++) begin
          ranked_low[i] = rank[i] == 3'(r);
          ranked_high[i] = 1'b0;
          if (HALF + i < NUM_SLOTS) begin
            ranked_high[i] = rank[HALF+i] == 3'(r);
          end
        end
        present_low_q[r] <= |ranked_low;
        present_high_q[r] <= |ranked_high;
      end
    end
  end

  always_ff @(posedge clk) begin
    refresh_forced_q <= refresh_forced;
    refresh_op_q <= refresh_op;
    refresh_bg_q <= refresh_bg;
    refresh_bank_q <= refresh_bank;
  end

  // Queues with work waiting, for the queue choice. A queue counts while it
  // has a queued slot of the subchannel at order count zero, whether or not
  // that slot may issue in this pick. Momentary eligibility flickers with the
  // bank group windows, and a look in a fixed phase to them would miss a
  // queue for good. We look at eight queues in each cycle and each
  // subchannel sees every group once in eight cycles. The views of the
  // subchannel in phase and of the other swap at every edge, like the
  // deficits.
  logic [1:0]            step_q;
  logic [1:0]            group;
  logic [NUM_QUEUES-1:0] current_queues_q;
  logic [NUM_QUEUES-1:0] other_queues_q;
  logic [NUM_QUEUES-1:0] seen_queues;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_q <= '0;
    end else if (phase) begin
      step_q <= step_q + 2'd1;
    end
  end

  assign group = step_q;

  always_comb begin
    seen_queues = other_queues_q;
    for (int k = 0; k < 8; k++) begin
      logic [NUM_SLOTS-1:0] member;
      for (int i = 0; i < NUM_SLOTS; i++) begin
        member[i] = backlog[i] && slot_queue[i] == {group, 3'(k)};
      end
      seen_queues[{group, 3'(k)}] = |member;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_queues_q <= '0;
      other_queues_q <= '0;
    end else begin
      current_queues_q <= seen_queues;
      other_queues_q <= current_queues_q;
    end
  end

  assign eligible_queues = current_queues_q;

  // Slots of the highest rank present, and the half that holds the lowest
  // of them. The half is known from the registers early in the cycle, so
  // each half runs its own 64-wide search and the halves meet in one select.
  // A capped queue's slot waiting in rank 7 comes after every other slot
  // and after refresh, since its queue may be served only when no uncapped
  // queue has an eligible command.
  logic [7:1]           top;
  logic                 low_half;
  logic                 any;
  logic                 any_ranked;
  logic                 any_column;
  logic [2*HALF-1:0]    request;

  always_comb begin
    top = '0;
    for (int r = 6; r >= 1; r--) begin
      if ((present_low_q[r] || present_high_q[r]) && top == '0) begin
        top[r] = 1'b1;
      end
    end
    any_ranked = top != '0;
    // Column commands rank 6 to 3, except while the choice is a capped
    // queue, when the uncapped ACT and PRE take rank 4 and the chosen queue's
    // column commands ranks 3 and 2. Rank 6 may also be the urgent slot.
    any_column = |(present_low_q[6:5] | present_high_q[6:5]) || present_low_q[3] || present_high_q[3];
    if (choice_capped_q) begin
      any_column = any_column || present_low_q[2] || present_high_q[2];
    end else begin
      any_column = any_column || present_low_q[4] || present_high_q[4];
    end
    if (!any_ranked && !refresh_valid_q && (present_low_q[7] || present_high_q[7])) begin
      top[7] = 1'b1;
    end
    low_half = |(top & present_low_q);
    any = top != '0;
    request = '0;
    for (int i = 0; i < NUM_SLOTS; i++) begin
      for (int r = 1; r <= 7; r++) begin
        request[i] = request[i] | (top[r] && rank_q[i] == 3'(r));
      end
    end
  end

  // Lowest slot of that rank in each half. The index comes from a select
  // tree, since it addresses payload A before the edge, and the fields from
  // a one-hot multiplexer.
  localparam int FIELD_BITS = 4 + 3 + 2 + ROW_BITS + 4 + 5 + 1;

  logic [HALF-1:0]        onehot [2];
  logic [SLOT_BITS-2:0]   half_index [2];
  logic [FIELD_BITS-1:0]  half_picked [2];
  logic [FIELD_BITS-1:0]  fields [2*HALF];
  logic [SLOT_BITS-1:0]   index;
  logic [FIELD_BITS-1:0]  picked;

  always_comb begin
    for (int i = 0; i < 2 * HALF; i++) begin
      fields[i] = '0;
    end
    for (int i = 0; i < NUM_SLOTS; i++) begin
      fields[i] = {slot_op[i] == CMD_ACT, slot_op[i] == CMD_PRE, slot_op[i] == CMD_RD, slot_op[i] == CMD_WR,
                   slot_bg[i], slot_bank[i], slot_row[i], slot_tag[i], slot_queue[i], slot_gen[i]};
    end
  end

  for (genvar h = 0; h < 2; h++) begin : g_half
    chan_index_tree #(
      .WIDTH(HALF)
    ) u_tree (
      .request(request[h*HALF+:HALF]),
      .any(),
      .index(half_index[h])
    );

    chan_find_first #(
      .WIDTH(HALF)
    ) u_first (
      .request(request[h*HALF+:HALF]),
      .onehot(onehot[h]),
      .index(),
      .any()
    );

    always_comb begin
      for (int b = 0; b < FIELD_BITS; b++) begin
        logic [HALF-1:0] column;
        for (int i = 0; i < HALF; i++) begin
          column[i] = fields[h*HALF+i][b];
        end
        half_picked[h][b] = |(onehot[h] & column);
      end
    end
  end

  assign index = low_half ? SLOT_BITS'(half_index[0]) : SLOT_BITS'(HALF) + SLOT_BITS'(half_index[1]);
  assign picked = low_half ? half_picked[0] : half_picked[1];

  // The command travels decoded through the multiplexer, so that the flags
  // that reach every slot and bank leave it through one gate.
  logic                field_activate;
  logic                field_precharge;
  logic                field_read;
  logic                field_write;
  logic [2:0]          field_bg;
  logic [1:0]          field_bank;
  logic [ROW_BITS-1:0] field_row;
  logic [3:0]          field_tag;
  logic [4:0]          field_queue;
  logic                field_gen;

  assign {field_activate, field_precharge, field_read, field_write, field_bg, field_bank, field_row, field_tag,
          field_queue, field_gen} = picked;

  // slot or refresh
  logic       take_refresh;
  logic       take_slot;
  logic [2:0] next_op;

  // A forced refresh gives way only to ranks 3 to 6, the column commands and
  // the urgent slot, so it takes no column turn. Column commands never fill
  // two picks of a subchannel in a row, so it is not kept waiting for long.
  // Any other refresh takes only picks that no slot wants.
  assign take_refresh = refresh_valid_q && (refresh_forced_q ? !any_column : !any_ranked);
  assign take_slot = any && !take_refresh;

  assign read_enable = take_slot;
  assign read_address = index;

  always_comb begin
    next_op = refresh_op_q;
    if (!take_refresh) begin
      next_op = ({3{field_activate}} & CMD_ACT) | ({3{field_precharge}} & CMD_PRE) | ({3{field_read}} & CMD_RD)
                | ({3{field_write}} & CMD_WR);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
      pick_from_slot <= 1'b0;
      pick_activate <= 1'b0;
      pick_precharge <= 1'b0;
      pick_read <= 1'b0;
      pick_write <= 1'b0;
      pick_refresh <= 1'b0;
    end else begin
      pick_valid <= take_slot || take_refresh;
      pick_from_slot <= take_slot;
      pick_activate <= take_slot && field_activate;
      pick_precharge <= (take_slot && field_precharge) || (take_refresh && refresh_op_q == CMD_PRE);
      pick_read <= take_slot && field_read;
      pick_write <= take_slot && field_write;
      pick_refresh <= take_refresh && refresh_op_q == CMD_REFSB;
    end
  end

  always_ff @(posedge clk) begin
    pick_sub <= ~phase;
    pick_slot <= index;
    pick_tag <= field_tag;
    pick_queue <= field_queue;
    pick_gen <= field_gen;
    pick_row <= field_row;
    pick_op <= next_op;
    if (take_refresh) begin
      pick_bg <= refresh_bg_q;
      pick_bank <= refresh_bank_q;
    end else begin
      pick_bg <= field_bg;
      pick_bank <= field_bank;
    end
  end

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !assert_armed) take_slot |-> (rank_q[index] inside {[3'd1:3'd7]}))
    else $error("picked slot is not eligible");

endmodule
