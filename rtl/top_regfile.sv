// Register file in the core domain, with the core side of the control port.
// The slave's strobe is used once, in the clk cycle after a ctrl_clk edge,
// which we find as the phase register differing from the slave's toggle
// register. We take the access into clk registers there and do it in
// the next cycle, so that only a few registers see paths from ctrl_clk. The
// core answers with a level that stays until the next access or a control
// reset. Counter reads wait for the statistics unit, all others take a cycle.
module top_regfile
  import qos_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst_n,
  input  logic                                     test_mode,

  // control port transfer
  input  logic                                     ctrl_reset_n,
  input  logic                                     ctrl_toggle,
  input  logic                                     ctrl_strobe,
  input  logic                                     ctrl_write,
  input  logic [15:2]                              ctrl_addr,
  input  logic [31:0]                              ctrl_wdata,
  output logic                                     resp_level,
  output logic [31:0]                              resp_data,

  // statistics
  output logic                                     counter_request,
  output logic                                     counter_latency,
  output logic                                     counter_high,
  output logic [5:0]                               counter_index,
  input  logic                                     counter_done,
  input  logic [31:0]                              counter_data,

  // status
  input  logic                                     clearing,
  input  logic                                     hold_traffic,
  input  logic [NUM_CHANNELS-1:0]                  stale,
  input  logic                                     bist_busy,
  input  logic                                     bist_done,
  input  logic [13:0]                              bist_fail,
  input  logic [15:0]                              bist_cycles,
  output logic                                     bist_start,
  output logic                                     bist_abort,

  // configuration
  output logic [2*NUM_LDS-1:0][11:0]               range_base,
  output logic [2*NUM_LDS-1:0][11:0]               range_limit,
  output logic [2*NUM_LDS-1:0][7:0]                range_dpa,
  output logic [2*NUM_LDS-1:0]                     range_class,
  output logic [2*NUM_LDS-1:0]                     range_enable,
  output logic [NUM_QUEUES-1:0][QUANTUM_BITS-1:0]  alloc,
  output logic [NUM_QUEUES-1:0][7:0]               limit,
  output logic [7:0]                               occ_low,
  output logic [7:0]                               occ_mid,
  output logic [7:0]                               occ_high,
  output logic [15:0]                              lat_low,
  output logic [15:0]                              lat_mid,
  output logic [15:0]                              lat_high,
  output logic [AGE_BITS-1:0]                      age_limit,
  output logic                                     cfg_valid
);

  localparam logic [31:0] ID_VALUE = 32'h5451_0001;
  localparam logic [31:0] OCC_RESET = 32'h0030_2010;
  localparam logic [31:0] LAT_LO_RESET = 32'h0100_0080;
  localparam logic [31:0] LAT_HI_RESET = 32'h0000_0200;
  localparam logic [15:0] SHARE_RESET = 16'hFF10;

  // phase of the slave's strobe
  logic        phase;
  logic        start;
  logic        access_valid;
  logic        access_write;
  logic [15:2] access_addr;
  logic        write;
  logic        read;

  always_ff @(posedge clk) begin
    phase <= ctrl_toggle;
  end

  assign start = ctrl_strobe && (phase != ctrl_toggle) && ctrl_reset_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
    end else begin
      access_valid <= start;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      access_write <= ctrl_write;
      access_addr <= ctrl_addr;
    end
  end

  // The slave holds its write data until the response, so we read it here
  // directly.
  assign write = access_valid && access_write;
  assign read = access_valid && !access_write;

  // address decode
  logic [15:0] address;
  logic        hit_bist_ctrl;
  logic        hit_status;
  logic        hit_age;
  logic        hit_occ;
  logic        hit_lat_lo;
  logic        hit_lat_hi;
  logic        hit_range;
  logic        hit_share;
  logic        hit_counter;
  logic [4:0]  range_index;
  logic [4:0]  queue_index;

  assign address = {access_addr, 2'b00};
  assign hit_bist_ctrl = address == 16'h0004;
  assign hit_status = address == 16'h0010;
  assign hit_age = address == 16'h0014;
  assign hit_occ = address == 16'h0018;
  assign hit_lat_lo = address == 16'h001C;
  assign hit_lat_hi = address == 16'h0020;
  assign hit_range = address[15:8] == 8'h01;
  assign hit_share = address[15:7] == 9'h004;
  assign hit_counter = address[15:9] == 7'h08 || address[15:9] == 7'h0A;
  assign range_index = address[7:3];
  assign queue_index = address[6:2];

  // decoder ranges and queue shares, each register behind its own clock gate
  for (genvar i = 0; i < 2 * NUM_LDS; i++) begin : g_range
    logic        bounds_clk;
    logic        map_clk;
    logic [11:0] base_q;
    logic [11:0] limit_q;
    logic [7:0]  dpa_q;
    logic        class_q;
    logic        enable_q;

    clock_gate u_bounds_gate (
      .clk(clk),
      .enable(!rst_n || (write && hit_range && range_index == i && !address[2])),
      .test_enable(test_mode),
      .gated_clk(bounds_clk)
    );

    clock_gate u_map_gate (
      .clk(clk),
      .enable(!rst_n || (write && hit_range && range_index == i && address[2])),
      .test_enable(test_mode),
      .gated_clk(map_clk)
    );

    always_ff @(posedge bounds_clk) begin
      if (!rst_n) begin
        base_q <= '0;
        limit_q <= '0;
      end else begin
        base_q <= ctrl_wdata[11:0];
        limit_q <= ctrl_wdata[27:16];
      end
    end

    always_ff @(posedge map_clk) begin
      if (!rst_n) begin
        dpa_q <= '0;
        class_q <= 1'b0;
        enable_q <= 1'b0;
      end else begin
        dpa_q <= ctrl_wdata[7:0];
        class_q <= ctrl_wdata[8];
        enable_q <= ctrl_wdata[31];
      end
    end

    assign range_base[i] = base_q;
    assign range_limit[i] = limit_q;
    assign range_dpa[i] = dpa_q;
    assign range_class[i] = class_q;
    assign range_enable[i] = enable_q;
  end

  for (genvar q = 0; q < NUM_QUEUES; q++) begin : g_share
    logic                    share_clk;
    logic [QUANTUM_BITS-1:0] alloc_q;
    logic [7:0]              limit_q;

    clock_gate u_share_gate (
      .clk(clk),
      .enable(!rst_n || (write && hit_share && queue_index == q)),
      .test_enable(test_mode),
      .gated_clk(share_clk)
    );

    always_ff @(posedge share_clk) begin
      if (!rst_n) begin
        alloc_q <= SHARE_RESET[7:0];
        limit_q <= SHARE_RESET[15:8];
      end else begin
        alloc_q <= ctrl_wdata[7:0];
        limit_q <= ctrl_wdata[15:8];
      end
    end

    assign alloc[q] = alloc_q;
    assign limit[q] = limit_q;
  end

  // thresholds and age limit
  logic age_resend;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      {occ_high, occ_mid, occ_low} <= OCC_RESET[23:0];
      {lat_mid, lat_low} <= LAT_LO_RESET;
      lat_high <= LAT_HI_RESET[15:0];
      age_limit <= AGE_BITS'(AGE_TICK);
    end else begin
      if (write && hit_occ) begin
        {occ_high, occ_mid, occ_low} <= ctrl_wdata[23:0];
      end
      if (write && hit_lat_lo) begin
        {lat_mid, lat_low} <= ctrl_wdata;
      end
      if (write && hit_lat_hi) begin
        lat_high <= ctrl_wdata[15:0];
      end
      if (write && hit_age) begin
        age_limit <= ctrl_wdata[AGE_BITS-1:0];
      end
    end
  end

  // The partitions reset their age limit to 16 as well, but we send it once
  // after every core reset so that both copies agree whatever the order of
  // the resets.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      age_resend <= 1'b1;
      cfg_valid <= 1'b0;
    end else begin
      age_resend <= 1'b0;
      cfg_valid <= age_resend || (write && hit_age);
    end
  end

  // status and BIST control
  logic [NUM_CHANNELS-1:0] stale_q;
  logic                    core_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stale_q <= '0;
      bist_start <= 1'b0;
      bist_abort <= 1'b0;
    end else begin
      stale_q <= (stale_q & ~((write && hit_status) ? ctrl_wdata[NUM_CHANNELS-1:0] : '0)) | stale;
      bist_start <= write && hit_bist_ctrl && ctrl_wdata[0];
      bist_abort <= write && hit_bist_ctrl && ctrl_wdata[1];
    end
  end

  assign core_ready = !clearing && !hold_traffic;

  // read data
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (1'b1)
      address == 16'h0000: read_value = ID_VALUE;
      address == 16'h0008: read_value = {14'd0, bist_done, bist_busy, 2'd0, bist_fail};
      address == 16'h000C: read_value = {16'd0, bist_cycles};
      hit_status: read_value = {22'd0, core_ready, clearing, 4'd0, stale_q};
      hit_age: read_value = {{(32 - AGE_BITS){1'b0}}, age_limit};
      hit_occ: read_value = {8'd0, occ_high, occ_mid, occ_low};
      hit_lat_lo: read_value = {lat_mid, lat_low};
      hit_lat_hi: read_value = {16'd0, lat_high};
      hit_range && !address[2]: read_value = {4'd0, range_limit[range_index], 4'd0, range_base[range_index]};
      hit_range && address[2]: read_value = {range_enable[range_index], 22'd0,
                                             range_class[range_index], range_dpa[range_index]};
      hit_share: read_value = {16'd0, limit[queue_index], alloc[queue_index]};
      default: read_value = '0;
    endcase
  end

  // Counter reads during the clear pass or a BIST run are answered with zero
  // at once, since the macros hold no counts then.
  logic counter_wait;
  logic counter_live;

  assign counter_live = hit_counter && !clearing && !bist_busy;
  assign counter_latency = address[10];
  assign counter_high = address[2];
  assign counter_index = address[8:3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counter_request <= 1'b0;
    end else begin
      counter_request <= read && counter_live;
    end
  end

  // response level toward the slave
  always_ff @(posedge clk) begin
    if (!rst_n || !ctrl_reset_n) begin
      resp_level <= 1'b0;
      counter_wait <= 1'b0;
    end else if (start) begin
      resp_level <= 1'b0;
      counter_wait <= 1'b0;
    end else if (access_valid) begin
      resp_level <= !(read && counter_live);
      counter_wait <= read && counter_live;
    end else if (counter_wait && counter_done) begin
      resp_level <= 1'b1;
      counter_wait <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read) begin
      resp_data <= hit_counter ? '0 : read_value;
    end else if (counter_wait && counter_done) begin
      resp_data <= counter_data;
    end
  end

endmodule
