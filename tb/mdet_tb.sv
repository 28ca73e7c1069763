`timescale 1ns/1ps

module mdet_tb;

  localparam int RECORD_LIMIT = 8192;
  localparam int PACKET_LIMIT = 8;
  localparam int SYMBOL_LIMIT = 64;
  localparam int SAMPLE_LIMIT = 4096;
  localparam int RWORD_LIMIT = 2048;
  localparam int EXPECT_LIMIT = 4096;
  localparam int HALF_LIMIT = 1024;
  localparam int LOAD_LIMIT = 256;

  localparam logic [15:0] CODE_PACKET = 16'h0001;
  localparam logic [15:0] CODE_RWORD = 16'h0002;
  localparam logic [15:0] CODE_SAMPLE = 16'h0003;
  localparam logic [15:0] CODE_STROBE = 16'h0004;
  localparam logic [15:0] CODE_EXPECT = 16'h0005;
  localparam logic [15:0] CODE_END = 16'hFFFF;

  localparam logic [6:0] REG_ID = 7'h00;
  localparam logic [6:0] REG_MODULATION = 7'h01;
  localparam logic [6:0] REG_TONE_COUNT = 7'h02;
  localparam logic [6:0] REG_NOISE_WEIGHT = 7'h03;
  localparam logic [6:0] REG_CONTROL = 7'h04;
  localparam logic [6:0] REG_MISSING_TONES = 7'h05;
  localparam logic [6:0] REG_HALVES_DONE = 7'h06;
  localparam logic [6:0] REG_STATUS = 7'h07;

  localparam int CLOSE_LATENCY_LIMIT = 150;
  localparam int OUTPUT_BUFFER_WORDS = 10;
  localparam real RING_PERIOD_NS = 10.0;
  localparam real WORKLOAD_CYCLES_PER_WORD = 16.01;
  localparam int STALL_LIMIT = 20000;
  localparam int FAILURE_LIMIT = 20;

  // a reset pin change reaches the logic after two synchroniser edges and the port registers
  // load on the next edge, so ports close 3 cycles after the pin falls and an access presented
  // 2 cycles after the pin rises meets working logic
  localparam int RESET_ACT_CYCLES = 3;
  localparam int RESET_FIRST_ACCESS_CYCLES = 2;

  // llr_valid rises only at edge 16k + 14 counted from the first edge that takes core_rst_n high
  localparam int ISSUE_GRID_CYCLES = 16;
  localparam int LLR_RISE_PHASE = 14;

  localparam int R_IDLE = 0;
  localparam int R_LOADING = 1;
  localparam int R_COMPLETE = 2;

  localparam int STROBE_PROMPT = 0;
  localparam int STROBE_EARLY = 1;
  localparam int STROBE_PACED = 2;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic r_valid = 1'b0;
  logic r_ready;
  logic [255:0] r_data = '0;
  logic smp_valid = 1'b0;
  logic smp_ready;
  logic [95:0] smp_data = '0;
  logic [9:0] smp_tone = '0;
  logic llr_valid;
  logic llr_ready = 1'b0;
  logic [191:0] llr_data;
  logic strobe_in = 1'b0;
  logic strobe_out;
  logic [7:0] ring_in_data = '0;
  logic ring_in_frame = 1'b0;
  logic [7:0] ring_out_data;
  logic ring_out_frame;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  mdet dut (
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .core_rst_n(core_rst_n),
    .ring_rst_n(ring_rst_n),
    .r_valid(r_valid),
    .r_ready(r_ready),
    .r_data(r_data),
    .smp_valid(smp_valid),
    .smp_ready(smp_ready),
    .smp_data(smp_data),
    .smp_tone(smp_tone),
    .llr_valid(llr_valid),
    .llr_ready(llr_ready),
    .llr_data(llr_data),
    .strobe_in(strobe_in),
    .strobe_out(strobe_out),
    .ring_in_data(ring_in_data),
    .ring_in_frame(ring_in_frame),
    .ring_out_data(ring_out_data),
    .ring_out_frame(ring_out_frame),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks

  real core_period_ns = 0.694;
  realtime core_negedge_time = -1.0;
  int core_cycle = 0;
  int ring_cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever begin
      #(core_period_ns / 2.0);
      core_clk = ~core_clk;
      if (!core_clk)
        core_negedge_time = $realtime;
    end
  end

  initial begin
    forever begin
      #(RING_PERIOD_NS / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  always @(posedge core_clk)
    core_cycle <= core_cycle + 1;

  always @(posedge ring_clk)
    ring_cycle <= ring_cycle + 1;

  // run bookkeeping

  string test_name = "";
  string case_name = "";
  int failures = 0;
  int cycle_limit = 60000;
  int words_checked = 0;
  int words_dropped = 0;
  int latency_checks = 0;
  int latency_worst = 0;
  int first_llr_cycle = -1;
  int last_llr_cycle = -1;
  int llr_handshakes = 0;
  int early_strobes = 0;
  int latest_strobes = 0;
  int paced_strobes = 0;
  int ring_reads_checked = 0;
  int status_reads_checked = 0;
  int slot_checks = 0;

  task automatic finish_run();
    $display("summary %s: %0d words checked, %0d dropped by resets, %0d latency checks (worst %0d cycles), %0d ring reads, %0d status reads, %0d slot checks",
             test_name, words_checked, words_dropped, latency_checks, latency_worst, ring_reads_checked, status_reads_checked,
             slot_checks);
    $display("FIGURE cycles %0d", core_cycle);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d failures", failures);
    $finish;
  endtask

  task automatic fail(input string message);
    failures++;
    $display("BENCH FAIL %s at %0t ns, core cycle %0d: %s", test_name, $realtime, core_cycle, message);
    if (failures >= FAILURE_LIMIT) begin
      $display("stopping after %0d failures", failures);
      finish_run();
    end
  endtask

  // random numbers, own generator so that every simulator draws the same sequence

  logic [31:0] random_state = 32'h2545_F491;

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    logic [31:0] value;
    value = next_random();
    return int'(value % limit);
  endfunction

  // case files

  logic [271:0] records [RECORD_LIMIT];

  int packet_total = 0;
  int packet_mod [PACKET_LIMIT];
  int packet_tones [PACKET_LIMIT];
  int packet_weight [PACKET_LIMIT];
  int packet_rword_first [PACKET_LIMIT];
  int packet_rword_count [PACKET_LIMIT];
  int packet_symbol_first [PACKET_LIMIT];
  int packet_symbol_count [PACKET_LIMIT];

  int symbol_total = 0;
  int symbol_packet [SYMBOL_LIMIT];
  int symbol_sample_first [SYMBOL_LIMIT];
  int symbol_sample_count [SYMBOL_LIMIT];
  int symbol_close_sample [SYMBOL_LIMIT];
  int symbol_expect_first [SYMBOL_LIMIT];
  int symbol_expect_count [SYMBOL_LIMIT];

  int rword_total = 0;
  int rword_record [RWORD_LIMIT];
  int sample_total = 0;
  int sample_record [SAMPLE_LIMIT];
  int expect_total = 0;
  int expect_record [EXPECT_LIMIT];

  task automatic start_symbol(input int packet, inout int symbol);
    symbol = symbol_total;
    symbol_total++;
    symbol_packet[symbol] = packet;
    symbol_sample_first[symbol] = sample_total;
    symbol_sample_count[symbol] = 0;
    symbol_close_sample[symbol] = -2;
    symbol_expect_first[symbol] = expect_total;
    symbol_expect_count[symbol] = 0;
    packet_symbol_count[packet]++;
  endtask

  task automatic load_case(input string name);
    int packet;
    int symbol;
    bit symbol_strobed;
    bit after_sample;
    logic [15:0] code;
    logic [255:0] payload;

    case_name = name;
    for (int i = 0; i < RECORD_LIMIT; i++)
      records[i] = '0;
    $readmemh({"tests/cases/", name, ".hex"}, records);

    packet_total = 0;
    symbol_total = 0;
    rword_total = 0;
    sample_total = 0;
    expect_total = 0;
    packet = -1;
    symbol = -1;
    symbol_strobed = 1'b0;
    after_sample = 1'b0;

    for (int i = 0; i < RECORD_LIMIT; i++) begin
      code = records[i][271:256];
      payload = records[i][255:0];
      if (code == CODE_END)
        break;
      if (code != CODE_PACKET && packet < 0) begin
        fail($sformatf("case %s: record %0d comes before the first PACKET", name, i));
        break;
      end

      case (code)
        CODE_PACKET: begin
          packet = packet_total;
          packet_total++;
          packet_mod[packet] = int'(payload[1:0]);
          packet_tones[packet] = payload[25:16] == 10'd0 ? 1024 : int'(payload[25:16]);
          packet_weight[packet] = int'(payload[39:32]);
          packet_rword_first[packet] = rword_total;
          packet_rword_count[packet] = 0;
          packet_symbol_first[packet] = symbol_total;
          packet_symbol_count[packet] = 0;
          symbol = -1;
        end
        CODE_RWORD: begin
          rword_record[rword_total] = i;
          rword_total++;
          packet_rword_count[packet]++;
        end
        CODE_SAMPLE: begin
          if (symbol < 0 || symbol_strobed) begin
            start_symbol(packet, symbol);
            symbol_strobed = 1'b0;
          end
          sample_record[sample_total] = i;
          sample_total++;
          symbol_sample_count[symbol]++;
          after_sample = 1'b1;
        end
        CODE_STROBE: begin
          if (symbol < 0 || symbol_strobed)
            start_symbol(packet, symbol);
          symbol_strobed = 1'b1;
          after_sample = 1'b0;
        end
        CODE_EXPECT: begin
          if (symbol_expect_count[symbol] == 0) begin
            symbol_expect_first[symbol] = expect_total;
            symbol_close_sample[symbol] = after_sample ? symbol_sample_count[symbol] - 1 : -1;
          end
          expect_record[expect_total] = i;
          expect_total++;
          symbol_expect_count[symbol]++;
        end
        default:
          fail($sformatf("case %s: record %0d has the unknown code %h", name, i, code));
      endcase
    end

    for (int s = 0; s < symbol_total; s++)
      if (symbol_expect_count[s] != 0 && symbol_expect_count[s] != packet_tones[symbol_packet[s]])
        fail($sformatf("case %s: symbol %0d lists %0d expected words for %0d tones", name, s,
                       symbol_expect_count[s], packet_tones[symbol_packet[s]]));

    $display("case %s: %0d packets, %0d symbols, %0d R words, %0d samples, %0d expected words",
             name, packet_total, symbol_total, rword_total, sample_total, expect_total);
  endtask

  function automatic logic [255:0] rword_of(input int packet, input int index);
    return records[rword_record[packet_rword_first[packet] + index]][255:0];
  endfunction

  function automatic int sample_record_of(input int symbol, input int index);
    return sample_record[symbol_sample_first[symbol] + index];
  endfunction

  function automatic int tone_of_record(input int record);
    return int'(records[record][105:96]);
  endfunction

  // the sample of a tone that stands at the end of a symbol, or -1
  function automatic int standing_record(input int symbol, input int tone);
    int found;
    found = -1;
    for (int k = 0; k < symbol_sample_count[symbol]; k++)
      if (tone_of_record(sample_record_of(symbol, k)) == tone)
        found = sample_record_of(symbol, k);
    return found;
  endfunction

  function automatic logic [191:0] expected_of(input int symbol, input int tone);
    return records[expect_record[symbol_expect_first[symbol] + tone]][191:0];
  endfunction

  // scoreboard

  logic [191:0] expected_word [$];
  int expected_tag [$];
  int expected_load [$];
  string half_label [HALF_LIMIT];
  int half_serial = 0;

  task automatic push_word(input logic [191:0] word, input int tone, input int load);
    expected_word.push_back(word);
    expected_tag.push_back(half_serial * 1024 + tone);
    expected_load.push_back(load);
  endtask

  task automatic push_symbol(input int symbol, input int load);
    int packet;
    packet = symbol_packet[symbol];
    half_label[half_serial % HALF_LIMIT] = $sformatf("%s packet %0d symbol %0d", case_name, packet,
                                                     symbol - packet_symbol_first[packet]);
    for (int t = 0; t < symbol_expect_count[symbol]; t++)
      push_word(expected_of(symbol, t), t, load);
    half_serial++;
  endtask

  function automatic string describe_tag(input int tag);
    return $sformatf("%s tone %0d", half_label[(tag / 1024) % HALF_LIMIT], tag % 1024);
  endfunction

  // core port state as the bench sees it

  int core_reset_from = 0;
  int core_reset_to = 1 << 30;
  bit core_flushed = 1'b0;
  bit prompt_access_armed = 1'b0;
  int r_state = R_IDLE;
  int r_words = 0;
  int r_first_cycle = 0;
  int load_number = 0;
  int load_tones = 980;
  int pending_load_tones = 980;
  bit load_finished [LOAD_LIMIT];
  bit restart_in_flight = 1'b0;
  int open_samples = 0;
  int halves_closed = 0;
  int missing_total = 0;
  int missing_held [$];
  int halves_held_max = 0;
  bit latency_armed = 1'b0;
  int latency_start = 0;
  int last_progress_cycle = 0;
  bit strobe_history [2];
  bit strobe_live_history [2];
  bit llr_waiting = 1'b0;
  logic [191:0] llr_waiting_data = '0;
  bit llr_valid_before = 1'b0;
  int status_floor_from = 0;
  int missing_read_floor = 0;
  int halves_read_floor = 0;

  task automatic close_half(input int cycle, input bit by_strobe);
    if (by_strobe) begin
      missing_total = missing_total + load_tones - open_samples;
      if (missing_total > 65535)
        missing_total = 65535;
      missing_held.push_back(missing_total);
    end
    halves_closed++;
    if (halves_closed > halves_held_max)
      halves_held_max = halves_closed;
    open_samples = 0;

    // the close-to-first-word bound holds only with the detector idle and R complete
    latency_armed = r_state == R_COMPLETE && expected_word.size() == load_tones && llr_ready;
    latency_start = cycle;
  endtask

  task automatic flush_core_state();
    words_dropped += expected_word.size();
    if (expected_word.size() != 0)
      $display("core reset at cycle %0d drops %0d expected words, next was %s", core_reset_from,
               expected_word.size(), describe_tag(expected_tag[0]));
    expected_word.delete();
    expected_tag.delete();
    expected_load.delete();
    r_state = R_IDLE;
    r_words = 0;
    open_samples = 0;
    halves_closed = 0;
    missing_total = 0;
    missing_held.push_back(0);
    latency_armed = 1'b0;
    llr_waiting = 1'b0;
    missing_read_floor = 0;
    halves_read_floor = 0;
  endtask

  task automatic check_llr_word(input int cycle);
    logic [191:0] word;
    int tag;
    int load;
    int shown;

    if (expected_word.size() == 0) begin
      fail($sformatf("LLR word %h taken with no word expected", llr_data));
      return;
    end
    word = expected_word.pop_front();
    tag = expected_tag.pop_front();
    load = expected_load.pop_front();

    if (!load_finished[load % LOAD_LIMIT])
      fail($sformatf("LLR word of %s left before its packet's R load was complete", describe_tag(tag)));

    if (llr_data !== word) begin
      fail($sformatf("LLR word of %s: expected %h, got %h", describe_tag(tag), word, llr_data));
      shown = 0;
      for (int n = 0; n < 32 && shown < 4; n++)
        if (llr_data[6 * n +: 6] !== word[6 * n +: 6]) begin
          $display("  LLR %0d: expected %0d, got %0d", n, $signed(word[6 * n +: 6]), $signed(llr_data[6 * n +: 6]));
          shown++;
        end
    end
    words_checked++;

    if (latency_armed) begin
      latency_checks++;
      if (cycle - latency_start > latency_worst)
        latency_worst = cycle - latency_start;
      if (cycle - latency_start > CLOSE_LATENCY_LIMIT)
        fail($sformatf("first LLR word of %s came %0d cycles after the handshake that closed its half (limit %0d)",
                       describe_tag(tag), cycle - latency_start, CLOSE_LATENCY_LIMIT));
      latency_armed = 1'b0;
    end
  endtask

  // core monitor, sampling half a cycle after the drivers so that every value is settled

  initial begin
    forever begin
      @(negedge core_clk);
      #0.001;
      core_monitor_step();
    end
  end

  task automatic core_monitor_step();
    int cycle;
    bit ports_closed;
    bit transition;
    bit reset_edge;
    bit strobe_live;

    cycle = core_cycle;
    ports_closed = cycle >= core_reset_from + RESET_ACT_CYCLES && cycle <= core_reset_to + RESET_FIRST_ACCESS_CYCLES;
    transition = cycle >= core_reset_from && cycle < core_reset_from + RESET_ACT_CYCLES;
    reset_edge = core_reset_from > 0 && cycle == core_reset_from + RESET_ACT_CYCLES - 1;

    if (cycle >= RESET_ACT_CYCLES) begin
      if ($isunknown({r_ready, smp_ready, llr_valid, strobe_out}))
        fail($sformatf("unknown control output: r_ready %b smp_ready %b llr_valid %b strobe_out %b",
                       r_ready, smp_ready, llr_valid, strobe_out));
      if (llr_valid === 1'b1 && $isunknown(llr_data))
        fail($sformatf("llr_data has unknown bits while llr_valid is high: %h", llr_data));
    end

    // the logic takes the reset at the third edge after the pin falls, and no handshake port may take a transfer at
    // that edge; strobe_out still shows its pin register there, which the strobe model checks
    if (reset_edge && (r_ready !== 1'b0 || smp_ready !== 1'b0 || llr_valid !== 1'b0))
      fail($sformatf("core port open at the reset edge: r_ready %b smp_ready %b llr_valid %b", r_ready, smp_ready,
                     llr_valid));

    // ports closed through the reset
    if (ports_closed) begin
      if (r_ready !== 1'b0 || smp_ready !== 1'b0 || llr_valid !== 1'b0 || strobe_out !== 1'b0)
        fail($sformatf("core port open during core reset: r_ready %b smp_ready %b llr_valid %b strobe_out %b",
                       r_ready, smp_ready, llr_valid, strobe_out));
      if (!core_flushed) begin
        flush_core_state();
        core_flushed = 1'b1;
      end
    end

    // R words
    if (!ports_closed && !reset_edge && r_state == R_LOADING && !restart_in_flight && cycle > r_first_cycle
        && r_ready !== 1'b1)
      fail("r_ready is low while the R load is LOADING");
    if (!ports_closed && r_valid && r_ready === 1'b1) begin
      if (r_state != R_LOADING) begin
        if (open_samples != 0)
          fail($sformatf("a packet's first R word was accepted while the filling half holds %0d samples", open_samples));
        if (expected_word.size() > OUTPUT_BUFFER_WORDS)
          fail($sformatf("a packet's first R word was accepted with %0d words of earlier halves still to leave",
                         expected_word.size()));
        if (prompt_access_armed && cycle > core_reset_to + RESET_FIRST_ACCESS_CYCLES + 1)
          fail($sformatf("the R word offered from core reset release was accepted %0d cycles after it (limit %0d)",
                         cycle - core_reset_to, RESET_FIRST_ACCESS_CYCLES + 1));
        load_number++;
        load_finished[load_number % LOAD_LIMIT] = 1'b0;
        load_tones = pending_load_tones;
        r_state = R_LOADING;
        r_words = 0;
        r_first_cycle = cycle;
      end
      prompt_access_armed = 1'b0;
      r_words++;
      if (r_words == 2 * load_tones) begin
        r_state = R_COMPLETE;
        load_finished[load_number % LOAD_LIMIT] = 1'b1;
      end
    end

    // samples
    if (!ports_closed && smp_valid && smp_ready === 1'b1) begin
      if (r_state == R_IDLE && !restart_in_flight)
        fail("a sample was accepted in R state IDLE");
      if (strobe_live_history[1] && strobe_history[1])
        latest_strobes++;
      if (int'(smp_tone) < load_tones) begin
        open_samples++;
        if (open_samples >= load_tones)
          close_half(cycle, 1'b0);
      end
    end

    // strobe closes the filling half after the sample of the following cycle
    if (strobe_live_history[0] && strobe_history[0] && open_samples > 0)
      close_half(cycle, 1'b1);

    // LLR words
    if (latency_armed && llr_ready !== 1'b1)
      latency_armed = 1'b0;
    if (!ports_closed && !transition && llr_waiting) begin
      if (llr_valid !== 1'b1)
        fail("llr_valid fell before the word was taken");
      else if (llr_data !== llr_waiting_data)
        fail($sformatf("llr_data changed from %h to %h before the word was taken", llr_waiting_data, llr_data));
    end
    if (!ports_closed && cycle >= RESET_ACT_CYCLES && llr_valid === 1'b1 && llr_ready) begin
      check_llr_word(cycle);
      if (first_llr_cycle < 0)
        first_llr_cycle = cycle;
      last_llr_cycle = cycle;
      llr_handshakes++;
      last_progress_cycle = cycle;
    end
    llr_waiting = !ports_closed && llr_valid === 1'b1 && !llr_ready;
    llr_waiting_data = llr_data;

    // issue slots
    if (llr_valid === 1'b1 && !llr_valid_before && cycle > core_reset_to) begin
      slot_checks++;
      if ((cycle - core_reset_to) % ISSUE_GRID_CYCLES != LLR_RISE_PHASE)
        fail($sformatf("llr_valid rose at edge %0d after core reset release, off the issue grid (%0d mod %0d)",
                       cycle - core_reset_to, LLR_RISE_PHASE, ISSUE_GRID_CYCLES));
    end
    llr_valid_before = llr_valid === 1'b1;

    // strobe pass-through, checked through the reset as well
    strobe_live = !(cycle > core_reset_from && cycle <= core_reset_to + 1);
    if (cycle >= RESET_ACT_CYCLES && strobe_out !== (strobe_live_history[1] & strobe_history[1])) begin
      if (reset_edge)
        fail($sformatf("strobe_out is %b at the reset edge, its pin register held %b", strobe_out,
                       strobe_live_history[1] & strobe_history[1]));
      else
        fail($sformatf("strobe_out is %b, strobe_in two cycles earlier was %b", strobe_out,
                       strobe_live_history[1] & strobe_history[1]));
    end
    strobe_history[1] = strobe_history[0];
    strobe_live_history[1] = strobe_live_history[0];
    strobe_history[0] = strobe_in;
    strobe_live_history[0] = strobe_live;

    if (expected_word.size() == 0)
      last_progress_cycle = cycle;
    if (cycle - last_progress_cycle > STALL_LIMIT) begin
      fail($sformatf("no LLR word for %0d cycles with %0d words expected, next %s", STALL_LIMIT,
                     expected_word.size(), describe_tag(expected_tag[0])));
      finish_run();
    end
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: the run passed %0d cycles with %0d words expected", cycle_limit, expected_word.size()));
      finish_run();
    end
  endtask

  // register ring

  logic [1:0] model_modulation = 2'd3;
  logic [9:0] model_tone_count = 10'd980;
  logic [7:0] model_noise_weight = 8'd64;
  int configuration_writes = 0;
  bit ring_busy = 1'b0;
  logic [15:0] ring_answer = '0;
  bit ring_answer_valid = 1'b0;
  realtime ring_frame_start_time = 0.0;
  int ring_reset_serial = 0;
  int ring_reset_from = 0;
  int ring_reset_to = 1 << 30;
  logic [9:0] ring_history [3];
  logic [7:0] frame_in_bytes [$];
  logic [7:0] frame_out_bytes [$];
  bit frame_broken = 1'b0;

  initial begin
    for (int i = 0; i < 3; i++)
      ring_history[i] = '0;
    forever begin
      @(negedge ring_clk);
      #0.001;
      ring_monitor_step();
    end
  end

  function automatic logic [7:0] forwarded_hop(input logic [7:0] hop);
    if (hop == 8'h00)
      return 8'h80;
    if (hop < 8'h80)
      return hop - 8'h01;
    return hop;
  endfunction

  task automatic check_frame();
    int length;
    logic [7:0] expected;

    length = frame_in_bytes.size();
    if (length >= 4 && !frame_broken) begin
      for (int i = 0; i < length; i++) begin
        expected = frame_in_bytes[i];
        if (i == 0)
          expected = forwarded_hop(frame_in_bytes[0]);
        if (frame_out_bytes[i] !== expected && !(i >= 2 && i <= 3 && frame_in_bytes[0] == 8'h00 && !frame_in_bytes[1][7]))
          fail($sformatf("ring frame %p left as %p, byte %0d should be %h", frame_in_bytes, frame_out_bytes, i, expected));
      end
      if (frame_in_bytes[0] == 8'h00 && !frame_in_bytes[1][7]) begin
        ring_answer = {frame_out_bytes[2], frame_out_bytes[3]};
        ring_answer_valid = !$isunknown(ring_answer);
        if ($isunknown(ring_answer))
          fail($sformatf("read of ring address %h answered with unknown bits %h", frame_in_bytes[1][6:0], ring_answer));
      end
    end
    frame_in_bytes.delete();
    frame_out_bytes.delete();
    frame_broken = 1'b0;
  endtask

  task automatic ring_monitor_step();
    int cycle;
    bit live;
    bit unchecked;
    bit in_frame;

    cycle = ring_cycle;
    live = !(cycle > ring_reset_from && cycle <= ring_reset_to + 1);
    unchecked = cycle >= ring_reset_from && cycle < ring_reset_from + RESET_ACT_CYCLES;

    ring_history[2] = ring_history[1];
    ring_history[1] = ring_history[0];
    ring_history[0] = {live, ring_in_frame, ring_in_data};

    if (cycle >= RESET_ACT_CYCLES) begin
      if ($isunknown(ring_out_frame))
        fail("ring_out_frame is unknown");
      else if (ring_out_frame && $isunknown(ring_out_data))
        fail($sformatf("ring_out_data has unknown bits inside a frame: %h", ring_out_data));
    end

    // The ring logic takes the reset at the third edge after the pin falls. ring_out_frame still shows its pin
    // register at that edge and is low from the next one, so the frame bit follows the model through the reset.
    in_frame = ring_history[2][9] && ring_history[2][8];
    if (cycle >= RESET_ACT_CYCLES && ring_out_frame !== in_frame) begin
      if (!ring_history[2][9])
        fail("ring_out_frame is high during ring reset");
      else if (ring_reset_from > 0 && cycle == ring_reset_from + RESET_ACT_CYCLES - 1)
        fail($sformatf("ring_out_frame is %b at the ring reset edge, its pin register held %b",
                       ring_out_frame, in_frame));
      else
        fail($sformatf("ring_out_frame is %b, ring_in_frame two cycles earlier was %b", ring_out_frame, in_frame));
      frame_broken = 1'b1;
    end

    // a frame cut by the reset is not compared byte by byte
    if (unchecked) begin
      frame_in_bytes.delete();
      frame_out_bytes.delete();
      frame_broken = 1'b0;
      return;
    end

    if (in_frame) begin
      frame_in_bytes.push_back(ring_history[2][7:0]);
      frame_out_bytes.push_back(ring_out_data);
    end
    else begin
      if (frame_in_bytes.size() != 0)
        check_frame();
      if (ring_history[2][9] && ring_out_data !== ring_history[2][7:0])
        fail($sformatf("idle ring_out_data is %h, ring_in_data two cycles earlier was %h", ring_out_data,
                       ring_history[2][7:0]));
    end
  endtask

  task automatic ring_acquire();
    while (ring_busy)
      @(negedge ring_clk);
    ring_busy = 1'b1;
  endtask

  task automatic ring_release();
    ring_busy = 1'b0;
  endtask

  function automatic bit ring_dead();
    return ring_rst_n !== 1'b1 || ring_cycle <= ring_reset_to + 1;
  endfunction

  // drives one frame with the ring held, then waits until the monitor has seen it leave
  task automatic ring_frame(input logic [7:0] hop, input logic [7:0] command, input logic [15:0] data,
                            input int length, output logic [15:0] answer, output bit answered);
    int serial;
    bit dead;

    @(negedge ring_clk);
    serial = ring_reset_serial;
    dead = ring_dead();
    ring_answer_valid = 1'b0;
    for (int i = 0; i < length; i++) begin
      ring_in_frame = 1'b1;
      case (i)
        0: ring_in_data = hop;
        1: ring_in_data = command;
        2: ring_in_data = data[15:8];
        3: ring_in_data = data[7:0];
        default: ring_in_data = 8'(next_random());
      endcase
      if (i == 0)
        ring_frame_start_time = $realtime;
      @(negedge ring_clk);
    end
    ring_in_frame = 1'b0;
    ring_in_data = 8'(next_random());

    if (!dead && serial == ring_reset_serial && hop == 8'h00 && command[7] && length >= 4) begin
      case (command[6:0])
        REG_MODULATION: model_modulation = data[1:0];
        REG_TONE_COUNT: model_tone_count = data[9:0];
        REG_NOISE_WEIGHT: model_noise_weight = data[7:0];
        default: ;
      endcase
      if (command[6:0] >= REG_MODULATION && command[6:0] <= REG_NOISE_WEIGHT)
        configuration_writes++;
    end

    repeat (3)
      @(negedge ring_clk);
    ring_in_data = 8'(next_random());
    answer = ring_answer;
    answered = ring_answer_valid && serial == ring_reset_serial;
  endtask

  task automatic ring_write(input logic [6:0] address, input logic [15:0] data);
    logic [15:0] answer;
    bit answered;
    ring_acquire();
    ring_frame(8'h00, {1'b1, address}, data, 4, answer, answered);
    ring_release();
  endtask

  task automatic check_status_value(input logic [6:0] address, input logic [15:0] value);
    bit held;
    bit ordered;

    ordered = core_cycle >= status_floor_from;
    status_reads_checked++;
    case (address)
      REG_MISSING_TONES: begin
        held = 1'b0;
        foreach (missing_held[i])
          if (missing_held[i] == int'(value))
            held = 1'b1;
        if (!held)
          fail($sformatf("MISSING_TONES read %0d, a value the counter never held", value));
        if (ordered && int'(value) < missing_read_floor)
          fail($sformatf("MISSING_TONES read %0d after %0d", value, missing_read_floor));
        if (ordered && int'(value) > missing_read_floor)
          missing_read_floor = int'(value);
      end
      REG_HALVES_DONE: begin
        if (int'(value) > halves_held_max)
          fail($sformatf("HALVES_DONE read %0d, above every value the counter held (%0d)", value, halves_held_max));
        if (ordered && int'(value) < halves_read_floor)
          fail($sformatf("HALVES_DONE read %0d after %0d", value, halves_read_floor));
        if (ordered && int'(value) > halves_read_floor)
          halves_read_floor = int'(value);
      end
      REG_STATUS: begin
        if (value[15:1] != '0)
          fail($sformatf("STATUS read %h, unused bits set", value));
      end
      default: ;
    endcase
  endtask

  task automatic check_ring_value(input logic [6:0] address, input logic [15:0] value);
    logic [15:0] expected;
    ring_reads_checked++;
    case (address)
      REG_ID: expected = 16'h4D44;
      REG_MODULATION: expected = {14'd0, model_modulation};
      REG_TONE_COUNT: expected = {6'd0, model_tone_count};
      REG_NOISE_WEIGHT: expected = {8'd0, model_noise_weight};
      REG_MISSING_TONES, REG_HALVES_DONE, REG_STATUS: begin
        check_status_value(address, value);
        return;
      end
      default: expected = 16'h0000;
    endcase
    if (value !== expected)
      fail($sformatf("ring read of address %h gave %h, expected %h", address, value, expected));
  endtask

  task automatic ring_read(input logic [6:0] address, output logic [15:0] value);
    bit answered;
    ring_acquire();
    ring_frame(8'h00, {1'b0, address}, 16'(next_random()), 4 + random_below(2), value, answered);
    ring_release();
    if (!answered)
      fail($sformatf("no answer to a ring read of address %h", address));
    else
      check_ring_value(address, value);
  endtask

  task automatic ring_read_check(input logic [6:0] address);
    logic [15:0] value;
    ring_read(address, value);
  endtask

  task automatic ring_idle(input int cycles);
    repeat (cycles)
      @(negedge ring_clk);
  endtask

  // a write reaches the core copy through a toggle synchroniser, so the first R word
  // is held back by a few ring cycles after the last configuration write
  task automatic configure(input int mod, input int tones, input int weight);
    ring_write(REG_MODULATION, 16'(mod));
    ring_write(REG_TONE_COUNT, 16'(tones % 1024));
    ring_write(REG_NOISE_WEIGHT, 16'(weight));
    ring_idle(4);
  endtask

  task automatic configure_packet(input int packet);
    configure(packet_mod[packet], packet_tones[packet], packet_weight[packet]);
  endtask

  task automatic check_status_exact();
    logic [15:0] value;
    repeat (1500)
      @(negedge core_clk);
    ring_read(REG_MISSING_TONES, value);
    if (value !== 16'(missing_total))
      fail($sformatf("MISSING_TONES read %0d at rest, expected %0d", value, missing_total));
    ring_read(REG_HALVES_DONE, value);
    if (value !== 16'(halves_closed))
      fail($sformatf("HALVES_DONE read %0d at rest, expected %0d", value, halves_closed));
    ring_read(REG_STATUS, value);
    if (value !== {15'd0, r_state == R_COMPLETE})
      fail($sformatf("STATUS read %h at rest, expected %h", value, {15'd0, r_state == R_COMPLETE}));
  endtask

  // core traffic

  int r_gap_cycles = 0;
  int r_gap_percent = 0;
  int sample_gap_percent = 0;
  int llr_ready_percent = 100;
  bit llr_hold_low = 1'b0;
  bit llr_force_high = 1'b0;
  int llr_stall_left = 0;
  int strobe_placement = STROBE_PROMPT;
  bit abort_traffic = 1'b0;
  bit configuration_free = 1'b0;

  initial begin
    forever begin
      @(negedge core_clk);
      if (llr_force_high)
        llr_ready = 1'b1;
      else if (llr_hold_low)
        llr_ready = 1'b0;
      else if (llr_ready_percent >= 100)
        llr_ready = 1'b1;
      else if (llr_stall_left > 0) begin
        llr_ready = 1'b0;
        llr_stall_left--;
      end
      else begin
        if (random_below(300) == 0)
          llr_stall_left = 40 + random_below(260);
        llr_ready = random_below(100) < llr_ready_percent;
      end
    end
  end

  // drivers change inputs only at a falling edge of core_clk
  task automatic align_core();
    if ($realtime != core_negedge_time)
      @(negedge core_clk);
  endtask

  task automatic idle_core(input int cycles);
    for (int i = 0; i < cycles && !abort_traffic; i++)
      @(negedge core_clk);
  endtask

  task automatic random_gap(input int percent);
    while (percent > 0 && !abort_traffic && random_below(100) < percent)
      @(negedge core_clk);
  endtask

  task automatic send_rword(input logic [255:0] word);
    align_core();
    r_data = word;
    r_valid = 1'b1;
    while (r_ready !== 1'b1 && !abort_traffic)
      @(negedge core_clk);
    if (!abort_traffic)
      @(negedge core_clk);
    r_valid = 1'b0;
  endtask

  task automatic send_sample(input logic [95:0] data, input logic [9:0] tone);
    align_core();
    smp_data = data;
    smp_tone = tone;
    smp_valid = 1'b1;
    while (smp_ready !== 1'b1 && !abort_traffic)
      @(negedge core_clk);
    if (!abort_traffic)
      @(negedge core_clk);
    smp_valid = 1'b0;
  endtask

  task automatic send_record(input int record);
    send_sample(records[record][95:0], records[record][105:96]);
  endtask

  // the strobe follows the last sample at once, so that the next sample can be taken two edges
  // after the strobe's edge, the first edge whose samples belong to the new half
  task automatic pulse_strobe();
    if (abort_traffic)
      return;
    align_core();
    strobe_in = 1'b1;
    @(negedge core_clk);
    strobe_in = 1'b0;
    @(negedge core_clk);
  endtask

  task automatic wait_quiet();
    while (!abort_traffic && !(r_state == R_COMPLETE && expected_word.size() == 0))
      @(negedge core_clk);
  endtask

  task automatic begin_load(input int tones, output int load);
    pending_load_tones = tones;
    load = load_number + 1;
  endtask

  task automatic wait_load(input int load);
    while (!abort_traffic && load_number < load)
      @(negedge core_clk);
  endtask

  task automatic send_rwords(input int packet, input int count);
    for (int i = 0; i < count && !abort_traffic; i++) begin
      r_valid = 1'b0;
      idle_core(r_gap_cycles);
      random_gap(r_gap_percent);
      if (!abort_traffic)
        send_rword(rword_of(packet, i));
    end
  endtask

  // samples first to last-1 of a symbol; the half's words are queued before the handshake that closes it
  task automatic send_symbol_part(input int symbol, input int load, input int first, input int last, input bit finish);
    int count;
    int close;
    bit early;

    count = symbol_sample_count[symbol];
    close = symbol_close_sample[symbol];
    early = strobe_placement == STROBE_EARLY && count >= 2 && finish;

    if (strobe_placement == STROBE_PACED && first == 0)
      wait_quiet();

    for (int i = first; i < last && !abort_traffic; i++) begin
      if (i == close || (close == -1 && early && i == count - 2))
        push_symbol(symbol, load);
      smp_valid = 1'b0;

      if (early && i == count - 2) begin
        align_core();
        smp_data = records[sample_record_of(symbol, i)][95:0];
        smp_tone = records[sample_record_of(symbol, i)][105:96];
        smp_valid = 1'b1;
        while (smp_ready !== 1'b1 && !abort_traffic)
          @(negedge core_clk);
        strobe_in = 1'b1;
        @(negedge core_clk);
        strobe_in = 1'b0;
        early_strobes++;
      end
      else if (early && i == count - 1) begin
        smp_data = records[sample_record_of(symbol, i)][95:0];
        smp_tone = records[sample_record_of(symbol, i)][105:96];
        smp_valid = 1'b1;
        if (smp_ready !== 1'b1 && !abort_traffic)
          fail("smp_ready is low in the cycle after the strobe, where a sample still belongs to the closing half");
        while (smp_ready !== 1'b1 && !abort_traffic)
          @(negedge core_clk);
        if (!abort_traffic)
          @(negedge core_clk);
        smp_valid = 1'b0;
      end
      else begin
        random_gap(sample_gap_percent);
        if (!abort_traffic)
          send_record(sample_record_of(symbol, i));
      end
    end

    if (!finish || abort_traffic)
      return;
    if (close == -1 && !early)
      push_symbol(symbol, load);
    if (!early) begin
      if (strobe_placement == STROBE_PACED && close >= 0) begin
        wait_quiet();
        paced_strobes++;
      end
      pulse_strobe();
    end
  endtask

  task automatic send_symbol(input int symbol, input int load);
    send_symbol_part(symbol, load, 0, symbol_sample_count[symbol], 1'b1);
  endtask

  task automatic play_packet(input int packet, input int symbol_from, input int symbol_to, input bit write_configuration);
    int load;
    if (write_configuration) begin
      configuration_free = 1'b0;
      configure_packet(packet);
    end
    begin_load(packet_tones[packet], load);
    fork
      send_rwords(packet, packet_rword_count[packet]);
      begin
        wait_load(load);
        configuration_free = 1'b1;
        for (int s = symbol_from; s < symbol_to && !abort_traffic; s++)
          send_symbol(packet_symbol_first[packet] + s, load);
      end
    join
  endtask

  task automatic play_case(input bit write_configuration);
    for (int p = 0; p < packet_total && !abort_traffic; p++)
      play_packet(p, 0, packet_symbol_count[p], write_configuration);
  endtask

  // a half built from the tones of two symbols, some missing, some written twice, plus
  // samples whose tone lies outside the packet; a strobe closes it
  task automatic send_partial_half(input int symbol_a, input int symbol_b, input int load, input int present_limit,
                                   input int stray_count);
    int tones;
    int present;
    int order [$];
    int entry_record [$];
    int entry_tone [$];
    int standing [1024];
    int standing_symbol [1024];
    int count;
    int swap;
    int chosen;
    int other;
    int record;
    logic [95:0] stray_data;

    tones = symbol_expect_count[symbol_a];
    for (int t = 0; t < tones; t++) begin
      order.push_back(t);
      standing[t] = -1;
    end
    for (int t = tones - 1; t > 0; t--) begin
      swap = random_below(t + 1);
      chosen = order[t];
      order[t] = order[swap];
      order[swap] = chosen;
    end

    present = 1 + random_below(present_limit);
    count = 0;
    for (int k = 0; k < present && count < tones - 1; k++) begin
      chosen = random_below(2) == 0 ? symbol_a : symbol_b;
      other = chosen == symbol_a ? symbol_b : symbol_a;
      if (standing_record(chosen, order[k]) < 0)
        chosen = other;
      if (standing_record(chosen, order[k]) < 0)
        continue;
      record = standing_record(other, order[k]);
      if (record >= 0 && random_below(4) == 0 && count < tones - 2) begin
        entry_record.push_back(record);
        entry_tone.push_back(order[k]);
        count++;
      end
      entry_record.push_back(standing_record(chosen, order[k]));
      entry_tone.push_back(order[k]);
      count++;
    end

    // shuffle, then the last sample of each tone stands
    for (int i = entry_record.size() - 1; i > 0; i--) begin
      swap = random_below(i + 1);
      record = entry_record[i];
      entry_record[i] = entry_record[swap];
      entry_record[swap] = record;
      chosen = entry_tone[i];
      entry_tone[i] = entry_tone[swap];
      entry_tone[swap] = chosen;
    end
    for (int i = 0; i < entry_record.size(); i++) begin
      standing[entry_tone[i]] = entry_record[i];
      standing_symbol[entry_tone[i]] = 0;
    end
    for (int i = 0; i < entry_record.size(); i++)
      for (int s = 0; s < symbol_total; s++)
        if (standing[entry_tone[i]] == entry_record[i] && standing_record(s, entry_tone[i]) == entry_record[i])
          standing_symbol[entry_tone[i]] = s;

    for (int k = 0; k < stray_count; k++) begin
      swap = random_below(entry_record.size() + 1);
      entry_record.insert(swap, -1);
      case (k % 3)
        0: entry_tone.insert(swap, tones);
        1: entry_tone.insert(swap, 1023);
        default: entry_tone.insert(swap, tones + random_below(1024 - tones));
      endcase
    end

    half_label[half_serial % HALF_LIMIT] = $sformatf("%s half of %0d samples from symbols %0d and %0d",
                                                     case_name, count, symbol_a, symbol_b);
    for (int t = 0; t < tones; t++)
      push_word(standing[t] < 0 ? 192'd0 : expected_of(standing_symbol[t], t), t, load);
    half_serial++;

    for (int i = 0; i < entry_record.size() && !abort_traffic; i++) begin
      random_gap(sample_gap_percent);
      if (entry_record[i] < 0) begin
        stray_data = {next_random(), next_random(), next_random()};
        send_sample(stray_data, 10'(entry_tone[i]));
      end
      else
        send_record(entry_record[i]);
    end
    pulse_strobe();
  endtask

  task automatic drain();
    while (expected_word.size() != 0)
      @(negedge core_clk);
    repeat (200)
      @(negedge core_clk);
  endtask

  task automatic wait_words(input int count);
    int target;
    target = words_checked + count;
    while (words_checked < target && !abort_traffic)
      @(negedge core_clk);
  endtask

  // resets

  task automatic core_reset_assert();
    @(negedge core_clk);
    abort_traffic = 1'b1;
    strobe_in = 1'b0;
    core_rst_n = 1'b0;
    core_reset_from = core_cycle;
    core_reset_to = 1 << 30;
    core_flushed = 1'b0;
  endtask

  task automatic core_reset_release(input bit prompt_access);
    r_valid = 1'b0;
    smp_valid = 1'b0;
    strobe_in = 1'b0;
    core_rst_n = 1'b1;
    core_reset_to = core_cycle;
    status_floor_from = core_cycle + 3000;
    prompt_access_armed = prompt_access;
    abort_traffic = 1'b0;
    llr_force_high = 1'b0;
  endtask

  task automatic core_reset_pulse(input int hold_cycles);
    core_reset_assert();
    repeat (RESET_ACT_CYCLES)
      @(negedge core_clk);

    // offer a transfer on every core input while the logic is in reset
    llr_force_high = 1'b1;
    r_valid = 1'b1;
    r_data = '1;
    smp_valid = 1'b1;
    smp_data = '1;
    smp_tone = '0;
    for (int i = 0; i < hold_cycles; i++) begin
      strobe_in = i % 3 == 0;
      @(negedge core_clk);
    end
    core_reset_release(1'b1);

    // a strobe in the first cycle after the reset ends reaches strobe_out two cycles later
    fork
      begin
        repeat (RESET_FIRST_ACCESS_CYCLES)
          @(negedge core_clk);
        strobe_in = 1'b1;
        @(negedge core_clk);
        strobe_in = 1'b0;
      end
    join_none
  endtask

  // Every core input offers a transfer from the cycle in which the pin falls, through the edge at which the logic
  // takes the reset. The offers are written nonblocking, so that a driver that stops in the same time step cannot
  // withdraw them.
  task automatic core_reset_offered(input int hold_cycles, input bit strobe_held, input bit llr_taken);
    core_reset_assert();
    llr_hold_low = !llr_taken;
    llr_force_high = llr_taken;
    for (int i = 0; i < RESET_ACT_CYCLES + hold_cycles; i++) begin
      r_valid <= 1'b1;
      smp_valid <= 1'b1;
      strobe_in <= strobe_held;
      @(negedge core_clk);
    end
    core_reset_release(1'b1);
    llr_hold_low = 1'b0;
  endtask

  task automatic ring_reset_assert();
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    ring_reset_serial++;
    ring_reset_from = ring_cycle;
    ring_reset_to = 1 << 30;
    model_modulation = 2'd3;
    model_tone_count = 10'd980;
    model_noise_weight = 8'd64;
    configuration_writes = 0;
    ring_answer_valid = 1'b0;
  endtask

  task automatic ring_reset_release();
    ring_rst_n = 1'b1;
    ring_reset_to = ring_cycle;
    status_floor_from = core_cycle + 3000;
    missing_read_floor = 0;
    halves_read_floor = 0;
  endtask

  task automatic start_up();
    // a random power-up state is not judged: the design's assertions start once the core reset has passed its
    // synchroniser, some cycles after time 0
    $assertoff;
    missing_held.push_back(0);
    for (int i = 0; i < LOAD_LIMIT; i++)
      load_finished[i] = 1'b0;
    strobe_history[0] = 1'b0;
    strobe_history[1] = 1'b0;
    strobe_live_history[0] = 1'b0;
    strobe_live_history[1] = 1'b0;
    repeat (4)
      @(negedge ring_clk);
    ring_reset_release();
    repeat (20)
      @(negedge core_clk);
    $asserton;
    core_rst_n = 1'b1;
    core_reset_to = core_cycle;
    status_floor_from = core_cycle + 3000;
    repeat (8)
      @(negedge core_clk);
  endtask

  // runs

  task automatic run_workload();
    real cycles_per_word;
    real rate;
    cycle_limit = 90000;
    load_case("workload");
    play_case(1'b1);
    drain();

    cycles_per_word = real'(last_llr_cycle - first_llr_cycle) / real'(llr_handshakes - 1);
    rate = 1000.0 / (core_period_ns * cycles_per_word);
    $display("workload: %0d LLR words from cycle %0d to %0d, %.3f cycles a word", llr_handshakes, first_llr_cycle,
             last_llr_cycle, cycles_per_word);
    $display("FIGURE mtones_per_s %.2f", rate);
    if (cycles_per_word > WORKLOAD_CYCLES_PER_WORD)
      fail($sformatf("sustained rate is %.3f cycles a word, above %.2f (90.0 M words a second at 1.44 GHz)",
                     cycles_per_word, WORKLOAD_CYCLES_PER_WORD));
    check_status_exact();
  endtask

  task automatic run_modulations();
    int load;
    logic [15:0] value;
    int polls;

    load_case("modulations");
    play_packet(0, 0, packet_symbol_count[0], 1'b1);

    // restart after an odd number of R words, with part of a symbol already in the filling half
    configure_packet(1);
    begin_load(packet_tones[1], load);
    fork
      send_rwords(1, 13);
      begin
        wait_load(load);
        send_symbol_part(packet_symbol_first[1], load, 0, 5, 1'b0);
      end
    join
    idle_core(20);
    restart_in_flight = 1'b1;
    ring_write(REG_CONTROL, 16'h0001);
    ring_idle(4);
    r_state = R_IDLE;
    r_words = 0;
    open_samples = 0;
    restart_in_flight = 1'b0;
    polls = 0;
    value = 16'h0001;
    while (value[0] && polls < 30) begin
      ring_read(REG_STATUS, value);
      polls++;
    end
    if (value[0])
      fail("STATUS still shows the R load complete after a restart");
    play_packet(1, 0, packet_symbol_count[1], 1'b0);

    // every modulation follows another with only the configuration written between, then QPSK after 256-QAM
    play_packet(2, 0, packet_symbol_count[2], 1'b1);
    play_packet(3, 0, packet_symbol_count[3], 1'b1);
    play_packet(0, 0, packet_symbol_count[0], 1'b1);
    drain();
    check_status_exact();
  endtask

  task automatic run_packet();
    int load;
    int next_load;
    int split;
    int symbol;

    load_case("modulations");

    // samples outrun R on the first symbol, so both halves wait for the load to finish
    r_gap_cycles = 5;
    play_packet(0, 0, packet_symbol_count[0], 1'b1);
    r_gap_cycles = 0;

    // llr_ready low across the boundary to the next packet
    llr_hold_low = 1'b1;
    fork
      begin
        idle_core(1200);
        llr_hold_low = 1'b0;
      end
      begin
        configure_packet(1);
        begin_load(packet_tones[1], load);
        fork
          send_rwords(1, packet_rword_count[1]);
          begin
            wait_load(load);
            send_symbol(packet_symbol_first[1], load);
          end
        join
      end
    join

    // the next packet's first R word is offered while a half is only partly filled
    symbol = packet_symbol_first[1] + 1;
    split = symbol_sample_count[symbol] / 2;
    send_symbol_part(symbol, load, 0, split, 1'b0);
    configure_packet(2);
    begin_load(packet_tones[2], next_load);
    fork
      send_rwords(2, packet_rword_count[2]);
      begin
        idle_core(400);
        if (load_number >= next_load)
          fail("the next packet's first R word was accepted while a half was partly filled");
        send_symbol_part(symbol, load, split, symbol_sample_count[symbol], 1'b1);
        wait_load(next_load);
        for (int s = 0; s < packet_symbol_count[2]; s++)
          send_symbol(packet_symbol_first[2] + s, next_load);
      end
    join

    llr_ready_percent = 50;
    play_packet(3, 0, packet_symbol_count[3], 1'b1);
    drain();
    llr_ready_percent = 100;
    check_status_exact();
  endtask

  task automatic run_strobe();
    load_case("missing");
    strobe_placement = STROBE_EARLY;
    play_case(1'b1);
    drain();
    check_status_exact();

    strobe_placement = STROBE_PACED;
    play_case(1'b1);
    drain();
    check_status_exact();
    $display("strobe: %0d strobes at the earliest cycle, %0d at the latest, %0d paced", early_strobes, latest_strobes,
             paced_strobes);
    if (early_strobes == 0 || latest_strobes == 0)
      fail("the strobe window was not met at both of its ends");
    if (latency_checks == 0)
      fail("no half closed with the detector idle, so the latency bound was never checked");
  endtask

  bit ring_background_run = 1'b0;
  int foreign_configuration_writes = 0;

  task automatic ring_background();
    logic [15:0] answer;
    bit answered;
    int choice;
    logic [6:0] address;
    logic [7:0] hop;

    while (ring_background_run) begin
      ring_idle(random_below(10));
      ring_acquire();
      choice = random_below(100);
      if (choice < 30) begin
        address = random_below(4) == 0 ? 7'(8 + random_below(120)) : 7'(random_below(8));
        ring_frame(8'h00, {1'b0, address}, 16'(next_random()), 4 + random_below(3), answer, answered);
        if (!answered)
          fail($sformatf("no answer to a ring read of address %h", address));
        else
          check_ring_value(address, answer);
      end
      else if (choice < 60) begin
        address = random_below(2) == 0 ? REG_MISSING_TONES : REG_HALVES_DONE;
        ring_frame(8'h00, {1'b0, address}, 16'(next_random()), 4, answer, answered);
        if (!answered)
          fail($sformatf("no answer to a ring read of address %h", address));
        else
          check_ring_value(address, answer);
      end
      else if (choice < 70) begin
        hop = 8'(1 + random_below(255));
        ring_frame(hop, 8'(next_random()), 16'(next_random()), 4 + random_below(3), answer, answered);
      end
      else if (choice < 80) begin
        address = 7'(REG_MODULATION + random_below(3));
        ring_frame(8'h00, {1'b1, address}, 16'(next_random()), 1 + random_below(3), answer, answered);
      end
      else if (choice < 88) begin
        case (random_below(4))
          0: address = REG_ID;
          1: address = REG_MISSING_TONES;
          2: address = REG_CONTROL;
          default: address = 7'(8 + random_below(120));
        endcase
        ring_frame(8'h00, {1'b1, address}, address == REG_CONTROL ? 16'hFFFE : 16'(next_random()), 4, answer,
                   answered);
      end
      else if (configuration_free) begin
        address = 7'(REG_MODULATION + random_below(3));
        ring_frame(8'h00, {1'b1, address}, 16'(next_random()), 4, answer, answered);
        foreign_configuration_writes++;
      end
      else begin
        ring_frame(8'h00, {1'b0, REG_ID}, 16'h0000, 4, answer, answered);
        if (answered)
          check_ring_value(REG_ID, answer);
      end
      ring_release();
    end
  endtask

  task automatic run_ring_traffic();
    int load;
    load_case("modulations");
    ring_background_run = 1'b1;
    fork
      ring_background();
    join_none

    // configuration written while the previous packet is still detected, garbage written during each packet
    for (int p = 0; p < packet_total; p++) begin
      configuration_free = 1'b0;
      ring_acquire();
      ring_release();
      configure_packet(p);
      for (int r = REG_MODULATION; r <= REG_NOISE_WEIGHT; r++)
        ring_read_check(7'(r));
      play_packet(p, 0, packet_symbol_count[p], 1'b0);
      for (int w = 0; w < 3; w++) begin
        idle_core(random_below(8 * packet_tones[p]));
        ring_write(7'(REG_MODULATION + random_below(3)), 16'(next_random()));
        foreign_configuration_writes++;
      end
    end
    drain();
    configuration_free = 1'b0;

    // status counters that change every few hundred cycles, read at random phases
    load_case("short");
    configure_packet(0);
    begin_load(packet_tones[0], load);
    fork
      send_rwords(0, packet_rword_count[0]);
      begin
        wait_load(load);
        for (int h = 0; h < 16; h++)
          send_partial_half(random_below(6), random_below(6), load, 4, h % 3);
      end
    join
    drain();
    ring_background_run = 1'b0;
    ring_acquire();
    ring_release();
    $display("ring_traffic: %0d configuration writes during packets", foreign_configuration_writes);
    if (foreign_configuration_writes == 0)
      fail("no configuration write landed during a packet");
    check_status_exact();
  endtask

  task automatic run_core_reset();
    int symbols;
    real offsets [6] = '{-12.0, -4.0, 0.0, 3.0, 8.0, 15.0};
    realtime release_time;

    cycle_limit = 120000;
    load_case("short");
    symbols = packet_symbol_count[0];

    // odd and then even numbers of configuration writes ahead of a reset in mid-traffic
    for (int round = 0; round < 2; round++) begin
      if (round == 0)
        configure_packet(0);
      else
        ring_write(REG_NOISE_WEIGHT, 16'(packet_weight[0]));
      $display("core reset after %0d configuration writes", configuration_writes);
      fork
        play_packet(0, 0, symbols, 1'b0);
        begin
          wait_load(load_number + 1);
          wait_words(5 + 7 * round);
          idle_core(random_below(16));
          core_reset_pulse(24);
        end
      join
      play_packet(0, 0, 2, 1'b0);
      drain();
      for (int r = REG_ID; r <= REG_STATUS; r++)
        ring_read_check(7'(r));
      check_status_exact();
    end

    // a ring write lands around core reset release and the next packet must carry it
    foreach (offsets[k]) begin
      fork
        play_packet(0, 0, symbols, 1'b0);
        begin
          wait_load(load_number + 1);
          ring_write(REG_NOISE_WEIGHT, 16'd17);
          if (k % 2 == 1)
            ring_write(REG_TONE_COUNT, 16'(packet_tones[0]));
          wait_words(3);
          core_reset_assert();
          ring_frame_start_time = 0.0;
          fork
            ring_write(REG_NOISE_WEIGHT, 16'(packet_weight[0]));
            begin
              while (ring_frame_start_time == 0.0)
                @(negedge ring_clk);
              release_time = ring_frame_start_time + 3.5 * RING_PERIOD_NS + offsets[k];
              align_core();
              while ($realtime < release_time)
                @(negedge core_clk);
              core_reset_release(1'b0);
            end
          join
        end
      join
      $display("core reset released %.1f ns from the ring edge that takes the fourth byte of a write, after %0d configuration writes",
               offsets[k], configuration_writes);
      ring_idle(4);
      play_packet(0, 0, 1, 1'b0);
      drain();
    end
    ring_read_check(REG_NOISE_WEIGHT);
    check_status_exact();

    reset_entry_cases();
    pulse_sweep();
    check_status_exact();
  endtask

  // The edge at which the logic takes the reset meets an offer on every core input. First an R load in LOADING with a
  // half filling, then LLR words waiting in the output buffer, with llr_ready kept low or raised as the pin falls.
  task automatic reset_entry_cases();
    int symbols;

    load_case("short");
    configure_packet(0);
    symbols = packet_symbol_count[0];

    for (int round = 0; round < 3; round++) begin
      r_gap_cycles = 5;
      fork
        play_packet(0, 0, symbols, 1'b0);
        begin
          wait_load(load_number + 1);
          while (!abort_traffic && !(r_state == R_LOADING && open_samples >= 2 + 3 * round))
            @(negedge core_clk);
          core_reset_offered(12, 1'b0, 1'b1);
        end
      join
      r_gap_cycles = 0;
      play_packet(0, 0, 2, 1'b0);
      drain();
    end

    for (int round = 0; round < 4; round++) begin
      fork
        play_packet(0, 0, symbols, 1'b0);
        begin
          wait_load(load_number + 1);
          wait_words(2 + round);
          llr_hold_low = 1'b1;
          idle_core(120 + 30 * round);
          core_reset_offered(12, 1'b1, round % 2 == 1);
        end
      join
      play_packet(0, 0, 2, 1'b0);
      drain();
    end
  endtask

  // At full rate one word leaves every grid period, so after the first word of a half each one follows the one before
  // by exactly 16 cycles.
  task automatic wait_words_at_rate(input int count);
    int target;
    int seen;
    int previous;

    target = words_checked + count;
    seen = words_checked;
    previous = -1;
    while (words_checked < target && !abort_traffic) begin
      @(negedge core_clk);
      if (words_checked != seen) begin
        if (previous >= 0 && last_llr_cycle - previous != ISSUE_GRID_CYCLES)
          fail($sformatf("LLR word %0d cycles after the one before at full rate, not %0d", last_llr_cycle - previous,
                         ISSUE_GRID_CYCLES));
        previous = last_llr_cycle;
        seen = words_checked;
      end
    end
  endtask

  // Core reset pulses of 1 to 6 edges at each of the 16 phases of the issue grid, each while a 256-QAM packet is
  // detected at full rate. A pulse low at a single rising edge is a full reset. The next packet's first R word is
  // offered from the release, and its words are checked up to the next pulse.
  task automatic pulse_sweep();
    load_case("keys");
    configure_packet(0);
    for (int width = 1; width <= 6; width++) begin
      $display("core reset pulses of %0d edges at the %0d phases of the issue grid", width, ISSUE_GRID_CYCLES);
      for (int phase = 0; phase < ISSUE_GRID_CYCLES; phase++) begin
        play_packet(0, 0, 1, 1'b0);
        wait_words_at_rate(1 + (width + phase) % 4);

        // the pin falls in the cycle whose count from the last release is the phase
        align_core();
        while ((core_cycle + 1 - core_reset_to) % ISSUE_GRID_CYCLES != phase)
          @(negedge core_clk);
        core_reset_assert();
        repeat (width)
          @(negedge core_clk);
        core_reset_release(1'b1);
      end
    end
    play_packet(0, 0, 1, 1'b0);
    wait_words_at_rate(packet_tones[0]);
    drain();
  endtask

  task automatic run_ring_reset();
    load_case("short");
    configure_packet(0);
    fork
      play_packet(0, 0, 4, 1'b0);
      begin
        wait_words(8);
        ring_acquire();

        // a write frame to MODULATION cut by the reset after its command byte
        @(negedge ring_clk);
        ring_in_frame = 1'b1;
        ring_in_data = 8'h00;
        @(negedge ring_clk);
        ring_in_data = {1'b1, REG_MODULATION};
        @(negedge ring_clk);
        ring_in_data = 8'h00;
        ring_rst_n = 1'b0;
        ring_reset_serial++;
        ring_reset_from = ring_cycle;
        ring_reset_to = 1 << 30;
        @(negedge ring_clk);
        ring_in_data = 8'h02;
        @(negedge ring_clk);
        ring_in_frame = 1'b0;
        model_modulation = 2'd3;
        model_tone_count = 10'd980;
        model_noise_weight = 8'd64;
        configuration_writes = 0;

        // a whole frame while the ring is in reset must do nothing
        @(negedge ring_clk);
        ring_in_frame = 1'b1;
        ring_in_data = 8'h00;
        @(negedge ring_clk);
        ring_in_data = {1'b1, REG_NOISE_WEIGHT};
        @(negedge ring_clk);
        ring_in_data = 8'h00;
        @(negedge ring_clk);
        ring_in_data = 8'h05;
        @(negedge ring_clk);
        ring_in_frame = 1'b0;
        ring_in_data = 8'h00;
        @(negedge ring_clk);
        ring_reset_release();

        // a read frame presented in the first cycle after the reset ends
        repeat (RESET_FIRST_ACCESS_CYCLES - 1)
          @(negedge ring_clk);
        ring_release();
        ring_read_check(REG_MODULATION);
        ring_read_check(REG_TONE_COUNT);
        ring_read_check(REG_NOISE_WEIGHT);
        ring_read_check(REG_ID);
        ring_read_check(REG_HALVES_DONE);
        ring_read_check(REG_MISSING_TONES);
      end
    join
    drain();
    check_status_exact();

    // a frame for a later instance, with the pin falling at its fifth byte, so that the frame is still leaving at the
    // edge where the ring logic takes the reset
    ring_write(REG_NOISE_WEIGHT, 16'd200);
    ring_acquire();
    @(negedge ring_clk);
    for (int i = 0; i < 4; i++) begin
      ring_in_frame = 1'b1;
      ring_in_data = i == 0 ? 8'h03 : 8'(next_random());
      if (i < 3)
        @(negedge ring_clk);
    end
    ring_reset_assert();
    for (int i = 4; i < 7; i++) begin
      ring_in_data = 8'(next_random());
      @(negedge ring_clk);
    end
    ring_in_frame = 1'b0;
    repeat (4)
      @(negedge ring_clk);
    ring_reset_release();
    repeat (RESET_FIRST_ACCESS_CYCLES - 1)
      @(negedge ring_clk);
    ring_release();
    ring_read_check(REG_NOISE_WEIGHT);
    ring_read_check(REG_MODULATION);

    // the core copy took the defaults once, so only TONE_COUNT and NOISE_WEIGHT are written for 256-QAM
    load_case("extremes");
    ring_write(REG_TONE_COUNT, 16'(packet_tones[0]));
    ring_write(REG_NOISE_WEIGHT, 16'(packet_weight[0]));
    ring_idle(4);
    play_packet(0, 0, packet_symbol_count[0], 1'b0);
    drain();
    check_status_exact();
  endtask

  task automatic run_backpressure();
    llr_ready_percent = 40;
    r_gap_percent = 30;
    sample_gap_percent = 30;
    load_case("short");
    play_case(1'b1);
    load_case("modulations");
    play_case(1'b1);
    drain();
    check_status_exact();
  endtask

  task automatic run_missing();
    int load;
    load_case("missing");
    play_case(1'b1);
    drain();
    check_status_exact();

    // halves with missing, repeated and out-of-range tones built from the complete symbols
    begin_load(packet_tones[0], load);
    fork
      send_rwords(0, packet_rword_count[0]);
      begin
        wait_load(load);
        for (int h = 0; h < 3; h++)
          send_partial_half(packet_symbol_first[0], packet_symbol_first[0] + 2, load, 36, 3);
      end
    join
    drain();
    check_status_exact();
  endtask

  task automatic run_extremes();
    load_case("extremes");
    strobe_placement = STROBE_PACED;
    play_case(1'b1);
    drain();
    check_status_exact();
  endtask

  // A configuration write and the next packet's first R word close together. Edge W is the ring_clk rising edge at
  // which a register takes a write, one cycle after the edge that samples the fourth byte. A first R word accepted at one
  // of the first three core_clk rising edges after W keeps the previous configuration, and one accepted at the fifth or
  // later takes the new one (interface specification, section Register ring).
  localparam int COPY_OLD_LAST_EDGE = 3;
  localparam int COPY_NEW_FIRST_EDGE = 5;

  // Writes NOISE_WEIGHT and plays packet 0 so that its first R word is accepted at the given core_clk rising edge after
  // W (2 or later). ring_frame presents the fourth byte three ring_clk cycles after the first, at a falling edge.
  task automatic write_then_packet(input logic [7:0] weight, input int edge_after);
    int slot;
    realtime w_time;

    ring_frame_start_time = 0.0;
    fork
      ring_write(REG_NOISE_WEIGHT, {8'd0, weight});
      begin
        while (ring_frame_start_time == 0.0)
          @(negedge ring_clk);
        w_time = ring_frame_start_time + 4.5 * RING_PERIOD_NS;
        while ($realtime < w_time - 0.001)
          @(posedge ring_clk);
        // a core_clk edge at the same instant as W does not yet see the write, in the synchronizer as here
        #0.001;
        @(posedge core_clk);
        repeat (edge_after - 1)
          @(negedge core_clk);
        slot = core_cycle;
        if (r_ready !== 1'b1)
          fail($sformatf("r_ready is low in the slot before core_clk edge %0d after the write", edge_after));
        play_packet(0, 0, packet_symbol_count[0], 1'b0);
        if (r_first_cycle != slot)
          fail($sformatf("the first R word was taken in slot %0d, not in slot %0d (core_clk edge %0d after the write)",
                         r_first_cycle, slot, edge_after));
      end
    join
    $display("NOISE_WEIGHT %0d written at %0t ns, first R word at core_clk edge %0d after it", weight, w_time, edge_after);
  endtask

  // Four rounds. Five writes a round turn the configuration toggle in the other direction in each round, and the rounds
  // take the first R word at edges 2, 2, 3 and 3, so that both directions meet both edges. The case's expected words hold
  // for its own noise weight only: the packet after the first write must keep it, and the packet after the second write
  // must take it back.
  task automatic run_copy_window();
    int weight;
    int other;

    load_case("short");
    strobe_placement = STROBE_PACED;
    weight = packet_weight[0];
    other = weight > 32 ? weight / 2 : weight * 3;
    for (int round = 0; round < 4; round++) begin
      configure_packet(0);
      write_then_packet(8'(other), round < 2 ? COPY_OLD_LAST_EDGE - 1 : COPY_OLD_LAST_EDGE);
      drain();
      write_then_packet(8'(weight), COPY_NEW_FIRST_EDGE);
      drain();
    end
    ring_read_check(REG_NOISE_WEIGHT);
    check_status_exact();

    reset_copy_window();
  endtask

  // The short case (12 tones) and packet 1 of the modulations case (24 tones) share 16-QAM and a noise weight of 90,
  // so either tone count can be the previous value and the other the new one.
  int short_tones = 0;
  int long_tones = 0;

  // TONE_COUNT is written while the core is in reset, with W near the release, and the next packet's first R word is
  // offered from the release, to be accepted at the fourth core_clk edge after the pin rises (edge 1 being the first
  // that takes it high). With W between edges j and j + 1, that is edge 4 - j after W, so the window rule gives the
  // tone count of the packet.
  task automatic write_in_reset_then_packet(input int edge_before_w, input int previous, input int written);
    int edge_after;
    int tones;
    realtime w_time;

    ring_write(REG_TONE_COUNT, 16'(previous));
    ring_idle(4);
    edge_after = RESET_FIRST_ACCESS_CYCLES + 2 - edge_before_w;
    tones = edge_after <= COPY_OLD_LAST_EDGE ? previous : written;
    load_case(tones == short_tones ? "short" : "modulations");

    core_reset_assert();
    ring_frame_start_time = 0.0;
    fork
      ring_write(REG_TONE_COUNT, 16'(written));
      begin
        while (ring_frame_start_time == 0.0)
          @(negedge ring_clk);
        w_time = ring_frame_start_time + 4.5 * RING_PERIOD_NS;

        // release at the falling edge half a cycle before edge 1, with edge j + 1 after W and edge j at or before it
        align_core();
        while ($realtime + (real'(edge_before_w) + 0.5) * core_period_ns <= w_time + 0.0005)
          @(negedge core_clk);
        if ($realtime + (real'(edge_before_w) - 0.5) * core_period_ns > w_time + 0.0005)
          fail($sformatf("the release for W between edges %0d and %0d came too late", edge_before_w,
                         edge_before_w + 1));
        core_reset_release(1'b1);
        play_packet(tones == short_tones ? 0 : 1, 0, 1, 1'b0);
        if (r_first_cycle != core_reset_to + RESET_FIRST_ACCESS_CYCLES + 1)
          fail($sformatf("the first R word was taken at edge %0d after the release, not at edge %0d",
                         r_first_cycle - core_reset_to + 1, RESET_FIRST_ACCESS_CYCLES + 2));
      end
    join
    $display("TONE_COUNT %0d written in core reset, W at %.3f ns between edges %0d and %0d after the release", written,
             w_time, edge_before_w, edge_before_w + 1);
    $display("  first R word at edge %0d after W, packet of %0d tones", edge_after, tones);
    drain();
  endtask

  // Both directions with W in the last cycle of the reset, W in the middle of the reset and in the cycle before the pin
  // rises (new value), and W in the two cycles after the reset (previous value).
  task automatic reset_copy_window();
    int modulation;
    int weight;

    load_case("modulations");
    long_tones = packet_tones[1];
    modulation = packet_mod[1];
    weight = packet_weight[1];
    load_case("short");
    short_tones = packet_tones[0];
    if (packet_mod[0] != modulation || packet_weight[0] != weight || short_tones == long_tones)
      fail("the short case and packet 1 of the modulations case no longer differ in the tone count alone");
    strobe_placement = STROBE_PACED;
    configure_packet(0);

    write_in_reset_then_packet(1, long_tones, short_tones);
    write_in_reset_then_packet(1, short_tones, long_tones);
    write_in_reset_then_packet(-8, short_tones, long_tones);
    write_in_reset_then_packet(-1, long_tones, short_tones);
    write_in_reset_then_packet(2, long_tones, short_tones);
    write_in_reset_then_packet(3, short_tones, long_tones);
    ring_read_check(REG_TONE_COUNT);
    check_status_exact();
  endtask

  task automatic run_short();
    load_case("short");
    strobe_placement = STROBE_PACED;
    play_case(1'b1);
    drain();
    for (int r = REG_ID; r <= REG_STATUS; r++)
      ring_read_check(7'(r));
    ring_read_check(7'h7F);
    check_status_exact();
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    case (test_name)
      "workload": random_state = 32'h6D64_0001;
      "modulations": random_state = 32'h6D64_0002;
      "packet": random_state = 32'h6D64_0003;
      "strobe": random_state = 32'h6D64_0004;
      "ring_traffic": random_state = 32'h6D64_0005;
      "core_reset": random_state = 32'h6D64_0006;
      "ring_reset": random_state = 32'h6D64_0007;
      "backpressure": random_state = 32'h6D64_0008;
      "missing": random_state = 32'h6D64_0009;
      "extremes": random_state = 32'h6D64_000A;
      "copy_window": random_state = 32'h6D64_000C;
      default: random_state = 32'h6D64_000B;
    endcase

    start_up();
    case (test_name)
      "workload": run_workload();
      "modulations": run_modulations();
      "packet": run_packet();
      "strobe": run_strobe();
      "ring_traffic": run_ring_traffic();
      "core_reset": run_core_reset();
      "ring_reset": run_ring_reset();
      "backpressure": run_backpressure();
      "missing": run_missing();
      "extremes": run_extremes();
      "short": run_short();
      "copy_window": run_copy_window();
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

endmodule
