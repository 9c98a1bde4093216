// Control outputs of the top-level RTL after a reset from an unknown state.
// No valid or ready may be X in any cycle once both resets have been held
// for their minimum length, while the port sees a little traffic.
`timescale 1ns / 1ps

module reset_tb;
  import tb_pkg::*;

  localparam int RESET_CYCLES = 16;
  localparam int CHECK_CYCLES = 400;
  localparam int OUTPUTS = 11;

  logic clk = 1'b0;
  logic ctrl_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ctrl_rst_n = 1'b0;
  logic judge = 1'b0;
  logic checking = 1'b0;
  longint clk_cycles = 0;

  logic req_valid = 1'b0;
  logic [79:0] req_data = '0;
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
  // ctrl_clk rises on every second clk edge, 20 ps after it.
  always #0.4165 clk = ~clk;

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

  // Checked outputs
  string names[OUTPUTS] = '{"req_ready", "rsp_valid", "cmd0_valid", "cmd1_valid", "cmd2_valid", "cmd3_valid",
                            "axil_awready", "axil_wready", "axil_arready", "axil_bvalid", "axil_rvalid"};
  logic [OUTPUTS-1:0] outputs;
  int unknown_cycles[OUTPUTS];
  longint first_unknown[OUTPUTS];
  int checked_cycles = 0;
  int high_cycles[OUTPUTS];

  assign outputs = {axil_rvalid, axil_bvalid, axil_arready, axil_wready, axil_awready, cmd_valid[3], cmd_valid[2],
                    cmd_valid[1], cmd_valid[0], rsp_valid, req_ready};

  always @(posedge clk) begin
    if (checking) begin
      checked_cycles++;
      for (int i = 0; i < OUTPUTS; i++) begin
        if (outputs[i] === 1'bx || outputs[i] === 1'bz) begin
          if (unknown_cycles[i] == 0) begin
            first_unknown[i] = clk_cycles;
          end
          unknown_cycles[i]++;
        end else if (outputs[i]) begin
          high_cycles[i]++;
        end
      end
    end
  end

  task automatic send(input logic [45:0] addr, input logic [3:0] ld, input logic [1:0] opcode);
    @(negedge clk);
    while (req_ready !== 1'b1) begin
      @(negedge clk);
    end
    req_valid = 1'b1;
    req_data = make_request(addr, 16'(clk_cycles), ld, opcode, 8'd0);
    @(negedge clk);
    req_valid = 1'b0;
    req_data = '0;
  endtask

  initial begin
    logic [31:0] data;
    logic [1:0] resp;
    logic cancelled;
    int failed;

    // Reset from an unknown state, at the minimum length of both resets
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    ctrl_rst_n = 1'b1;
    checking = 1'b1;

    // Traffic
    // An access during the reset pipeline, then range 0 of LD 0 over the first
    // host granule, a read to every channel and one decoder miss.
    u_axil.read(ADDR_ID, data, resp, cancelled);
    while (req_ready !== 1'b1 && clk_cycles < RESET_CYCLES + 200) begin
      @(posedge clk);
    end
    u_axil.write(range_bounds_address(0, 0), 32'h0000_0000, resp, cancelled);
    u_axil.write(range_map_address(0, 0), 32'h8000_0000, resp, cancelled);
    u_axil.read(range_map_address(0, 0), data, resp, cancelled);
    repeat (16) @(posedge clk);
    for (int channel = 0; channel < 4; channel++) begin
      send(46'(channel), 4'd0, 2'd0);
    end
    send(46'd5, 4'd9, 2'd0);
    while (clk_cycles < RESET_CYCLES + CHECK_CYCLES) begin
      @(posedge clk);
    end
    checking = 1'b0;

    // Verdict
    failed = 0;
    for (int i = 0; i < OUTPUTS; i++) begin
      if (unknown_cycles[i] != 0) begin
        failed++;
        $display("FAIL %s: unknown in %0d of %0d cycles, first at cycle %0d", names[i], unknown_cycles[i],
                 checked_cycles, first_unknown[i]);
      end else begin
        $display("PASS %s: known in all %0d cycles, high in %0d", names[i], checked_cycles, high_cycles[i]);
      end
    end
    if (checked_cycles < CHECK_CYCLES - 1) begin
      failed++;
      $display("FAIL only %0d cycles checked", checked_cycles);
    end
    if (failed == 0) begin
      $display("PASS reset: %0d control outputs known for %0d cycles after a reset of %0d cycles", OUTPUTS,
               checked_cycles, RESET_CYCLES);
      $finish;
    end
    $display("FAIL reset: %0d of %0d control outputs unknown after reset", failed, OUTPUTS);
    $fatal(1, "control outputs unknown after reset");
  end

  // watchdog
  initial begin
    #((RESET_CYCLES + CHECK_CYCLES + 400) * 0.833);
    $display("FAIL reset: watchdog at cycle %0d", clk_cycles);
    $fatal(1, "watchdog");
  end

endmodule
