// Unit bench of trencin_qos. The plusarg +test=NAME picks the test.
`timescale 1ps / 1ps

module tb_top;
  import qos_pkg::*;

  localparam int HALF_PERIOD = 417;

  // clocks
  logic clk = 1'b0;
  logic ctrl_clk = 1'b0;
  int   ctrl_phase = 0;
  longint edge_count = 0;

  always #HALF_PERIOD clk = !clk;

  // ctrl_clk rises 20 ps after every second rising edge of clk
  always @(posedge clk) begin
    edge_count <= edge_count + 1;
    if (edge_count % 2 == ctrl_phase) begin
      ctrl_clk <= #20 1'b1;
      ctrl_clk <= #(20 + 2 * HALF_PERIOD) 1'b0;
    end
  end

  // design ports
  logic                req_valid = 1'b0;
  logic                req_ready;
  logic [79:0]         req_data = '0;
  logic                rsp_valid;
  logic                rsp_ready = 1'b1;
  logic [39:0]         rsp_data;
  logic [3:0]          cmd_valid;
  logic [3:0][47:0]    cmd_data;
  logic [3:0]          cpl_valid = '0;
  logic [3:0][9:0]     cpl_data = '0;
  logic                axil_awvalid = 1'b0;
  logic                axil_awready;
  logic [15:0]         axil_awaddr = '0;
  logic                axil_wvalid = 1'b0;
  logic                axil_wready;
  logic [31:0]         axil_wdata = '0;
  logic                axil_bvalid;
  logic                axil_bready = 1'b0;
  logic [1:0]          axil_bresp;
  logic                axil_arvalid = 1'b0;
  logic                axil_arready;
  logic [15:0]         axil_araddr = '0;
  logic                axil_rvalid;
  logic                axil_rready = 1'b0;
  logic [31:0]         axil_rdata;
  logic [1:0]          axil_rresp;
  logic                rst_n = 1'b0;
  logic                ctrl_rst_n = 1'b0;
  logic [35:0]         scan_out;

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
    .axil_wstrb(4'hF),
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
    .scan_in('0),
    .scan_out(scan_out)
  );

  // results
  int errors = 0;

  function automatic void fail(string text);
    errors++;
    $display("FAIL %0t edge %0d: %s", $time, edge_count, text);
  endfunction

  // control port

  task automatic axil_write(input logic [15:0] address, input logic [31:0] value,
                            output logic [1:0] resp);
    bit aw_done = 0;
    bit w_done = 0;
    @(posedge ctrl_clk);
    #50;
    axil_awvalid = 1'b1;
    axil_awaddr = address;
    axil_wvalid = 1'b1;
    axil_wdata = value;
    while (!(aw_done && w_done)) begin
      @(posedge ctrl_clk);
      if (axil_awvalid && axil_awready) aw_done = 1;
      if (axil_wvalid && axil_wready) w_done = 1;
      #50;
      if (aw_done) axil_awvalid = 1'b0;
      if (w_done) axil_wvalid = 1'b0;
    end
    axil_bready = 1'b1;
    do @(posedge ctrl_clk); while (!axil_bvalid);
    resp = axil_bresp;
    #50;
    axil_bready = 1'b0;
  endtask

  task automatic axil_read(input logic [15:0] address, output logic [31:0] value,
                           output logic [1:0] resp);
    @(posedge ctrl_clk);
    #50;
    axil_arvalid = 1'b1;
    axil_araddr = address;
    do @(posedge ctrl_clk); while (!axil_arready);
    #50;
    axil_arvalid = 1'b0;
    axil_rready = 1'b1;
    do @(posedge ctrl_clk); while (!axil_rvalid);
    value = axil_rdata;
    resp = axil_rresp;
    #50;
    axil_rready = 1'b0;
  endtask

  task automatic write_reg(input logic [15:0] address, input logic [31:0] value);
    logic [1:0] resp;
    axil_write(address, value, resp);
    if (resp != 2'b00) fail($sformatf("write 0x%04h answered %0d", address, resp));
  endtask

  task automatic read_reg(input logic [15:0] address, output logic [31:0] value);
    logic [1:0] resp;
    axil_read(address, value, resp);
    if (resp != 2'b00) fail($sformatf("read 0x%04h answered %0d", address, resp));
  endtask

  task automatic expect_reg(input logic [15:0] address, input logic [31:0] expected);
    logic [31:0] value;
    read_reg(address, value);
    if (value !== expected) fail($sformatf("read 0x%04h gave 0x%08h, expected 0x%08h", address, value, expected));
  endtask

  // reference of the decoder ranges

  logic [11:0] ref_base [32];
  logic [11:0] ref_limit [32];
  logic [7:0]  ref_dpa [32];
  logic        ref_class [32];
  logic        ref_enable [32];

  task automatic set_range(input int ld, input int r, input int base, input int limit,
                           input int dpa, input bit class_bit, input bit enable);
    write_reg(16'h0100 + 16 * ld + 8 * r, {4'd0, 12'(limit), 4'd0, 12'(base)});
    write_reg(16'h0104 + 16 * ld + 8 * r, {enable, 22'd0, class_bit, 8'(dpa)});
    ref_base[ld * 2 + r] = 12'(base);
    ref_limit[ld * 2 + r] = 12'(limit);
    ref_dpa[ld * 2 + r] = 8'(dpa);
    ref_class[ld * 2 + r] = class_bit;
    ref_enable[ld * 2 + r] = enable;
  endtask

  typedef struct {
    bit          miss;
    bit          class_bit;
    logic [31:0] dla;
  } decode_t;

  function automatic decode_t decode(logic [45:0] line, int ld, int opcode);
    decode_t result;
    logic [11:0] granule;
    result.miss = 1;
    result.class_bit = 0;
    result.dla = '0;
    granule = line[35:24];
    for (int r = 1; r >= 0; r--) begin
      int i;
      i = ld * 2 + r;
      if (ref_enable[i] && line[45:36] == 0 && ref_base[i] <= granule && granule <= ref_limit[i]) begin
        result.miss = 0;
        result.class_bit = ref_class[i];
        result.dla = {8'(ref_dpa[i] + (granule - ref_base[i])), line[23:0]};
      end
    end
    if (opcode >= 2) result.miss = 1;
    return result;
  endfunction

  // requests and scoreboard

  typedef struct {
    bit          live;
    int          ld;
    bit          write;
    bit          miss;
    bit          class_bit;
    int          channel;
    longint      accept_edge;
    logic [7:0]  wbuf;
    bit          status_error;
  } request_t;

  request_t    requests [int];
  int          next_tag = 0;
  int          accepted = 0;
  int          answered = 0;
  bit          send_enable = 0;
  int          send_percent = 100;
  logic [45:0] send_line_q [$];
  int          send_ld_q [$];
  int          send_opcode_q [$];

  // outstanding count per LD as the design sees it, by edge
  int          ref_outstanding [16];
  int          outstanding_history [4][16];

  // sums for the statistics check, by index
  longint      ref_bytes [64];
  longint      ref_latency [64];
  int          ref_queue_count [32];

  function automatic void queue_request(logic [45:0] line, int ld, int opcode);
    send_line_q.push_back(line);
    send_ld_q.push_back(ld);
    send_opcode_q.push_back(opcode);
  endfunction

  // request driver: new values 50 ps after an edge, held until taken
  bit presenting = 0;

  always @(posedge clk) begin
    if (req_valid && req_ready) begin
      request_t entry;
      decode_t  decoded;
      int       tag;
      tag = req_data[61:46];
      decoded = decode(req_data[45:0], req_data[65:62], req_data[67:66]);
      entry.live = 1;
      entry.ld = req_data[65:62];
      entry.write = req_data[66];
      entry.miss = decoded.miss;
      entry.class_bit = decoded.class_bit;
      entry.channel = req_data[1:0];
      entry.accept_edge = edge_count;
      entry.wbuf = req_data[75:68];
      entry.status_error = 0;
      if (requests.exists(tag) && requests[tag].live) fail($sformatf("tag %0d reused while live", tag));
      requests[tag] = entry;
      accepted++;
      ref_outstanding[entry.ld]++;
      void'(send_line_q.pop_front());
      void'(send_ld_q.pop_front());
      void'(send_opcode_q.pop_front());
      next_tag = (next_tag + 1) % 65536;
      presenting = 0;
    end
    #50;
    if (!presenting && send_enable && send_line_q.size() > 0 && $urandom_range(99) < send_percent) begin
      req_data = {4'hA, 8'($urandom), 2'(send_opcode_q[0]), 4'(send_ld_q[0]), 16'(next_tag), send_line_q[0]};
      presenting = 1;
    end
    req_valid = presenting;
  end

  // data path: every RD or WR completes after a random delay
  typedef struct {
    longint due;
    logic [9:0] data;
  } completion_t;

  completion_t pending_cpl [4][$];
  int          cpl_delay_min = 4;
  int          cpl_delay_max = 40;
  int          cpl_error_percent = 0;
  bit          cpl_enable = 1;
  int          commands_seen [4];
  bit          cpl_error_of [4][256];

  always @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (cmd_valid[k]) begin
        commands_seen[k]++;
        if (cmd_data[k][47:31] != 0) fail($sformatf("command %0d with upper bits set", k));
        if (cmd_data[k][2:0] == 3'd2 || cmd_data[k][2:0] == 3'd3) begin
          completion_t c;
          bit bad;
          bad = $urandom_range(99) < cpl_error_percent;
          c.due = edge_count + $urandom_range(cpl_delay_max, cpl_delay_min);
          c.data = {bad ? 2'd1 : 2'd0, cmd_data[k][22], cmd_data[k][21:15]};
          cpl_error_of[k][{cmd_data[k][22], cmd_data[k][21:15]}] = bad;
          pending_cpl[k].push_back(c);
        end
      end
    end
    #50;
    for (int k = 0; k < 4; k++) begin
      cpl_valid[k] = 1'b0;
      if (cpl_enable) begin
        for (int i = 0; i < pending_cpl[k].size(); i++) begin
          if (pending_cpl[k][i].due <= edge_count) begin
            cpl_valid[k] = 1'b1;
            cpl_data[k] = pending_cpl[k][i].data;
            pending_cpl[k].delete(i);
            break;
          end
        end
      end
    end
  end

  // response monitor
  int  rsp_ready_percent = 100;
  bit  fresh = 1;
  bit  check_devload = 1;
  int  entry_occ [int];

  always @(posedge clk) begin
    longint this_edge;
    this_edge = edge_count;
    // the content seen now entered at the previous edge when fresh
    if (rsp_valid && fresh) begin
      int tag;
      longint entry_edge;
      int latency;
      int occupancy;
      int expected_devload;
      tag = rsp_data[15:0];
      entry_edge = edge_count - 1;
      if (!requests.exists(tag) || !requests[tag].live) begin
        fail($sformatf("response with unknown tag %0d", tag));
      end else begin
        request_t entry;
        bit expected_error;
        entry = requests[tag];
        latency = int'(entry_edge - entry.accept_edge) % 32768;
        occupancy = outstanding_history[(entry_edge - 2) % 4][entry.ld];
        expected_error = entry.miss || cpl_error_of[entry.channel][rsp_data[33:26]];
        if (rsp_data[19:16] != 4'(entry.ld)) fail($sformatf("tag %0d: ld %0d, expected %0d", tag, rsp_data[19:16], entry.ld));
        if (rsp_data[22] != entry.write) fail($sformatf("tag %0d: write bit wrong", tag));
        if (rsp_data[23] != expected_error) fail($sformatf("tag %0d: error %0d, expected %0d", tag, rsp_data[23], expected_error));
        if (rsp_data[25:24] != 2'(entry.channel)) fail($sformatf("tag %0d: channel %0d, expected %0d", tag, rsp_data[25:24], entry.channel));
        if (rsp_data[39:34] != 0) fail("response bits 39:34 set");
        expected_devload = 0;
        if (occupancy >= 48 || latency >= 512) expected_devload = 3;
        else if (occupancy >= 32 || latency >= 256) expected_devload = 2;
        else if (occupancy >= 16 || latency >= 128) expected_devload = 1;
        if (check_devload && rsp_data[21:20] != 2'(expected_devload)) begin
          fail($sformatf("tag %0d: devload %0d, expected %0d (O %0d, L %0d)", tag, rsp_data[21:20], expected_devload, occupancy, latency));
        end
        requests[tag].status_error = expected_error;
        entry_occ[tag] = latency;
      end
    end

    // taken at this edge
    fresh = !rsp_valid || rsp_ready;
    if (rsp_valid && rsp_ready) begin
      int tag;
      int index;
      tag = rsp_data[15:0];
      if (requests.exists(tag) && requests[tag].live) begin
        requests[tag].live = 0;
        answered++;
        ref_outstanding[requests[tag].ld]--;
        index = requests[tag].ld * 4 + requests[tag].class_bit * 2 + requests[tag].write;
        ref_queue_count[requests[tag].ld * 2 + requests[tag].class_bit]++;
        if (!requests[tag].status_error) begin
          ref_bytes[index] += 64;
          ref_latency[index] += entry_occ[tag];
        end
      end
    end
    #50;
    outstanding_history[this_edge % 4] = ref_outstanding;
    rsp_ready = $urandom_range(99) < rsp_ready_percent;
  end

  // common steps

  task automatic wait_edges(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic core_reset();
    @(posedge clk);
    #50;
    rst_n = 1'b0;
    wait_edges(20);
    #50;
    rst_n = 1'b1;
    foreach (ref_outstanding[i]) ref_outstanding[i] = 0;
    foreach (requests[tag]) requests[tag].live = 0;
    for (int k = 0; k < 4; k++) pending_cpl[k] = {};
  endtask

  task automatic wait_ready(input int limit);
    int count = 0;
    while (!req_ready && count < limit) begin
      @(posedge clk);
      count++;
    end
    if (!req_ready) fail("req_ready did not rise");
  endtask

  task automatic drain(input int limit);
    int count = 0;
    while ((send_line_q.size() > 0 || answered < accepted) && count < limit) begin
      @(posedge clk);
      count++;
    end
    if (answered != accepted) fail($sformatf("%0d requests accepted, %0d answered", accepted, answered));
  endtask

  // LD 0 to 7 get two ranges each, classes 0 and 1
  task automatic program_ranges();
    for (int ld = 0; ld < 8; ld++) begin
      set_range(ld, 0, 16 * ld, 16 * ld + 3, 8 * ld, 0, 1);
      set_range(ld, 1, 16 * ld + 2, 16 * ld + 9, 100 + ld, 1, 1);
    end
  endtask

  function automatic logic [45:0] random_line(int ld);
    logic [11:0] granule;
    int choice;
    choice = $urandom_range(19);
    if (choice == 0) granule = 12'hFFF;
    else granule = 12'(16 * ld + $urandom_range(9));
    return {10'd0, granule, 24'($urandom)};
  endfunction

  `include "tb_top_tests.svh"


  string test_name;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "traffic";
    if ($test$plusargs("ctrl_phase_odd")) ctrl_phase = 1;
    for (int i = 0; i < 32; i++) begin
      ref_enable[i] = 0;
      ref_base[i] = 0;
      ref_limit[i] = 0;
      ref_dpa[i] = 0;
      ref_class[i] = 0;
    end
    foreach (ref_outstanding[i]) ref_outstanding[i] = 0;
    foreach (outstanding_history[i, j]) outstanding_history[i][j] = 0;
    foreach (ref_bytes[i]) ref_bytes[i] = 0;
    foreach (ref_latency[i]) ref_latency[i] = 0;

    wait_edges(4);
    #50;
    ctrl_rst_n = 1'b1;
    wait_edges(16);
    #50;
    rst_n = 1'b1;
    wait_edges(8);

    case (test_name)
      "traffic": test_traffic();
      "mapping": test_mapping();
      "ready": test_ready();
      "stats": test_stats();
      "control": test_control();
      "control_reset": test_control_reset();
      "bist": test_bist();
      "clear": test_clear();
      "meter": test_meter();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    if (errors == 0) $display("PASS %s", test_name);
    else $display("FAIL %s: %0d errors", test_name, errors);
    $finish;
  end

  initial begin
    #(64'd2_000_000_000);
    fail("time-out");
    $display("FAIL %s: time-out", test_name);
    $finish;
  end

endmodule
