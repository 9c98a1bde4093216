// Load monitor with the cycle count, the outstanding requests of each LD and
// the DevLoad codes.
// The merger asks for two codes each cycle, one for its stage register and one
// for its skid register, as either may enter the output register next.
module top_load_monitor
  import qos_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  output logic [TIME_BITS-1:0]       now,

  input  logic                       accept_valid,
  input  logic [3:0]                 accept_ld,
  input  logic                       take_valid,
  input  logic [3:0]                 take_ld,

  input  logic [7:0]                 occ_low,
  input  logic [7:0]                 occ_mid,
  input  logic [7:0]                 occ_high,
  input  logic [15:0]                lat_low,
  input  logic [15:0]                lat_mid,
  input  logic [15:0]                lat_high,
  input  logic [NUM_QUEUES-1:0]      cap,

  input  logic [3:0]                 stage_ld,
  input  logic [TIME_BITS-1:0]       stage_arrival,
  output logic [1:0]                 stage_devload,
  output logic [TIME_BITS-1:0]       stage_latency,
  input  logic [3:0]                 skid_ld,
  input  logic [TIME_BITS-1:0]       skid_arrival,
  output logic [1:0]                 skid_devload,
  output logic [TIME_BITS-1:0]       skid_latency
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

  // Four channels of NUM_SLOTS plus two requests not yet holding a credit.
  localparam int OUTSTANDING_BITS = $clog2(NUM_CHANNELS * NUM_SLOTS + 3);

  // Cycle count. It holds the number of the coming edge, so a record entering
  // the output register at that edge has its latency as now - arrival.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      now <= '0;
    end else begin
      now <= now + 1'b1;
    end
  end

  // outstanding requests
  logic [NUM_LDS-1:0][OUTSTANDING_BITS-1:0] outstanding;

  always_ff @(posedge clk) begin
    for (int ld = 0; ld < NUM_LDS; ld++) begin
      if (!rst_n) begin
        outstanding[ld] <= '0;
      end else if (accept_valid && accept_ld == ld[3:0] && !(take_valid && take_ld == ld[3:0])) begin
        outstanding[ld] <= outstanding[ld] + 1'b1;
      end else if (take_valid && take_ld == ld[3:0] && !(accept_valid && accept_ld == ld[3:0])) begin
        outstanding[ld] <= outstanding[ld] - 1'b1;
      end
    end
  end

  // DevLoad code
  function automatic logic [1:0] devload(logic [OUTSTANDING_BITS-1:0] count,
                                         logic [TIME_BITS-1:0] latency,
                                         logic capped,
                                         logic [7:0] occ_low_value,
                                         logic [7:0] occ_mid_value,
                                         logic [7:0] occ_high_value,
                                         logic [15:0] lat_low_value,
                                         logic [15:0] lat_mid_value,
                                         logic [15:0] lat_high_value);
    logic [15:0] wide_latency;
    wide_latency = 16'(latency);
    if (capped || count >= OUTSTANDING_BITS'(occ_high_value) || wide_latency >= lat_high_value) begin
      devload = 2'd3;
    end else if (count >= OUTSTANDING_BITS'(occ_mid_value) || wide_latency >= lat_mid_value) begin
      devload = 2'd2;
    end else if (count >= OUTSTANDING_BITS'(occ_low_value) || wide_latency >= lat_low_value) begin
      devload = 2'd1;
    end else begin
      devload = 2'd0;
    end
  endfunction

  assign stage_latency = now - stage_arrival;
  assign skid_latency = now - skid_arrival;

  assign stage_devload = devload(outstanding[stage_ld], stage_latency,
                                 cap[{stage_ld, 1'b0}] || cap[{stage_ld, 1'b1}],
                                 occ_low, occ_mid, occ_high, lat_low, lat_mid, lat_high);
  assign skid_devload = devload(outstanding[skid_ld], skid_latency,
                                cap[{skid_ld, 1'b0}] || cap[{skid_ld, 1'b1}],
                                occ_low, occ_mid, occ_high, lat_low, lat_mid, lat_high);

  for (genvar ld = 0; ld < NUM_LDS; ld++) begin : g_outstanding_check
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !assert_armed)
                     !(take_valid && take_ld == ld && !(accept_valid && accept_ld == ld)
                       && outstanding[ld] == '0))
      else $error("outstanding count of LD %0d below zero", ld);
  end

endmodule
