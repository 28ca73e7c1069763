`timescale 1ns/1ps

module mdet_scan_tb;

  localparam int CHAINS = 16;
  localparam int HISTORY = 8192;
  localparam realtime SHIFT_HALF_PERIOD = 2.5ns;

  logic shift_clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  always #(SHIFT_HALF_PERIOD) shift_clock = ~shift_clock;

  // Both clocks come from one source in shift, so the lockup latch sees the
  // same edges as the flops on either side of it.
  mdet dut (
    .core_clk(shift_clock),
    .ring_clk(shift_clock),
    .core_rst_n(1'b0),
    .ring_rst_n(1'b0),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .r_valid(1'b0),
    .r_data('0),
    .r_ready(),
    .smp_valid(1'b0),
    .smp_data('0),
    .smp_tone('0),
    .smp_ready(),
    .llr_ready(1'b0),
    .llr_valid(),
    .llr_data(),
    .strobe_in(1'b0),
    .strobe_out(),
    .ring_in_data('0),
    .ring_in_frame(1'b0),
    .ring_out_data(),
    .ring_out_frame()
  );

  logic [31:0] chain_table [3*CHAINS];
  logic sent [CHAINS][HISTORY];
  logic seen [CHAINS][HISTORY];
  logic [31:0] pattern [CHAINS];
  int cycles;

  // Each chain gets its own pseudo-random stream rather than a walking bit, so
  // that no delay but the right one can match over a whole chain.
  function automatic logic [31:0] next_pattern(logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic bit delay_matches(int chain, int delay, logic parity);
    for (int cycle = delay; cycle < cycles; cycle++) begin
      if (seen[chain][cycle] !== (sent[chain][cycle - delay] ^ parity))
        return 0;
    end
    return 1;
  endfunction

  initial begin
    string table_file;
    int longest;
    int passed;
    int failed;
    int length;
    logic parity;
    int latches;
    int unknown;
    int wrong;
    int first_wrong;
    int found;
    logic found_parity;
    string kind;

    if (!$value$plusargs("chains=%s", table_file))
      $fatal(1, "no chain table given (+chains=FILE)");
    $readmemh(table_file, chain_table);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(chain_table[3*chain]) || chain_table[3*chain] == 0)
        $fatal(1, "chain table %s has no length for chain %0d", table_file, chain);
      if (chain_table[3*chain] > longest)
        longest = chain_table[3*chain];
      pattern[chain] = 32'h9e3779b9 * (chain + 1);
    end

    // every chain is filled twice over
    cycles = 2 * longest + 16;
    if (cycles > HISTORY)
      $fatal(1, "chains of %0d flops need a longer history", longest);

    // scan_out is sampled and scan_in changed at the falling edge, so a bit
    // driven in cycle t must appear in cycle t + length
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge shift_clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        pattern[chain] = next_pattern(pattern[chain]);
        sent[chain][cycle] = pattern[chain][31];
        scan_in[chain] = pattern[chain][31];
      end
    end

    passed = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length = chain_table[3*chain];
      parity = chain_table[3*chain + 1][0];
      latches = chain_table[3*chain + 2];
      kind = parity ? "inverting" : "plain";
      unknown = 0;
      wrong = 0;
      first_wrong = -1;

      for (int cycle = length; cycle < cycles; cycle++) begin
        if (seen[chain][cycle] !== (sent[chain][cycle - length] ^ parity)) begin
          if ($isunknown(seen[chain][cycle]))
            unknown++;
          else
            wrong++;
          if (first_wrong < 0)
            first_wrong = cycle;
        end
      end

      if (unknown == 0 && wrong == 0) begin
        passed++;
        $display("chain %2d  %4d flops  %0d latch  %9s  pass", chain, length, latches, kind);
      end else begin
        found = -1;
        found_parity = 1'b0;
        failed++;
        // a match over fewer than 64 bits could be chance
        for (int delay = 1; delay < cycles - 64 && found < 0; delay++) begin
          for (int flip = 0; flip < 2 && found < 0; flip++) begin
            if (delay_matches(chain, delay, flip[0])) begin
              found = delay;
              found_parity = flip[0];
            end
          end
        end
        $display("chain %2d  %4d flops  %0d latch  %9s  FAIL  %0d unknown and %0d wrong bits from cycle %0d",
                 chain, length, latches, kind, unknown, wrong, first_wrong);
        if (found >= 0)
          $display("chain %2d  pattern comes out after %0d cycles, %s", chain, found,
                   found_parity ? "inverted" : "not inverted");
        else
          $display("chain %2d  pattern never comes out at any delay", chain);
      end
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0)
      $fatal(1, "scan shift failed on %0d chains", failed);
    $finish;
  end

endmodule
