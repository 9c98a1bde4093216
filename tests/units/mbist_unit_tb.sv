// Unit testbench of the memory collars, BIST sequencers, link and controller
module mbist_unit_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int PERIOD = 833;
  localparam int RISE = 416;
  localparam int BUDGET = 2750;
  localparam int MARCH_128 = 2560;

  logic        clk;
  logic        rst_pin_n;
  logic        rst_n;
  logic [16:0] expect_fail;
  int          errors;

  task automatic error(string message);
    errors++;
    $display("ERROR at %0t: %s", $time, message);
  endtask

  // clock and reset
  initial begin
    clk = 1'b0;
    forever begin
      #RISE clk = 1'b1;
      #(PERIOD - RISE) clk = 1'b0;
    end
  end

  reset_pipe u_reset (
    .clk(clk),
    .rst_pin_n(rst_pin_n),
    .rst_n(rst_n)
  );

  // clock gate
  logic enable;
  logic test_enable;
  logic gated_clk;
  int   gated_edges;

  clock_gate u_gate (
    .clk(clk),
    .enable(enable),
    .test_enable(test_enable),
    .gated_clk(gated_clk)
  );

  always @(posedge gated_clk) begin
    gated_edges++;
    if (((int'($time) - RISE) % PERIOD) != 0) begin
      error("gated clock rises away from a clock edge");
    end
  end

  always @(negedge gated_clk) begin
    if ((int'($time) % PERIOD) != 0) begin
      error("gated clock falls away from a clock edge");
    end
  end

  // A register on the gated clock must take the value that a register on clk
  // held before their common edge, as in the design.
  logic [7:0] source_q;
  logic [7:0] captured_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      source_q <= 8'd0;
    end else begin
      source_q <= source_q + 8'd1;
    end
  end

  always_ff @(posedge gated_clk) begin
    captured_q <= source_q;
  end

  // Enable changes in the middle of the high phase, where the latch must hold
  // the value it had at the rising edge.
  task automatic clock_gate_test();
    int expected;
    logic open;
    logic open_before;

    open_before = 1'b0;
    gated_edges = 0;
    expected = 0;
    for (int n = 0; n < 200; n++) begin
      @(posedge clk);
      #(RISE / 2);
      enable = $urandom_range(0, 1) != 0;
      test_enable = $urandom_range(0, 5) == 0;
      open = enable || test_enable;
      @(negedge clk);
      if (open_before && captured_q !== source_q - 8'd1) begin
        error($sformatf("register on the gated clock took %0d, expected %0d", captured_q, source_q - 8'd1));
      end
      if ($urandom_range(0, 3) == 0) begin
        #(RISE / 4);
        enable = !enable;
        open = enable || test_enable;
      end
      expected += open;
      open_before = open;
    end
    @(posedge clk);
    #1;
    if (gated_edges != expected) begin
      error($sformatf("clock gate passed %0d edges, expected %0d", gated_edges, expected));
    end
    enable = 1'b0;
    test_enable = 1'b0;
  endtask

  // reset pipeline, both edges of the pin
  task automatic reset_edge_test(logic level);
    int edges;

    @(negedge clk);
    rst_pin_n = level;
    edges = 0;
    while (rst_n !== level && edges < 10) begin
      @(posedge clk);
      #1;
      edges++;
    end
    if (edges != 4) begin
      error($sformatf("reset reached %b after %0d edges, expected 4", level, edges));
    end
  endtask

  // collar units, one for each macro
  logic units_go;
  logic unit_finished [3];
  int   unit_errors [3];
  int   unit_cycles [3];

  mbist_unit_collar #(
    .DEPTH(128),
    .WIDTH(64)
  ) u_unit128 (
    .clk(clk),
    .rst_n(rst_n),
    .go(units_go),
    .fault_expected(expect_fail[14]),
    .finished(unit_finished[0]),
    .errors(unit_errors[0]),
    .bist_cycles(unit_cycles[0])
  );

  mbist_unit_collar #(
    .DEPTH(64),
    .WIDTH(64)
  ) u_unit64 (
    .clk(clk),
    .rst_n(rst_n),
    .go(units_go),
    .fault_expected(expect_fail[15]),
    .finished(unit_finished[1]),
    .errors(unit_errors[1]),
    .bist_cycles(unit_cycles[1])
  );

  mbist_unit_collar #(
    .DEPTH(32),
    .WIDTH(46)
  ) u_unit32 (
    .clk(clk),
    .rst_n(rst_n),
    .go(units_go),
    .fault_expected(expect_fail[16]),
    .finished(unit_finished[2]),
    .errors(unit_errors[2]),
    .bist_cycles(unit_cycles[2])
  );

  // controller with four partitions, four FIFOs and the statistics
  logic        start;
  logic        abort;
  logic        idle;
  logic        hold_traffic;
  logic        busy;
  logic        done;
  logic [13:0] fail;
  logic [15:0] cycles;
  logic        run_end;
  logic [3:0]  link_out;
  logic [3:0]  link_in;
  logic [3:0]  chan_in;
  logic [3:0]  chan_out;
  logic [3:0]  chan_busy;
  int          chan_operations [4];
  logic        fifo_sel;
  logic        fifo_rd;
  logic        fifo_wr;
  logic        fifo_value;
  logic        fifo_checker;
  logic        fifo_check;
  logic        fifo_clear;
  logic [4:0]  fifo_addr;
  logic [3:0]  fifo_fail;
  logic        stats_sel;
  logic        stats_rd;
  logic        stats_wr;
  logic        stats_value;
  logic        stats_checker;
  logic        stats_check;
  logic        stats_clear;
  logic [5:0]  stats_addr;
  logic [1:0]  stats_fail;

  mbist_ctrl u_ctrl (
    .clk(clk),
    .rst_n(rst_n),
    .start(start),
    .abort(abort),
    .idle(idle),
    .clearing(1'b0),
    .hold_traffic(hold_traffic),
    .busy(busy),
    .done(done),
    .fail(fail),
    .cycles(cycles),
    .run_end(run_end),
    .link_out(link_out),
    .link_in(link_in),
    .fifo_sel(fifo_sel),
    .fifo_rd(fifo_rd),
    .fifo_wr(fifo_wr),
    .fifo_value(fifo_value),
    .fifo_checker(fifo_checker),
    .fifo_check(fifo_check),
    .fifo_clear(fifo_clear),
    .fifo_addr(fifo_addr),
    .fifo_fail(fifo_fail),
    .stats_sel(stats_sel),
    .stats_rd(stats_rd),
    .stats_wr(stats_wr),
    .stats_value(stats_value),
    .stats_checker(stats_checker),
    .stats_check(stats_check),
    .stats_clear(stats_clear),
    .stats_addr(stats_addr),
    .stats_fail(stats_fail)
  );

  // Link k passes k transport registers each way, as the top may add them.
  logic [2:0] down_pipe [4];
  logic [2:0] up_pipe [4];

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      down_pipe[k] <= {down_pipe[k][1:0], link_out[k]};
      up_pipe[k] <= {up_pipe[k][1:0], chan_out[k]};
    end
  end

  assign chan_in[0] = link_out[0];
  assign link_in[0] = chan_out[0];

  for (genvar k = 1; k < 4; k++) begin : g_transport
    assign chan_in[k] = down_pipe[k][k - 1];
    assign link_in[k] = up_pipe[k][k - 1];
  end

  mbist_unit_channel u_chan0 (
    .clk(clk),
    .rst_n(rst_n),
    .mbist_in(chan_in[0]),
    .mbist_out(chan_out[0]),
    .busy(chan_busy[0]),
    .operations(chan_operations[0])
  );

  mbist_unit_channel u_chan1 (
    .clk(clk),
    .rst_n(rst_n),
    .mbist_in(chan_in[1]),
    .mbist_out(chan_out[1]),
    .busy(chan_busy[1]),
    .operations(chan_operations[1])
  );

  mbist_unit_channel u_chan2 (
    .clk(clk),
    .rst_n(rst_n),
    .mbist_in(chan_in[2]),
    .mbist_out(chan_out[2]),
    .busy(chan_busy[2]),
    .operations(chan_operations[2])
  );

  mbist_unit_channel u_chan3 (
    .clk(clk),
    .rst_n(rst_n),
    .mbist_in(chan_in[3]),
    .mbist_out(chan_out[3]),
    .busy(chan_busy[3]),
    .operations(chan_operations[3])
  );

  mbist_unit_fifo u_cpl_fifo0 (
    .clk(clk),
    .bist_sel(fifo_sel),
    .bist_rd(fifo_rd),
    .bist_wr(fifo_wr),
    .bist_addr(fifo_addr),
    .bist_value(fifo_value),
    .bist_checker(fifo_checker),
    .bist_check(fifo_check),
    .bist_clear(fifo_clear),
    .bist_fail(fifo_fail[0])
  );

  mbist_unit_fifo u_cpl_fifo1 (
    .clk(clk),
    .bist_sel(fifo_sel),
    .bist_rd(fifo_rd),
    .bist_wr(fifo_wr),
    .bist_addr(fifo_addr),
    .bist_value(fifo_value),
    .bist_checker(fifo_checker),
    .bist_check(fifo_check),
    .bist_clear(fifo_clear),
    .bist_fail(fifo_fail[1])
  );

  mbist_unit_fifo u_cpl_fifo2 (
    .clk(clk),
    .bist_sel(fifo_sel),
    .bist_rd(fifo_rd),
    .bist_wr(fifo_wr),
    .bist_addr(fifo_addr),
    .bist_value(fifo_value),
    .bist_checker(fifo_checker),
    .bist_check(fifo_check),
    .bist_clear(fifo_clear),
    .bist_fail(fifo_fail[2])
  );

  mbist_unit_fifo u_cpl_fifo3 (
    .clk(clk),
    .bist_sel(fifo_sel),
    .bist_rd(fifo_rd),
    .bist_wr(fifo_wr),
    .bist_addr(fifo_addr),
    .bist_value(fifo_value),
    .bist_checker(fifo_checker),
    .bist_check(fifo_check),
    .bist_clear(fifo_clear),
    .bist_fail(fifo_fail[3])
  );

  mbist_unit_stats u_stats (
    .clk(clk),
    .bist_sel(stats_sel),
    .bist_rd(stats_rd),
    .bist_wr(stats_wr),
    .bist_addr(stats_addr),
    .bist_value(stats_value),
    .bist_checker(stats_checker),
    .bist_check(stats_check),
    .bist_clear(stats_clear),
    .bist_fail(stats_fail)
  );

  // One controller run. The start pulse is in cycle 0 and every check is made
  // in the middle of a cycle. Idle is high from cycle idle_at on, except in
  // cycles 3 to 5 when late is set, as for a request taken while req_ready
  // falls. With abort_at above zero the abort pulse is in that cycle, and with
  // abort_at below zero it comes in the cycle -abort_at - 1 after the one in
  // which the run command first appears on link 0.
  task automatic system_run(string name, int idle_at, logic late, int abort_at, output int run_cycles);
    int   cycle;
    int   busy_cycle;
    int   done_cycle;
    int   launch_cycle;
    int   end_cycle;
    int   run_ends;
    logic aborting;

    @(negedge clk);
    start = 1'b1;
    idle = (idle_at == 0);
    cycle = 0;
    busy_cycle = idle ? -3 : 0;
    done_cycle = 0;
    launch_cycle = 0;
    end_cycle = 0;
    run_ends = 0;
    aborting = 1'b0;

    while (cycle < 4000) begin
      @(negedge clk);
      cycle++;
      if (link_out[0] && launch_cycle == 0) begin
        launch_cycle = cycle;
      end
      start = (cycle == 500);
      idle = (cycle >= idle_at) && !(late && cycle >= 3 && cycle <= 5);
      abort = (abort_at > 0 && cycle == abort_at) || (abort_at < 0 && launch_cycle > 0 && cycle == launch_cycle - abort_at - 1);
      aborting = aborting || abort;

      if (run_end) begin
        run_ends++;
        end_cycle = cycle;
      end
      if (!idle) begin
        busy_cycle = cycle;
      end
      if (launch_cycle == 0 && (link_out != 4'd0 || fifo_sel || stats_sel)) begin
        error($sformatf("%s: BIST activity before idle in cycle %0d", name, cycle));
      end
      if (cycle == 1 && (done || !hold_traffic || !busy)) begin
        error($sformatf("%s: done %b, hold %b, busy %b after the start", name, done, hold_traffic, busy));
      end
      if (done && done_cycle == 0) begin
        done_cycle = cycle;
      end
      if (end_cycle == 0 && !hold_traffic) begin
        error($sformatf("%s: traffic released in cycle %0d before the run ended", name, cycle));
      end
      if (end_cycle > 0 && cycle == end_cycle + 8) begin
        break;
      end
    end
    start = 1'b0;
    abort = 1'b0;

    run_cycles = done_cycle;
    if (launch_cycle > 0 && launch_cycle < busy_cycle + 3) begin
      error($sformatf("%s: run command in cycle %0d, idle low in cycle %0d", name, launch_cycle, busy_cycle));
    end
    if (run_ends != 1) begin
      error($sformatf("%s: %0d run end pulses", name, run_ends));
    end
    if (busy || hold_traffic || chan_busy != 4'd0) begin
      error($sformatf("%s: still busy after the run (controller %b, partitions %b)", name, busy, chan_busy));
    end
    if (aborting) begin
      if (done) begin
        error($sformatf("%s: done after abort", name));
      end
      if (end_cycle > (abort_at > 0 ? abort_at : launch_cycle - abort_at - 1) + 40) begin
        error($sformatf("%s: aborted run took until cycle %0d", name, end_cycle));
      end
    end else begin
      if (!done || done_cycle != end_cycle) begin
        error($sformatf("%s: done %b in cycle %0d, run ended in cycle %0d", name, done, done_cycle, end_cycle));
      end
      if (cycles != 16'(done_cycle)) begin
        error($sformatf("%s: cycle count %0d, measured %0d", name, cycles, done_cycle));
      end
      if (fail !== expect_fail[13:0]) begin
        error($sformatf("%s: fail %h, expected %h", name, fail, expect_fail[13:0]));
      end
      for (int k = 0; k < 4; k++) begin
        if (chan_operations[k] != MARCH_128) begin
          error($sformatf("%s: partition %0d ran %0d operations", name, k, chan_operations[k]));
        end
      end
      $display("%s: done in %0d cycles from start, fail %h", name, cycles, fail);
    end
  endtask

  initial begin
    int run_cycles;

    errors = 0;
    expect_fail = '0;
    void'($value$plusargs("expect_fail=%h", expect_fail));
    units_go = 1'b0;
    start = 1'b0;
    abort = 1'b0;
    idle = 1'b0;
    enable = 1'b0;
    test_enable = 1'b0;
    rst_pin_n = 1'b0;
    repeat (16) @(negedge clk);

    reset_edge_test(1'b1);
    units_go = 1'b1;
    clock_gate_test();

    // complete runs
    system_run("run waiting 40 cycles for idle", 40, 1'b0, 0, run_cycles);
    system_run("run with a late request", 0, 1'b1, 0, run_cycles);
    system_run("run with idle", 0, 1'b0, 0, run_cycles);
    if (run_cycles > BUDGET) begin
      error($sformatf("run took %0d cycles, budget %0d", run_cycles, BUDGET));
    end

    // aborts in each phase, each followed by a complete run
    system_run("abort during the March", 0, 1'b0, 1000, run_cycles);
    system_run("run after abort", 0, 1'b0, 0, run_cycles);
    system_run("abort waiting for idle", 60, 1'b0, 20, run_cycles);
    system_run("abort as the run command starts", 0, 1'b0, -1, run_cycles);
    system_run("run after early abort", 0, 1'b0, 0, run_cycles);
    system_run("abort in the run command", 0, 1'b0, -2, run_cycles);
    system_run("run after early abort", 0, 1'b0, 0, run_cycles);

    // start and abort together start nothing
    @(negedge clk);
    start = 1'b1;
    abort = 1'b1;
    @(negedge clk);
    start = 1'b0;
    abort = 1'b0;
    repeat (4) @(negedge clk);
    if (busy || hold_traffic) begin
      error("start with abort began a run");
    end

    wait (unit_finished[0] && unit_finished[1] && unit_finished[2]);
    for (int u = 0; u < 3; u++) begin
      errors += unit_errors[u];
    end

    reset_edge_test(1'b0);

    if (errors == 0) begin
      $display("PASS");
      $finish;
    end else begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
  end

  initial begin
    #(PERIOD * 60000);
    $fatal(1, "FAIL: time-out");
  end

endmodule
