// Simulation model of the fakeregfile_64x64 register file macro
module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  logic [63:0] memory [64];
  logic [63:0] read_mask;

  // Fault hook. A plusarg +macro_fault=NAME clears bit 0 of every word read
  // from each instance whose hierarchical name contains NAME.
  initial begin
    string target;
    string path;
    read_mask = '1;
    path = $sformatf("%m");

    // a flattened netlist names the instance with slashes
    for (int i = 0; i < path.len(); i++) begin
      if (path.getc(i) == "/") begin
        path.putc(i, ".");
      end
    end

    if ($value$plusargs("macro_fault=%s", target) && target.len() > 0) begin
      for (int i = 0; i + target.len() <= path.len(); i++) begin
        if (path.substr(i, i + target.len() - 1) == target) begin
          read_mask[0] = 1'b0;
        end
      end
    end
  end

  // read port, old data on a write to the same word
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in] & read_mask;
    end
  end

  // write port
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

endmodule
