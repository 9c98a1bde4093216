// Top BIST controller for all fourteen macros.
// A start holds traffic and, once the core is idle, starts the two local
// sequencers (completion FIFOs and statistics) and sends the run command to the
// four partitions over their serial links. The run ends when both local
// sequencers and all four status words are in. An abort stops the local
// sequencers at once and sends the abort command, and the run then ends when
// every partition has answered, so no status word is left in flight. A start
// is ignored from the run's start to the end of the clear pass that follows.
module mbist_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        abort,
  input  logic        idle,
  input  logic        clearing,
  output logic        hold_traffic,
  output logic        busy,
  output logic        done,
  output logic [13:0] fail,
  output logic [15:0] cycles,
  output logic        run_end,
  output logic [3:0]  link_out,
  input  logic [3:0]  link_in,
  output logic        fifo_sel,
  output logic        fifo_rd,
  output logic        fifo_wr,
  output logic        fifo_value,
  output logic        fifo_checker,
  output logic        fifo_check,
  output logic        fifo_clear,
  output logic [4:0]  fifo_addr,
  input  logic [3:0]  fifo_fail,
  output logic        stats_sel,
  output logic        stats_rd,
  output logic        stats_wr,
  output logic        stats_value,
  output logic        stats_checker,
  output logic        stats_check,
  output logic        stats_clear,
  output logic [5:0]  stats_addr,
  input  logic [1:0]  stats_fail
);

  // Requests accepted while req_ready is still falling take a cycle or two to
  // show in idle, so we wait this many cycles after the start before using it.
  localparam logic [2:0] IDLE_SETTLE = 3'd7;

  localparam logic [2:0] RUN_COMMAND = 3'b110;
  localparam logic [2:0] ABORT_COMMAND = 3'b101;

  logic       busy_q;
  logic       idle_q;
  logic [2:0] settle_q;
  logic       launched_q;
  logic       abort_due_q;
  logic       aborted_q;
  logic       run_clear_q;
  logic [15:0] run_cycles_q;
  logic [5:0] pending_q;
  logic [2:0] command_q;
  logic [3:0] link_in_q;
  logic [1:0] receive_count_q [4];
  logic [3:0] status_fail_a_q;
  logic [3:0] report;
  logic       begin_run;
  logic       launch;
  logic       stop;
  logic       finish;
  logic       fifo_done;
  logic       stats_done;

  // run control
  // The clear pass starts one edge after the end pulse, and run_clear_q
  // tells it from the clear pass after a core reset, which takes a start.
  assign begin_run = !busy_q && !run_end && !(run_clear_q && clearing) && start && !abort;
  assign launch = busy_q && !launched_q && settle_q == 3'd0 && idle_q && !abort;
  assign stop = busy_q && abort;
  assign finish = launched_q && pending_q == 6'd0 && command_q == 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      launched_q <= 1'b0;
      aborted_q <= 1'b0;
      run_end <= 1'b0;
      done <= 1'b0;
    end else begin
      run_end <= 1'b0;
      if (begin_run) begin
        busy_q <= 1'b1;
        aborted_q <= 1'b0;
        done <= 1'b0;
      end else if (stop && !launched_q) begin
        busy_q <= 1'b0;
        run_end <= 1'b1;
      end else if (finish) begin
        busy_q <= 1'b0;
        launched_q <= 1'b0;
        run_end <= 1'b1;
        done <= !aborted_q;
      end else begin
        launched_q <= launched_q || launch;
        aborted_q <= aborted_q || stop;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_clear_q <= 1'b0;
    end else begin
      run_clear_q <= run_end || (run_clear_q && clearing);
    end
  end

  always_ff @(posedge clk) begin
    idle_q <= idle;
  end

  always_ff @(posedge clk) begin
    if (!busy_q) begin
      settle_q <= IDLE_SETTLE;
    end else if (settle_q != 3'd0) begin
      settle_q <= settle_q - 3'd1;
    end
  end

  // run length, saturating
  // The count runs in its own register and reaches BIST_CYCLES only when a
  // run finishes, so that an aborted run leaves the last figure in place.
  always_ff @(posedge clk) begin
    if (begin_run) begin
      run_cycles_q <= 16'd1;
    end else if (busy_q && run_cycles_q != 16'hffff) begin
      run_cycles_q <= run_cycles_q + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycles <= 16'd0;
    end else if (finish && !aborted_q) begin
      cycles <= run_cycles_q == 16'hffff ? run_cycles_q : run_cycles_q + 16'd1;
    end
  end

  // local sequencers
  mbist_seq #(
    .DEPTH(32)
  ) u_fifo_seq (
    .clk(clk),
    .rst_n(rst_n),
    .start(launch),
    .abort(abort),
    .busy(),
    .done(fifo_done),
    .bist_sel(fifo_sel),
    .bist_rd(fifo_rd),
    .bist_wr(fifo_wr),
    .bist_addr(fifo_addr),
    .bist_value(fifo_value),
    .bist_checker(fifo_checker),
    .bist_check(fifo_check),
    .bist_clear(fifo_clear)
  );

  mbist_seq #(
    .DEPTH(64)
  ) u_stats_seq (
    .clk(clk),
    .rst_n(rst_n),
    .start(launch),
    .abort(abort),
    .busy(),
    .done(stats_done),
    .bist_sel(stats_sel),
    .bist_rd(stats_rd),
    .bist_wr(stats_wr),
    .bist_addr(stats_addr),
    .bist_value(stats_value),
    .bist_checker(stats_checker),
    .bist_check(stats_check),
    .bist_clear(stats_clear)
  );

  // command transmitter, one word on all four links
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_q <= 3'd0;
      abort_due_q <= 1'b0;
    end else if (launch) begin
      command_q <= RUN_COMMAND;
    end else if (abort_due_q && command_q == 3'd0 && pending_q[3:0] != 4'd0) begin
      command_q <= ABORT_COMMAND;
      abort_due_q <= 1'b0;
    end else begin
      command_q <= {command_q[1:0], 1'b0};
      abort_due_q <= (abort_due_q || (stop && launched_q)) && pending_q[3:0] != 4'd0;
    end
  end

  assign link_out = {4{command_q[2]}};

  // Status receivers. The done bit of a status word is passed over, since the
  // controller knows from its own abort whether the run finished.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_in_q <= 4'd0;
    end else begin
      link_in_q <= link_in;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (!rst_n) begin
        receive_count_q[k] <= 2'd0;
      end else if (receive_count_q[k] != 2'd0 || link_in_q[k]) begin
        receive_count_q[k] <= receive_count_q[k] + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (receive_count_q[k] == 2'd2) begin
        status_fail_a_q[k] <= link_in_q[k];
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      report[k] = receive_count_q[k] == 2'd3 && pending_q[k];
    end
  end

  // results
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_q <= 6'd0;
      fail <= 14'd0;
    end else if (begin_run) begin
      fail <= 14'd0;
    end else if (launch) begin
      pending_q <= 6'b111111;
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (report[k]) begin
          pending_q[k] <= 1'b0;
          fail[2 * k] <= status_fail_a_q[k];
          fail[2 * k + 1] <= link_in_q[k];
        end
      end
      if (fifo_done) begin
        pending_q[4] <= 1'b0;
        fail[11:8] <= fifo_fail;
      end
      if (stats_done) begin
        pending_q[5] <= 1'b0;
        fail[13:12] <= stats_fail;
      end
      if (stop) begin
        pending_q[5:4] <= 2'b00;
      end
      // An aborted run leaves no fail bit, even for a macro that reported
      // before the abort.
      if (finish && aborted_q) begin
        fail <= 14'd0;
      end
    end
  end

  // The clear pass of the statistics starts one edge after the run ends, so
  // the end pulse holds traffic too. Without it req_ready rose for one cycle.
  assign hold_traffic = busy_q || run_end;
  assign busy = busy_q;

endmodule
