// Scan shift through every chain of a placed or routed netlist.
// Each chain gets its own pseudo-random bit stream, and each bit must come
// out of scan_out exactly the chain's length later, inverted once for every
// scan flop on the way, since the kit's scan flops have only QN.
`timescale 1ns / 1ps

module scan_shift_tb;

  // CHAINS, LENGTH, INVERTING, LONGEST and the level's define
  `include "chains.svh"

  localparam int EXTRA = 128;
  localparam int CYCLES = 2 * LONGEST + EXTRA;

  logic clk = 1'b0;
  logic ctrl_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  bit sent[CHAINS][CYCLES];
  logic received[CHAINS][CYCLES];
  bit [31:0] state[CHAINS];
  int checked[CHAINS];
  int errors[CHAINS];
  int failed_chains;
  int total_flops;

  // Shift clocking
  // One scan clock of 5 ns drives both clock ports in phase.
  always #2.5 begin
    clk = ~clk;
    ctrl_clk = ~ctrl_clk;
  end

`ifdef SCAN_TOP
  trencin_qos dut (
    .clk(clk),
    .ctrl_clk(ctrl_clk),
    .rst_n(1'b1),
    .ctrl_rst_n(1'b1),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  qos_channel dut (
    .clk(clk),
    .rst_n(1'b1),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  function automatic bit next_bit(int chain);
    bit [31:0] value = state[chain];
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    state[chain] = value;
    return value[0];
  endfunction

  function automatic string polarity_name(bit inverting);
    return inverting ? "inverting" : "not inverting";
  endfunction

  // Length and polarity that a chain's output follows, or -1 for none
  function automatic int apparent_length(int chain, output bit inverting);
    int mismatches;
    for (int shift = 0; shift <= CYCLES - EXTRA / 2; shift++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        mismatches = 0;
        for (int cycle = CYCLES - EXTRA / 2; cycle < CYCLES && mismatches == 0; cycle++) begin
          if (received[chain][cycle] !== (sent[chain][cycle - shift] ^ polarity[0])) begin
            mismatches++;
          end
        end
        if (mismatches == 0) begin
          inverting = polarity[0];
          return shift;
        end
      end
    end
    return -1;
  endfunction


  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h9e37_79b9 ^ (chain * 32'h0101_0101 + 1);
    end

    // Shift
    // At each falling edge we take the bit that the last rising edge moved
    // out and present the next one.
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        received[chain][cycle] = scan_out[chain];
        sent[chain][cycle] = next_bit(chain);
        scan_in[chain] = sent[chain][cycle];
      end
    end

    // Check
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int cycle = LENGTH[chain]; cycle < CYCLES; cycle++) begin
        checked[chain]++;
        if (received[chain][cycle] !== (sent[chain][cycle - LENGTH[chain]] ^ INVERTING[chain])) begin
          if (errors[chain] < 3) begin
            $display("chain %0d: bit %0d came out as %b, expected %b", chain, cycle - LENGTH[chain],
                     received[chain][cycle], sent[chain][cycle - LENGTH[chain]] ^ INVERTING[chain]);
          end
          errors[chain]++;
        end
      end
      total_flops += LENGTH[chain];
      if (errors[chain] == 0) begin
        $display("PASS chain %0d: %0d flops, %0s, %0d bits", chain, LENGTH[chain],
                 polarity_name(INVERTING[chain]), checked[chain]);
      end else begin
        bit inverting;
        int length;
        length = apparent_length(chain, inverting);
        failed_chains++;
        if (length < 0) begin
          $display("FAIL chain %0d: %0d of %0d bits wrong, and the output follows no shift of the input",
                   chain, errors[chain], checked[chain]);
        end else begin
          $display("FAIL chain %0d: %0d of %0d bits wrong; it behaves as %0d flops, %0s, for %0d expected",
                   chain, errors[chain], checked[chain], length, polarity_name(inverting), LENGTH[chain]);
        end
      end
    end

    if (failed_chains == 0) begin
      $display("PASS scan shift: %0d chains, %0d flops, %0d cycles", CHAINS, total_flops, CYCLES);
      $finish;
    end else begin
      $display("FAIL scan shift: %0d of %0d chains broken", failed_chains, CHAINS);
      $fatal(1, "scan shift failed");
    end
  end

endmodule
