// Memory BIST on the gate-level netlists of both levels, started and read back
// over AXI4-Lite.
`timescale 1ns / 1ps

module bist_gate_tb;
  import tb_pkg::*;

  localparam int RESET_CYCLES = 16;
  localparam int READY_LIMIT = 400;
  localparam int BIST_BOUND = 3000;

  logic clk = 1'b0;
  logic ctrl_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ctrl_rst_n = 1'b0;
  logic judge = 1'b0;
  longint clk_cycles;

  logic req_ready;
  logic rsp_valid;
  logic [39:0] rsp_data;
  logic [3:0] cmd_valid;
  logic [47:0] cmd_data [4];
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
    .req_valid(1'b0),
    .req_ready(req_ready),
    .req_data(80'd0),
    .rsp_valid(rsp_valid),
    .rsp_ready(1'b1),
    .rsp_data(rsp_data),
    .cmd0_valid(cmd_valid[0]),
    .cmd0_data(cmd_data[0]),
    .cpl0_valid(1'b0),
    .cpl0_data(10'd0),
    .cmd1_valid(cmd_valid[1]),
    .cmd1_data(cmd_data[1]),
    .cpl1_valid(1'b0),
    .cpl1_data(10'd0),
    .cmd2_valid(cmd_valid[2]),
    .cmd2_data(cmd_data[2]),
    .cpl2_valid(1'b0),
    .cpl2_data(10'd0),
    .cmd3_valid(cmd_valid[3]),
    .cmd3_data(cmd_data[3]),
    .cpl3_valid(1'b0),
    .cpl3_data(10'd0),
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

  // Wrapper of each fail bit, in the order of the BIST_STATUS table
  function automatic string macro_name(int macro);
    if (macro < 8) begin
      return $sformatf("u_chan%0d.u_payload_%s", macro / 2, macro % 2 ? "b" : "a");
    end else if (macro < 12) begin
      return $sformatf("u_cpl_fifo%0d.u_ram", macro - 8);
    end
    return macro == 12 ? "u_stats.u_bytes_ram" : "u_stats.u_latency_ram";
  endfunction

  // Fail bits that the +macro_fault names should set, from the netlist's
  // flattened macro names. A comma separates names.
  function automatic logic [13:0] expected_fails();
    string faults;
    string names[$];
    string name;
    string path;
    logic [13:0] bits = '0;
    if (!$value$plusargs("macro_fault=%s", faults)) begin
      return bits;
    end
    name = "";
    for (int i = 0; i <= faults.len(); i++) begin
      if (i == faults.len() || faults.getc(i) == ",") begin
        names.push_back(name);
        name = "";
      end else begin
        name = {name, faults.substr(i, i)};
      end
    end
    foreach (names[n]) begin
      for (int macro = 0; macro < 14; macro++) begin
        path = {macro_name(macro), ".g_macro.u_macro"};
        for (int i = 0; names[n].len() > 0 && i + names[n].len() <= path.len(); i++) begin
          if (path.substr(i, i + names[n].len() - 1) == names[n]) begin
            bits[macro] = 1'b1;
          end
        end
      end
    end
    return bits;
  endfunction

  task automatic read_register(input logic [15:0] address, output logic [31:0] data);
    logic [1:0] resp;
    logic cancelled;
    u_axil.read(address, data, resp, cancelled);
    if (resp !== RESP_OKAY || cancelled) begin
      fail("bist", $sformatf("read of %04h answered %b%s", address, resp, cancelled ? ", cancelled" : ""));
    end
  endtask

  initial begin
    logic [31:0] data;
    logic [31:0] status;
    logic [1:0] resp;
    logic cancelled;
    logic [13:0] expected;
    longint started;
    longint finished;

    clk_cycles = 0;
    expected = expected_fails();
    $display("expecting fail bits %04h", expected);

    // Reset from an unknown state, at the minimum length of both resets
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    ctrl_rst_n = 1'b1;
    judge = 1'b1;

    while (req_ready !== 1'b1 && clk_cycles < RESET_CYCLES + READY_LIMIT) begin
      @(posedge clk);
    end
    if (req_ready !== 1'b1) begin
      fail("bist", $sformatf("req_ready not high %0d cycles after reset", READY_LIMIT));
    end
    read_register(ADDR_ID, data);
    if (data !== ID_VALUE) begin
      fail("bist", $sformatf("ID reads %08h", data));
    end

    // Run
    // The time runs from the start write's response to the read that sees
    // done, so it holds the polling too.
    u_axil.write(ADDR_BIST_CTRL, 32'h1, resp, cancelled);
    started = clk_cycles;
    if (resp !== RESP_OKAY || cancelled) begin
      fail("bist", $sformatf("start write answered %b", resp));
    end
    status = '0;
    while (status[BIST_DONE] !== 1'b1 && clk_cycles < started + BIST_BOUND) begin
      read_register(ADDR_BIST_STATUS, status);
    end
    finished = clk_cycles;

    // Results
    read_register(ADDR_BIST_CYCLES, data);
    $display("BIST_STATUS %08h, BIST_CYCLES %0d, done seen %0d cycles after the start", status, data,
             finished - started);
    if (status[BIST_DONE] !== 1'b1) begin
      fail("bist", $sformatf("done not seen within %0d cycles", BIST_BOUND));
    end else if (status !== {14'd0, 2'b10, 2'd0, expected}) begin
      fail("bist", $sformatf("BIST_STATUS %08h, expected done with fail bits %04h", status, expected));
    end
    for (int macro = 0; macro < 14; macro++) begin
      $display("macro %0d %s %s %s", macro, macro_name(macro), status[macro] === 1'b1 ? "fail" : status[macro] === 1'b0 ? "pass" : "X",
               expected[macro] ? "faulty" : "sound");
      if (status[macro] !== expected[macro]) begin
        fail("bist", $sformatf("%s %s, but its macro is %s", macro_name(macro), status[macro] === 1'b1 ? "failed" : "did not fail",
                               expected[macro] ? "faulty" : "sound"));
      end
    end
    if (^data === 1'bx || data == 0 || data > BIST_BOUND) begin
      fail("bist", $sformatf("BIST_CYCLES %0d, expected 1 to %0d", data, BIST_BOUND));
    end

    if (error_count == 0) begin
      $display("PASS bist: fail bits %04h, BIST_CYCLES %0d", status[13:0], data);
      $finish;
    end
    $display("FAIL bist: %0d errors", error_count);
    $fatal(1, "BIST on the gate-level netlists failed");
  end

  // watchdog
  initial begin
    #((RESET_CYCLES + READY_LIMIT + BIST_BOUND + 1000) * 1.0);
    $display("FAIL bist: watchdog at cycle %0d", clk_cycles);
    $fatal(1, "watchdog");
  end

endmodule
