// AXI4-Lite slave on ctrl_clk.
// It takes one access at a time, a read before a write when both wait, and
// hands it to the core with a strobe one ctrl_clk cycle long. The core answers
// with a level, which the slave turns into the held response. While the core
// is in reset every access gets SLVERR without reaching it.
module top_axil_slave (
  input  logic        ctrl_clk,
  input  logic        ctrl_rst_n,
  input  logic        ctrl_rst_early_n,

  input  logic        axil_awvalid,
  output logic        axil_awready,
  input  logic [15:0] axil_awaddr,
  input  logic        axil_wvalid,
  output logic        axil_wready,
  input  logic [31:0] axil_wdata,
  output logic        axil_bvalid,
  input  logic        axil_bready,
  output logic [1:0]  axil_bresp,
  input  logic        axil_arvalid,
  output logic        axil_arready,
  input  logic [15:0] axil_araddr,
  output logic        axil_rvalid,
  input  logic        axil_rready,
  output logic [31:0] axil_rdata,
  output logic [1:0]  axil_rresp,

  input  logic        core_ready,
  input  logic        resp_level,
  input  logic [31:0] resp_data,

  output logic        toggle,
  output logic        strobe,
  output logic        write,
  output logic [15:2] addr,
  output logic [31:0] wdata
);

  // Assertions wait until the reset has been low for eight cycles, which no
  // random start of the reset pipeline shows, so they judge nothing that the
  // pin's reset has not reached. Every reset is longer than that.
  logic [3:0] reset_cycles = 4'd0;
  logic       assert_armed;

  always_ff @(posedge ctrl_clk) begin
    if (reset_cycles != 4'd8) begin
      reset_cycles <= ctrl_rst_n ? 4'd0 : reset_cycles + 4'd1;
    end
  end

  assign assert_armed = reset_cycles == 4'd8;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  typedef enum logic [1:0] {
    IDLE,
    BUSY,
    RESPOND
  } state_t;

  state_t      state;
  state_t      state_next;
  logic [15:2] read_addr;
  logic [15:2] write_addr;
  logic        aw_held;
  logic        w_held;
  logic        aw_held_next;
  logic        w_held_next;
  logic        ar_taken;
  logic        aw_taken;
  logic        w_taken;
  logic        begin_read;
  logic        begin_write;
  logic        finish;
  logic        finish_error;

  assign ar_taken = axil_arvalid && axil_arready;
  assign aw_taken = axil_awvalid && axil_awready;
  assign w_taken = axil_wvalid && axil_wready;

  // address and data capture at the pins
  always_ff @(posedge ctrl_clk) begin
    if (ar_taken) begin
      read_addr <= axil_araddr[15:2];
    end
    if (aw_taken) begin
      write_addr <= axil_awaddr[15:2];
    end
    if (w_taken) begin
      wdata <= axil_wdata;
    end
  end

  assign addr = write ? write_addr : read_addr;

  // access sequence
  always_comb begin
    state_next = state;
    aw_held_next = aw_held || aw_taken;
    w_held_next = w_held || w_taken;
    begin_read = 1'b0;
    begin_write = 1'b0;
    finish = 1'b0;
    finish_error = 1'b0;
    case (state)
      IDLE: begin
        if (ar_taken) begin
          begin_read = 1'b1;
        end else if (aw_held_next && w_held_next) begin
          begin_write = 1'b1;
          aw_held_next = 1'b0;
          w_held_next = 1'b0;
        end
        if (begin_read || begin_write) begin
          state_next = core_ready ? BUSY : RESPOND;
          finish = !core_ready;
          finish_error = !core_ready;
        end
      end
      BUSY: begin
        if (!core_ready || resp_level) begin
          state_next = RESPOND;
          finish = 1'b1;
          finish_error = !core_ready;
        end
      end
      RESPOND: begin
        if ((axil_bvalid && axil_bready) || (axil_rvalid && axil_rready)) begin
          state_next = IDLE;
        end
      end
      default: state_next = IDLE;
    endcase
  end

  always_ff @(posedge ctrl_clk) begin
    if (!ctrl_rst_n) begin
      state <= IDLE;
      aw_held <= 1'b0;
      w_held <= 1'b0;
      toggle <= 1'b0;
      strobe <= 1'b0;
      write <= 1'b0;
      axil_arready <= 1'b0;
      axil_awready <= 1'b0;
      axil_wready <= 1'b0;
    end else begin
      state <= state_next;
      aw_held <= aw_held_next;
      w_held <= w_held_next;
      toggle <= !toggle;
      strobe <= (begin_read || begin_write) && core_ready;
      if (begin_read || begin_write) begin
        write <= begin_write;
      end
      axil_arready <= ctrl_rst_early_n && state_next == IDLE;
      axil_awready <= ctrl_rst_early_n && state_next == IDLE && !aw_held_next;
      axil_wready <= ctrl_rst_early_n && state_next == IDLE && !w_held_next;
    end
  end

  // held response
  always_ff @(posedge ctrl_clk) begin
    if (!ctrl_rst_n) begin
      axil_bvalid <= 1'b0;
      axil_rvalid <= 1'b0;
    end else if (finish) begin
      axil_bvalid <= state == IDLE ? begin_write : write;
      axil_rvalid <= state == IDLE ? begin_read : !write;
    end else if (state == RESPOND && state_next == IDLE) begin
      axil_bvalid <= 1'b0;
      axil_rvalid <= 1'b0;
    end
  end

  always_ff @(posedge ctrl_clk) begin
    if (finish) begin
      axil_bresp <= finish_error ? RESP_SLVERR : RESP_OKAY;
      axil_rresp <= finish_error ? RESP_SLVERR : RESP_OKAY;
      axil_rdata <= finish_error ? '0 : resp_data;
    end
  end

  assert property (@(posedge ctrl_clk) disable iff (ctrl_rst_n !== 1'b1 || !assert_armed) !(axil_bvalid && axil_rvalid))
    else $error("write and read responses at once");
  assert property (@(posedge ctrl_clk) disable iff (ctrl_rst_n !== 1'b1 || !assert_armed)
                   state != IDLE |-> !(axil_arready || axil_awready || axil_wready))
    else $error("slave ready during an access");
  assert property (@(posedge ctrl_clk) disable iff (ctrl_rst_n !== 1'b1 || !assert_armed) strobe |=> !strobe)
    else $error("two strobes in a row");

endmodule
