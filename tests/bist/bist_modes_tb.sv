// BIST mode changes on the top-level RTL, driven through the ports
`timescale 1ns / 1ps

module bist_modes_tb;
  import tb_pkg::*;

  localparam int RESET_CYCLES = 16;
  localparam int READY_LIMIT = 400;
  localparam int MARCH_CYCLES = 2560;
  localparam int RUN_BOUND = 3000;
  localparam int START_SLACK = 16;
  localparam int CLEAR_BOUND = 200;
  localparam int MID_RUN = 1200;
  localparam int REFRESH_GAP = 5 * T_REFI_SB;
  localparam int QUEUED = 300;
  localparam int HELD = 600;

  logic clk = 1'b0;
  logic ctrl_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ctrl_rst_n = 1'b0;
  logic judge = 1'b0;
  longint clk_cycles = 0;
  logic [13:0] expected_fail = '0;

  logic req_valid = 1'b0;
  logic [79:0] req_data = '0;
  logic req_ready;
  logic rsp_valid;
  logic rsp_ready = 1'b1;
  logic [39:0] rsp_data;
  logic [3:0] cmd_valid;
  logic [47:0] cmd_data [4];
  logic [3:0] cpl_valid = '0;
  logic [9:0] cpl_data [4] = '{default: '0};
  logic [35:0] scan_out;

  logic axil_awvalid;
  logic axil_awready;
  logic [15:0] axil_awaddr;
  logic axil_wvalid;
  logic axil_wready;
  logic [31:0] axil_wdata;
  logic [3:0] axil_wstrb;
  logic axil_bvalid;
  logic axil_bready;
  logic [1:0] axil_bresp;
  logic axil_arvalid;
  logic axil_arready;
  logic [15:0] axil_araddr;
  logic axil_rvalid;
  logic axil_rready;
  logic [31:0] axil_rdata;
  logic [1:0] axil_rresp;

  // Clocks
  // ctrl_clk rises on every second clk edge, 20 ps after it, as the pins see it.
  always #0.5 clk = ~clk;

  always @(posedge clk) begin
    clk_cycles <= clk_cycles + 1;
    cycle <= clk_cycles + 1;
    if (clk_cycles % 2 == 0) begin
      ctrl_clk <= #0.02 1'b1;
    end
  end

  always @(negedge clk) begin
    if (clk_cycles % 2 == 1) begin
      ctrl_clk <= #0.02 1'b0;
    end
  end

  trencin_qos dut (
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_data(req_data),
    .rsp_valid(rsp_valid),
    .rsp_ready(rsp_ready),
    .rsp_data(rsp_data),
    .cmd0_valid(cmd_valid[0]),
    .cmd0_data(cmd_data[0]),
    .cpl0_valid(cpl_valid[0]),
    .cpl0_data(cpl_data[0]),
    .cmd1_valid(cmd_valid[1]),
    .cmd1_data(cmd_data[1]),
    .cpl1_valid(cpl_valid[1]),
    .cpl1_data(cpl_data[1]),
    .cmd2_valid(cmd_valid[2]),
    .cmd2_data(cmd_data[2]),
    .cpl2_valid(cpl_valid[2]),
    .cpl2_data(cpl_data[2]),
    .cmd3_valid(cmd_valid[3]),
    .cmd3_data(cmd_data[3]),
    .cpl3_valid(cpl_valid[3]),
    .cpl3_data(cpl_data[3]),
    .axil_awvalid(axil_awvalid),
    .axil_awready(axil_awready),
    .axil_awaddr(axil_awaddr),
    .axil_wvalid(axil_wvalid),
    .axil_wready(axil_wready),
    .axil_wdata(axil_wdata),
    .axil_wstrb(axil_wstrb),
    .axil_bvalid(axil_bvalid),
    .axil_bready(axil_bready),
    .axil_bresp(axil_bresp),
    .axil_arvalid(axil_arvalid),
    .axil_arready(axil_arready),
    .axil_araddr(axil_araddr),
    .axil_rvalid(axil_rvalid),
    .axil_rready(axil_rready),
    .axil_rdata(axil_rdata),
    .axil_rresp(axil_rresp),
    .clk(clk),
    .ctrl_clk(ctrl_clk),
    .rst_n(rst_n),
    .ctrl_rst_n(ctrl_rst_n),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(36'd0),
    .scan_out(scan_out)
  );

  tb_axil u_axil (
    .ctrl_clk(ctrl_clk),
    .ctrl_rst_n(ctrl_rst_n),
    .judge(judge),
    .awvalid(axil_awvalid),
    .awready(axil_awready),
    .awaddr(axil_awaddr),
    .wvalid(axil_wvalid),
    .wready(axil_wready),
    .wdata(axil_wdata),
    .wstrb(axil_wstrb),
    .bvalid(axil_bvalid),
    .bready(axil_bready),
    .bresp(axil_bresp),
    .arvalid(axil_arvalid),
    .arready(axil_arready),
    .araddr(axil_araddr),
    .rvalid(axil_rvalid),
    .rready(axil_rready),
    .rdata(axil_rdata),
    .rresp(axil_rresp)
  );

  // Data path
  // Every RD and WR is completed with good status 20 to 60 cycles later, one
  // completion a cycle on each channel. A core reset drops what is pending,
  // as the data path is reset with the core. For the checks' own cases,
  // +cpl_status=S sends every completion with status S, and
  // +drop_completion=N leaves the Nth column command of channel 0 without one.
  typedef struct {
    longint due;
    logic [7:0] name;
  } completion_t;

  completion_t pending [4][$];
  logic [63:0] random_state = 64'h0B15_7000_0000_0001;
  int request_commands [4];
  int refreshes [4][2];
  longint last_refresh [4][2];
  logic [1:0] completion_status = 2'd0;
  int drop_completion = 0;
  int column_commands = 0;

  initial begin
    void'($value$plusargs("cpl_status=%d", completion_status));
    void'($value$plusargs("drop_completion=%d", drop_completion));
  end

  always @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      cpl_valid[c] <= 1'b0;
      if (!rst_n) begin
        pending[c].delete();
      end else begin
        if (cmd_valid[c] === 1'b1 && (cmd_data[c][2:0] == OP_RD || cmd_data[c][2:0] == OP_WR)) begin
          if (c == 0) begin
            column_commands++;
          end
          if (c != 0 || column_commands != drop_completion) begin
            pending[c].push_back('{clk_cycles + 20 + random_below(random_state, 41), {cmd_data[c][22], cmd_data[c][21:15]}});
          end
        end
        for (int i = 0; i < pending[c].size(); i++) begin
          if (pending[c][i].due <= clk_cycles) begin
            cpl_valid[c] <= 1'b1;
            cpl_data[c] <= {completion_status, pending[c][i].name};
            pending[c].delete(i);
            break;
          end
        end
      end
    end
  end

  // Command counts and refresh
  // The gap between REFsb commands of a subchannel, or from the end of a core
  // reset to the first, may not pass five refresh intervals, since at most
  // four may be owed.
  always @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      for (int s = 0; s < 2; s++) begin
        if (!rst_n) begin
          last_refresh[c][s] <= clk_cycles;
        end else if (cmd_valid[c] === 1'b1 && cmd_data[c][2:0] == OP_REF && cmd_data[c][3] == s[0]) begin
          refreshes[c][s] <= refreshes[c][s] + 1;
          last_refresh[c][s] <= clk_cycles;
        end else if (judge && clk_cycles - last_refresh[c][s] == REFRESH_GAP) begin
          fail("refresh", $sformatf("no REFsb on channel %0d sub %0d for %0d cycles", c, s, REFRESH_GAP));
        end
      end
      if (rst_n && cmd_valid[c] === 1'b1 && cmd_data[c][2:0] inside {OP_ACT, OP_RD, OP_WR}) begin
        request_commands[c] <= request_commands[c] + 1;
      end
    end
  end

  // Requests and responses
  // Every request is a read or write of LD 0 in the programmed range, so it
  // must be answered without error by the response that carries its tag.
  logic [1:0] outstanding [int];
  int accepted = 0;
  int answered = 0;
  longint last_response = 0;
  logic offering = 1'b0;
  logic [15:0] next_tag = '0;

  always @(posedge clk) begin
    if (rst_n && req_valid && req_ready === 1'b1) begin
      outstanding[int'(req_data[61:46])] = req_data[67:66];
      accepted++;
    end
    if (rst_n && rsp_valid === 1'b1 && rsp_ready) begin
      if (!outstanding.exists(int'(rsp_data[15:0]))) begin
        fail("traffic", $sformatf("response %h names no outstanding tag", rsp_data));
      end else begin
        if (rsp_data[23] !== 1'b0 || rsp_data[22] !== outstanding[int'(rsp_data[15:0])][0] || rsp_data[19:16] !== 4'd0) begin
          fail("traffic", $sformatf("response %h for a %s of LD 0 without error", rsp_data,
                                    outstanding[int'(rsp_data[15:0])][0] ? "write" : "read"));
        end
        outstanding.delete(int'(rsp_data[15:0]));
      end
      answered++;
      last_response = clk_cycles;
    end
  end

  always @(negedge clk) begin
    if (offering) begin
      if (!req_valid || req_ready === 1'b1) begin
        req_valid = 1'b1;
        req_data = make_request({26'd0, 20'(next_random(random_state))}, next_tag, 4'd0,
                                {1'b0, random_below(random_state, 4) == 0}, 8'(next_random(random_state)));
        next_tag++;
      end
    end else begin
      req_valid = 1'b0;
    end
  end

  // req_ready must stay low from shortly after each start until the run ends
  logic hold_expected = 1'b0;
  logic hold_reported = 1'b0;

  always @(posedge clk) begin
    if (!hold_expected) begin
      hold_reported <= 1'b0;
    end else if (req_ready !== 1'b0 && !hold_reported) begin
      fail("hold", $sformatf("req_ready %b during a BIST run", req_ready));
      hold_reported <= 1'b1;
    end
  end

  // Register access
  task automatic read_register(input logic [15:0] address, output logic [31:0] data);
    logic [1:0] resp;
    logic cancelled;
    u_axil.read(address, data, resp, cancelled);
    if (resp !== RESP_OKAY || cancelled) begin
      fail("axil", $sformatf("read of %04h answered %b%s", address, resp, cancelled ? ", cancelled" : ""));
    end
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    logic [1:0] resp;
    logic cancelled;
    u_axil.write(address, data, resp, cancelled);
    if (resp !== RESP_OKAY || cancelled) begin
      fail("axil", $sformatf("write of %04h answered %b%s", address, resp, cancelled ? ", cancelled" : ""));
    end
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [31:0] value, input string what);
    logic [31:0] data;
    read_register(address, data);
    if (data !== value) begin
      fail(what, $sformatf("register %04h reads %08h, expected %08h", address, data, value));
    end
  endtask

  task automatic program_range();
    write_register(range_bounds_address(0, 0), 32'h0FFF_0000);
    write_register(range_map_address(0, 0), 32'h8000_0000);
  endtask

  task automatic wait_ready(input string what);
    longint since = clk_cycles;
    while (req_ready !== 1'b1 && clk_cycles < since + READY_LIMIT) begin
      @(posedge clk);
    end
    if (req_ready !== 1'b1) begin
      fail(what, $sformatf("req_ready not high %0d cycles later", READY_LIMIT));
    end
  endtask

  // Start a run and check that req_ready falls and stays low. The start
  // counts from the write's response. Requests are offered from then on, and
  // none may be taken until the run ends.
  task automatic start_run(input string what, output longint started);
    write_register(ADDR_BIST_CTRL, 32'h1);
    started = clk_cycles;
    repeat (START_SLACK) @(posedge clk);
    hold_expected = 1'b1;
    offering = 1'b1;
  endtask

  task automatic run_over();
    hold_expected = 1'b0;
    offering = 1'b0;
  endtask

  // While a run is busy, fail bits may show as the macros report, but only
  // those expected
  function automatic bit running(input logic [31:0] status);
    return status[BIST_BUSY] === 1'b1 && status[BIST_DONE] === 1'b0 && (status & ~{14'd0, 2'b01, 2'd0, expected_fail}) === 32'd0;
  endfunction

  // Poll BIST_STATUS until done
  task automatic wait_done(input string what, input longint started, input int bound, output longint finished,
                           output logic [31:0] status);
    status = '0;
    status[BIST_BUSY] = 1'b1;
    while (status[BIST_DONE] !== 1'b1 && clk_cycles < started + bound) begin
      read_register(ADDR_BIST_STATUS, status);
      if (status[BIST_DONE] !== 1'b1 && !running(status)) begin
        fail(what, $sformatf("BIST_STATUS %08h during the run, expected busy with fail bits among %04h", status, expected_fail));
        break;
      end
    end
    finished = clk_cycles;
    run_over();
  endtask

  // Result of a finished run: done with the expected fail bits, BIST_CYCLES
  // within the bound and no longer than the polled time, then the clear pass
  // and req_ready again
  task automatic check_finished(input string what, input longint started, input longint finished,
                                input logic [31:0] status, input int limit);
    logic [31:0] data;
    read_register(ADDR_BIST_CYCLES, data);
    $display("%s: BIST_STATUS %08h, BIST_CYCLES %0d, done seen %0d cycles after the start", what, status, data,
             finished - started);
    if (status !== {14'd0, 2'b10, 2'd0, expected_fail}) begin
      fail(what, $sformatf("BIST_STATUS %08h, expected done with fail bits %04h", status, expected_fail));
    end
    if (^data === 1'bx || data > limit || data > finished - started + 8) begin
      fail(what, $sformatf("BIST_CYCLES %0d, expected at most %0d and no more than the %0d cycles polled", data, limit,
                           finished - started));
    end
    wait_ready(what);
  endtask

  // refresh and request commands over a window
  // Every subchannel must refresh in a window of two refresh intervals or
  // more. Shorter ones are left to the gap check.
  int refreshes_before [4][2];
  int commands_before [4];
  longint window_start;

  task automatic window_open();
    refreshes_before = refreshes;
    commands_before = request_commands;
    window_start = clk_cycles;
  endtask

  task automatic window_close(input string what, input bit commands_allowed);
    if (clk_cycles - window_start < 2 * T_REFI_SB) begin
      fail(what, $sformatf("a window of %0d cycles is too short to show refresh", clk_cycles - window_start));
    end
    for (int c = 0; c < 4; c++) begin
      if (!commands_allowed && request_commands[c] != commands_before[c]) begin
        fail(what, $sformatf("channel %0d sent %0d request commands", c, request_commands[c] - commands_before[c]));
      end
      for (int s = 0; s < 2; s++) begin
        if (refreshes[c][s] == refreshes_before[c][s]) begin
          fail(what, $sformatf("no REFsb on channel %0d sub %0d during the run", c, s));
        end
      end
    end
  endtask

  // an idle run from start to done
  task automatic idle_run(input string what);
    longint started;
    longint finished;
    logic [31:0] status;
    window_open();
    start_run(what, started);
    wait_done(what, started, RUN_BOUND, finished, status);
    window_close(what, 1'b0);
    check_finished(what, started, finished, status, BIST_LIMIT);
  endtask

  // A run to be stopped in the March, after length cycles or, with
  // until_report, once a fail bit shows
  task automatic mid_run(input string what, input int length, input bit until_report, output longint started,
                         output logic [31:0] cycles_before);
    logic [31:0] status;
    read_register(ADDR_BIST_CYCLES, cycles_before);
    window_open();
    start_run(what, started);
    status = '0;
    while (clk_cycles < started + (until_report ? RUN_BOUND : length) && !(until_report && status[13:0] != 0)) begin
      read_register(ADDR_BIST_STATUS, status);
      if (!running(status)) begin
        fail(what, $sformatf("BIST_STATUS %08h in mid-run, expected busy with fail bits among %04h", status, expected_fail));
        break;
      end
    end
    if (until_report && status[13:0] == 0) begin
      fail(what, "no fail bit showed during the run");
    end
    $display("%s: stopped %0d cycles after the start, BIST_STATUS %08h", what, clk_cycles - started, status);
  endtask

  // An abort; the run must leave done and fail at zero and BIST_CYCLES as it was
  task automatic abort_run(input string what, input int length, input bit until_report);
    longint started;
    logic [31:0] cycles_before;
    mid_run(what, length, until_report, started, cycles_before);
    offering = 1'b0;
    write_register(ADDR_BIST_CTRL, 32'h2);
    repeat (40) @(posedge clk);
    run_over();
    expect_register(ADDR_BIST_STATUS, 32'd0, what);
    expect_register(ADDR_BIST_CYCLES, cycles_before, what);
    wait_ready(what);
    expect_quiet(what, RUN_BOUND);
    window_close(what, 1'b0);
  endtask

  // nothing may finish later
  task automatic expect_quiet(input string what, input int length);
    logic [31:0] status;
    bit reported = 1'b0;
    longint since = clk_cycles;
    while (clk_cycles < since + length) begin
      read_register(ADDR_BIST_STATUS, status);
      if (status !== 32'd0 && !reported) begin
        fail(what, $sformatf("BIST_STATUS %08h after the run ended", status));
        reported = 1'b1;
      end
    end
  endtask

  initial begin
    longint started;
    longint finished;
    longint released;
    logic [31:0] status;
    logic [31:0] cycles_before;
    logic [31:0] data;
    logic [1:0] resp;
    logic cancelled;

    void'($value$plusargs("expect_fail=%h", expected_fail));
    $display("expecting fail bits %04h", expected_fail);

    // Reset from an unknown state
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    ctrl_rst_n = 1'b1;
    judge = 1'b1;
    wait_ready("reset");
    expect_register(ADDR_ID, ID_VALUE, "reset");
    program_range();

    // First run, idle
    idle_run("first run");

    // Start with traffic queued
    // Responses are held, so the drain waits. New requests are offered all
    // along and none may be taken. Once the responses flow, each queued
    // request is answered, and the March can only begin after the last
    // response, so done comes at least the March's length after it.
    rsp_ready = 1'b0;
    offering = 1'b1;
    started = clk_cycles;
    while (accepted < QUEUED && clk_cycles < started + 4000) begin
      @(posedge clk);
    end
    repeat (200) @(posedge clk);
    window_open();
    write_register(ADDR_BIST_CTRL, 32'h1);
    started = clk_cycles;
    repeat (START_SLACK) @(posedge clk);
    hold_expected = 1'b1;
    $display("drain: %0d requests taken, %0d answered before the start", accepted, answered);
    while (clk_cycles < started + HELD) begin
      read_register(ADDR_BIST_STATUS, status);
      if (status !== 32'h0001_0000) begin
        fail("drain", $sformatf("BIST_STATUS %08h while responses are held, expected busy and no fail bit", status));
        break;
      end
    end
    if (outstanding.size() < QUEUED) begin
      fail("drain", $sformatf("%0d requests outstanding when the responses were let go, expected %0d or more",
                              outstanding.size(), QUEUED));
    end
    rsp_ready = 1'b1;
    wait_done("drain", started, HELD + RUN_BOUND + 2000, finished, status);
    offering = 1'b0;
    if (outstanding.size() != 0) begin
      fail("drain", $sformatf("%0d requests not answered at done", outstanding.size()));
    end
    $display("drain: last response %0d cycles after the start, done seen %0d cycles after it", last_response - started,
             finished - last_response);
    if (finished - last_response < MARCH_CYCLES) begin
      fail("drain", $sformatf("done seen %0d cycles after the last response, the March alone takes %0d",
                              finished - last_response, MARCH_CYCLES));
    end
    window_close("drain", 1'b1);
    check_finished("drain", started, finished, status, 65535);
    read_register(ADDR_BIST_CYCLES, data);
    if (data < last_response - started + MARCH_CYCLES - START_SLACK) begin
      fail("drain", $sformatf("BIST_CYCLES %0d leaves out the drain of %0d cycles", data, last_response - started));
    end

    // Second run straight after
    idle_run("second run");

    // Abort in mid-run, before any macro has reported and after the faulty
    // one has
    abort_run("abort", MID_RUN / 3, 1'b0);
    idle_run("run after abort");
    if (expected_fail != 0) begin
      abort_run("abort after a report", 0, 1'b1);
      idle_run("run after the second abort");
    end

    // Core reset alone in mid-run
    // Configuration is reset too, so the range is programmed again.
    mid_run("core reset", MID_RUN, 1'b0, started, cycles_before);
    @(negedge clk);
    rst_n = 1'b0;
    run_over();
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    released = clk_cycles;
    wait_ready("core reset");
    if (clk_cycles - released < 64 || clk_cycles - released > 96 + 2) begin
      fail("core reset", $sformatf("req_ready rose %0d cycles after the reset, expected 64 to 96", clk_cycles - released));
    end
    expect_register(ADDR_BIST_STATUS, 32'd0, "core reset");
    expect_register(ADDR_BIST_CYCLES, 32'd0, "core reset");
    expect_quiet("core reset", RUN_BOUND);
    window_close("core reset", 1'b0);
    program_range();
    idle_run("run after core reset");

    // Control reset alone in mid-run
    // The run goes on: done comes within the bound of an undisturbed run.
    mid_run("control reset", MID_RUN, 1'b0, started, cycles_before);
    fork
      begin
        u_axil.read(ADDR_BIST_STATUS, data, resp, cancelled);
      end
      begin
        repeat (3) @(posedge ctrl_clk);
        @(negedge clk);
        ctrl_rst_n = 1'b0;
        repeat (8) @(posedge ctrl_clk);
        @(negedge clk);
        ctrl_rst_n = 1'b1;
      end
    join
    wait_done("control reset", started, RUN_BOUND, finished, status);
    window_close("control reset", 1'b0);
    check_finished("control reset", started, finished, status, BIST_LIMIT);

    if (error_count == 0) begin
      $display("PASS bist modes at cycle %0d", clk_cycles);
      $finish;
    end else begin
      $display("FAIL bist modes: %0d errors", error_count);
      $fatal(1, "BIST mode changes failed");
    end
  end

  // watchdog
  initial begin
    #(60000 * 1.0);
    $display("FAIL bist modes: watchdog at cycle %0d", clk_cycles);
    $fatal(1, "watchdog");
  end

endmodule
