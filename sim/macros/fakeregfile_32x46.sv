// Simulation model of the fakeregfile_32x46 register file macro
module fakeregfile_32x46 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [4:0]  raddr_in,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [4:0]  waddr_in,
  input  logic [45:0] wdata_in,
  input  logic [45:0] wmask_in,
  output logic [45:0] rdata_out
);

  logic [45:0] memory [32];
  logic [45:0] read_mask;

  // Fault hook. A plusarg +macro_fault=NAME clears bit 0 of every word read
  // from each instance whose hierarchical name holds the parts of NAME in
  // order. A part need only lie within a level's name, because a flattened
  // netlist renames its instances (u_payload_b may become u_u_payload_b).
  function automatic bit holds(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void split_levels(string text, ref string levels[$]);
    string level;
    level = "";
    for (int i = 0; i < text.len(); i++) begin
      if (text.getc(i) == "." || text.getc(i) == "/") begin
        levels.push_back(level);
        level = "";
      end
      else begin
        level = {level, text.substr(i, i)};
      end
    end
    levels.push_back(level);
  endfunction

  initial begin
    string target;
    string path_levels[$];
    string target_levels[$];
    int matched;
    read_mask = '1;

    if ($value$plusargs("macro_fault=%s", target) && target.len() > 0) begin
      split_levels($sformatf("%m"), path_levels);
      split_levels(target, target_levels);
      matched = 0;
      foreach (path_levels[i]) begin
        if (matched < target_levels.size() && holds(path_levels[i], target_levels[matched])) begin
          matched++;
        end
      end
      if (matched == target_levels.size()) begin
        read_mask[0] = 1'b0;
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
