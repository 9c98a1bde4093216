// Command output register of the partition, with the DRAM timing rules
// asserted on the commands that leave it
module chan_issue
  import qos_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 pick_valid,
  input  logic                 pick_sub,
  input  logic [2:0]           pick_op,
  input  logic [2:0]           pick_bg,
  input  logic [1:0]           pick_bank,
  input  logic [ROW_BITS-1:0]  pick_row,
  input  logic                 pick_gen,
  input  logic [SLOT_BITS-1:0] pick_slot,
  input  logic [63:0]          payload,

  output logic                 cmd_valid,
  output logic [CMD_BITS-1:0]  cmd_data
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

  // Bits 47:31 are zero in every command, so only the fields below them are
  // registered.
  localparam int USED_BITS = 31;

  logic [COL_BITS-1:0]  column;
  logic [WBUF_BITS-1:0] write_buffer;
  logic [USED_BITS-1:0] command;
  logic [USED_BITS-1:0] command_q;

  assign column = payload[COL_BITS-1:0];
  assign write_buffer = payload[COL_BITS+1+:WBUF_BITS];

  always_comb begin
    command = '0;
    command[2:0] = pick_op;
    command[3] = pick_sub;
    command[6:4] = pick_bg;
    command[8:7] = pick_bank;
    case (pick_op)
      CMD_ACT: begin
        command[26:9] = pick_row;
      end
      CMD_RD, CMD_WR: begin
        command[14:9] = column;
        command[21:15] = pick_slot;
        command[22] = pick_gen;
        if (pick_op == CMD_WR) begin
          command[30:23] = write_buffer;
        end
      end
      CMD_REFSB: begin
        command[6:4] = '0;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_valid <= 1'b0;
      command_q <= '0;
    end else begin
      cmd_valid <= pick_valid;
      command_q <= pick_valid ? command : '0;
    end
  end

  assign cmd_data = {(CMD_BITS - USED_BITS)'(0), command_q};

  // DRAM timing rules, as distances between the cycles of two commands
  logic [2:0] sent_op;
  logic       sent_sub;
  logic [2:0] sent_bg;
  logic [1:0] sent_bank;

  assign sent_op = cmd_valid ? cmd_data[2:0] : 3'd0;
  assign sent_sub = cmd_data[3];
  assign sent_bg = cmd_data[6:4];
  assign sent_bank = cmd_data[8:7];

  for (genvar s = 0; s < 2; s++) begin : g_rule_sub
    logic act_any;
    logic col_any;
    logic rd_any;
    logic wr_any;

    assign act_any = sent_op == CMD_ACT && sent_sub == 1'(s);
    assign rd_any = sent_op == CMD_RD && sent_sub == 1'(s);
    assign wr_any = sent_op == CMD_WR && sent_sub == 1'(s);
    assign col_any = rd_any || wr_any;

    chan_rule_gap #(
      .CYCLES(T_CCD_S)
    ) u_tccd_s (
      .clk(clk),
      .rst_n(rst_n),
      .first(col_any),
      .second(col_any)
    );
    chan_rule_gap #(
      .CYCLES(T_RD_WR)
    ) u_read_to_write (
      .clk(clk),
      .rst_n(rst_n),
      .first(rd_any),
      .second(wr_any)
    );
    chan_rule_gap #(
      .CYCLES(T_WR_RD_S)
    ) u_write_to_read (
      .clk(clk),
      .rst_n(rst_n),
      .first(wr_any),
      .second(rd_any)
    );
    chan_rule_gap #(
      .CYCLES(T_RRD_S)
    ) u_trrd_s (
      .clk(clk),
      .rst_n(rst_n),
      .first(act_any),
      .second(act_any)
    );

    // at most four activates in any tFAW window
    logic [T_FAW-1:0] act_window;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        act_window <= '0;
      end else begin
        act_window <= {act_window[T_FAW-2:0], act_any};
      end
    end

    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !assert_armed) $countones(act_window) <= 4)
      else $error("tFAW broken");

    for (genvar k = 0; k < 4; k++) begin : g_rule_index
      logic ref_index;
      logic act_index;

      assign ref_index = sent_op == CMD_REFSB && sent_sub == 1'(s) && sent_bank == 2'(k);
      assign act_index = act_any && sent_bank == 2'(k);

      chan_rule_gap #(
        .CYCLES(T_RFC_SB)
      ) u_trfcsb (
        .clk(clk),
        .rst_n(rst_n),
        .first(ref_index),
        .second(act_index)
      );
    end

    for (genvar g = 0; g < 8; g++) begin : g_rule_group
      logic act_group;
      logic rd_group;
      logic wr_group;

      assign act_group = act_any && sent_bg == 3'(g);
      assign rd_group = rd_any && sent_bg == 3'(g);
      assign wr_group = wr_any && sent_bg == 3'(g);

      chan_rule_gap #(
        .CYCLES(T_CCD_L)
      ) u_tccd_l (
        .clk(clk),
        .rst_n(rst_n),
        .first(rd_group),
        .second(rd_group)
      );
      chan_rule_gap #(
        .CYCLES(T_CCD_L_WR)
      ) u_tccd_l_wr (
        .clk(clk),
        .rst_n(rst_n),
        .first(wr_group),
        .second(wr_group)
      );
      chan_rule_gap #(
        .CYCLES(T_WR_RD_L)
      ) u_write_to_read_group (
        .clk(clk),
        .rst_n(rst_n),
        .first(wr_group),
        .second(rd_group)
      );
      chan_rule_gap #(
        .CYCLES(T_RRD_L)
      ) u_trrd_l (
        .clk(clk),
        .rst_n(rst_n),
        .first(act_group),
        .second(act_group)
      );

      for (genvar k = 0; k < 4; k++) begin : g_rule_bank
        logic act_bank;
        logic pre_bank;
        logic rd_bank;
        logic wr_bank;
        logic ref_bank;

        assign act_bank = act_group && sent_bank == 2'(k);
        assign pre_bank = sent_op == CMD_PRE && sent_sub == 1'(s) && sent_bg == 3'(g) && sent_bank == 2'(k);
        assign rd_bank = rd_group && sent_bank == 2'(k);
        assign wr_bank = wr_group && sent_bank == 2'(k);
        assign ref_bank = sent_op == CMD_REFSB && sent_sub == 1'(s) && sent_bank == 2'(k);

        chan_rule_gap #(
          .CYCLES(T_RCD)
        ) u_trcd (
          .clk(clk),
          .rst_n(rst_n),
          .first(act_bank),
          .second((rd_bank || wr_bank))
        );
        chan_rule_gap #(
          .CYCLES(T_RAS)
        ) u_tras (
          .clk(clk),
          .rst_n(rst_n),
          .first(act_bank),
          .second(pre_bank)
        );
        chan_rule_gap #(
          .CYCLES(T_RP)
        ) u_trp (
          .clk(clk),
          .rst_n(rst_n),
          .first(pre_bank),
          .second((act_bank || ref_bank))
        );
        chan_rule_gap #(
          .CYCLES(T_RTP)
        ) u_trtp (
          .clk(clk),
          .rst_n(rst_n),
          .first(rd_bank),
          .second(pre_bank)
        );
        chan_rule_gap #(
          .CYCLES(T_WR_PRE)
        ) u_write_recovery (
          .clk(clk),
          .rst_n(rst_n),
          .first(wr_bank),
          .second(pre_bank)
        );
      end
    end
  end

endmodule
