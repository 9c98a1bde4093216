// Statistics counters.
// Two 64 x 64 macros hold bytes and summed latency for each index
// ld * 4 + class * 2 + write. Each operation reads its word in one cycle and
// adds and writes it in the next. The sum written in that cycle is kept and
// forwarded to the operation behind, whose read of the same word misses it.
// A clear marks every word as zero at once in a flag register, and a marked
// word reads as zero until its first update writes the increment alone.
// Taken responses go first, then a control-port counter read, which holds the
// merger until it gets the port.
module top_stats
  import qos_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,

  input  logic                  take_valid,
  input  logic                  take_error,
  input  logic [5:0]            take_index,
  input  logic [TIME_BITS-1:0]  take_latency,

  input  logic                  clear_start,
  output logic                  clearing,

  input  logic                  read_request,
  input  logic                  read_latency,
  input  logic                  read_high,
  input  logic [5:0]            read_index,
  output logic                  read_done,
  output logic [31:0]           read_data,
  output logic                  hold,

  output logic                  idle,

  input  logic                  bist_sel,
  input  logic                  bist_rd,
  input  logic                  bist_wr,
  input  logic [5:0]            bist_addr,
  input  logic                  bist_value,
  input  logic                  bist_checker,
  input  logic                  bist_check,
  input  logic                  bist_clear,
  output logic [1:0]            bist_fail
);

  localparam int WORDS = 64;
  localparam int COUNTER_BITS = 64;
  localparam logic [COUNTER_BITS-1:0] LINE_BYTES = 64;

  logic       update_issue;
  logic       read_issue;
  logic [5:0] issue_index;

  // pending counter read
  logic       read_pending;
  logic       read_latency_q;
  logic       read_high_q;
  logic [5:0] read_index_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else if (read_request) begin
      read_pending <= 1'b1;
    end else if (read_issue) begin
      read_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_request) begin
      read_latency_q <= read_latency;
      read_high_q <= read_high;
      read_index_q <= read_index;
    end
  end

  // The merger needs the hold only until the read gets the port.
  assign hold = read_pending && !read_issue;

  // clear pass
  // The pass writes no word, since the flags below clear them all on its
  // first edge. It keeps STATUS.clearing set for 64 cycles whatever the
  // responses do, and responses taken meanwhile are counted.
  logic [5:0] clear_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_word <= '0;
    end else if (clear_start) begin
      clearing <= 1'b1;
      clear_word <= '0;
    end else if (clearing) begin
      clearing <= clear_word != 6'(WORDS - 1);
      clear_word <= clear_word + 1'b1;
    end
  end

  // words cleared and not updated since
  logic [WORDS-1:0] cleared;

  always_ff @(posedge clk) begin
    if (!rst_n || clear_start) begin
      cleared <= '1;
    end else if (update_issue) begin
      cleared[take_index] <= 1'b0;
    end
  end

  // operation issue
  assign update_issue = take_valid && !take_error;
  assign read_issue = !update_issue && read_pending;
  assign issue_index = update_issue ? take_index : read_index_q;

  // read stage
  logic                 stage_update;
  logic                 stage_read;
  logic                 stage_cleared;
  logic [5:0]           stage_index;
  logic [TIME_BITS-1:0] stage_increment;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_update <= 1'b0;
      stage_read <= 1'b0;
    end else begin
      stage_update <= update_issue;
      stage_read <= read_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (update_issue || read_issue) begin
      stage_index <= issue_index;
      stage_increment <= take_latency;
      stage_cleared <= cleared[issue_index];
    end
  end

  // macros
  logic                    write_enable;
  logic [COUNTER_BITS-1:0] bytes_read;
  logic [COUNTER_BITS-1:0] latency_read;
  logic [COUNTER_BITS-1:0] bytes_write;
  logic [COUNTER_BITS-1:0] latency_write;

  sram_1r1w #(
    .DEPTH(WORDS),
    .WIDTH(COUNTER_BITS)
  ) u_bytes_ram (
    .clk(clk),
    .test_mode(test_mode),
    .rd_en(update_issue || read_issue),
    .rd_addr(issue_index),
    .rd_data(bytes_read),
    .wr_en(write_enable),
    .wr_addr(stage_index),
    .wr_data(bytes_write),
    .bist_sel(bist_sel),
    .bist_rd(bist_rd),
    .bist_wr(bist_wr),
    .bist_addr(bist_addr),
    .bist_value(bist_value),
    .bist_checker(bist_checker),
    .bist_check(bist_check),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail[0])
  );

  sram_1r1w #(
    .DEPTH(WORDS),
    .WIDTH(COUNTER_BITS)
  ) u_latency_ram (
    .clk(clk),
    .test_mode(test_mode),
    .rd_en(update_issue || read_issue),
    .rd_addr(issue_index),
    .rd_data(latency_read),
    .wr_en(write_enable),
    .wr_addr(stage_index),
    .wr_data(latency_write),
    .bist_sel(bist_sel),
    .bist_rd(bist_rd),
    .bist_wr(bist_wr),
    .bist_addr(bist_addr),
    .bist_value(bist_value),
    .bist_checker(bist_checker),
    .bist_check(bist_check),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail[1])
  );

  // forwarding of the last written sums
  logic                    forward_valid;
  logic [5:0]              forward_index;
  logic [COUNTER_BITS-1:0] forward_bytes;
  logic [COUNTER_BITS-1:0] forward_latency;
  logic                    forward_hit;
  logic [COUNTER_BITS-1:0] bytes_base;
  logic [COUNTER_BITS-1:0] latency_base;

  assign forward_hit = forward_valid && forward_index == stage_index;
  assign bytes_base = forward_hit ? forward_bytes : bytes_read;
  assign latency_base = forward_hit ? forward_latency : latency_read;

  // Add and write. We add to the forwarded and to the read word in parallel
  // and choose after, which keeps the select off the path from the macro.
  logic [COUNTER_BITS-1:0] bytes_sum;
  logic [COUNTER_BITS-1:0] latency_sum;

  assign bytes_sum = forward_hit ? forward_bytes + LINE_BYTES : bytes_read + LINE_BYTES;
  assign latency_sum = forward_hit ? forward_latency + COUNTER_BITS'(stage_increment)
                                   : latency_read + COUNTER_BITS'(stage_increment);

  // A cleared word starts from zero, whatever the macro or the forwarding
  // register holds.
  assign write_enable = stage_update;
  assign bytes_write = stage_cleared ? LINE_BYTES : bytes_sum;
  assign latency_write = stage_cleared ? COUNTER_BITS'(stage_increment) : latency_sum;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      forward_valid <= 1'b0;
    end else begin
      forward_valid <= write_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (write_enable) begin
      forward_index <= stage_index;
      forward_bytes <= bytes_write;
      forward_latency <= latency_write;
    end
  end

  // counter read and high-half capture
  logic                    capture_valid;
  logic                    capture_latency;
  logic [5:0]              capture_index;
  logic [31:0]             capture_high;
  logic [COUNTER_BITS-1:0] read_value;
  logic                    capture_hit;

  assign read_value = stage_cleared ? '0 : read_latency_q ? latency_base : bytes_base;
  assign capture_hit = capture_valid && capture_latency == read_latency_q && capture_index == stage_index;

  always_ff @(posedge clk) begin
    if (!rst_n || clear_start) begin
      capture_valid <= 1'b0;
    end else if (stage_read) begin
      capture_valid <= !read_high_q;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_read && !read_high_q) begin
      capture_latency <= read_latency_q;
      capture_index <= stage_index;
      capture_high <= read_value[63:32];
    end
  end

  assign read_done = stage_read;
  assign read_data = !read_high_q ? read_value[31:0]
                   : capture_hit ? capture_high
                   : read_value[63:32];

  assign idle = !clearing && !read_pending && !stage_update && !stage_read;

endmodule
