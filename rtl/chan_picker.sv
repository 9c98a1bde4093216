// Pick stage of the subchannel whose eligibility was registered last cycle.
// Each eligible slot carries a rank from 1 to 6, or 7 while it waits for its
// capped queue (see the slot). We take the lowest slot of the highest rank
// from 6 down to 1, unless the refresh candidate is forced or no slot is
// eligible. The picked slot index
// addresses payload A directly, so its column and write buffer are read at the
// same edge that loads the pick register.
module chan_picker
  import qos_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 phase,

  input  logic [2:0]           rank [NUM_SLOTS],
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

  logic [2:0] rank_q [NUM_SLOTS];
  logic [6:1] present_q;
  logic       refresh_valid_q;
  logic       refresh_forced_q;
  logic [2:0] refresh_op_q;
  logic [2:0] refresh_bg_q;
  logic [1:0] refresh_bank_q;

  // eligibility register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < NUM_SLOTS; i++) begin
        rank_q[i] <= '0;
      end
      present_q <= '0;
      refresh_valid_q <= 1'b0;
    end else begin
      rank_q <= rank;
      refresh_valid_q <= refresh_valid;
      for (int r = 1; r <= 6; r++) begin
        logic [NUM_SLOTS-1:0] ranked;
        for (int i = 0; i < NUM_SLOTS; i++) begin
          ranked[i] = rank[i] == 3'(r);
        end
        present_q[r] <= |ranked;
      end
    end
  end

  always_ff @(posedge clk) begin
    refresh_forced_q <= refresh_forced;
    refresh_op_q <= refresh_op;
    refresh_bg_q <= refresh_bg;
    refresh_bank_q <= refresh_bank;
  end

  // Queues with an eligible slot, for the queue choice. We look at eight
  // queues in each pick cycle, so each subchannel's view is renewed every
  // eight cycles.
  logic [1:0]            group_q;
  logic [NUM_QUEUES-1:0] eligible_queues_q [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_q <= '0;
    end else if (phase) begin
      group_q <= group_q + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      logic [NUM_SLOTS-1:0] member;
      for (int i = 0; i < NUM_SLOTS; i++) begin
        member[i] = rank_q[i] != 3'd0 && slot_queue[i] == {group_q, 3'(k)};
      end
      if (!rst_n) begin
        eligible_queues_q[0][{group_q, 3'(k)}] <= 1'b0;
        eligible_queues_q[1][{group_q, 3'(k)}] <= 1'b0;
      end else begin
        eligible_queues_q[~phase][{group_q, 3'(k)}] <= |member;
      end
    end
  end

  assign eligible_queues = eligible_queues_q[phase];

  // slots of the highest rank present
  logic [6:1]           top;
  logic [NUM_SLOTS-1:0] request;

  always_comb begin
    top = '0;
    for (int r = 6; r >= 1; r--) begin
      if (present_q[r] && top == '0) begin
        top[r] = 1'b1;
      end
    end
    for (int i = 0; i < NUM_SLOTS; i++) begin
      request[i] = 1'b0;
      for (int r = 1; r <= 6; r++) begin
        request[i] = request[i] | (top[r] && rank_q[i] == 3'(r));
      end
    end
  end

  // Lowest slot of that rank. The index comes from a select tree, since it
  // addresses payload A before the edge; the fields from a one-hot multiplexer.
  localparam int FIELD_BITS = 3 + 3 + 2 + ROW_BITS + 4 + 5 + 1;

  logic [NUM_SLOTS-1:0]  onehot;
  logic [SLOT_BITS-1:0]  index;
  logic                  any;
  logic [FIELD_BITS-1:0] fields [NUM_SLOTS];
  logic [FIELD_BITS-1:0] picked;

  chan_index_tree #(
    .WIDTH(NUM_SLOTS)
  ) u_tree (
    .request(request),
    .any(any),
    .index(index)
  );

  chan_find_first #(
    .WIDTH(NUM_SLOTS)
  ) u_first (
    .request(request),
    .onehot(onehot),
    .index(),
    .any()
  );

  always_comb begin
    for (int i = 0; i < NUM_SLOTS; i++) begin
      fields[i] = {slot_op[i], slot_bg[i], slot_bank[i], slot_row[i], slot_tag[i], slot_queue[i], slot_gen[i]};
    end
    for (int b = 0; b < FIELD_BITS; b++) begin
      logic [NUM_SLOTS-1:0] column;
      for (int i = 0; i < NUM_SLOTS; i++) begin
        column[i] = fields[i][b];
      end
      picked[b] = |(onehot & column);
    end
  end

  logic [2:0]          field_op;
  logic [2:0]          field_bg;
  logic [1:0]          field_bank;
  logic [ROW_BITS-1:0] field_row;
  logic [3:0]          field_tag;
  logic [4:0]          field_queue;
  logic                field_gen;

  assign {field_op, field_bg, field_bank, field_row, field_tag, field_queue, field_gen} = picked;

  // slot or refresh
  logic take_refresh;
  logic take_slot;

  assign take_refresh = refresh_valid_q && (refresh_forced_q || !any);
  assign take_slot = any && !take_refresh;

  assign read_enable = take_slot;
  assign read_address = index;

  logic [2:0] next_op;

  assign next_op = take_refresh ? refresh_op_q : field_op;

  // The command is kept both as its code and decoded, since the decoded
  // flags reach every slot and bank.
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
      pick_activate <= (take_slot || take_refresh) && next_op == CMD_ACT;
      pick_precharge <= (take_slot || take_refresh) && next_op == CMD_PRE;
      pick_read <= take_slot && next_op == CMD_RD;
      pick_write <= take_slot && next_op == CMD_WR;
      pick_refresh <= take_refresh && next_op == CMD_REFSB;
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

  assert property (@(posedge clk) disable iff (!rst_n) take_slot |-> (rank_q[index] inside {[3'd1:3'd6]}))
    else $error("picked slot is not eligible");

endmodule
