// One collar and its own sequencer, checked through function, test mode and BIST
module mbist_unit_collar #(
  parameter int DEPTH = 128,
  parameter int WIDTH = 64
) (
  input  logic clk,
  input  logic rst_n,
  input  logic go,
  input  logic fault_expected,
  output logic finished,
  output int   errors,
  output int   bist_cycles
);

  localparam int ADDR_BITS = $clog2(DEPTH);
  localparam int FOLD_INPUTS = WIDTH + 2 * ADDR_BITS + 2;
  localparam int OPS = 20 * DEPTH;

  logic                 test_mode;
  logic                 rd_en;
  logic [ADDR_BITS-1:0] rd_addr;
  logic [WIDTH-1:0]     rd_data;
  logic                 wr_en;
  logic [ADDR_BITS-1:0] wr_addr;
  logic [WIDTH-1:0]     wr_data;
  logic                 start;
  logic                 abort;
  logic                 busy;
  logic                 done;
  logic                 bist_sel;
  logic                 bist_rd;
  logic                 bist_wr;
  logic [ADDR_BITS-1:0] bist_addr;
  logic                 bist_value;
  logic                 bist_checker;
  logic                 bist_check;
  logic                 bist_clear;
  logic                 bist_fail;

  logic [WIDTH-1:0]     model [DEPTH];
  logic [WIDTH-1:0]     read_mask;

  mbist_seq #(
    .DEPTH(DEPTH)
  ) u_seq (
    .clk(clk),
    .rst_n(rst_n),
    .start(start),
    .abort(abort),
    .busy(busy),
    .done(done),
    .bist_sel(bist_sel),
    .bist_rd(bist_rd),
    .bist_wr(bist_wr),
    .bist_addr(bist_addr),
    .bist_value(bist_value),
    .bist_checker(bist_checker),
    .bist_check(bist_check),
    .bist_clear(bist_clear)
  );

  sram_1r1w #(
    .DEPTH(DEPTH),
    .WIDTH(WIDTH)
  ) u_ram (
    .clk(clk),
    .test_mode(test_mode),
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
    .bist_fail(bist_fail)
  );

  function automatic logic [WIDTH-1:0] random_word();
    logic [WIDTH-1:0] word;
    for (int j = 0; j < WIDTH; j++) begin
      word[j] = 1'($urandom);
    end
    return word;
  endfunction

  function automatic logic [WIDTH-1:0] background(logic value, logic board, int addr);
    logic [WIDTH-1:0] word;
    for (int j = 0; j < WIDTH; j++) begin
      word[j] = value ^ (board & (j[0] ^ addr[0]));
    end
    return word;
  endfunction

  function automatic logic [15:0] fold_inputs();
    logic [FOLD_INPUTS-1:0] inputs;
    logic [15:0] fold;
    inputs = {wr_data, wr_addr, rd_addr, wr_en, rd_en};
    fold = '0;
    for (int i = 0; i < FOLD_INPUTS; i++) begin
      fold[i % 16] ^= inputs[i];
    end
    return fold;
  endfunction

  function automatic logic [WIDTH-1:0] replicate(logic [15:0] fold);
    logic [WIDTH-1:0] word;
    for (int j = 0; j < WIDTH; j++) begin
      word[j] = fold[j % 16];
    end
    return word;
  endfunction

  task automatic error(string message);
    errors++;
    $display("ERROR %m: %s", message);
  endtask

  task automatic idle_inputs();
    rd_en = 1'b0;
    wr_en = 1'b0;
    rd_addr = '0;
    wr_addr = '0;
    wr_data = '0;
  endtask

  // Function access. A read issued in one cycle is checked in the next, and a
  // read and a write of the same word in one cycle must return the old data.
  task automatic function_test();
    logic [WIDTH-1:0] expected;
    logic             pending;

    for (int a = 0; a < DEPTH; a++) begin
      @(negedge clk);
      wr_en = 1'b1;
      wr_addr = ADDR_BITS'(a);
      wr_data = random_word();
      model[a] = wr_data;
    end
    @(negedge clk);
    idle_inputs();

    pending = 1'b0;
    for (int n = 0; n < 4 * DEPTH; n++) begin
      @(negedge clk);
      if (pending && rd_data !== (expected & read_mask)) begin
        error($sformatf("read %h, expected %h", rd_data, expected & read_mask));
      end
      rd_en = $urandom_range(0, 3) != 0;
      rd_addr = ADDR_BITS'($urandom_range(0, DEPTH - 1));
      wr_en = $urandom_range(0, 1) != 0;
      wr_addr = ($urandom_range(0, 3) == 0) ? rd_addr : ADDR_BITS'($urandom_range(0, DEPTH - 1));
      wr_data = random_word();
      pending = rd_en;
      expected = model[rd_addr];
      if (wr_en) begin
        model[wr_addr] = wr_data;
      end
    end
    @(negedge clk);
    if (pending && rd_data !== (expected & read_mask)) begin
      error($sformatf("read %h, expected %h", rd_data, expected & read_mask));
    end
    idle_inputs();
  endtask

  // Test mode blocks the macro and returns the folded inputs of the cycle
  // before. The macro output must still hold the last word read before it.
  task automatic test_mode_test();
    logic [15:0] fold;
    int          held;

    held = $urandom_range(0, DEPTH - 1);
    @(negedge clk);
    rd_en = 1'b1;
    rd_addr = ADDR_BITS'(held);
    @(negedge clk);
    test_mode = 1'b1;
    for (int n = 0; n < 64; n++) begin
      rd_en = $urandom_range(0, 1) != 0;
      rd_addr = ADDR_BITS'($urandom_range(0, DEPTH - 1));
      wr_en = 1'b1;
      wr_addr = ADDR_BITS'($urandom_range(0, DEPTH - 1));
      wr_data = random_word();
      fold = fold_inputs();
      @(negedge clk);
      if (rd_data !== replicate(fold)) begin
        error($sformatf("bypass %h, expected %h", rd_data, replicate(fold)));
      end
    end
    idle_inputs();
    test_mode = 1'b0;
    #1;
    if (rd_data !== (model[held] & read_mask)) begin
      error($sformatf("macro output %h after test mode, expected %h", rd_data, model[held] & read_mask));
    end

    for (int a = 0; a < DEPTH; a++) begin
      rd_en = 1'b1;
      rd_addr = ADDR_BITS'(a);
      @(negedge clk);
      if (rd_data !== (model[a] & read_mask)) begin
        error($sformatf("word %0d changed in test mode: %h, expected %h", a, rd_data, model[a] & read_mask));
      end
    end
    idle_inputs();
  endtask

  // March C- stream as the sequencer must issue it
  typedef struct packed {
    logic                 write;
    logic [ADDR_BITS-1:0] addr;
    logic                 value;
    logic                 board;
  } operation_t;

  operation_t march [$];

  task automatic build_march();
    march.delete();
    for (int board = 0; board < 2; board++) begin
      for (int a = 0; a < DEPTH; a++) begin
        march.push_back('{1'b1, ADDR_BITS'(a), 1'b0, board[0]});
      end
      for (int a = 0; a < DEPTH; a++) begin
        march.push_back('{1'b0, ADDR_BITS'(a), 1'b0, board[0]});
        march.push_back('{1'b1, ADDR_BITS'(a), 1'b1, board[0]});
      end
      for (int a = 0; a < DEPTH; a++) begin
        march.push_back('{1'b0, ADDR_BITS'(a), 1'b1, board[0]});
        march.push_back('{1'b1, ADDR_BITS'(a), 1'b0, board[0]});
      end
      for (int a = DEPTH - 1; a >= 0; a--) begin
        march.push_back('{1'b0, ADDR_BITS'(a), 1'b0, board[0]});
        march.push_back('{1'b1, ADDR_BITS'(a), 1'b1, board[0]});
      end
      for (int a = DEPTH - 1; a >= 0; a--) begin
        march.push_back('{1'b0, ADDR_BITS'(a), 1'b1, board[0]});
        march.push_back('{1'b1, ADDR_BITS'(a), 1'b0, board[0]});
      end
      for (int a = 0; a < DEPTH; a++) begin
        march.push_back('{1'b0, ADDR_BITS'(a), 1'b0, board[0]});
      end
    end
  endtask

  // One run from the start pulse to done. Random function traffic runs
  // alongside to show that the collar ignores it while BIST has the macro.
  // With blocked set, test mode holds the macro for the whole run, so every
  // read returns stale data and the run must fail.
  task automatic bist_run(int abort_after, logic blocked, output int cycles);
    int          index;
    logic        read_before;
    logic        abort_before;
    logic        done_seen;
    int          last_check;
    operation_t  op;

    build_march();
    @(negedge clk);
    start = 1'b1;
    test_mode = blocked;
    cycles = 0;
    index = 0;
    read_before = 1'b0;
    abort_before = 1'b0;
    done_seen = 1'b0;
    last_check = 0;
    while (!done_seen && cycles < OPS + 64) begin
      @(negedge clk);
      abort_before = abort;
      start = (cycles == 100);
      abort = (abort_after > 0 && cycles + 1 == abort_after);
      cycles++;
      rd_en = $urandom_range(0, 1) != 0;
      wr_en = $urandom_range(0, 1) != 0;
      rd_addr = ADDR_BITS'($urandom_range(0, DEPTH - 1));
      wr_addr = ADDR_BITS'($urandom_range(0, DEPTH - 1));
      wr_data = random_word();

      if (bist_check !== (read_before && !abort_before)) begin
        error($sformatf("check flag %b at cycle %0d after read %b", bist_check, cycles, read_before));
      end
      read_before = bist_rd;
      if (bist_clear !== (cycles == 1)) begin
        error($sformatf("clear %b at cycle %0d", bist_clear, cycles));
      end

      if (bist_rd || bist_wr) begin
        if (bist_rd && bist_wr) begin
          error("read and write in one cycle");
        end
        if (index >= march.size()) begin
          error("operation after the end of the March");
        end else begin
          op = march[index];
          if (bist_wr !== op.write || bist_addr !== op.addr || bist_value !== op.value || bist_checker !== op.board || !bist_sel) begin
            error($sformatf("operation %0d: wr %b addr %0d value %b checker %b, expected wr %b addr %0d value %b checker %b",
                            index, bist_wr, bist_addr, bist_value, bist_checker, op.write, op.addr, op.value, op.board));
          end
        end
        index++;
      end

      if (bist_check) begin
        last_check = cycles;
      end
      if (done) begin
        done_seen = 1'b1;
        if (last_check >= cycles) begin
          error("done in the cycle of the last check");
        end
      end
      if (abort_after > 0 && cycles > abort_after + 1) begin
        if (busy || bist_sel || bist_rd || bist_wr) begin
          error("sequencer still active after abort");
        end
        if (cycles > abort_after + 8) begin
          break;
        end
      end
    end
    abort = 1'b0;
    test_mode = 1'b0;
    idle_inputs();

    if (abort_after > 0) begin
      if (done_seen) begin
        error("done after abort");
      end
    end else begin
      if (!done_seen) begin
        error("no done");
      end
      if (index != OPS) begin
        error($sformatf("%0d operations, expected %0d", index, OPS));
      end
      if (cycles != OPS + 2) begin
        error($sformatf("done after %0d cycles, expected %0d", cycles, OPS + 2));
      end
      if (bist_fail !== (fault_expected || blocked)) begin
        error($sformatf("fail flag %b, expected %b", bist_fail, fault_expected || blocked));
      end
    end
  endtask

  // After a full run every word holds the checkerboard with value 0
  task automatic background_test();
    for (int a = 0; a < DEPTH; a++) begin
      @(negedge clk);
      rd_en = 1'b1;
      rd_addr = ADDR_BITS'(a);
      model[a] = background(1'b0, 1'b1, a);
      @(negedge clk);
      rd_en = 1'b0;
      if (rd_data !== (model[a] & read_mask)) begin
        error($sformatf("word %0d after BIST: %h, expected %h", a, rd_data, model[a] & read_mask));
      end
    end
  endtask

  initial begin
    int aborted_cycles;

    finished = 1'b0;
    errors = 0;
    bist_cycles = 0;
    test_mode = 1'b0;
    start = 1'b0;
    abort = 1'b0;
    idle_inputs();
    wait (go === 1'b1);
    read_mask = fault_expected ? ~WIDTH'(1) : '1;

    function_test();
    test_mode_test();
    bist_run(0, 1'b1, bist_cycles);
    bist_run(0, 1'b0, bist_cycles);
    background_test();
    function_test();
    bist_run(DEPTH * 7, 1'b0, aborted_cycles);
    function_test();
    bist_run(0, 1'b0, bist_cycles);

    $display("unit %0dx%0d: BIST %0d cycles from start to done, fail %b, %0d errors",
             DEPTH, WIDTH, bist_cycles, bist_fail, errors);
    finished = 1'b1;
  end

endmodule
