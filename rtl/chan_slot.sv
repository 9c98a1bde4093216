// One request slot of the channel partition.
// The slot keeps its request's scheduling fields, follows its bank through the
// command events of its subchannel (open, row hit, and a countdown to its next
// bank command), and works out each cycle whether its next command may be
// picked. Timers count picks of the subchannel, one unit for two cycles, and
// load on the subchannel's event edge, so a value of zero means legal.
module chan_slot
  import qos_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_mode,
  input  logic                phase,
  input  logic                tick,

  input  logic                alloc,
  input  logic                alloc_any,
  input  logic                req_write,
  input  logic                req_miss,
  input  logic                req_sub,
  input  logic [2:0]          req_bg,
  input  logic [1:0]          req_bank,
  input  logic [ROW_BITS-1:0] req_row,
  input  logic [3:0]          req_tag,
  input  logic [4:0]          req_queue,
  input  logic                key_sub,
  input  logic [2:0]          key_bg,
  input  logic [1:0]          key_bank,
  input  logic [ROW_BITS-1:0] key_row,
  input  logic [3:0]          key_tag,
  input  logic                init_open,
  input  logic                init_hit,
  input  logic [4:0]          init_wait,
  input  logic                init_capped,
  output logic                line_match,
  output logic                peer_hit,
  output logic [6:0]          count,
  output logic                queued,
  output logic                backlog,
  input  logic                fresh,
  input  logic                fresh_hit,
  input  logic [4:0]          fresh_wait,
  input  logic                fresh_alone,
  input  logic [6:0]          fix_count,

  input  logic                event_activate,
  input  logic                event_precharge,
  input  logic                event_read,
  input  logic                event_write,
  input  logic                event_refresh,
  input  logic                event_sub,
  input  logic [2:0]          event_bg,
  input  logic [1:0]          event_bank,
  input  logic [ROW_BITS-1:0] event_row,
  input  logic [3:0]          event_tag,
  input  logic                event_self,

  input  logic [7:0]          read_open,
  input  logic [7:0]          write_open,
  input  logic [7:0]          activate_open,
  input  logic [3:0]          refresh_busy,
  input  logic                hold_valid,
  input  logic [1:0]          hold_bank,
  input  logic                stop,
  input  logic                urgent_active,
  input  logic                urgent_self,
  input  logic [2:0]          urgent_bg,
  input  logic [1:0]          urgent_bank,
  input  logic                urgent_write,
  input  logic                urgent_closed,
  input  logic                choice_valid,
  input  logic [4:0]          choice,
  input  logic                choice_capped,
  input  logic                write_mode,
  output logic [2:0]          rank,

  output logic [2:0]          op,
  output logic [2:0]          bg,
  output logic [1:0]          bank,
  output logic [ROW_BITS-1:0] row,
  output logic [3:0]          tag,
  output logic [4:0]          queue_index,
  output logic                gen,
  output logic                write,

  input  logic                cpl_self,
  input  logic                cpl_gen,
  input  logic                cpl_error,
  output logic                cpl_accept,
  input  logic                record_self,
  output logic                done,
  output logic                error,
  input  logic                free_self,
  output logic                release_slot,
  output logic                free,

  input  logic                cap_valid,
  input  logic [4:0]          cap_queue,
  input  logic                cap_value,

  input  logic                scan_sub,
  input  logic [5:0]          scan_age,
  output logic                scan_hit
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

  localparam logic [2:0] FREE = 3'd0;
  localparam logic [2:0] QUEUED = 3'd1;
  localparam logic [2:0] ISSUED = 3'd2;
  localparam logic [2:0] DONE = 3'd3;
  localparam logic [2:0] DONE_ERROR = 3'd4;
  localparam logic [2:0] RECORDED = 3'd5;

  localparam logic [4:0] WAIT_RCD = 5'(pick_wait(T_RCD));
  localparam logic [4:0] WAIT_RAS = 5'(pick_wait(T_RAS));
  localparam logic [4:0] WAIT_RP = 5'(pick_wait(T_RP));
  localparam logic [4:0] WAIT_RD_PRE = 5'(pick_wait((T_RTP > PRE_HOLD) ? T_RTP : PRE_HOLD));
  localparam logic [4:0] WAIT_WR_PRE = 5'(pick_wait((T_WR_PRE > PRE_HOLD) ? T_WR_PRE : PRE_HOLD));

  logic [2:0] state_q;
  logic       sub_q;
  logic       gen_q;
  logic       hit_q;
  logic       open_q;
  logic       tail_q;
  logic       capped_q;
  logic [4:0] wait_q;
  logic [5:0] age_q;
  logic [6:0] count_q;

  logic       bank_event;
  logic       column_event;
  logic       same_bank;
  logic       row_equal;
  logic       line_decrement;
  logic       field_clk;

  assign queued = state_q == QUEUED;

  // Work of its queue on the subchannel that the picker looks at this cycle
  assign backlog = queued && count_q == 7'd0 && sub_q != phase;

  // request fields, loaded only at allocation
  clock_gate u_field_gate (
    .clk(clk),
    .enable(alloc),
    .test_enable(test_mode),
    .gated_clk(field_clk)
  );

  always_ff @(posedge field_clk) begin
    write <= req_write;
    sub_q <= req_sub;
    bg <= req_bg;
    bank <= req_bank;
    row <= req_row;
    tag <= req_tag;
    queue_index <= req_queue;
  end

  // state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= FREE;
    end else begin
      case (state_q)
        FREE: begin
          if (alloc) begin
            state_q <= req_miss ? DONE_ERROR : QUEUED;
          end
        end
        QUEUED: begin
          if (column_event && event_self) begin
            state_q <= ISSUED;
          end
        end
        ISSUED: begin
          if (cpl_accept) begin
            state_q <= cpl_error ? DONE_ERROR : DONE;
          end
        end
        DONE, DONE_ERROR: begin
          if (record_self) begin
            state_q <= RECORDED;
          end
        end
        RECORDED: begin
          if (free_self) begin
            state_q <= FREE;
          end
        end
        default: begin
          state_q <= FREE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gen_q <= 1'b0;
    end else if (alloc) begin
      gen_q <= ~gen_q;
    end
  end

  // Bank view. A new slot learns whether it is a row hit a cycle after its
  // allocation, from the other slots of its row. Until then it is taken for a
  // miss, and in the cycle after allocation the late answer overrides the
  // hit flag, the countdown and the order count before anything reads them.
  logic       hit;
  logic [4:0] wait_count;
  logic       late_hit;

  assign late_hit = fresh && fresh_hit;
  assign hit = hit_q || late_hit;
  assign wait_count = late_hit ? fresh_wait : wait_q;
  assign bank_event = event_activate || event_precharge || event_read || event_write;
  assign column_event = event_read || event_write;
  assign same_bank = bank_event && sub_q == event_sub && bg == event_bg && bank == event_bank;
  assign row_equal = row == event_row;

  // The flag stays correct after the slot is freed, so a free slot still
  // tells a new request of its row that the row is open.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_q <= 1'b0;
    end else if (alloc) begin
      hit_q <= init_hit;
    end else if (same_bank && event_activate) begin
      hit_q <= row_equal;
    end else if (same_bank && event_precharge) begin
      hit_q <= 1'b0;
    end else begin
      hit_q <= hit;
    end
  end

  always_ff @(posedge clk) begin
    if (alloc) begin
      open_q <= init_open;
      wait_q <= init_wait;
    end else if (same_bank && event_activate) begin
      open_q <= 1'b1;
      wait_q <= row_equal ? WAIT_RCD : WAIT_RAS;
    end else if (same_bank && event_precharge) begin
      open_q <= 1'b0;
      wait_q <= WAIT_RP;
    end else if (same_bank && event_read) begin
      wait_q <= (!hit && wait_count < WAIT_RD_PRE) ? WAIT_RD_PRE : wait_count;
    end else if (same_bank && event_write) begin
      wait_q <= (!hit && wait_count < WAIT_WR_PRE) ? WAIT_WR_PRE : wait_count;
    end else if (sub_q != phase && wait_count != 5'd0) begin
      wait_q <= wait_count - 5'd1;
    end else begin
      wait_q <= wait_count;
    end
  end

  // Same-line order. A column command of the subchannel decrements every
  // queued slot with its bank, row and tag. The row hit flag stands for the
  // row compare, since of the slots of a bank only those on the open row can
  // have it set, and all live slots of one row carry the same flag.
  logic bank_row_equal;

  assign bank_row_equal = sub_q == key_sub && bg == key_bg && bank == key_bank && row == key_row;
  assign line_match = queued && tail_q && bank_row_equal && tag == key_tag;
  assign peer_hit = hit && bank_row_equal;
  assign line_decrement = column_event && same_bank && hit && tag == event_tag && !event_self
                          && queued;

  // A new slot takes a placeholder count until its count is settled a cycle
  // later from the youngest slot of its line. A slot alone on its line may
  // issue in that cycle already.
  localparam logic [6:0] COUNT_PENDING = 7'h7f;

  logic count_zero;

  assign count_zero = fresh ? fresh_alone : count_q == 7'd0;

  always_ff @(posedge clk) begin
    if (alloc) begin
      count_q <= COUNT_PENDING;
    end else if (fresh) begin
      count_q <= fix_count;
    end else if (line_decrement && count_q != 7'd0) begin
      count_q <= count_q - 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_q <= 1'b0;
    end else if (alloc) begin
      tail_q <= !req_miss;
    end else if (alloc_any && !req_miss && line_match) begin
      tail_q <= 1'b0;
    end
  end

  // age in ticks while queued
  always_ff @(posedge clk) begin
    if (alloc) begin
      age_q <= '0;
    end else if (tick && queued && age_q != 6'd63) begin
      age_q <= age_q + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (alloc) begin
      capped_q <= init_capped;
    end else if (cap_valid && cap_queue == queue_index) begin
      capped_q <= cap_value;
    end
  end

  // eligibility for the subchannel in phase
  logic wait_zero;
  logic column_ready;
  logic precharge_ready;
  logic activate_ready;
  logic held;
  logic yields;
  logic in_choice;
  logic eligible;

  assign wait_zero = wait_count == 5'd0;
  // The previous pick of the subchannel enters last: its bank, its column
  // command or activate, and the refresh of its bank index.
  assign column_ready = hit && count_zero && (write ? write_open[bg] : read_open[bg]) && !column_event;
  assign precharge_ready = open_q && !hit;
  assign activate_ready = !open_q && activate_open[bg] && !refresh_busy[bank] && !event_activate
                          && !(event_refresh && bank == event_bank);
  // Another slot's urgency holds back what would delay it: a command to its
  // bank, an ACT while it needs one, and a column command the other way.
  assign yields = urgent_active && !urgent_self
                  && ((bg == urgent_bg && bank == urgent_bank) || (urgent_closed && !open_q)
                      || (hit && write != urgent_write));
  assign held = stop || (hold_valid && bank == hold_bank) || yields;
  assign eligible = queued && !same_bank && !held && wait_zero
                    && (column_ready || precharge_ready || activate_ready) && sub_q == phase;
  assign in_choice = choice_valid && queue_index == choice;

  // Rank for the pick: column commands in the subchannel's current direction
  // first, then those that turn it around, then ACT and PRE; the chosen queue
  // before the other uncapped queues at each step. A capped queue's slot
  // takes rank 7, which the picker serves only when no other slot and no
  // refresh is left, unless the choice itself went to a capped queue. Then
  // every uncapped slot ranks from 6 to 4 and the chosen capped queue from 3
  // to 1 below them, so that a capped queue never passes an uncapped queue's
  // eligible command. While the subchannel has an urgent slot, rank 6 is its
  // alone, and the column commands left all go its way, so they share a
  // rank.
  logic same_direction;
  logic uncapped;

  assign same_direction = write == write_mode;
  assign uncapped = !capped_q;

  always_comb begin
    rank = 3'd0;
    if (eligible) begin
      rank = 3'd7;
      if (urgent_active && urgent_self) begin
        rank = 3'd6;
      end else if (choice_capped) begin
        if (uncapped) begin
          rank = (hit && same_direction && !urgent_active) ? 3'd6 : hit ? 3'd5 : 3'd4;
        end else if (in_choice) begin
          rank = (hit && same_direction && !urgent_active) ? 3'd3 : hit ? 3'd2 : 3'd1;
        end
      end else if (uncapped) begin
        if (urgent_active && hit) begin
          rank = in_choice ? 3'd5 : 3'd4;
        end else if (hit && same_direction) begin
          rank = in_choice ? 3'd6 : 3'd5;
        end else if (hit) begin
          rank = in_choice ? 3'd4 : 3'd3;
        end else begin
          rank = in_choice ? 3'd2 : 3'd1;
        end
      end
    end
  end

  // next command
  always_comb begin
    if (hit) begin
      op = write ? CMD_WR : CMD_RD;
    end else if (open_q) begin
      op = CMD_PRE;
    end else begin
      op = CMD_ACT;
    end
  end

  assign gen = gen_q;
  assign count = count_q;

  // completion, record and release
  assign cpl_accept = cpl_self && state_q == ISSUED && gen_q == cpl_gen;
  assign done = state_q == DONE || state_q == DONE_ERROR;
  assign error = state_q == DONE_ERROR;
  assign release_slot = free_self && state_q == RECORDED;
  assign free = state_q == FREE;

  // oldest-slot scan
  assign scan_hit = queued && sub_q == scan_sub && count_q == 7'd0 && age_q >= scan_age;

  // hazards
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !assert_armed) (line_decrement && !fresh) |-> count_q != 7'd0)
    else $error("order count underflow");
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !assert_armed) alloc |-> state_q == FREE)
    else $error("allocation of a busy slot");
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !assert_armed) (column_event && event_self) |-> (queued && hit && count_zero))
    else $error("column command without row hit or at nonzero order count");
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !assert_armed) free_self |-> state_q == RECORDED)
    else $error("release of a slot that was not recorded");

endmodule
