// Tests of the top-level unit bench, included in tb_top

  // register addresses
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_BIST_CTRL = 16'h0004;
  localparam logic [15:0] ADDR_BIST_STATUS = 16'h0008;
  localparam logic [15:0] ADDR_BIST_CYCLES = 16'h000C;
  localparam logic [15:0] ADDR_STATUS = 16'h0010;
  localparam logic [15:0] ADDR_AGE_LIMIT = 16'h0014;
  localparam logic [15:0] ADDR_OCC = 16'h0018;
  localparam logic [15:0] ADDR_LAT_LO = 16'h001C;
  localparam logic [15:0] ADDR_LAT_HI = 16'h0020;

  function automatic logic [15:0] bytes_addr(int index, bit high);
    return 16'h1000 + 16'(8 * index) + (high ? 16'd4 : 16'd0);
  endfunction

  function automatic logic [15:0] latency_addr(int index, bit high);
    return 16'h1400 + 16'(8 * index) + (high ? 16'd4 : 16'd0);
  endfunction

  task automatic read_counter(input logic [15:0] low_address, output longint value);
    logic [31:0] low;
    logic [31:0] high;
    read_reg(low_address, low);
    read_reg(low_address + 16'd4, high);
    value = {high, low};
  endtask

  task automatic check_counters(input int first, input int last);
    longint value;
    for (int i = first; i <= last; i++) begin
      read_counter(bytes_addr(i, 0), value);
      if (value != ref_bytes[i]) fail($sformatf("bytes[%0d] = %0d, expected %0d", i, value, ref_bytes[i]));
      read_counter(latency_addr(i, 0), value);
      if (value != ref_latency[i]) fail($sformatf("latency[%0d] = %0d, expected %0d", i, value, ref_latency[i]));
    end
  endtask

  task automatic clear_reference();
    foreach (ref_bytes[i]) ref_bytes[i] = 0;
    foreach (ref_latency[i]) ref_latency[i] = 0;
  endtask

  // random traffic over LDs 0 to 9, of which 8 and 9 have no ranges

  task automatic test_traffic();
    program_ranges();
    wait_ready(500);
    send_enable = 1;
    send_percent = 70;
    rsp_ready_percent = 70;
    cpl_error_percent = 5;
    for (int n = 0; n < 3000; n++) begin
      int ld;
      int opcode;
      ld = $urandom_range(9);
      opcode = $urandom_range(99) < 2 ? 2 + $urandom_range(1) : $urandom_range(1);
      queue_request(random_line(ld), ld, opcode);
    end
    drain(200000);
    for (int k = 0; k < 4; k++) begin
      if (commands_seen[k] == 0) fail($sformatf("no command on channel %0d", k));
    end
    $display("traffic: %0d accepted, %0d answered, commands %0d %0d %0d %0d", accepted, answered,
             commands_seen[0], commands_seen[1], commands_seen[2], commands_seen[3]);
    check_counters(0, 39);
  endtask

  // decoder and map against the formulas, and the register count of each path

  typedef struct {
    int          ld;
    int          opcode;
    logic [45:0] line;
    bit          miss;
    bit          class_bit;
    int          channel;
    int          sub;
    int          bg;
    int          bank;
    int          col;
    int          row;
  } mapping_case_t;

  logic [3:0]       chan_req_valid;
  logic [3:0][75:0] chan_req_data;
  logic [3:0]       chan_cmd_valid;
  logic [3:0]       chan_cpl_valid;

  assign chan_req_valid = {dut.u_chan3.req_valid, dut.u_chan2.req_valid, dut.u_chan1.req_valid, dut.u_chan0.req_valid};
  assign chan_req_data = {dut.u_chan3.req_data, dut.u_chan2.req_data, dut.u_chan1.req_data, dut.u_chan0.req_data};
  assign chan_cmd_valid = {dut.u_chan3.cmd_valid, dut.u_chan2.cmd_valid, dut.u_chan1.cmd_valid, dut.u_chan0.cmd_valid};
  assign chan_cpl_valid = {dut.u_chan3.cpl_valid, dut.u_chan2.cpl_valid, dut.u_chan1.cpl_valid, dut.u_chan0.cpl_valid};

  task automatic test_mapping();
    mapping_case_t cases [$];
    mapping_case_t c;
    longint chan_edge [int];
    longint accept_edge;
    longint cmd_edge;
    longint pin_edge;
    int     tag;

    // LD 3: range 0 granules 0x010 to 0x013 at 0x40, range 1 0x012 to 0x020 at 0xF0
    set_range(3, 0, 12'h010, 12'h013, 8'h40, 0, 1);
    set_range(3, 1, 12'h012, 12'h020, 8'hF0, 1, 1);
    // LD 5: range 1 only, granules 0x100 to 0x1FF at 0xF0, so the device granule wraps
    set_range(5, 1, 12'h100, 12'h1FF, 8'hF0, 1, 1);
    wait_ready(500);

    // hand-computed from dla = {dpa + granule - base, HPA[29:6]}
    cases.push_back('{3, 0, {10'd0, 12'h011, 24'hABCDEF}, 0, 0, 3, 1, 5, 3, 'h0D, 'h106AF});
    cases.push_back('{3, 1, {10'd0, 12'h012, 24'h123456}, 0, 0, 2, 1, 2, 1, 'h34, 'h10848});
    cases.push_back('{3, 0, {10'd0, 12'h015, 24'h00F00D}, 0, 1, 1, 1, 1, 0, 'h30, 'h3CC03});
    cases.push_back('{3, 1, {10'd0, 12'h020, 24'hFFFFFF}, 0, 1, 3, 1, 7, 3, 'h3F, 'h3FBFF});
    cases.push_back('{5, 0, {10'd0, 12'h120, 24'h3C3C3C}, 0, 1, 0, 1, 7, 0, 'h3C, 'h040F0});
    // misses: past the limit, upper address bits, reserved opcode, no ranges, disabled
    cases.push_back('{3, 0, {10'd0, 12'h021, 24'h000002}, 1, 0, 2, 0, 0, 0, 0, 0});
    cases.push_back('{3, 0, {10'd1, 12'h011, 24'h000001}, 1, 0, 1, 0, 0, 0, 0, 0});
    cases.push_back('{3, 2, {10'd0, 12'h011, 24'h000003}, 1, 0, 3, 0, 0, 0, 0, 0});
    cases.push_back('{9, 1, {10'd0, 12'h011, 24'h000000}, 1, 0, 0, 0, 0, 0, 0, 0});
    cases.push_back('{5, 0, {10'd0, 12'h0FF, 24'h000001}, 1, 0, 1, 0, 0, 0, 0, 0});

    foreach (cases[i]) begin
      c = cases[i];
      $display("mapping: case %0d", i);
      tag = next_tag;
      queue_request(c.line, c.ld, c.opcode);
      send_enable = 1;
      while (!(requests.exists(tag) && requests[tag].live)) @(posedge clk);
      send_enable = 0;
      accept_edge = requests[tag].accept_edge;
      // the partition input register takes it at the fourth edge after acceptance
      while (!(chan_req_valid[c.channel])) @(posedge clk);
      if (edge_count - accept_edge != 4) fail($sformatf("case %0d: at the partition after %0d edges", i, edge_count - accept_edge));
      begin
        logic [75:0] d;
        d = chan_req_data[c.channel];
        if (d[15:0] != 16'(tag)) fail($sformatf("case %0d: tag", i));
        if (d[19:16] != 4'(c.ld)) fail($sformatf("case %0d: ld", i));
        if (d[22] != c.miss) fail($sformatf("case %0d: miss %0d, expected %0d", i, d[22], c.miss));
        if (d[21] != c.opcode[0]) fail($sformatf("case %0d: write", i));
        if (!c.miss) begin
          if (d[20] != c.class_bit) fail($sformatf("case %0d: class", i));
          if (d[23] != c.sub) fail($sformatf("case %0d: sub", i));
          if (d[26:24] != c.bg) fail($sformatf("case %0d: bg %0d, expected %0d", i, d[26:24], c.bg));
          if (d[28:27] != c.bank) fail($sformatf("case %0d: bank", i));
          if (d[46:29] != c.row) fail($sformatf("case %0d: row 0x%05h, expected 0x%05h", i, d[46:29], c.row));
          if (d[52:47] != c.col) fail($sformatf("case %0d: col 0x%02h, expected 0x%02h", i, d[52:47], c.col));
          if (d[60:53] != requests[tag].wbuf) fail($sformatf("case %0d: wbuf", i));
        end
      end
      if (!c.miss) begin
        // command: partition output, transport, pin register
        while (!chan_cmd_valid[c.channel]) @(posedge clk);
        cmd_edge = edge_count;
        while (!cmd_valid[c.channel]) @(posedge clk);
        if (edge_count - cmd_edge != 2) fail($sformatf("case %0d: command on the pins %0d edges after the partition", i, edge_count - cmd_edge));
        // completion: pin register, transport, partition
        while (!cpl_valid[c.channel]) @(posedge clk);
        pin_edge = edge_count;
        while (!chan_cpl_valid[c.channel]) @(posedge clk);
        if (edge_count - pin_edge != 2) fail($sformatf("case %0d: completion at the partition %0d edges after the pins", i, edge_count - pin_edge));
      end
      drain(500);
    end
  endtask

  // req_ready under a full channel: no completions, all requests to channel 0

  task automatic test_ready();
    int accepted_at_stop;
    program_ranges();
    wait_ready(500);
    cpl_enable = 0;
    send_enable = 1;
    send_percent = 100;
    for (int n = 0; n < 200; n++) begin
      logic [45:0] line;
      line = {10'd0, 12'(16 + $urandom_range(1)), 22'($urandom), 2'd0};
      queue_request(line, 1, $urandom_range(1));
    end
    wait_edges(400);
    accepted_at_stop = accepted;
    $display("ready: %0d accepted into channel 0 with no slot freed", accepted);
    if (accepted > NUM_SLOTS) fail("more requests than slots");
    if (accepted < NUM_SLOTS - 4) fail("req_ready fell too early");
    if (req_ready) fail("req_ready high with the channel full");
    if (dut.u_ingress.credit[0] != NUM_SLOTS - accepted) fail("credit count of channel 0");
    // other channels are blocked as well, by rule
    cpl_enable = 1;
    drain(20000);
    wait_edges(20);
    for (int k = 0; k < 4; k++) begin
      if (dut.u_ingress.credit[k] != NUM_SLOTS) fail($sformatf("credit %0d not back to %0d", k, NUM_SLOTS));
    end
  endtask

  // statistics: one index streamed back to back, polling, and the high-half capture

  int  back_to_back = 0;
  bit  last_taken = 0;
  int  last_index = -1;

  always @(posedge clk) begin
    if (dut.u_merger.take_valid) begin
      int index;
      index = {dut.u_merger.take_ld, dut.u_merger.take_class, dut.u_merger.take_write};
      if (last_taken && index == last_index) back_to_back++;
      last_index = index;
    end
    last_taken = dut.u_merger.take_valid;
  end

  int bubbles = 0;
  bit count_bubbles = 0;

  // cycles with a record ready in the merger and nothing on rsp_*
  always @(posedge clk) begin
    if (count_bubbles && !rsp_valid && (dut.u_merger.stage_valid || dut.u_merger.skid_valid)) bubbles++;
  end

  task automatic test_stats();
    longint value;
    logic [31:0] word;
    program_ranges();
    wait_ready(500);

    // LD 2 class 0 reads: granules 32 and 33 match range 0 only. The stream
    // caps the queue, which the traffic test does not model.
    check_devload = 0;
    send_enable = 1;
    send_percent = 100;
    rsp_ready_percent = 100;
    cpl_delay_min = 4;
    cpl_delay_max = 6;
    for (int n = 0; n < 2000; n++) begin
      queue_request({10'd0, 12'(32 + $urandom_range(1)), 24'($urandom)}, 2, 0);
    end
    // poll the counter while the stream runs, each read costing one empty cycle
    wait_edges(200);
    bubbles = 0;
    count_bubbles = 1;
    for (int n = 0; n < 20; n++) begin
      read_reg(bytes_addr(8, 0), word);
    end
    count_bubbles = 0;
    $display("stats: 20 counter reads in the stream left the response port empty %0d cycles", bubbles);
    if (bubbles > 20) fail("counter reads cost more than one response cycle each");
    drain(50000);
    $display("stats: %0d back-to-back updates of one index", back_to_back);
    if (back_to_back < 500) fail("too few back-to-back updates to test forwarding");
    check_counters(8, 8);

    // carry across the halves: bytes of index 9 (LD 2, class 0, write) at 0x0_FFFF_FFC0
    dut.u_stats.u_bytes_ram.g_macro.u_macro.memory[9] = 64'h0000_0000_FFFF_FFC0;
    ref_bytes[9] = 64'h0000_0000_FFFF_FFC0;
    read_reg(bytes_addr(9, 0), word);
    if (word != 32'hFFFF_FFC0) fail($sformatf("low half 0x%08h", word));
    queue_request({10'd0, 12'd32, 24'h000100}, 2, 1);
    drain(2000);
    wait_edges(10);
    read_reg(bytes_addr(9, 1), word);
    if (word != 32'h0) fail($sformatf("captured high half 0x%08h, expected 0", word));
    read_reg(bytes_addr(9, 1), word);
    if (word != 32'h1) fail($sformatf("high half without a low read 0x%08h, expected 1", word));
    read_reg(bytes_addr(9, 0), word);
    if (word != 32'h0) fail($sformatf("low half after the carry 0x%08h", word));
    read_reg(bytes_addr(9, 1), word);
    if (word != 32'h1) fail($sformatf("high half after the carry 0x%08h", word));
    check_counters(9, 9);

    // a low read of another counter in between does not keep the capture
    read_reg(latency_addr(9, 0), word);
    read_reg(bytes_addr(8, 0), word);
    read_reg(latency_addr(9, 1), word);
    if (word != ref_latency[9][63:32]) fail("high half after a read of another counter");
  endtask

  // control port: random accesses against a register model, each acting once

  int starts = 0;

  always @(posedge clk) begin
    if (dut.u_regfile.start) starts++;
  end

  task automatic test_control();
    logic [31:0] model [logic [15:0]];
    logic [15:0] writable [$];
    int          accesses = 0;
    logic [31:0] value;
    logic [1:0]  resp;

    wait_ready(500);
    check_devload = 0;
    model[ADDR_AGE_LIMIT] = 32'd16;
    model[ADDR_OCC] = 32'h0030_2010;
    model[ADDR_LAT_LO] = 32'h0100_0080;
    model[ADDR_LAT_HI] = 32'h0000_0200;
    for (int i = 0; i < 32; i++) begin
      model[16'h0100 + 16'(8 * i)] = 0;
      model[16'h0104 + 16'(8 * i)] = 0;
      model[16'h0200 + 16'(4 * i)] = 32'h0000_FF10;
    end
    foreach (model[a]) writable.push_back(a);

    // background traffic so that counter reads wait for the merger
    program_ranges();
    starts = 0;
    send_enable = 1;
    send_percent = 60;
    rsp_ready_percent = 80;
    for (int n = 0; n < 3000; n++) begin
      int ld;
      ld = $urandom_range(7);
      queue_request(random_line(ld), ld, $urandom_range(1));
    end
    for (int i = 0; i < 8; i++) begin
      for (int r = 0; r < 2; r++) begin
        model[16'h0100 + 16'(16 * i + 8 * r)] = {4'd0, ref_limit[i * 2 + r], 4'd0, ref_base[i * 2 + r]};
        model[16'h0104 + 16'(16 * i + 8 * r)] = {ref_enable[i * 2 + r], 22'd0, ref_class[i * 2 + r], ref_dpa[i * 2 + r]};
      end
    end

    for (int n = 0; n < 400; n++) begin
      int choice;
      logic [15:0] address;
      repeat ($urandom_range(3)) @(posedge ctrl_clk);
      choice = $urandom_range(9);
      if (choice < 3) begin
        address = writable[$urandom_range(writable.size() - 1)];
        if (address >= 16'h0100 && address < 16'h0180) address = ADDR_AGE_LIMIT;
        value = $urandom;
        write_reg(address, value);
        case (address)
          ADDR_AGE_LIMIT: value &= 32'h3F;
          ADDR_OCC: value &= 32'h00FF_FFFF;
          ADDR_LAT_HI: value &= 32'h0000_FFFF;
          ADDR_LAT_LO: value = value;
          default: begin
            if (address >= 16'h0200) value &= 32'h0000_FFFF;
            else if (address[2]) value &= 32'h8000_01FF;
            else value &= 32'h0FFF_0FFF;
          end
        endcase
        model[address] = value;
      end else if (choice < 7) begin
        address = writable[$urandom_range(writable.size() - 1)];
        expect_reg(address, model[address]);
      end else if (choice < 8) begin
        expect_reg(ADDR_ID, 32'h5451_0001);
      end else if (choice < 9) begin
        address = 16'h0024 + 16'(4 * $urandom_range(50));
        expect_reg(address, 32'h0);
      end else begin
        read_reg(bytes_addr($urandom_range(31), $urandom_range(1)), value);
      end
      accesses++;
    end
    // a write and a read of one register offered together: the read goes first
    begin
      logic [31:0] old_value;
      bit          read_seen;
      bit          write_seen;
      read_reg(ADDR_AGE_LIMIT, old_value);
      @(posedge ctrl_clk);
      #50;
      axil_awvalid = 1'b1;
      axil_awaddr = ADDR_AGE_LIMIT;
      axil_wvalid = 1'b1;
      axil_wdata = old_value ^ 32'h3F;
      axil_arvalid = 1'b1;
      axil_araddr = ADDR_AGE_LIMIT;
      axil_rready = 1'b1;
      axil_bready = 1'b1;
      read_seen = 0;
      write_seen = 0;
      while (!(read_seen && write_seen)) begin
        @(posedge ctrl_clk);
        if (axil_awvalid && axil_awready) axil_awvalid <= #50 1'b0;
        if (axil_wvalid && axil_wready) axil_wvalid <= #50 1'b0;
        if (axil_arvalid && axil_arready) axil_arvalid <= #50 1'b0;
        if (axil_rvalid) begin
          if (write_seen) fail("write answered before the read offered with it");
          if (axil_rdata != old_value) fail("read offered with a write saw the new value");
          read_seen = 1;
        end
        if (axil_bvalid) write_seen = 1;
      end
      #50;
      axil_rready = 1'b0;
      axil_bready = 1'b0;
      accesses += 3;
      expect_reg(ADDR_AGE_LIMIT, (old_value ^ 32'h3F) & 32'h3F);
      accesses++;
    end

    // the QoS shares written above feed the meter, so stop before draining
    drain(100000);
    wait_edges(10);
    if (starts != accesses) fail($sformatf("%0d accesses reached the core %0d times", accesses, starts));
    $display("control: %0d accesses, %0d starts in the core, ctrl_clk on %s edges", accesses, starts,
             ctrl_phase ? "odd" : "even");
  endtask

  // control reset in the middle of an access

  task automatic pulse_control_reset();
    #50;
    ctrl_rst_n = 1'b0;
    // the slave's outputs are low once its reset pipeline has it
    repeat (5) @(posedge ctrl_clk);
    #100;
    if (axil_awready || axil_wready || axil_arready || axil_bvalid || axil_rvalid) begin
      fail("slave outputs not low in control reset");
    end
    repeat (4) @(posedge ctrl_clk);
    if (dut.u_regfile.resp_level || dut.u_regfile.counter_wait) begin
      fail("control reset left a response pending in the core");
    end
    #50;
    ctrl_rst_n = 1'b1;
    axil_arvalid = 1'b0;
    axil_awvalid = 1'b0;
    axil_wvalid = 1'b0;
    axil_rready = 1'b0;
    axil_bready = 1'b0;
  endtask

  // age limit as last sent to each partition
  int partition_age [4] = '{16, 16, 16, 16};

  always @(posedge clk) begin
    if (dut.u_chan0.cfg_valid && dut.u_chan0.cfg_addr == 0) partition_age[0] = dut.u_chan0.cfg_data;
    if (dut.u_chan1.cfg_valid && dut.u_chan1.cfg_addr == 0) partition_age[1] = dut.u_chan1.cfg_data;
    if (dut.u_chan2.cfg_valid && dut.u_chan2.cfg_addr == 0) partition_age[2] = dut.u_chan2.cfg_data;
    if (dut.u_chan3.cfg_valid && dut.u_chan3.cfg_addr == 0) partition_age[3] = dut.u_chan3.cfg_data;
  end

  task automatic test_control_reset();
    logic [31:0] value;
    wait_ready(500);
    check_devload = 0;
    write_reg(ADDR_AGE_LIMIT, 32'd5);
    write_reg(ADDR_LAT_HI, 32'd777);
    program_ranges();
    send_enable = 1;
    send_percent = 50;
    for (int n = 0; n < 2000; n++) begin
      int ld;
      ld = $urandom_range(7);
      queue_request(random_line(ld), ld, $urandom_range(1));
    end

    for (int offset = 0; offset < 8; offset++) begin
      for (int kind = 0; kind < 3; kind++) begin
        // start a read and let it run for offset ctrl_clk cycles, never taking the response
        @(posedge ctrl_clk);
        #50;
        axil_arvalid = 1'b1;
        axil_araddr = kind == 0 ? ADDR_AGE_LIMIT : kind == 1 ? bytes_addr(4, 0) : ADDR_ID;
        repeat (offset) begin
          @(posedge ctrl_clk);
          #50;
          if (axil_arready) axil_arvalid = 1'b0;
        end
        pulse_control_reset();
        repeat ($urandom_range(2)) @(posedge ctrl_clk);
        expect_reg(ADDR_LAT_HI, 32'd777);
        expect_reg(ADDR_OCC, 32'h0030_2010);
      end
    end
    // a write interrupted after its address
    @(posedge ctrl_clk);
    #50;
    axil_awvalid = 1'b1;
    axil_awaddr = ADDR_AGE_LIMIT;
    @(posedge ctrl_clk);
    pulse_control_reset();
    expect_reg(ADDR_AGE_LIMIT, 32'd5);
    // configuration and traffic went on
    if (partition_age[2] != 5) fail("partition age limit lost");
    drain(100000);

    // the core alone in reset: SLVERR for every access, configuration back to reset values
    begin
      logic [1:0] resp;
      @(posedge clk);
      #50;
      rst_n = 1'b0;
      wait_edges(8);
      axil_read(ADDR_ID, value, resp);
      if (resp != 2'b10 || value != 0) fail($sformatf("read in core reset: resp %0d data 0x%08h", resp, value));
      axil_write(ADDR_AGE_LIMIT, 32'd9, resp);
      if (resp != 2'b10) fail("write in core reset not SLVERR");
      wait_edges(20);
      #50;
      rst_n = 1'b1;
      foreach (ref_outstanding[i]) ref_outstanding[i] = 0;
      foreach (requests[tag]) requests[tag].live = 0;
      for (int k = 0; k < 4; k++) pending_cpl[k] = {};
      send_line_q = {};
      send_ld_q = {};
      send_opcode_q = {};
      accepted = 0;
      answered = 0;
      partition_age[1] = 0;
      wait_edges(8);
      expect_reg(ADDR_AGE_LIMIT, 32'd16);
      expect_reg(ADDR_LAT_HI, 32'h200);
      expect_reg(16'h0104, 32'h0);
      if (partition_age[1] != 16) fail("age limit not sent again after the core reset");
    end
  endtask

  // BIST under traffic, abort in the March, abort before it, and a fault

  longint march_edge;
  bit     march_seen = 0;

  int busy_edges = 0;

  always @(posedge clk) begin
    busy_edges = dut.bist_busy ? busy_edges + 1 : 0;
    if (req_valid && req_ready && busy_edges > 1) fail("request accepted during BIST");
    if (dut.fifo_sel && !march_seen) begin
      march_seen = 1;
      march_edge = edge_count;
      if (answered != accepted) fail($sformatf("March began with %0d of %0d answered", answered, accepted));
    end
  end

  task automatic wait_bist_end(input int limit, output logic [31:0] status);
    int count = 0;
    do begin
      read_reg(ADDR_BIST_STATUS, status);
      count++;
    end while (status[16] && count < limit);
    if (status[16]) fail("BIST still busy");
  endtask

  task automatic test_bist();
    logic [31:0] status;
    logic [31:0] cycles;
    string       fault;
    int          fault_bit;

    fault_bit = -1;
    if ($value$plusargs("macro_fault=%s", fault)) begin
      if (fault == "u_chan0.u_payload_a") fault_bit = 0;
      for (int k = 0; k < 4; k++) begin
        if (fault == $sformatf("u_cpl_fifo%0d.u_ram", k)) fault_bit = 8 + k;
      end
      if (fault == "u_stats.u_bytes_ram") fault_bit = 12;
      if (fault == "u_stats.u_latency_ram") fault_bit = 13;
    end

    // a faulty macro corrupts traffic too, so a fault run has none
    if (fault_bit >= 0) begin
      wait_ready(500);
      write_reg(ADDR_BIST_CTRL, 32'd1);
      wait_bist_end(2000, status);
      $display("bist: fail 0x%04h with a fault in %s", status[13:0], fault);
      if (!status[17] || status[13:0] != 14'(1 << fault_bit)) begin
        fail($sformatf("BIST status 0x%08h, expected done and bit %0d", status, fault_bit));
      end
      return;
    end

    program_ranges();
    wait_ready(500);
    send_enable = 1;
    send_percent = 60;
    rsp_ready_percent = 80;
    for (int n = 0; n < 4000; n++) begin
      int ld;
      ld = $urandom_range(7);
      queue_request(random_line(ld), ld, $urandom_range(1));
    end
    wait_edges(300);

    // start under traffic
    write_reg(ADDR_BIST_CTRL, 32'd1);
    wait_edges(2);
    if (req_ready) fail("req_ready high after the BIST start");
    wait_bist_end(2000, status);
    if (!status[17]) fail("BIST not done");
    if (status[13:0] != 0) fail($sformatf("BIST fail bits 0x%04h", status[13:0]));
    read_reg(ADDR_BIST_CYCLES, cycles);
    $display("bist: %0d cycles, fail 0x%04h, March at edge %0d", cycles, status[13:0], march_edge);
    if (cycles > 2750) fail("BIST run longer than 2,750 cycles");
    if (!march_seen) fail("no March seen");
    wait_ready(200);
    expect_reg(bytes_addr(5, 0), 32'd0);
    clear_reference();

    // abort in the March
    march_seen = 0;
    drain(100000);
    write_reg(ADDR_BIST_CTRL, 32'd1);
    while (!march_seen) @(posedge clk);
    wait_edges(500);
    write_reg(ADDR_BIST_CTRL, 32'd2);
    wait_bist_end(2000, status);
    if (status[17]) fail("BIST done after an abort");
    wait_ready(200);

    // abort before the March, with responses held back, so the clear pass meets them
    march_seen = 0;
    for (int n = 0; n < 200; n++) begin
      int ld;
      ld = $urandom_range(7);
      queue_request(random_line(ld), ld, $urandom_range(1));
    end
    wait_edges(100);
    rsp_ready_percent = 0;
    wait_edges(20);
    write_reg(ADDR_BIST_CTRL, 32'd1);
    wait_edges(50);
    write_reg(ADDR_BIST_CTRL, 32'd2);
    wait_bist_end(2000, status);
    if (march_seen) fail("March began while responses were held");
    rsp_ready_percent = 80;
    drain(100000);
    wait_ready(200);
  endtask

  // clear pass after reset and after BIST, and reads during it

  task automatic test_clear();
    logic [31:0] value;
    logic [31:0] status;
    longint      release_edge;
    longint      ready_edge;

    // from the core reset in the bench's start-up
    @(posedge clk);
    #50;
    rst_n = 1'b0;
    wait_edges(20);
    @(posedge clk);
    #50;
    rst_n = 1'b1;
    release_edge = edge_count;
    wait_edges(6);
    read_reg(ADDR_STATUS, status);
    if (!status[8] || status[9]) fail($sformatf("STATUS 0x%08h early in the clear pass", status));
    read_reg(bytes_addr(3, 0), value);
    if (value != 0) fail("counter read during the clear pass not zero");
    while (!req_ready) @(posedge clk);
    ready_edge = edge_count;
    $display("clear: req_ready rose %0d edges after rst_n", ready_edge - release_edge);
    if (ready_edge - release_edge < 64) fail("req_ready rose before the clear pass could end");
    read_reg(ADDR_STATUS, status);
    if (status[8] || !status[9]) fail($sformatf("STATUS 0x%08h after the clear pass", status));
    for (int i = 0; i < 64; i += 7) begin
      read_reg(bytes_addr(i, 0), value);
      if (value != 0) fail($sformatf("bytes[%0d] not cleared", i));
      read_reg(latency_addr(i, 1), value);
      if (value != 0) fail($sformatf("latency[%0d] not cleared", i));
    end

    // traffic, then a core reset clears the counts
    program_ranges();
    send_enable = 1;
    for (int n = 0; n < 300; n++) begin
      queue_request({10'd0, 12'd16, 24'($urandom)}, 1, 0);
    end
    drain(20000);
    check_counters(4, 4);
    core_reset();
    accepted = 0;
    answered = 0;
    clear_reference();
    wait_ready(200);
    check_counters(4, 4);
  endtask

  // bandwidth meter: caps, quanta and the update bus

  int         qos_last_queue = -1;
  bit         qos_check = 0;
  logic [7:0] expected_quantum [32];
  bit         cap_seen [32];

  always @(posedge clk) begin
    if (qos_check && dut.u_chan1.qos_valid) begin
      int q;
      q = dut.u_chan1.qos_queue;
      if (qos_last_queue >= 0 && q != (qos_last_queue + 1) % 32) fail($sformatf("update bus queue %0d after %0d", q, qos_last_queue));
      if (dut.u_chan1.qos_quantum != expected_quantum[q]) begin
        fail($sformatf("quantum of queue %0d is %0d, expected %0d", q, dut.u_chan1.qos_quantum, expected_quantum[q]));
      end
      if (dut.u_chan1.qos_cap) cap_seen[q] = 1;
      qos_last_queue = q;
    end
  end

  int capped_devload = 0;

  // with at most 48 outstanding and short latency, DevLoad 3 comes only from the cap
  always @(posedge clk) begin
    if (qos_check && rsp_valid && rsp_ready && rsp_data[19:16] == 4'd2 && rsp_data[21:20] == 2'd3) begin
      if (ref_outstanding[2] >= 40) fail("meter test ran with too many outstanding requests");
      capped_devload++;
    end
  end

  task automatic test_meter();
    program_ranges();
    wait_ready(500);
    check_devload = 0;
    // queue 4 (LD 2, class 0): ALLOC 0 and LIMIT 16, so a cap above 64 responses a window
    write_reg(16'h0210, 32'h0000_1000);
    // queue 7 (LD 3, class 1): ALLOC 200
    write_reg(16'h021C, 32'h0000_FFC8);
    for (int q = 0; q < 32; q++) expected_quantum[q] = 8'h10;
    expected_quantum[4] = 8'd1;
    expected_quantum[7] = 8'd200;
    wait_edges(40);
    qos_check = 1;
    send_enable = 1;
    send_percent = 50;
    for (int n = 0; n < 1500; n++) begin
      queue_request({10'd0, 12'(32 + $urandom_range(1)), 24'($urandom)}, 2, 0);
    end
    drain(50000);
    wait_edges(40);
    qos_check = 0;
    if (!cap_seen[4]) fail("queue 4 never capped");
    for (int q = 0; q < 32; q++) begin
      if (q != 4 && cap_seen[q]) fail($sformatf("queue %0d capped", q));
    end
    $display("meter: queue 4 capped, update bus in order, %0d responses of LD 2 with DevLoad 3", capped_devload);
    if (capped_devload == 0) fail("no DevLoad 3 for the capped LD");
  endtask
