module mdet_four_state_tb;

  localparam realtime CORE_HALF = 0.347;
  localparam realtime RING_HALF = 5.0;
  localparam int CORE_RESET_CYCLES = 24;
  localparam int RING_RESET_CYCLES = 4;
  localparam int CORE_CHECK_CYCLES = 400;
  localparam int RING_CHECK_CYCLES = 24;

  logic         core_clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;

  // data buses stay unknown while their valid is low, so no control output may depend on them
  logic         r_valid = 1'b0;
  logic         r_ready;
  logic [255:0] r_data = 'x;

  logic         smp_valid = 1'b0;
  logic         smp_ready;
  logic [95:0]  smp_data = 'x;
  logic [9:0]   smp_tone = 'x;

  logic         llr_valid;
  logic         llr_ready = 1'b0;
  logic [191:0] llr_data;

  logic         strobe_in = 1'b0;
  logic         strobe_out;

  // ring data passes through to ring_out_data, so it is held known
  logic [7:0]   ring_in_data = 8'h00;
  logic         ring_in_frame = 1'b0;
  logic [7:0]   ring_out_data;
  logic         ring_out_frame;

  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = 'x;
  logic [15:0]  scan_out;

  mdet dut (.*);

  always #(CORE_HALF) core_clk = !core_clk;
  always #(RING_HALF) ring_clk = !ring_clk;

  // one unknown count for each control output
  localparam int OUTPUTS = 6;
  string names [OUTPUTS] = '{"r_ready", "smp_ready", "llr_valid", "strobe_out", "ring_out_frame", "ring_out_data"};
  int unknown_count [OUTPUTS] = '{default: 0};
  realtime first_unknown [OUTPUTS];
  logic core_checking = 1'b0;
  logic ring_checking = 1'b0;

  function automatic void note(int index, logic [7:0] value);
    if ($isunknown(value)) begin
      if (unknown_count[index] == 0)
        first_unknown[index] = $realtime;
      unknown_count[index] = unknown_count[index] + 1;
    end
  endfunction

  // sampled in mid-cycle, away from both edges
  always @(negedge core_clk) begin
    if (core_checking) begin
      note(0, {7'd0, r_ready});
      note(1, {7'd0, smp_ready});
      note(2, {7'd0, llr_valid});
      note(3, {7'd0, strobe_out});
    end
  end

  always @(negedge ring_clk) begin
    if (ring_checking) begin
      note(4, {7'd0, ring_out_frame});
      note(5, ring_out_data);
    end
  end

  // The design's assertions see power-up values until the synchronised resets arrive, so they are held off until
  // both resets are released.
  initial begin
    $assertoff(0, dut);
    wait (core_rst_n && ring_rst_n);
    $asserton(0, dut);
  end

  // resets
  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    core_rst_n <= 1'b1;
    core_checking <= 1'b1;
  end

  initial begin
    repeat (RING_RESET_CYCLES) @(posedge ring_clk);
    ring_rst_n <= 1'b1;
    ring_checking <= 1'b1;
  end

  // summary
  initial begin
    int passed;
    int failed;

    wait (core_checking && ring_checking);
    fork
      repeat (CORE_CHECK_CYCLES) @(posedge core_clk);
      repeat (RING_CHECK_CYCLES) @(posedge ring_clk);
    join

    passed = 0;
    failed = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown_count[index] == 0) begin
        $display("PASS %s known after reset", names[index]);
        passed++;
      end else begin
        $display("FAIL %s unknown in %0d samples, first at %0.3f ns", names[index], unknown_count[index], first_unknown[index]);
        failed++;
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "control outputs unknown after reset");
    $finish;
  end

endmodule
