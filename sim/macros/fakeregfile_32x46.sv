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

  localparam int DEPTH = 32;
  localparam int WIDTH = 46;

  // fault kinds
  localparam int NO_FAULT = 0;
  localparam int READ_BIT0 = 1;
  localparam int STUCK0 = 2;
  localparam int STUCK1 = 3;
  localparam int RISE = 4;
  localparam int FALL = 5;
  localparam int CFIN_UP = 6;
  localparam int CFIN_DOWN = 7;
  localparam int CFID_UP0 = 8;
  localparam int CFID_UP1 = 9;
  localparam int CFID_DOWN0 = 10;
  localparam int CFID_DOWN1 = 11;

  logic [WIDTH-1:0] memory [DEPTH];
  logic [WIDTH-1:0] read_mask;
  int fault_kind;
  int victim_addr;
  int victim_bit;
  int aggressor_addr;

  // Fault hook. +macro_fault=NAME selects each instance whose hierarchical
  // name holds the parts of NAME in order, and a comma-separated list selects
  // every instance that any of its names selects. A part need only lie within
  // a level's name, because a flattened netlist renames its instances
  // (u_payload_b may become u_u_payload_b).
  //
  // Without +macro_fault_kind every word read has bit 0 cleared. With it, one
  // stored cell (+macro_fault_addr, +macro_fault_bit, both 0 if not given) is
  // faulty, and the coupling kinds take the aggressor cell in the same bit of
  // word +macro_fault_aggressor.
  function automatic bit holds(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void split_at(string text, string separators, ref string parts[$]);
    string part;
    part = "";
    for (int i = 0; i < text.len(); i++) begin
      if (holds(separators, text.substr(i, i))) begin
        parts.push_back(part);
        part = "";
      end
      else begin
        part = {part, text.substr(i, i)};
      end
    end
    parts.push_back(part);
  endfunction

  function automatic bit selected(string path, string target);
    string path_levels[$];
    string target_levels[$];
    int matched;
    split_at(path, "./", path_levels);
    split_at(target, "./", target_levels);
    matched = 0;
    foreach (path_levels[i]) begin
      if (matched < target_levels.size() && holds(path_levels[i], target_levels[matched])) begin
        matched++;
      end
    end
    return matched == target_levels.size();
  endfunction

  function automatic int kind_code(string kind);
    case (kind)
      "stuck0": return STUCK0;
      "stuck1": return STUCK1;
      "rise": return RISE;
      "fall": return FALL;
      "cfin_up": return CFIN_UP;
      "cfin_down": return CFIN_DOWN;
      "cfid_up0": return CFID_UP0;
      "cfid_up1": return CFID_UP1;
      "cfid_down0": return CFID_DOWN0;
      "cfid_down1": return CFID_DOWN1;
      default: return -1;
    endcase
  endfunction

  initial begin
    string targets;
    string names[$];
    string kind;
    bit hit;
    read_mask = '1;
    fault_kind = NO_FAULT;
    victim_addr = 0;
    victim_bit = 0;
    aggressor_addr = -1;

    hit = 1'b0;
    if ($value$plusargs("macro_fault=%s", targets) && targets.len() > 0) begin
      split_at(targets, ",", names);
      foreach (names[i]) begin
        if (names[i].len() > 0 && selected($sformatf("%m"), names[i])) begin
          hit = 1'b1;
        end
      end
    end

    if (hit) begin
      if (!$value$plusargs("macro_fault_kind=%s", kind)) begin
        fault_kind = READ_BIT0;
        read_mask[0] = 1'b0;
        $display("macro fault %m: bit 0 of every word read cleared");
      end
      else begin
        fault_kind = kind_code(kind);
        void'($value$plusargs("macro_fault_addr=%d", victim_addr));
        void'($value$plusargs("macro_fault_bit=%d", victim_bit));
        void'($value$plusargs("macro_fault_aggressor=%d", aggressor_addr));
        if (fault_kind < 0) begin
          $fatal(1, "macro fault %m: unknown kind '%s'", kind);
        end
        if (victim_addr < 0 || victim_addr >= DEPTH || victim_bit < 0 || victim_bit >= WIDTH) begin
          $fatal(1, "macro fault %m: cell %0d.%0d outside %0dx%0d", victim_addr, victim_bit, DEPTH, WIDTH);
        end
        if (fault_kind >= CFIN_UP && (aggressor_addr < 0 || aggressor_addr >= DEPTH || aggressor_addr == victim_addr)) begin
          $fatal(1, "macro fault %m: %s needs an aggressor word other than %0d within %0d words, got %0d",
                 kind, victim_addr, DEPTH, aggressor_addr);
        end
        if (fault_kind >= CFIN_UP) begin
          $display("macro fault %m: %s, victim word %0d bit %0d, aggressor word %0d", kind, victim_addr,
                   victim_bit, aggressor_addr);
        end
        else begin
          $display("macro fault %m: %s, word %0d bit %0d", kind, victim_addr, victim_bit);
        end
      end
    end
  end

  // A stuck cell reads its stuck value, also before its first write.
  function automatic logic [WIDTH-1:0] stuck(logic [WIDTH-1:0] word);
    if (fault_kind == STUCK0) word[victim_bit] = 1'b0;
    if (fault_kind == STUCK1) word[victim_bit] = 1'b1;
    return word;
  endfunction

  // victim word after a write of new_word over old_word
  function automatic logic [WIDTH-1:0] victim_write(logic [WIDTH-1:0] old_word, logic [WIDTH-1:0] new_word);
    logic [WIDTH-1:0] word;
    word = stuck(new_word);
    if (fault_kind == RISE && old_word[victim_bit] === 1'b0 && new_word[victim_bit] === 1'b1) begin
      word[victim_bit] = 1'b0;
    end
    if (fault_kind == FALL && old_word[victim_bit] === 1'b1 && new_word[victim_bit] === 1'b0) begin
      word[victim_bit] = 1'b1;
    end
    return word;
  endfunction

  // aggressor transitions that disturb the victim
  function automatic bit coupled(logic [WIDTH-1:0] old_word, logic [WIDTH-1:0] new_word);
    bit up;
    bit down;
    up = old_word[victim_bit] === 1'b0 && new_word[victim_bit] === 1'b1;
    down = old_word[victim_bit] === 1'b1 && new_word[victim_bit] === 1'b0;
    case (fault_kind)
      CFIN_UP, CFID_UP0, CFID_UP1: return up;
      CFIN_DOWN, CFID_DOWN0, CFID_DOWN1: return down;
      default: return 1'b0;
    endcase
  endfunction

  function automatic logic [WIDTH-1:0] disturbed(logic [WIDTH-1:0] word);
    case (fault_kind)
      CFIN_UP, CFIN_DOWN: word[victim_bit] = ~word[victim_bit];
      CFID_UP0, CFID_DOWN0: word[victim_bit] = 1'b0;
      default: word[victim_bit] = 1'b1;
    endcase
    return word;
  endfunction

  // read port, old data on a write to the same word
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= (32'(raddr_in) == victim_addr ? stuck(memory[raddr_in]) : memory[raddr_in]) & read_mask;
    end
  end

  // write port
  always_ff @(posedge wclk) begin
    logic [WIDTH-1:0] written;
    if (wen_in) begin
      written = (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      if (32'(waddr_in) == victim_addr) begin
        memory[waddr_in] <= victim_write(memory[waddr_in], written);
      end
      else begin
        memory[waddr_in] <= written;
      end
      if (32'(waddr_in) == aggressor_addr && coupled(memory[waddr_in], written)) begin
        memory[victim_addr] <= disturbed(memory[victim_addr]);
      end
    end
  end

endmodule
