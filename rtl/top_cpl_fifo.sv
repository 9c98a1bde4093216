// Completion FIFO of one channel.
// Records are written into a 32 x 46 macro and read ahead into a head register,
// so the merger sees the head without waiting for the macro. A read is issued
// whenever the head is empty or being taken, and in the cycle after it the
// head is the macro's read data itself, so one record per cycle can leave.
// Every read frees a macro entry and returns one record credit.
module top_cpl_fifo
  import qos_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,

  input  logic                 write_valid,
  input  logic [REC_BITS-1:0]  write_data,

  output logic                 head_valid,
  output logic [REC_BITS-1:0]  head_data,
  input  logic                 pop,

  output logic                 record_credit,

  input  logic                 bist_sel,
  input  logic                 bist_rd,
  input  logic                 bist_wr,
  input  logic [4:0]           bist_addr,
  input  logic                 bist_value,
  input  logic                 bist_checker,
  input  logic                 bist_check,
  input  logic                 bist_clear,
  output logic                 bist_fail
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

  localparam int DEPTH = RECORD_CREDITS;
  localparam int ADDR_BITS = $clog2(DEPTH);

  logic [ADDR_BITS-1:0] write_pointer;
  logic [ADDR_BITS-1:0] read_pointer;
  logic [ADDR_BITS:0]   stored;
  logic                 read_enable;
  logic                 read_pending;
  logic                 head_held;
  logic [REC_BITS-1:0]  head_q;
  logic [REC_BITS-1:0]  read_data;

  sram_1r1w #(
    .DEPTH(DEPTH),
    .WIDTH(REC_BITS)
  ) u_ram (
    .clk(clk),
    .test_mode(test_mode),
    .rd_en(read_enable),
    .rd_addr(read_pointer),
    .rd_data(read_data),
    .wr_en(write_valid),
    .wr_addr(write_pointer),
    .wr_data(write_data),
    .bist_sel(bist_sel),
    .bist_rd(bist_rd),
    .bist_wr(bist_wr),
    .bist_addr(bist_addr),
    .bist_value(bist_value),
    .bist_checker(bist_checker),
    .bist_check(bist_check),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail)
  );

  // head of the queue
  assign head_valid = head_held || read_pending;
  assign head_data = read_pending ? read_data : head_q;

  assign read_enable = stored != '0 && (!head_valid || pop);
  assign record_credit = read_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      head_held <= 1'b0;
    end else begin
      read_pending <= read_enable;
      head_held <= head_valid && !pop;
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending && !pop) begin
      head_q <= read_data;
    end
  end

  // pointers and fill
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
    end else begin
      if (write_valid) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (read_enable) begin
        read_pointer <= read_pointer + 1'b1;
      end
      stored <= stored + (ADDR_BITS + 1)'(write_valid) - (ADDR_BITS + 1)'(read_enable);
    end
  end

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !assert_armed)
                   !(write_valid && stored == (ADDR_BITS + 1)'(DEPTH)))
    else $error("completion FIFO overflow");
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !assert_armed) !(pop && !head_valid))
    else $error("completion FIFO popped while empty");

endmodule
