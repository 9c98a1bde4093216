// Scan capture through the macro bypass registers of a routed netlist.
`timescale 1ns / 1ps

module scan_capture_tb;

  // Chains, macros, bypass flops and the flops on their read side
  `include "capture.svh"

  localparam int NO_BASE = -1;

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // The level under test and the probes on its macro inputs
  `include "capture_dut.svh"

  int bases_min = 8;
  int bases_max = 200;

  logic [PRIMARY-1:0] base_primary;
  bit load[CHAINS][LONGEST];
  bit base_load[CHAINS][LONGEST];
  logic unloaded[CHAINS][LONGEST];
  logic base_captured[CHAINS][LONGEST];
  logic captured[CHAINS][LONGEST];

  logic [INPUTS-1:0] inputs_at_capture;
  logic [15:0] fold[MACROS];
  bit allowed[int];
  int group_of_position[int];

  // Input side
  bit learned[BYPASS];
  logic relation[BYPASS];
  int relation_errors[BYPASS];
  int unknown_captures[BYPASS];
  bit fold_seen[BYPASS][2];
  bit input_seen[INPUTS][2];
  int unknown_inputs[INPUTS];

  // Read side
  bit observed[BYPASS];
  int observed_flops[BYPASS];
  int first_seen[BYPASS];
  int outside_differences;
  int patterns;

  function automatic bit next_bit();
    return 1'($urandom());
  endfunction

  function automatic int key(int chain, int position);
    return chain * 65536 + position;
  endfunction

  // One scan clock of 5 ns on both clock ports. Inputs change with the clock
  // low and everything is read half a nanosecond before the rising edge.
  task automatic clock_cycle(output logic [CHAINS-1:0] out, output logic [INPUTS-1:0] macro_inputs);
    #2;
    out = scan_out;
    macro_inputs = probe;
    #0.5 clk = 1'b1;
    #2.5 clk = 1'b0;
  endtask

  // Shift the next load in while the last capture comes out
  task automatic shift();
    logic [CHAINS-1:0] out;
    logic [INPUTS-1:0] ignored;
    scan_en = 1'b1;
    for (int cycle = 0; cycle < LONGEST; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = load[chain][cycle];
      end
      clock_cycle(out, ignored);
      for (int chain = 0; chain < CHAINS; chain++) begin
        unloaded[chain][cycle] = out[chain];
      end
    end
  endtask

  task automatic capture();
    logic [CHAINS-1:0] ignored;
    scan_en = 1'b0;
    clock_cycle(ignored, inputs_at_capture);
  endtask

  // Position p of a chain of length L leaves in shift cycle L - 1 - p.
  task automatic take_unload();
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < LENGTH[chain]; position++) begin
        captured[chain][position] = unloaded[chain][LENGTH[chain] - 1 - position];
      end
    end
  endtask

  // A bit shifted in at cycle c ends at position LONGEST - 1 - c. The data
  // inputs are part of the pattern, so a flip pattern keeps its base's.
  function automatic void make_load(int group);
    if (group == NO_BASE) begin
      for (int index = 0; index < PRIMARY; index++) begin
        primary[index] = next_bit();
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        for (int cycle = 0; cycle < LONGEST; cycle++) begin
          load[chain][cycle] = next_bit();
          base_load[chain][cycle] = load[chain][cycle];
        end
      end
      base_primary = primary;
      return;
    end
    load = base_load;
    primary = base_primary;
    for (int unit = 0; unit < BYPASS; unit++) begin
      if (BYPASS_GROUP[unit] == group) begin
        load[BYPASS_CHAIN[unit]][LONGEST - 1 - BYPASS_POSITION[unit]] ^= 1'b1;
      end
    end
  endfunction

  // Each bypass bit must capture the XOR of its macro inputs, up to one
  // polarity per bit that the first pattern sets, since synthesis may store
  // either.
  function automatic void check_inputs();
    for (int macro = 0; macro < MACROS; macro++) begin
      fold[macro] = '0;
    end
    for (int bit_index = 0; bit_index < INPUTS; bit_index++) begin
      logic value;
      value = inputs_at_capture[bit_index] ^ INPUT_INVERTED[bit_index];
      if ($isunknown(value)) begin
        unknown_inputs[bit_index]++;
      end else begin
        input_seen[bit_index][value] = 1'b1;
      end
      fold[INPUT_MACRO[bit_index]][INPUT_FOLD[bit_index]] ^= value;
    end
    for (int unit = 0; unit < BYPASS; unit++) begin
      logic expected;
      logic got;
      expected = fold[BYPASS_MACRO[unit]][BYPASS_BIT[unit]];
      got = captured[BYPASS_CHAIN[unit]][BYPASS_POSITION[unit]];
      if ($isunknown(expected) || $isunknown(got)) begin
        unknown_captures[unit]++;
        continue;
      end
      fold_seen[unit][expected] = 1'b1;
      if (!learned[unit]) begin
        learned[unit] = 1'b1;
        relation[unit] = got ^ expected;
      end else if ((got ^ expected) !== relation[unit]) begin
        if (relation_errors[unit] == 0) begin
          $display("%s bypass_q[%0d]: pattern %0d captured %b with the inputs folding to %b", MACRO_NAME[BYPASS_MACRO[unit]],
                   BYPASS_BIT[unit], patterns, got, expected);
        end
        relation_errors[unit]++;
      end
    end
  endfunction

  // A flipped bypass bit must change at least one flop of its read side,
  // and nothing outside the read sides of its pattern may change.
  function automatic void check_reads(int group);
    for (int index = 0; index < OBSERVERS; index++) begin
      int unit = OBSERVER_BYPASS[index];
      logic base_value;
      logic flip_value;
      if (BYPASS_GROUP[unit] != group) begin
        continue;
      end
      base_value = base_captured[OBSERVER_CHAIN[index]][OBSERVER_POSITION[index]];
      flip_value = captured[OBSERVER_CHAIN[index]][OBSERVER_POSITION[index]];
      if (!$isunknown(base_value) && !$isunknown(flip_value) && base_value !== flip_value) begin
        if (!observed[unit]) first_seen[unit] = patterns;
        observed[unit] = 1'b1;
        observed_flops[unit]++;
      end
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < LENGTH[chain]; position++) begin
        if (captured[chain][position] !== base_captured[chain][position]
            && !(group_of_position.exists(key(chain, position))
                 && allowed.exists(key(chain, position) * 64 + group))) begin
          if (outside_differences < 3) begin
            $display("chain %0d position %0d changed with flip pattern %0d, outside its read sides", chain, position,
                     group);
          end
          outside_differences++;
        end
      end
    end
  endfunction

  function automatic int unobserved();
    int count = 0;
    for (int unit = 0; unit < BYPASS; unit++) begin
      count += !observed[unit] && !BYPASS_UNREAD[unit];
    end
    return count;
  endfunction

  function automatic bit all_observed();
    return unobserved() == 0;
  endfunction

  function automatic bit inputs_done();
    bit present[MACROS][16];
    for (int unit = 0; unit < BYPASS; unit++) begin
      present[BYPASS_MACRO[unit]][BYPASS_BIT[unit]] = 1'b1;
      if (!(fold_seen[unit][0] && fold_seen[unit][1])) return 1'b0;
    end
    for (int bit_index = 0; bit_index < INPUTS; bit_index++) begin
      if (present[INPUT_MACRO[bit_index]][INPUT_FOLD[bit_index]] && !INPUT_TIED[bit_index]
          && !(input_seen[bit_index][0] && input_seen[bit_index][1])) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit group_open(int group);
    for (int unit = 0; unit < BYPASS; unit++) begin
      if (BYPASS_GROUP[unit] == group && !observed[unit]) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Result per macro
  function automatic int report();
    int failed = 0;
    for (int macro = 0; macro < MACROS; macro++) begin
      string problems = "";
      string unfolded = "";
      string constant = "";
      string unread = "";
      string summary;
      int bypass_bits = 0;
      int read_flops = 0;
      int slowest = 0;
      int slowest_bit = 0;
      int toggled = 0;
      bit present[16];
      for (int unit = 0; unit < BYPASS; unit++) begin
        if (BYPASS_MACRO[unit] != macro) continue;
        bypass_bits++;
        present[BYPASS_BIT[unit]] = 1'b1;
        read_flops += observed_flops[unit];
        if (first_seen[unit] > slowest) begin
          slowest = first_seen[unit];
          slowest_bit = BYPASS_BIT[unit];
        end
        if (relation_errors[unit] > 0) begin
          problems = {problems, $sformatf(" bypass_q[%0d] missed its inputs in %0d patterns;", BYPASS_BIT[unit],
                                          relation_errors[unit])};
        end
        if (unknown_captures[unit] > 0) begin
          problems = {problems, $sformatf(" bypass_q[%0d] unknown in %0d patterns;", BYPASS_BIT[unit],
                                          unknown_captures[unit])};
        end
        if (!(fold_seen[unit][0] && fold_seen[unit][1])) begin
          problems = {problems, $sformatf(" bypass_q[%0d] saw one fold value only;", BYPASS_BIT[unit])};
        end
        if (BYPASS_UNREAD[unit]) begin
          unread = {unread, $sformatf(" bypass_q[%0d]", BYPASS_BIT[unit])};
        end else if (!observed[unit]) begin
          problems = {problems, $sformatf(" bypass_q[%0d] reached no flop of its read side;", BYPASS_BIT[unit])};
        end
      end
      for (int bit_index = 0; bit_index < INPUTS; bit_index++) begin
        if (INPUT_MACRO[bit_index] != macro) continue;
        if (!present[INPUT_FOLD[bit_index]]) begin
          unfolded = {unfolded, $sformatf(" %s", INPUT_NAME[bit_index])};
        end else if (unknown_inputs[bit_index] > 0) begin
          problems = {problems, $sformatf(" %s unknown in %0d patterns;", INPUT_NAME[bit_index],
                                          unknown_inputs[bit_index])};
        end else if (input_seen[bit_index][0] && input_seen[bit_index][1]) begin
          toggled++;
        end else if (!INPUT_TIED[bit_index]) begin
          constant = {constant, $sformatf(" %s", INPUT_NAME[bit_index])};
        end
      end
      if (unfolded != "") begin
        problems = {problems, " no bypass flop for", unfolded, ";"};
      end
      if (constant != "") begin
        problems = {problems, " never toggled:", constant, ";"};
      end
      summary = $sformatf("%0d inputs toggled, %0d bypass bits, %0d read-side flop changes, last read side seen bypass_q[%0d] in pattern %0d",
                          toggled, bypass_bits, read_flops, slowest_bit, slowest);
      if (unread != "") begin
        summary = {summary, ", no read side (read bits unused) for", unread};
      end
      if (problems == "") begin
        $display("PASS macro %s (%s): %s", MACRO_NAME[macro], MACRO_CELL[macro], summary);
      end else begin
        $display("FAIL macro %s (%s):%s %s", MACRO_NAME[macro], MACRO_CELL[macro], problems, summary);
        failed++;
      end
    end
    return failed;
  endfunction

  initial begin
    automatic int group = NO_BASE;
    automatic int bases = 0;
    int last_group;
    int failed;
    int read_done;
    int inputs_complete;

    void'($value$plusargs("bases_min=%d", bases_min));
    void'($value$plusargs("bases_max=%d", bases_max));
    for (int index = 0; index < OBSERVERS; index++) begin
      automatic int position_key = key(OBSERVER_CHAIN[index], OBSERVER_POSITION[index]);
      group_of_position[position_key] = 1;
      allowed[position_key * 64 + BYPASS_GROUP[OBSERVER_BYPASS[index]]] = 1'b1;
    end

    // First load
    make_load(NO_BASE);
    shift();
    capture();
    bases = 1;

    // Each pass unloads the last capture while it loads the next pattern. A
    // base pattern is followed by one flip pattern for every group with a
    // bit still unobserved. Base patterns go on until every input has been
    // seen at both values.
    forever begin
      last_group = group;
      group++;
      while (group < GROUPS && !group_open(group)) group++;
      if (group == GROUPS) begin
        group = NO_BASE;
        if (bases >= bases_max || (bases >= bases_min && all_observed() && inputs_done())) begin
          group = GROUPS;
        end else begin
          bases++;
          $display("base %0d: %0d bypass bits not yet seen on their read side, inputs %0s", bases, unobserved(),
                   inputs_done() ? "complete" : "incomplete");
        end
      end
      if (group == GROUPS) begin
        make_load(NO_BASE);
      end else begin
        make_load(group);
      end
      shift();
      take_unload();
      check_inputs();
      if (last_group == NO_BASE) begin
        base_captured = captured;
      end else begin
        check_reads(last_group);
      end
      patterns++;
      if (read_done == 0 && all_observed()) read_done = patterns;
      if (inputs_complete == 0 && inputs_done()) inputs_complete = patterns;
      if (group == GROUPS) break;
      capture();
    end

    $display("%0d patterns from %0d base loads, %0d flip patterns a base at most, %0d shift cycles each", patterns,
             bases, GROUPS, LONGEST);
    $display("read sides all seen after %0d patterns, inputs at both values after %0d (0 for never)", read_done,
             inputs_complete);
    failed = report();
    if (outside_differences > 0) begin
      $display("FAIL read sides: %0d flop changes outside the read sides of the flipped bits", outside_differences);
      failed++;
    end
    if (failed == 0) begin
      $display("PASS scan capture: %0d macros", MACROS);
      $finish;
    end else begin
      $display("FAIL scan capture: %0d of %0d macros", failed, MACROS);
      $fatal(1, "scan capture failed");
    end
  end

endmodule
