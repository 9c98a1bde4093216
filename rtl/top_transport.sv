// Transport registers between the top's units and one channel partition,
// with that channel's command and completion pin registers
module top_transport
  import qos_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // from the top's units
  input  logic                      request_valid,
  input  logic [CHAN_REQ_BITS-1:0]  request_data,
  input  logic                      free_valid,
  input  logic [6:0]                free_slot,
  input  logic                      record_credit,
  input  logic                      qos_valid,
  input  logic [4:0]                qos_queue,
  input  logic [QUANTUM_BITS-1:0]   qos_quantum,
  input  logic                      qos_cap,
  input  logic                      cfg_valid,
  input  logic [5:0]                cfg_age,
  input  logic                      link_out,

  // to the top's units
  output logic                      slot_release,
  output logic                      record_valid,
  output logic [REC_BITS-1:0]       record_data,
  output logic                      stale,
  output logic                      link_in,

  // partition ports
  output logic                      chan_rst_n,
  output logic                      chan_req_valid,
  output logic [CHAN_REQ_BITS-1:0]  chan_req_data,
  input  logic                      chan_slot_release,
  input  logic                      chan_cmd_valid,
  input  logic [CMD_BITS-1:0]       chan_cmd_data,
  output logic                      chan_cpl_valid,
  output logic [CPL_BITS-1:0]       chan_cpl_data,
  input  logic                      chan_rec_valid,
  input  logic [REC_BITS-1:0]       chan_rec_data,
  output logic                      chan_rec_credit,
  output logic                      chan_free_valid,
  output logic [6:0]                chan_free_slot,
  output logic                      chan_qos_valid,
  output logic [4:0]                chan_qos_queue,
  output logic [QUANTUM_BITS-1:0]   chan_qos_quantum,
  output logic                      chan_qos_cap,
  output logic                      chan_cfg_valid,
  output logic [5:0]                chan_cfg_age,
  input  logic                      chan_stale,
  output logic                      chan_mbist_in,
  input  logic                      chan_mbist_out,

  // command and completion pins
  output logic                      cmd_valid,
  output logic [CMD_BITS-1:0]       cmd_data,
  input  logic                      cpl_valid,
  input  logic [CPL_BITS-1:0]       cpl_data
);

  // Command bits 47:31 are zero by format, so we carry only 30:0 to the pins.
  localparam int CMD_USED = 31;

  logic                cmd_transport_valid;
  logic [CMD_USED-1:0] cmd_transport_data;
  logic [CMD_USED-1:0] cmd_pin_data;
  logic                cpl_pin_valid;
  logic [CPL_BITS-1:0] cpl_pin_data;

  // partition reset
  always_ff @(posedge clk) begin
    chan_rst_n <= rst_n;
  end

  // valid and strobe bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chan_req_valid <= 1'b0;
      chan_free_valid <= 1'b0;
      chan_rec_credit <= 1'b0;
      chan_qos_valid <= 1'b0;
      chan_cfg_valid <= 1'b0;
      chan_mbist_in <= 1'b0;
      slot_release <= 1'b0;
      record_valid <= 1'b0;
      stale <= 1'b0;
      link_in <= 1'b0;
      cmd_transport_valid <= 1'b0;
      cmd_valid <= 1'b0;
      cpl_pin_valid <= 1'b0;
      chan_cpl_valid <= 1'b0;
    end else begin
      chan_req_valid <= request_valid;
      chan_free_valid <= free_valid;
      chan_rec_credit <= record_credit;
      chan_qos_valid <= qos_valid;
      chan_cfg_valid <= cfg_valid;
      chan_mbist_in <= link_out;
      slot_release <= chan_slot_release;
      record_valid <= chan_rec_valid;
      stale <= chan_stale;
      link_in <= chan_mbist_out;
      cmd_transport_valid <= chan_cmd_valid;
      cmd_valid <= cmd_transport_valid;
      cpl_pin_valid <= cpl_valid;
      chan_cpl_valid <= cpl_pin_valid;
    end
  end

  // request toward the partition
  always_ff @(posedge clk) begin
    if (request_valid) begin
      chan_req_data <= request_data;
    end
  end

  // slot free, QoS update and configuration
  always_ff @(posedge clk) begin
    if (free_valid) begin
      chan_free_slot <= free_slot;
    end
  end

  always_ff @(posedge clk) begin
    chan_qos_queue <= qos_queue;
    chan_qos_quantum <= qos_quantum;
    chan_qos_cap <= qos_cap;
  end

  always_ff @(posedge clk) begin
    if (cfg_valid) begin
      chan_cfg_age <= cfg_age;
    end
  end

  // records toward the completion FIFO
  // The FIFO writes only with record_valid, so the data is taken every
  // cycle. The valid as an enable of all 46 bits took 171 ps more than half
  // the period after the partition in flat timing.
  always_ff @(posedge clk) begin
    record_data <= chan_rec_data;
  end

  // commands to the pins
  // The partition drives zero between commands and the pin stage takes the
  // data only with its valid, so the transport stage takes it every cycle.
  // A valid that enabled all 31 bits crossed the strip with a fanout tree
  // and took 76 ps more than half the period after the western partition.
  always_ff @(posedge clk) begin
    cmd_transport_data <= chan_cmd_data[CMD_USED-1:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_pin_data <= '0;
    end else if (cmd_transport_valid) begin
      cmd_pin_data <= cmd_transport_data;
    end else begin
      cmd_pin_data <= '0;
    end
  end

  assign cmd_data = {{(CMD_BITS - CMD_USED){1'b0}}, cmd_pin_data};

  // completions from the pins
  always_ff @(posedge clk) begin
    if (cpl_valid) begin
      cpl_pin_data <= cpl_data;
    end
  end

  always_ff @(posedge clk) begin
    if (cpl_pin_valid) begin
      chan_cpl_data <= cpl_pin_data;
    end
  end

endmodule
