// March C- and wrong stand-in Marches against the fault kinds of the macro models
module march_faults_tb;

  timeunit 1ns;
  timeprecision 1ps;

  parameter int DEPTH = 32;
  parameter int WIDTH = 46;

  localparam int ADDR_BITS = $clog2(DEPTH);
  localparam int OPS = 20 * DEPTH;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   errors = 0;

  always #0.5 clk = ~clk;

  task automatic error(string message);
    errors++;
    $display("ERROR at %0t: %s", $time, message);
  endtask

  // Design sequencer and collar
  // The faults come from the macro plusargs, normally
  // +macro_fault=u_real,u_standin, so that both macros carry the same fault.
  logic                 start;
  logic                 seq_busy;
  logic                 seq_done;
  logic                 seq_sel;
  logic                 seq_rd;
  logic                 seq_wr;
  logic [ADDR_BITS-1:0] seq_addr;
  logic                 seq_value;
  logic                 seq_checker;
  logic                 seq_check;
  logic                 seq_clear;
  logic                 real_fail;
  logic [WIDTH-1:0]     real_data;

  mbist_seq #(
    .DEPTH(DEPTH)
  ) u_seq (
    .clk(clk),
    .rst_n(rst_n),
    .start(start),
    .abort(1'b0),
    .busy(seq_busy),
    .done(seq_done),
    .bist_sel(seq_sel),
    .bist_rd(seq_rd),
    .bist_wr(seq_wr),
    .bist_addr(seq_addr),
    .bist_value(seq_value),
    .bist_checker(seq_checker),
    .bist_check(seq_check),
    .bist_clear(seq_clear)
  );

  sram_1r1w #(
    .DEPTH(DEPTH),
    .WIDTH(WIDTH)
  ) u_real (
    .clk(clk),
    .test_mode(1'b0),
    .rd_en(1'b0),
    .rd_addr('0),
    .rd_data(real_data),
    .wr_en(1'b0),
    .wr_addr('0),
    .wr_data('0),
    .bist_sel(seq_sel),
    .bist_rd(seq_rd),
    .bist_wr(seq_wr),
    .bist_addr(seq_addr),
    .bist_value(seq_value),
    .bist_checker(seq_checker),
    .bist_check(seq_check),
    .bist_clear(seq_clear),
    .bist_fail(real_fail)
  );

  // Stand-in collar
  // The bench drives its BIST inputs itself, to run March C- as written and
  // the wrong variants below, and checks its function port against the
  // bench's model of the fault.
  logic                 rd_en = 1'b0;
  logic [ADDR_BITS-1:0] rd_addr = '0;
  logic [WIDTH-1:0]     rd_data;
  logic                 wr_en = 1'b0;
  logic [ADDR_BITS-1:0] wr_addr = '0;
  logic [WIDTH-1:0]     wr_data = '0;
  logic                 bist_sel = 1'b0;
  logic                 bist_rd = 1'b0;
  logic                 bist_wr = 1'b0;
  logic [ADDR_BITS-1:0] bist_addr = '0;
  logic                 bist_value = 1'b0;
  logic                 bist_checker = 1'b0;
  logic                 bist_check = 1'b0;
  logic                 bist_clear = 1'b0;
  logic                 standin_fail;

  sram_1r1w #(
    .DEPTH(DEPTH),
    .WIDTH(WIDTH)
  ) u_standin (
    .clk(clk),
    .test_mode(1'b0),
    .rd_en(rd_en),
    .rd_addr(rd_addr),
    .rd_data(rd_data),
    .wr_en(wr_en),
    .wr_addr(wr_addr),
    .wr_data(wr_data),
    .bist_sel(bist_sel),
    .bist_rd(bist_rd),
    .bist_wr(bist_wr),
    .bist_addr(bist_addr),
    .bist_value(bist_value),
    .bist_checker(bist_checker),
    .bist_check(bist_check),
    .bist_clear(bist_clear),
    .bist_fail(standin_fail)
  );

  // fault as the bench reads it from the plusargs
  string kind;
  int    victim_addr;
  int    victim_bit;
  int    aggressor_addr;

  // Bench model of the faulty memory
  logic [WIDTH-1:0] model [DEPTH];

  function automatic logic model_read_bit(int addr, int position);
    if (addr == victim_addr && position == victim_bit) begin
      if (kind == "stuck0") return 1'b0;
      if (kind == "stuck1") return 1'b1;
    end
    return model[addr][position];
  endfunction

  function automatic void model_write(int addr, logic [WIDTH-1:0] data);
    logic old_bit;
    logic new_bit;
    logic victim;
    old_bit = model[addr][victim_bit];
    new_bit = data[victim_bit];
    if (addr == victim_addr) begin
      if ((kind == "rise" && old_bit === 1'b0 && new_bit === 1'b1) || (kind == "fall" && old_bit === 1'b1 && new_bit === 1'b0)) begin
        data[victim_bit] = old_bit;
      end
    end
    model[addr] = data;
    if (addr == aggressor_addr) begin
      victim = model[victim_addr][victim_bit];
      if (old_bit === 1'b0 && new_bit === 1'b1) begin
        case (kind)
          "cfin_up": victim = ~victim;
          "cfid_up0": victim = 1'b0;
          "cfid_up1": victim = 1'b1;
          default: ;
        endcase
      end
      if (old_bit === 1'b1 && new_bit === 1'b0) begin
        case (kind)
          "cfin_down": victim = ~victim;
          "cfid_down0": victim = 1'b0;
          "cfid_down1": victim = 1'b1;
          default: ;
        endcase
      end
      model[victim_addr][victim_bit] = victim;
    end
  endfunction

  function automatic logic [WIDTH-1:0] model_read(int addr);
    logic [WIDTH-1:0] word;
    for (int j = 0; j < WIDTH; j++) begin
      word[j] = model_read_bit(addr, j);
    end
    return word;
  endfunction

  // Function-port check of the fault model
  // The words are filled first, then the victim and aggressor bits are toggled
  // at random among writes to other words, with a read of the victim and the
  // aggressor new_bit every write.
  task automatic model_check();
    int addr;
    logic [WIDTH-1:0] data;
    logic [WIDTH-1:0] expected;
    int picks [3];

    for (int a = 0; a < DEPTH; a++) begin
      @(negedge clk);
      wr_en = 1'b1;
      wr_addr = ADDR_BITS'(a);
      for (int j = 0; j < WIDTH; j++) wr_data[j] = 1'($urandom);
      model_write(a, wr_data);
    end
    @(negedge clk);
    wr_en = 1'b0;

    picks[0] = victim_addr;
    picks[1] = aggressor_addr >= 0 ? aggressor_addr : (victim_addr + 1) % DEPTH;
    picks[2] = (victim_addr + DEPTH / 2) % DEPTH;
    for (int n = 0; n < 200; n++) begin
      addr = picks[$urandom_range(0, 2)];
      data = model[addr];
      if ($urandom_range(0, 1)) data[victim_bit] = ~data[victim_bit];
      if ($urandom_range(0, 3) == 0) data ^= WIDTH'(1) << $urandom_range(0, WIDTH - 1);
      @(negedge clk);
      wr_en = 1'b1;
      wr_addr = ADDR_BITS'(addr);
      wr_data = data;
      model_write(addr, data);
      @(negedge clk);
      wr_en = 1'b0;
      for (int p = 0; p < 2; p++) begin
        rd_en = 1'b1;
        rd_addr = ADDR_BITS'(picks[p]);
        expected = model_read(picks[p]);
        @(negedge clk);
        rd_en = 1'b0;
        if (rd_data !== expected) begin
          error($sformatf("%s: word %0d reads %h, the fault model gives %h", kind, picks[p], rd_data, expected));
        end
      end
    end
  endtask

  // Stand-in Marches
  // "march_c" is March C- itself, solid and then checkerboard. "ascending"
  // and "descending" run every element in one address order. "flat" never
  // inverts the background, so every element writes and reads the value 0 of
  // its background.
  typedef struct {
    bit write;
    int addr;
    bit value;
    bit board;
  } operation_t;

  operation_t march [$];

  function automatic void add_element(string variant, bit down, bit board, bit first_write, bit first_value,
                                      bit second, bit second_value);
    bit reverse;
    int addr;
    reverse = variant == "ascending" ? 1'b0 : variant == "descending" ? 1'b1 : down;
    if (variant == "flat") begin
      first_value = 1'b0;
      second_value = 1'b0;
    end
    for (int n = 0; n < DEPTH; n++) begin
      addr = reverse ? DEPTH - 1 - n : n;
      march.push_back('{first_write, addr, first_value, board});
      if (second) march.push_back('{1'b1, addr, second_value, board});
    end
  endfunction

  function automatic void build_march(string variant);
    march.delete();
    for (int board = 0; board < 2; board++) begin
      add_element(variant, 1'b0, board[0], 1'b1, 1'b0, 1'b0, 1'b0);
      add_element(variant, 1'b0, board[0], 1'b0, 1'b0, 1'b1, 1'b1);
      add_element(variant, 1'b0, board[0], 1'b0, 1'b1, 1'b1, 1'b0);
      add_element(variant, 1'b1, board[0], 1'b0, 1'b0, 1'b1, 1'b1);
      add_element(variant, 1'b1, board[0], 1'b0, 1'b1, 1'b1, 1'b0);
      add_element(variant, 1'b0, board[0], 1'b0, 1'b0, 1'b0, 1'b0);
    end
  endfunction

  // One operation a cycle, with the check a cycle new_bit each read, as the
  // design's sequencer drives its collars
  task automatic standin_run(string variant, output logic found);
    build_march(variant);
    @(negedge clk);
    bist_sel = 1'b1;
    bist_clear = 1'b1;
    foreach (march[i]) begin
      @(negedge clk);
      bist_clear = 1'b0;
      bist_check = bist_rd;
      bist_rd = !march[i].write;
      bist_wr = march[i].write;
      bist_addr = ADDR_BITS'(march[i].addr);
      bist_value = march[i].value;
      bist_checker = march[i].board;
    end
    @(negedge clk);
    bist_check = bist_rd;
    bist_rd = 1'b0;
    bist_wr = 1'b0;
    @(negedge clk);
    bist_check = 1'b0;
    bist_sel = 1'b0;
    @(negedge clk);
    found = standin_fail;
  endtask

  task automatic real_run(output logic found);
    int cycles;
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    cycles = 0;
    while (seq_done !== 1'b1 && cycles < OPS + 100) begin
      @(negedge clk);
      cycles++;
    end
    if (seq_done !== 1'b1) begin
      error($sformatf("the sequencer gave no done within %0d cycles", OPS + 100));
    end
    found = real_fail;
  endtask

  function automatic string outcome(logic found);
    return found === 1'b1 ? "found" : found === 1'b0 ? "escaped" : "unknown";
  endfunction

  initial begin
    string targets;
    string variants [4] = '{"march_c", "ascending", "descending", "flat"};
    string line;
    logic found;
    logic real_found;
    bit faulted;

    start = 1'b0;
    kind = "none";
    victim_addr = 0;
    victim_bit = 0;
    aggressor_addr = -1;
    faulted = $value$plusargs("macro_fault=%s", targets) && $value$plusargs("macro_fault_kind=%s", kind);
    if (!faulted) kind = "none";
    void'($value$plusargs("macro_fault_addr=%d", victim_addr));
    void'($value$plusargs("macro_fault_bit=%d", victim_bit));
    void'($value$plusargs("macro_fault_aggressor=%d", aggressor_addr));

    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    model_check();
    real_run(real_found);
    line = $sformatf("RESULT %0dx%0d %s victim %0d.%0d aggressor %0d: design %s", DEPTH, WIDTH, kind,
                     victim_addr, victim_bit, aggressor_addr, outcome(real_found));
    if (real_found !== faulted) begin
      error($sformatf("the design's March C- %s, expected %s", outcome(real_found), outcome(faulted)));
    end
    foreach (variants[v]) begin
      standin_run(variants[v], found);
      line = {line, $sformatf(", %s %s", variants[v], outcome(found))};
      if (found === 1'bx) begin
        error($sformatf("stand-in %s gave an unknown fail flag", variants[v]));
      end
      if (found === 1'b1 && !faulted) begin
        error($sformatf("stand-in %s fails a sound macro", variants[v]));
      end
      if (variants[v] == "march_c" && found !== faulted) begin
        error($sformatf("stand-in March C- %s, expected %s", outcome(found), outcome(faulted)));
      end
    end
    $display("%s", line);

    if (errors == 0) begin
      $display("PASS");
      $finish;
    end else begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
  end

  initial begin
    #((DEPTH * 200 + 10 * OPS) * 1.0);
    $fatal(1, "FAIL: watchdog");
  end

endmodule
