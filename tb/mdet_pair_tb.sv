`timescale 1ns/1ps

module mdet_pair_tb;

  localparam int WEST = 0;
  localparam int EAST = 1;

  localparam int RECORD_LIMIT = 8192;
  localparam int PACKET_LIMIT = 8;
  localparam int SYMBOL_LIMIT = 64;
  localparam int SAMPLE_LIMIT = 4096;
  localparam int RWORD_LIMIT = 2048;
  localparam int EXPECT_LIMIT = 4096;
  localparam int QUEUE_DEPTH = 4096;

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

  localparam real RING_PERIOD_NS = 10.0;
  localparam real WORKLOAD_CYCLES_PER_WORD = 16.01;
  localparam int STALL_LIMIT = 20000;
  localparam int FAILURE_LIMIT = 20;

  // each instance adds two cycles of strobe and ring pass-through
  localparam int PAIR_STROBE_DELAY = 4;
  localparam int PAIR_RING_DELAY = 4;

  // reset pins pass two synchroniser flops and the pin registers take the next edge, so ports close in the third
  // cycle after the pin falls and an access offered in the second cycle after it rises is served
  localparam int RESET_ACT_CYCLES = 3;
  localparam int RESET_FIRST_ACCESS_CYCLES = 2;

  // the specification's bound for a configuration write to reach the core copy
  localparam real CORE_COPY_NS = 5.0;

  // llr_valid rises only at edge 16k + 14 counted from the first edge that takes core_rst_n high
  localparam int ISSUE_GRID_CYCLES = 16;
  localparam int LLR_RISE_PHASE = 14;

  // end of a symbol, sent in one burst with the next symbol's start
  localparam int TAIL_SAMPLES = 6;

  localparam int R_IDLE = 0;
  localparam int R_LOADING = 1;
  localparam int R_COMPLETE = 2;

  localparam int STROBE_EARLIEST = 0;
  localparam int STROBE_LATEST = 1;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic [1:0] r_valid = '0;
  logic [1:0] r_ready;
  logic [1:0][255:0] r_data = '0;
  logic [1:0] smp_valid = '0;
  logic [1:0] smp_ready;
  logic [1:0][95:0] smp_data = '0;
  logic [1:0][9:0] smp_tone = '0;
  logic [1:0] llr_valid;
  logic [1:0] llr_ready = '0;
  logic [1:0][191:0] llr_data;
  logic strobe_in = 1'b0;
  logic strobe_out;
  logic [7:0] ring_in_data = '0;
  logic ring_in_frame = 1'b0;
  logic [7:0] ring_out_data;
  logic ring_out_frame;
  logic scan_en = 1'b0;
  logic [1:0][15:0] scan_in = '0;
  logic [1:0][15:0] scan_out;

  mdet_pair dut (
    .core_clk      (core_clk),
    .ring_clk      (ring_clk),
    .core_rst_n    (core_rst_n),
    .ring_rst_n    (ring_rst_n),
    .west_r_valid  (r_valid[WEST]),
    .west_r_ready  (r_ready[WEST]),
    .west_r_data   (r_data[WEST]),
    .west_smp_valid(smp_valid[WEST]),
    .west_smp_ready(smp_ready[WEST]),
    .west_smp_data (smp_data[WEST]),
    .west_smp_tone (smp_tone[WEST]),
    .west_llr_valid(llr_valid[WEST]),
    .west_llr_ready(llr_ready[WEST]),
    .west_llr_data (llr_data[WEST]),
    .east_r_valid  (r_valid[EAST]),
    .east_r_ready  (r_ready[EAST]),
    .east_r_data   (r_data[EAST]),
    .east_smp_valid(smp_valid[EAST]),
    .east_smp_ready(smp_ready[EAST]),
    .east_smp_data (smp_data[EAST]),
    .east_smp_tone (smp_tone[EAST]),
    .east_llr_valid(llr_valid[EAST]),
    .east_llr_ready(llr_ready[EAST]),
    .east_llr_data (llr_data[EAST]),
    .strobe_in     (strobe_in),
    .strobe_out    (strobe_out),
    .ring_in_data  (ring_in_data),
    .ring_in_frame (ring_in_frame),
    .ring_out_data (ring_out_data),
    .ring_out_frame(ring_out_frame),
    .scan_en       (scan_en),
    .west_scan_in  (scan_in[WEST]),
    .west_scan_out (scan_out[WEST]),
    .east_scan_in  (scan_in[EAST]),
    .east_scan_out (scan_out[EAST])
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
  int failures = 0;
  int cycle_limit = 60000;
  bit core_live = 1'b0;
  int words_checked [2] = '{0, 0};
  int halves_closed [2] = '{0, 0};
  int strobe_closes [2] = '{0, 0};
  int missing_total [2] = '{0, 0};
  int frames_checked = 0;
  int reads_checked = 0;
  int slot_checks = 0;
  int core_release_cycle = 1 << 30;
  int core_reset_from = -1;
  int core_reset_to = 1 << 30;
  int release_before_reset = 1 << 30;
  int words_dropped = 0;

  task automatic finish_run();
    if (words_dropped != 0)
      $display("summary %s: %0d words dropped by core resets", test_name, words_dropped);
    for (int lane = 0; lane < 2; lane++)
      $display("summary %s %s: %0d words checked, %0d halves closed, %0d by strobe, %0d tones missing",
               test_name, lane_name(lane), words_checked[lane], halves_closed[lane], strobe_closes[lane],
               missing_total[lane]);
    $display("summary %s: %0d ring frames checked, %0d register reads checked, %0d slot checks", test_name,
             frames_checked, reads_checked, slot_checks);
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

  function automatic string lane_name(input int lane);
    return lane == WEST ? "west" : "east";
  endfunction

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

  // case files, one per instance

  logic [271:0] west_records [RECORD_LIMIT];
  logic [271:0] east_records [RECORD_LIMIT];
  string case_name [2];

  int packet_total [2];
  int packet_mod [2][PACKET_LIMIT];
  int packet_tones [2][PACKET_LIMIT];
  int packet_weight [2][PACKET_LIMIT];
  int packet_rword_first [2][PACKET_LIMIT];
  int packet_rword_count [2][PACKET_LIMIT];
  int packet_symbol_first [2][PACKET_LIMIT];
  int packet_symbol_count [2][PACKET_LIMIT];

  int symbol_total [2];
  int symbol_packet [2][SYMBOL_LIMIT];
  int symbol_sample_first [2][SYMBOL_LIMIT];
  int symbol_sample_count [2][SYMBOL_LIMIT];
  int symbol_counted [2][SYMBOL_LIMIT];
  int symbol_expect_first [2][SYMBOL_LIMIT];
  int symbol_expect_count [2][SYMBOL_LIMIT];

  int rword_total [2];
  int rword_record [2][RWORD_LIMIT];
  int sample_total [2];
  int sample_record [2][SAMPLE_LIMIT];
  int expect_total [2];
  int expect_record [2][EXPECT_LIMIT];

  function automatic logic [271:0] record_at(input int lane, input int index);
    return lane == WEST ? west_records[index] : east_records[index];
  endfunction

  task automatic start_symbol(input int lane, input int packet, inout int symbol);
    symbol = symbol_total[lane];
    symbol_total[lane]++;
    symbol_packet[lane][symbol] = packet;
    symbol_sample_first[lane][symbol] = sample_total[lane];
    symbol_sample_count[lane][symbol] = 0;
    symbol_counted[lane][symbol] = 0;
    symbol_expect_first[lane][symbol] = expect_total[lane];
    symbol_expect_count[lane][symbol] = 0;
    packet_symbol_count[lane][packet]++;
  endtask

  task automatic load_case(input int lane, input string name);
    int packet;
    int symbol;
    bit symbol_strobed;
    logic [271:0] entry;
    logic [15:0] code;
    logic [255:0] payload;

    case_name[lane] = name;
    if (lane == WEST) begin
      for (int i = 0; i < RECORD_LIMIT; i++)
        west_records[i] = '0;
      $readmemh({"tests/cases/", name, ".hex"}, west_records);
    end
    else begin
      for (int i = 0; i < RECORD_LIMIT; i++)
        east_records[i] = '0;
      $readmemh({"tests/cases/", name, ".hex"}, east_records);
    end

    packet_total[lane] = 0;
    symbol_total[lane] = 0;
    rword_total[lane] = 0;
    sample_total[lane] = 0;
    expect_total[lane] = 0;
    packet = -1;
    symbol = -1;
    symbol_strobed = 1'b0;

    for (int i = 0; i < RECORD_LIMIT; i++) begin
      entry = record_at(lane, i);
      code = entry[271:256];
      payload = entry[255:0];
      if (code == CODE_END)
        break;
      if (code != CODE_PACKET && packet < 0) begin
        fail($sformatf("case %s: record %0d comes before the first PACKET", name, i));
        break;
      end

      case (code)
        CODE_PACKET: begin
          packet = packet_total[lane];
          packet_total[lane]++;
          packet_mod[lane][packet] = int'(payload[1:0]);
          packet_tones[lane][packet] = payload[25:16] == 10'd0 ? 1024 : int'(payload[25:16]);
          packet_weight[lane][packet] = int'(payload[39:32]);
          packet_rword_first[lane][packet] = rword_total[lane];
          packet_rword_count[lane][packet] = 0;
          packet_symbol_first[lane][packet] = symbol_total[lane];
          packet_symbol_count[lane][packet] = 0;
          symbol = -1;
        end
        CODE_RWORD: begin
          rword_record[lane][rword_total[lane]] = i;
          rword_total[lane]++;
          packet_rword_count[lane][packet]++;
        end
        CODE_SAMPLE: begin
          if (symbol < 0 || symbol_strobed) begin
            start_symbol(lane, packet, symbol);
            symbol_strobed = 1'b0;
          end
          sample_record[lane][sample_total[lane]] = i;
          sample_total[lane]++;
          symbol_sample_count[lane][symbol]++;
          if (int'(payload[105:96]) < packet_tones[lane][packet])
            symbol_counted[lane][symbol]++;
        end
        CODE_STROBE: begin
          if (symbol < 0 || symbol_strobed)
            start_symbol(lane, packet, symbol);
          symbol_strobed = 1'b1;
        end
        CODE_EXPECT: begin
          if (symbol_expect_count[lane][symbol] == 0)
            symbol_expect_first[lane][symbol] = expect_total[lane];
          expect_record[lane][expect_total[lane]] = i;
          expect_total[lane]++;
          symbol_expect_count[lane][symbol]++;
        end
        default:
          fail($sformatf("case %s: record %0d has the unknown code %h", name, i, code));
      endcase
    end

    for (int s = 0; s < symbol_total[lane]; s++)
      if (symbol_expect_count[lane][s] != packet_tones[lane][symbol_packet[lane][s]])
        fail($sformatf("case %s: symbol %0d lists %0d expected words for %0d tones", name, s,
                       symbol_expect_count[lane][s], packet_tones[lane][symbol_packet[lane][s]]));

    $display("%s case %s: %0d packets, %0d symbols, %0d R words, %0d samples, %0d expected words", lane_name(lane),
             name, packet_total[lane], symbol_total[lane], rword_total[lane], sample_total[lane], expect_total[lane]);
  endtask

  function automatic logic [255:0] rword_of(input int lane, input int packet, input int index);
    logic [271:0] entry;
    entry = record_at(lane, rword_record[lane][packet_rword_first[lane][packet] + index]);
    return entry[255:0];
  endfunction

  function automatic logic [271:0] sample_of(input int lane, input int symbol, input int index);
    return record_at(lane, sample_record[lane][symbol_sample_first[lane][symbol] + index]);
  endfunction

  function automatic logic [191:0] expected_of(input int lane, input int symbol, input int tone);
    logic [271:0] entry;
    entry = record_at(lane, expect_record[lane][symbol_expect_first[lane][symbol] + tone]);
    return entry[191:0];
  endfunction

  // scoreboard, N words queued for each closed half

  logic [191:0] expected_word [2][QUEUE_DEPTH];
  int expected_tag [2][QUEUE_DEPTH];
  int expected_head [2] = '{0, 0};
  int expected_count [2] = '{0, 0};
  int fed_symbol [2][SYMBOL_LIMIT];
  int fed_tones [2][SYMBOL_LIMIT];
  int fed_skip [2][SYMBOL_LIMIT];
  int fed_head [2] = '{0, 0};
  int fed_count [2] = '{0, 0};

  int first_llr_cycle [2] = '{-1, -1};
  int last_llr_cycle [2] = '{-1, -1};
  int last_progress_cycle = 0;

  int r_state [2] = '{R_IDLE, R_IDLE};
  int first_word_slot [2] = '{-1, -1};
  int r_words [2] = '{0, 0};
  int load_tones [2] = '{980, 980};
  int pending_tones [2] = '{980, 980};
  int open_samples [2] = '{0, 0};
  bit llr_waiting [2] = '{1'b0, 1'b0};
  bit llr_valid_before [2] = '{1'b0, 1'b0};
  logic [191:0] llr_waiting_data [2];
  bit strobe_history [PAIR_STROBE_DELAY];

  // a fill holds the first tones of a symbol, all of them unless the packet has fewer, less the skipped tone (or -1)
  task automatic feed_symbol(input int lane, input int symbol, input int tones, input int skip);
    int slot;
    if (fed_count[lane] == SYMBOL_LIMIT) begin
      fail($sformatf("%s: more than %0d symbols fed and not closed", lane_name(lane), SYMBOL_LIMIT));
      return;
    end
    slot = (fed_head[lane] + fed_count[lane]) % SYMBOL_LIMIT;
    fed_symbol[lane][slot] = symbol;
    fed_tones[lane][slot] = tones;
    fed_skip[lane][slot] = skip;
    fed_count[lane]++;
  endtask

  // the fill in progress, dropped by a restart
  task automatic drop_fill(input int lane);
    if (open_samples[lane] != 0 && fed_count[lane] != 0)
      fed_count[lane]--;
    open_samples[lane] = 0;
  endtask

  task automatic close_half(input int lane, input bit by_strobe);
    int symbol;
    int slot;
    int tones;
    int fill_tones;
    int skip;
    int counted;

    if (fed_count[lane] == 0) begin
      fail($sformatf("%s: a half closed with %0d samples and no symbol fed", lane_name(lane), open_samples[lane]));
      open_samples[lane] = 0;
      return;
    end
    symbol = fed_symbol[lane][fed_head[lane]];
    fill_tones = fed_tones[lane][fed_head[lane]];
    skip = fed_skip[lane][fed_head[lane]];
    fed_head[lane] = (fed_head[lane] + 1) % SYMBOL_LIMIT;
    fed_count[lane]--;

    // a miscount here is the bench's own strobe placement going wrong
    counted = fill_tones < symbol_expect_count[lane][symbol] ? fill_tones : symbol_counted[lane][symbol];
    if (skip >= 0)
      counted--;
    if (open_samples[lane] != counted)
      fail($sformatf("%s: symbol %0d closed after %0d of its %0d counted samples", lane_name(lane), symbol,
                     open_samples[lane], counted));

    tones = load_tones[lane];
    if (by_strobe) begin
      strobe_closes[lane]++;
      missing_total[lane] = missing_total[lane] + tones - open_samples[lane];
      if (missing_total[lane] > 65535)
        missing_total[lane] = 65535;
    end
    halves_closed[lane]++;
    open_samples[lane] = 0;

    for (int t = 0; t < fill_tones; t++) begin
      if (expected_count[lane] == QUEUE_DEPTH) begin
        fail($sformatf("%s: more than %0d LLR words outstanding", lane_name(lane), QUEUE_DEPTH));
        return;
      end
      slot = (expected_head[lane] + expected_count[lane]) % QUEUE_DEPTH;
      expected_word[lane][slot] = t == skip ? 192'd0 : expected_of(lane, symbol, t);
      expected_tag[lane][slot] = symbol * 1024 + t;
      expected_count[lane]++;
    end
  endtask

  task automatic check_llr_word(input int lane, input int cycle);
    logic [191:0] word;
    int tag;
    int shown;

    if (expected_count[lane] == 0) begin
      fail($sformatf("%s: LLR word %h taken with no word expected", lane_name(lane), llr_data[lane]));
      return;
    end
    word = expected_word[lane][expected_head[lane]];
    tag = expected_tag[lane][expected_head[lane]];
    expected_head[lane] = (expected_head[lane] + 1) % QUEUE_DEPTH;
    expected_count[lane]--;

    if (llr_data[lane] !== word) begin
      fail($sformatf("%s: LLR word of %s symbol %0d tone %0d: expected %h, got %h", lane_name(lane), case_name[lane],
                     tag / 1024, tag % 1024, word, llr_data[lane]));
      shown = 0;
      for (int n = 0; n < 32 && shown < 4; n++)
        if (llr_data[lane][6 * n +: 6] !== word[6 * n +: 6]) begin
          $display("  LLR %0d: expected %0d, got %0d", n, $signed(word[6 * n +: 6]),
                   $signed(llr_data[lane][6 * n +: 6]));
          shown++;
        end
    end
    words_checked[lane]++;
    if (first_llr_cycle[lane] < 0)
      first_llr_cycle[lane] = cycle;
    last_llr_cycle[lane] = cycle;
    last_progress_cycle = cycle;
  endtask

  // core monitor, half a cycle after the drivers, so that each step describes the coming rising edge

  initial begin
    for (int i = 0; i < PAIR_STROBE_DELAY; i++)
      strobe_history[i] = 1'b0;
    forever begin
      @(negedge core_clk);
      #0.001;
      core_monitor_step();
    end
  end

  // a core reset empties the instance and drops every word it still owed
  task automatic flush_lane(input int lane);
    if (expected_count[lane] != 0 || fed_count[lane] != 0)
      $display("%s: core reset at cycle %0d drops %0d expected words and %0d fed symbols", lane_name(lane),
               core_reset_from, expected_count[lane], fed_count[lane]);
    words_dropped += expected_count[lane];
    expected_count[lane] = 0;
    fed_count[lane] = 0;
    r_state[lane] = R_IDLE;
    r_words[lane] = 0;
    open_samples[lane] = 0;
    halves_closed[lane] = 0;
    missing_total[lane] = 0;
    llr_waiting[lane] = 1'b0;
    llr_valid_before[lane] = 1'b0;
  endtask

  task automatic core_monitor_lane(input int lane, input int cycle);
    int grid_start;

    if ($isunknown({r_ready[lane], smp_ready[lane], llr_valid[lane]}))
      fail($sformatf("%s: unknown control output: r_ready %b smp_ready %b llr_valid %b", lane_name(lane),
                     r_ready[lane], smp_ready[lane], llr_valid[lane]));
    if (llr_valid[lane] === 1'b1 && $isunknown(llr_data[lane]))
      fail($sformatf("%s: llr_data has unknown bits while llr_valid is high", lane_name(lane)));

    // R words
    if (r_state[lane] == R_LOADING && r_words[lane] > 0 && r_ready[lane] !== 1'b1)
      fail($sformatf("%s: r_ready is low while the R load is LOADING", lane_name(lane)));
    if (r_valid[lane] && r_ready[lane] === 1'b1) begin
      if (r_state[lane] != R_LOADING) begin
        first_word_slot[lane] = cycle;
        if (open_samples[lane] != 0 || expected_count[lane] != 0)
          fail($sformatf("%s: a packet's first R word was accepted with the detector busy", lane_name(lane)));
        load_tones[lane] = pending_tones[lane];
        r_state[lane] = R_LOADING;
        r_words[lane] = 0;
      end
      r_words[lane]++;
      if (r_words[lane] == 2 * load_tones[lane])
        r_state[lane] = R_COMPLETE;
    end

    // samples, then the strobe as this instance sees it
    if (smp_valid[lane] && smp_ready[lane] === 1'b1) begin
      if (r_state[lane] == R_IDLE)
        fail($sformatf("%s: a sample was accepted in R state IDLE", lane_name(lane)));
      if (int'(smp_tone[lane]) < load_tones[lane]) begin
        open_samples[lane]++;
        if (open_samples[lane] >= load_tones[lane])
          close_half(lane, 1'b0);
      end
    end
    if (strobe_history[2 * lane] && open_samples[lane] > 0)
      close_half(lane, 1'b1);

    // LLR words
    if (llr_waiting[lane]) begin
      if (llr_valid[lane] !== 1'b1)
        fail($sformatf("%s: llr_valid fell before the word was taken", lane_name(lane)));
      else if (llr_data[lane] !== llr_waiting_data[lane])
        fail($sformatf("%s: llr_data changed before the word was taken", lane_name(lane)));
    end
    if (llr_valid[lane] === 1'b1 && llr_ready[lane])
      check_llr_word(lane, cycle);

    // issue slots, on the grid of the previous release for words that leave before a reset acts
    grid_start = cycle < core_reset_from + RESET_ACT_CYCLES - 1 ? release_before_reset : core_release_cycle;
    if (llr_valid[lane] === 1'b1 && !llr_valid_before[lane]) begin
      slot_checks++;
      if ((cycle - grid_start) % ISSUE_GRID_CYCLES != LLR_RISE_PHASE)
        fail($sformatf("%s: llr_valid rose at edge %0d after core reset release, off the issue grid (%0d mod %0d)",
                       lane_name(lane), cycle - grid_start, LLR_RISE_PHASE, ISSUE_GRID_CYCLES));
    end
    llr_valid_before[lane] = llr_valid[lane] === 1'b1;
    llr_waiting[lane] = llr_valid[lane] === 1'b1 && !llr_ready[lane];
    llr_waiting_data[lane] = llr_data[lane];
  endtask

  // the logic is in core reset in the cycles before the edges at which it takes the reset
  function automatic bit core_in_reset(input int cycle);
    return core_reset_from >= 0 && cycle >= core_reset_from + RESET_ACT_CYCLES - 1
           && cycle <= core_reset_to + RESET_FIRST_ACCESS_CYCLES - 1;
  endfunction

  // A strobe leaves the pair only if none of the four edges that load it, two in each instance, found the logic in
  // reset. A reset taken at the edge where it leaves does not stop it, because strobe_out shows its pin register.
  function automatic bit strobe_passed(input int cycle);
    for (int i = 1; i <= PAIR_STROBE_DELAY; i++)
      if (core_in_reset(cycle - i))
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic core_monitor_step();
    int cycle;
    cycle = core_cycle;
    if (!core_live)
      return;

    // From the third edge after the pin falls, where the logic takes the reset, to the second after it rises, where
    // it takes it for the last time, no port may take a transfer.
    if (core_reset_from >= 0 && cycle >= core_reset_from + RESET_ACT_CYCLES - 1
        && cycle <= core_reset_to + RESET_FIRST_ACCESS_CYCLES) begin
      if (r_ready !== 2'b00 || smp_ready !== 2'b00 || llr_valid !== 2'b00)
        fail($sformatf("core port open during core reset, east and west: r_ready %b smp_ready %b llr_valid %b", r_ready,
                       smp_ready, llr_valid));
      flush_lane(WEST);
      flush_lane(EAST);
    end
    else begin
      core_monitor_lane(WEST, cycle);
      core_monitor_lane(EAST, cycle);
    end

    if ($isunknown(strobe_out))
      fail("strobe_out is unknown");
    else if (strobe_out !== (strobe_history[PAIR_STROBE_DELAY - 1] && strobe_passed(cycle))) begin
      if (strobe_history[PAIR_STROBE_DELAY - 1] && !strobe_passed(cycle))
        fail("strobe_out is high for a strobe that the core reset should have stopped");
      else if (core_reset_from >= 0 && cycle == core_reset_from + RESET_ACT_CYCLES - 1)
        fail($sformatf("strobe_out is %b at the reset edge, its pin register held %b", strobe_out,
                       strobe_history[PAIR_STROBE_DELAY - 1]));
      else
        fail($sformatf("strobe_out is %b, strobe_in %0d cycles earlier was %b", strobe_out, PAIR_STROBE_DELAY,
                       strobe_history[PAIR_STROBE_DELAY - 1]));
    end
    for (int i = PAIR_STROBE_DELAY - 1; i > 0; i--)
      strobe_history[i] = strobe_history[i - 1];
    strobe_history[0] = strobe_in;

    if (expected_count[WEST] == 0 && expected_count[EAST] == 0)
      last_progress_cycle = cycle;
    if (cycle - last_progress_cycle > STALL_LIMIT) begin
      fail($sformatf("no LLR word for %0d cycles with %0d west and %0d east words expected", STALL_LIMIT,
                     expected_count[WEST], expected_count[EAST]));
      finish_run();
    end
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: the run passed %0d cycles", cycle_limit));
      finish_run();
    end
  endtask

  // register ring, one master at the pair's west end

  logic [1:0] model_modulation [2] = '{2'd3, 2'd3};
  logic [9:0] model_tone_count [2] = '{10'd980, 10'd980};
  logic [7:0] model_noise_weight [2] = '{8'd64, 8'd64};
  logic [15:0] ring_answer = '0;
  bit ring_answer_valid = 1'b0;
  int ring_answer_lane = -1;
  int ring_reset_serial = 0;
  int ring_reset_from = 0;
  int ring_reset_to = 1 << 30;
  realtime ring_release_time = 0.0;
  int ring_release_cycle = 0;
  bit frame_live = 1'b0;
  logic [8:0] ring_history [PAIR_RING_DELAY + 2];
  logic [7:0] frame_in_bytes [$];
  logic [7:0] frame_out_bytes [$];

  initial begin
    for (int i = 0; i <= PAIR_RING_DELAY + 1; i++)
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

  // the lane that serves a frame, or -1
  function automatic int serving_lane(input logic [7:0] hop);
    if (hop == 8'h00)
      return WEST;
    if (hop == 8'h01)
      return EAST;
    return -1;
  endfunction

  task automatic check_frame();
    int length;
    int lane;
    bit read;
    logic [7:0] expected;

    length = frame_in_bytes.size();
    lane = serving_lane(frame_in_bytes[0]);
    read = length >= 2 && !frame_in_bytes[1][7];
    if (length >= 4) begin
      frames_checked++;
      for (int i = 0; i < length; i++) begin
        expected = frame_in_bytes[i];
        if (i == 0)
          expected = forwarded_hop(forwarded_hop(frame_in_bytes[0]));
        if (frame_out_bytes[i] !== expected && !(i >= 2 && i <= 3 && lane >= 0 && read))
          fail($sformatf("ring frame %p left the pair as %p, byte %0d should be %h", frame_in_bytes, frame_out_bytes,
                         i, expected));
      end
      if (lane >= 0 && read) begin
        ring_answer = {frame_out_bytes[2], frame_out_bytes[3]};
        ring_answer_valid = !$isunknown(ring_answer);
        ring_answer_lane = lane;
        if ($isunknown(ring_answer))
          fail($sformatf("%s: read of ring address %h answered with unknown bits %h", lane_name(lane),
                         frame_in_bytes[1][6:0], ring_answer));
      end
    end
    frame_in_bytes.delete();
    frame_out_bytes.delete();
  endtask

  // A byte is lost when one of the four edges that carry it through the pair falls in the reset, which holds the
  // ring logic from the third edge after the pin falls to the second after it rises. The byte that leaves at that
  // third edge is not lost, since ring_out_frame shows its pin register there. A frame whose first byte is lost
  // is dropped whole. Both are judged as the byte leaves, since a reset can fall on bytes already inside.
  function automatic bit byte_live(input int cycle);
    return !(cycle >= ring_reset_from - 1 && cycle <= ring_reset_to + 1);
  endfunction

  task automatic ring_monitor_step();
    int cycle;
    int sent;
    bit live;
    bit in_frame;

    cycle = ring_cycle;
    sent = cycle - PAIR_RING_DELAY;
    for (int i = PAIR_RING_DELAY + 1; i > 0; i--)
      ring_history[i] = ring_history[i - 1];
    ring_history[0] = {ring_in_frame, ring_in_data};
    if (!ring_history[PAIR_RING_DELAY][8])
      frame_live = 1'b0;
    else if (!ring_history[PAIR_RING_DELAY + 1][8])
      frame_live = byte_live(sent);
    else
      frame_live = frame_live && byte_live(sent);
    live = ring_history[PAIR_RING_DELAY][8] ? frame_live : byte_live(sent);
    if (cycle < RESET_ACT_CYCLES)
      return;

    if ($isunknown(ring_out_frame)) begin
      fail("ring_out_frame is unknown");
      return;
    end
    if (ring_out_frame && $isunknown(ring_out_data))
      fail($sformatf("ring_out_data has unknown bits inside a frame: %h", ring_out_data));

    in_frame = live && ring_history[PAIR_RING_DELAY][8];
    if (ring_out_frame !== in_frame) begin
      if (ring_history[PAIR_RING_DELAY][8] && !live)
        fail("ring_out_frame is high for a byte that the ring reset should have dropped");
      else if (ring_reset_from > 0 && cycle == ring_reset_from + RESET_ACT_CYCLES - 1)
        fail($sformatf("ring_out_frame is %b at the ring reset edge, its pin register held %b",
                       ring_out_frame, in_frame));
      else
        fail($sformatf("ring_out_frame is %b, ring_in_frame %0d cycles earlier was %b", ring_out_frame,
                       PAIR_RING_DELAY, in_frame));
    end
    if (in_frame) begin
      frame_in_bytes.push_back(ring_history[PAIR_RING_DELAY][7:0]);
      frame_out_bytes.push_back(ring_out_data);
    end
    else begin
      if (frame_in_bytes.size() != 0)
        check_frame();
      if (live && ring_out_data !== ring_history[PAIR_RING_DELAY][7:0])
        fail($sformatf("idle ring_out_data is %h, ring_in_data %0d cycles earlier was %h", ring_out_data,
                       PAIR_RING_DELAY, ring_history[PAIR_RING_DELAY][7:0]));
    end
  endtask

  task automatic ring_idle(input int cycles);
    repeat (cycles)
      @(negedge ring_clk);
  endtask

  // one frame, returning once it has left the pair
  task automatic ring_frame(input logic [7:0] hop, input logic [7:0] command, input logic [15:0] data,
                            input int length, output logic [15:0] answer, output bit answered);
    int lane;
    int serial;
    bit dead;

    @(negedge ring_clk);
    serial = ring_reset_serial;
    dead = ring_rst_n !== 1'b1 || ring_cycle <= ring_reset_to + 1;
    ring_answer_valid = 1'b0;
    ring_answer_lane = -1;
    for (int i = 0; i < length; i++) begin
      ring_in_frame = 1'b1;
      case (i)
        0: ring_in_data = hop;
        1: ring_in_data = command;
        2: ring_in_data = data[15:8];
        3: ring_in_data = data[7:0];
        default: ring_in_data = 8'(next_random());
      endcase
      @(negedge ring_clk);
    end
    ring_in_frame = 1'b0;
    ring_in_data = 8'(next_random());

    lane = serving_lane(hop);
    if (!dead && serial == ring_reset_serial && lane >= 0 && command[7] && length >= 4) begin
      case (command[6:0])
        REG_MODULATION: model_modulation[lane] = data[1:0];
        REG_TONE_COUNT: model_tone_count[lane] = data[9:0];
        REG_NOISE_WEIGHT: model_noise_weight[lane] = data[7:0];
        default: ;
      endcase
    end

    repeat (PAIR_RING_DELAY + 1)
      @(negedge ring_clk);
    ring_in_data = 8'(next_random());
    answer = ring_answer;
    answered = ring_answer_valid && ring_answer_lane == lane && serial == ring_reset_serial;
  endtask

  task automatic ring_write(input int lane, input logic [6:0] address, input logic [15:0] data);
    logic [15:0] answer;
    bit answered;
    ring_frame(8'(lane), {1'b1, address}, data, 4, answer, answered);
  endtask

  task automatic check_ring_value(input int lane, input logic [6:0] address, input logic [15:0] value);
    logic [15:0] expected;
    reads_checked++;
    case (address)
      REG_ID: expected = 16'h4D44;
      REG_MODULATION: expected = {14'd0, model_modulation[lane]};
      REG_TONE_COUNT: expected = {6'd0, model_tone_count[lane]};
      REG_NOISE_WEIGHT: expected = {8'd0, model_noise_weight[lane]};
      REG_MISSING_TONES: expected = 16'(missing_total[lane]);
      REG_HALVES_DONE: expected = 16'(halves_closed[lane]);
      REG_STATUS: expected = {15'd0, r_state[lane] == R_COMPLETE};
      default: expected = 16'h0000;
    endcase
    if (value !== expected)
      fail($sformatf("%s: ring read of address %h gave %h, expected %h", lane_name(lane), address, value, expected));
  endtask

  // status is compared exactly, so read it only at rest
  task automatic ring_read_check(input int lane, input logic [6:0] address);
    logic [15:0] value;
    bit answered;
    ring_frame(8'(lane), {1'b0, address}, 16'(next_random()), 4 + random_below(2), value, answered);
    if (!answered)
      fail($sformatf("%s: no answer to a ring read of address %h", lane_name(lane), address));
    else
      check_ring_value(lane, address, value);
  endtask

  task automatic configure(input int lane, input int packet);
    ring_write(lane, REG_MODULATION, 16'(packet_mod[lane][packet]));
    ring_write(lane, REG_TONE_COUNT, 16'(packet_tones[lane][packet] % 1024));
    ring_write(lane, REG_NOISE_WEIGHT, 16'(packet_weight[lane][packet]));
  endtask

  task automatic check_status(input int lane);
    ring_read_check(lane, REG_MISSING_TONES);
    ring_read_check(lane, REG_HALVES_DONE);
    ring_read_check(lane, REG_STATUS);
  endtask

  // core traffic; drivers change inputs only at a falling edge of core_clk

  int llr_ready_percent [2] = '{100, 100};

  initial begin
    forever begin
      @(negedge core_clk);
      for (int lane = 0; lane < 2; lane++)
        llr_ready[lane] = llr_ready_percent[lane] >= 100 || random_below(100) < llr_ready_percent[lane];
    end
  end

  task automatic align_core();
    if ($realtime != core_negedge_time)
      @(negedge core_clk);
  endtask

  task automatic idle_core(input int cycles);
    repeat (cycles)
      @(negedge core_clk);
  endtask

  // a slot is the core_cycle count seen at a falling edge; what is presented there is taken at the next rising edge
  task automatic wait_slot(input int slot);
    align_core();
    while (core_cycle < slot)
      @(negedge core_clk);
    if (core_cycle > slot)
      fail($sformatf("the bench reached slot %0d late, at %0d", slot, core_cycle));
  endtask

  task automatic send_rword(input int lane, input logic [255:0] word);
    align_core();
    r_data[lane] = word;
    r_valid[lane] = 1'b1;
    while (r_ready[lane] !== 1'b1)
      @(negedge core_clk);
    @(negedge core_clk);
    r_valid[lane] = 1'b0;
  endtask

  task automatic send_rwords(input int lane, input int packet);
    pending_tones[lane] = packet_tones[lane][packet];
    for (int i = 0; i < packet_rword_count[lane][packet]; i++)
      send_rword(lane, rword_of(lane, packet, i));
  endtask

  // words of a load that no half will read, for a packet of the given tone count
  task automatic send_filler_rwords(input int lane, input int count, input int tones);
    pending_tones[lane] = tones;
    for (int i = 0; i < count; i++)
      send_rword(lane, {8{next_random()}});
  endtask

  task automatic present_entry(input int lane, input int symbol, input int index);
    logic [271:0] entry;
    entry = sample_of(lane, symbol, index);
    smp_data[lane] = entry[95:0];
    smp_tone[lane] = entry[105:96];
    smp_valid[lane] = 1'b1;
  endtask

  task automatic present_sample(input int lane, input int symbol, input int index);
    if (index == 0)
      feed_symbol(lane, symbol, symbol_expect_count[lane][symbol], -1);
    present_entry(lane, symbol, index);
  endtask

  // timed samples, one a cycle from a fixed slot
  task automatic send_timed(input int lane, input int symbol, input int first, input int count, input int start);
    for (int i = 0; i < count; i++) begin
      wait_slot(start + i);
      present_sample(lane, symbol, first + i);
      if (smp_ready[lane] !== 1'b1) begin
        fail($sformatf("%s: smp_ready is low in slot %0d, where the timed sample %0d of symbol %0d is due",
                       lane_name(lane), start + i, first + i, symbol));
        while (smp_ready[lane] !== 1'b1)
          @(negedge core_clk);
      end
    end
    @(negedge core_clk);
    smp_valid[lane] = 1'b0;
  endtask

  // paced samples
  task automatic send_paced(input int lane, input int symbol, input int start);
    wait_slot(start);
    for (int i = 0; i < symbol_sample_count[lane][symbol]; i++) begin
      present_sample(lane, symbol, i);
      while (smp_ready[lane] !== 1'b1)
        @(negedge core_clk);
      @(negedge core_clk);
    end
    smp_valid[lane] = 1'b0;
  endtask

  task automatic pulse_strobe(input int slot);
    wait_slot(slot);
    strobe_in = 1'b1;
    @(negedge core_clk);
    strobe_in = 1'b0;
  endtask

  task automatic wait_detector_idle();
    while (expected_count[WEST] != 0 || expected_count[EAST] != 0 || llr_waiting[WEST] || llr_waiting[EAST])
      @(negedge core_clk);
    idle_core(4);
  endtask

  task automatic wait_r_complete(input int lane);
    while (!(r_state[lane] == R_COMPLETE && r_words[lane] == 2 * load_tones[lane]))
      @(negedge core_clk);
  endtask

  task automatic drain();
    wait_detector_idle();
    idle_core(200);
    for (int lane = 0; lane < 2; lane++)
      if (fed_count[lane] != 0)
        fail($sformatf("%s: %0d fed symbols never closed", lane_name(lane), fed_count[lane]));
  endtask

  // resets; the ring reset pin changes at a falling edge of ring_clk

  task automatic ring_reset_assert();
    ring_rst_n = 1'b0;
    ring_reset_serial++;
    ring_reset_from = ring_cycle;
    ring_reset_to = 1 << 30;
    ring_answer_valid = 1'b0;
    for (int lane = 0; lane < 2; lane++) begin
      model_modulation[lane] = 2'd3;
      model_tone_count[lane] = 10'd980;
      model_noise_weight[lane] = 8'd64;
    end
  endtask

  task automatic ring_reset_release();
    ring_rst_n = 1'b1;
    ring_reset_to = ring_cycle;
    ring_release_time = $realtime;
    ring_release_cycle = ring_cycle;
  endtask

  // the pin falls at a falling edge of core_clk and stays low at the given number of rising edges
  task automatic core_reset_pulse(input int width);
    @(negedge core_clk);
    strobe_in = 1'b0;
    core_rst_n = 1'b0;
    core_reset_from = core_cycle;
    release_before_reset = core_release_cycle;
    core_reset_to = 1 << 30;
    repeat (width)
      @(negedge core_clk);
    core_rst_n = 1'b1;
    core_reset_to = core_cycle;
    core_release_cycle = core_cycle;

    // after a pulse of one edge the monitor empties the instances only in the next cycle, and a driver started now must
    // not take the dropped packet's state for the next one
    for (int lane = 0; lane < 2; lane++)
      r_state[lane] = R_IDLE;
  endtask

  task automatic start_up();
    // a random power-up state is not judged: the design's assertions start once the core reset has passed its
    // synchroniser, some cycles after time 0
    $assertoff;
    repeat (4)
      @(negedge ring_clk);
    ring_reset_release();
    repeat (20)
      @(negedge core_clk);
    $asserton;
    core_rst_n = 1'b1;
    core_release_cycle = core_cycle;
    repeat (3)
      @(negedge core_clk);
    core_live = 1'b1;

    // the fill tags of both instances are cleared in 256 cycles after the core reset
    idle_core(300);
  endtask

  // runs

  int earliest_hits [2] = '{0, 0};
  int latest_hits [2] = '{0, 0};

  // end of one symbol, row strobe and start of the next, both instances at one sample a cycle.
  // a negative index leaves that part out.
  task automatic timed_boundary(input int packet, input int old_index, input int new_index, input int offset,
                                input int gap, input int placement);
    int first_symbol;
    int base;
    int tail [2];
    int head [2];
    int old_symbol;
    int new_symbol;
    int last_slot [2];
    int first_slot [2];
    int earliest;
    int latest;
    int strobe_slot;

    wait_detector_idle();
    first_symbol = packet_symbol_first[WEST][packet];
    old_symbol = old_index < 0 ? -1 : first_symbol + old_index;
    new_symbol = new_index < 0 ? -1 : first_symbol + new_index;
    base = core_cycle + 2;

    for (int lane = 0; lane < 2; lane++) begin
      tail[lane] = old_symbol < 0 ? 0 : TAIL_SAMPLES;
      head[lane] = new_symbol < 0 ? 0 : symbol_sample_count[lane][new_symbol] - TAIL_SAMPLES;
      last_slot[lane] = base + lane * offset + tail[lane] - 1;
      first_slot[lane] = last_slot[lane] + (old_symbol < 0 ? 1 : gap);
    end

    earliest = last_slot[WEST] > last_slot[EAST] ? last_slot[WEST] - 1 : last_slot[EAST] - 1;
    latest = first_slot[WEST] - 2 < first_slot[EAST] - 4 ? first_slot[WEST] - 2 : first_slot[EAST] - 4;
    strobe_slot = placement == STROBE_EARLIEST ? earliest : latest;
    if (old_symbol >= 0) begin
      if (earliest > latest)
        fail($sformatf("no strobe window for offset %0d and gap %0d", offset, gap));
      for (int lane = 0; lane < 2; lane++) begin
        if (strobe_slot == last_slot[lane] - 1)
          earliest_hits[lane]++;
        if (new_symbol >= 0 && strobe_slot == first_slot[lane] - 2 * lane - 2)
          latest_hits[lane]++;
      end
    end

    fork
      begin
        if (old_symbol >= 0)
          send_timed(WEST, old_symbol, symbol_sample_count[WEST][old_symbol] - TAIL_SAMPLES, TAIL_SAMPLES,
                     base);
        if (new_symbol >= 0)
          send_timed(WEST, new_symbol, 0, head[WEST], first_slot[WEST]);
      end
      begin
        if (old_symbol >= 0)
          send_timed(EAST, old_symbol, symbol_sample_count[EAST][old_symbol] - TAIL_SAMPLES, TAIL_SAMPLES,
                     base + offset);
        if (new_symbol >= 0)
          send_timed(EAST, new_symbol, 0, head[EAST], first_slot[EAST]);
      end
      begin
        if (old_symbol >= 0)
          pulse_strobe(strobe_slot);
      end
    join
  endtask

  task automatic run_strobe_window();
    int plays;
    int offsets [6] = '{0, 0, 2, 2, 0, 2};
    int gaps [6] = '{4, 4, 4, 4, 3, 3};
    int placements [6] = '{STROBE_EARLIEST, STROBE_LATEST, STROBE_EARLIEST, STROBE_LATEST, STROBE_EARLIEST,
                           STROBE_LATEST};
    int symbols;

    load_case(WEST, "missing");
    load_case(EAST, "missing");
    configure(WEST, 0);
    configure(EAST, 0);
    ring_idle(4);
    symbols = packet_symbol_count[WEST][0];

    foreach (offsets[p]) begin
      $display("packet %0d: east %0d cycles behind west, gap %0d, strobe at the %s allowed cycle", p, offsets[p],
               gaps[p], placements[p] == STROBE_EARLIEST ? "earliest" : "latest");
      fork
        send_rwords(WEST, 0);
        send_rwords(EAST, 0);
      join
      wait_r_complete(WEST);
      wait_r_complete(EAST);
      for (int s = 0; s <= symbols; s++)
        timed_boundary(0, s - 1, s < symbols ? s : -1, offsets[p], gaps[p], placements[p]);
      drain();
    end

    $display("strobe_window: earliest cycle met %0d times for west and %0d for east, latest %0d and %0d",
             earliest_hits[WEST], earliest_hits[EAST], latest_hits[WEST], latest_hits[EAST]);
    for (int lane = 0; lane < 2; lane++) begin
      if (earliest_hits[lane] == 0 || latest_hits[lane] == 0)
        fail($sformatf("%s: the strobe window was not met at both of its ends", lane_name(lane)));
      if (strobe_closes[lane] == 0)
        fail($sformatf("%s: no half was closed by the strobe", lane_name(lane)));
    end

    idle_core(1500);
    for (int lane = 0; lane < 2; lane++)
      check_status(lane);
  endtask

  // whole row, east two cycles behind west
  task automatic play_row(input int packet);
    fork
      send_rwords(WEST, packet);
      send_rwords(EAST, packet);
      begin
        int symbol;
        int start;
        int strobe_slot;
        while (r_state[WEST] == R_IDLE || r_state[EAST] == R_IDLE)
          @(negedge core_clk);
        start = core_cycle + 2;
        for (int s = 0; s < packet_symbol_count[WEST][packet]; s++) begin
          symbol = packet_symbol_first[WEST][packet] + s;
          fork
            send_paced(WEST, symbol, start);
            send_paced(EAST, symbol, start + 2);
          join
          strobe_slot = core_cycle;
          pulse_strobe(strobe_slot);
          start = strobe_slot + 2;
        end
      end
    join
  endtask

  bit lane_sent [2] = '{1'b0, 1'b0};

  // one instance at a time, so that the other's filling half is empty at each strobe
  task automatic play_lane(input int lane, input int packet);
    fork
      send_rwords(lane, packet);
      begin
        int symbol;
        int start;
        int strobe_slot;
        while (r_state[lane] == R_IDLE)
          @(negedge core_clk);
        start = core_cycle + 2;
        for (int s = 0; s < packet_symbol_count[lane][packet]; s++) begin
          symbol = packet_symbol_first[lane][packet] + s;
          send_paced(lane, symbol, start);
          strobe_slot = core_cycle;
          pulse_strobe(strobe_slot);
          start = strobe_slot + 2 + 2 * lane;
        end
        lane_sent[lane] = 1'b1;
      end
    join
  endtask

  task automatic run_ring();
    logic [15:0] answer;
    bit answered;

    load_case(WEST, "missing");
    load_case(EAST, "short");

    // reset values, served frames leaving with hop 0x80
    for (int lane = 0; lane < 2; lane++) begin
      ring_read_check(lane, REG_ID);
      ring_read_check(lane, REG_MODULATION);
      ring_read_check(lane, REG_TONE_COUNT);
      ring_read_check(lane, REG_NOISE_WEIGHT);
      ring_read_check(lane, 7'h7F);
      check_status(lane);
    end

    // frames for later instances
    ring_frame(8'h02, {1'b0, REG_ID}, 16'h1234, 4, answer, answered);
    ring_frame(8'h05, {1'b1, REG_NOISE_WEIGHT}, 16'h0011, 5, answer, answered);
    ring_frame(8'h80, {1'b1, REG_MODULATION}, 16'h0000, 4, answer, answered);
    ring_frame(8'hC3, {1'b0, REG_MODULATION}, 16'hBEEF, 6, answer, answered);
    ring_frame(8'h7F, {1'b1, REG_TONE_COUNT}, 16'h0001, 4, answer, answered);

    // different configurations
    configure(WEST, 0);
    configure(EAST, 0);
    ring_write(EAST, 7'h12, 16'hFFFF);
    for (int lane = 0; lane < 2; lane++)
      for (int address = REG_ID; address <= REG_NOISE_WEIGHT; address++)
        ring_read_check(lane, 7'(address));
    ring_read_check(EAST, 7'h12);
    ring_idle(4);

    // each with its own configuration, east taking words at half rate
    llr_ready_percent[EAST] = 50;
    fork
      play_lane(WEST, 0);
      begin
        while (!lane_sent[WEST])
          @(negedge core_clk);
        play_lane(EAST, 0);
      end
    join
    drain();
    llr_ready_percent[EAST] = 100;

    idle_core(1500);
    for (int lane = 0; lane < 2; lane++) begin
      check_status(lane);
      ring_read_check(lane, REG_NOISE_WEIGHT);
    end
    if (strobe_closes[WEST] == 0)
      fail("west: no half was closed by the strobe");
  endtask

  // a write of MODULATION to west cut by the ring reset after its command byte, then a whole write to east in reset;
  // the pin falls an even or odd number of ring_clk cycles after the previous release, as parity says
  task automatic ring_reset_in_frame(input int parity);
    @(negedge ring_clk);
    if ((ring_cycle - ring_release_cycle) % 2 != parity)
      @(negedge ring_clk);
    ring_in_frame = 1'b1;
    ring_in_data = 8'h00;
    @(negedge ring_clk);
    ring_in_data = {1'b1, REG_MODULATION};
    @(negedge ring_clk);
    ring_in_data = 8'h00;
    ring_reset_assert();
    @(negedge ring_clk);
    ring_in_data = 8'h02;
    @(negedge ring_clk);
    ring_in_frame = 1'b0;

    @(negedge ring_clk);
    ring_in_frame = 1'b1;
    ring_in_data = 8'h01;
    @(negedge ring_clk);
    ring_in_data = {1'b1, REG_NOISE_WEIGHT};
    @(negedge ring_clk);
    ring_in_data = 8'h00;
    @(negedge ring_clk);
    ring_in_data = 8'h05;
    @(negedge ring_clk);
    ring_in_frame = 1'b0;
    ring_in_data = 8'h00;
  endtask

  task automatic run_ring_reset();
    int words_before;
    realtime copy_time;

    load_case(WEST, "short");
    load_case(EAST, "short");

    // four and five configuration writes to each instance since the last ring reset, each with the pin falling an
    // even and an odd number of ring_clk cycles after the last release
    for (int round = 0; round < 4; round++) begin
      configure(WEST, 0);
      configure(EAST, 0);
      if (round >= 2) begin
        ring_write(WEST, REG_NOISE_WEIGHT, 16'(packet_weight[WEST][0]));
        ring_write(EAST, REG_NOISE_WEIGHT, 16'(packet_weight[EAST][0]));
      end
      ring_idle(4);

      // the packet in progress keeps the configuration it sampled, through a tone count write and the reset
      words_before = words_checked[EAST];
      fork
        play_row(0);
        begin
          while (words_checked[EAST] < words_before + 8)
            @(negedge core_clk);
          ring_write(WEST, REG_TONE_COUNT, 16'(packet_tones[WEST][0] - 7));
          ring_write(EAST, REG_TONE_COUNT, 16'(packet_tones[EAST][0] + 7));
          ring_reset_in_frame(round % 2);
        end
      join
      $display("ring reset after %0d configuration writes to each instance, %0d ring cycles after the last release",
               4 + round / 2, ring_reset_from - ring_release_cycle);
      wait_detector_idle();

      // A read in the first cycle after the reset, and both next packets' first R words at the specification's bound
      // for the core copy, counted from the first ring_clk edge of working logic. Twice the old packet's words then
      // leave the load in LOADING, because the reset tone count of 980 holds.
      @(negedge ring_clk);
      ring_reset_release();
      copy_time = ring_release_time + (real'(RESET_FIRST_ACCESS_CYCLES) + 0.5) * RING_PERIOD_NS + CORE_COPY_NS;
      fork
        begin
          repeat (RESET_FIRST_ACCESS_CYCLES - 1)
            @(negedge ring_clk);
          ring_read_check(WEST, REG_MODULATION);
          ring_read_check(EAST, REG_MODULATION);
          ring_read_check(WEST, REG_TONE_COUNT);
          ring_read_check(EAST, REG_NOISE_WEIGHT);
        end
        begin
          align_core();
          while ($realtime < copy_time)
            @(negedge core_clk);
          fork
            send_filler_rwords(WEST, packet_rword_count[WEST][0], 980);
            send_filler_rwords(EAST, packet_rword_count[EAST][0], 980);
          join
        end
      join
      idle_core(1000);
      ring_read_check(WEST, REG_STATUS);
      ring_read_check(EAST, REG_STATUS);

      fork
        send_filler_rwords(WEST, 2 * 980 - packet_rword_count[WEST][0], 980);
        send_filler_rwords(EAST, 2 * 980 - packet_rword_count[EAST][0], 980);
      join
      idle_core(1000);
      for (int lane = 0; lane < 2; lane++) begin
        if (r_state[lane] != R_COMPLETE)
          fail($sformatf("%s: the load of 980 tones did not complete", lane_name(lane)));
        check_status(lane);
        ring_read_check(lane, REG_ID);
        ring_read_check(lane, REG_TONE_COUNT);
      end
    end
  endtask

  localparam int SINGLE_TONE_FILLS = 32768;

  // One tone a packet, so that every sample fills and closes a half. Tone 0 of the case's symbols in turn gives the
  // case's own words for tone 0.
  task automatic fill_single_tones(input int lane, input int fills);
    int symbols;
    int symbol;
    int index;
    logic [271:0] entry;

    pending_tones[lane] = 1;
    send_rword(lane, rword_of(lane, 0, 0));
    send_rword(lane, rword_of(lane, 0, 1));
    symbols = packet_symbol_count[lane][0];
    for (int f = 0; f < fills; f++) begin
      symbol = packet_symbol_first[lane][0] + f % symbols;
      index = -1;
      for (int i = 0; i < symbol_sample_count[lane][symbol]; i++) begin
        entry = sample_of(lane, symbol, i);
        if (entry[105:96] == 10'd0)
          index = i;
      end
      if (index < 0) begin
        fail($sformatf("%s: symbol %0d has no sample of tone 0", lane_name(lane), symbol));
        return;
      end
      entry = sample_of(lane, symbol, index);
      feed_symbol(lane, symbol, 1, -1);
      smp_data[lane] = entry[95:0];
      smp_tone[lane] = 10'd0;
      smp_valid[lane] = 1'b1;
      while (smp_ready[lane] !== 1'b1)
        @(negedge core_clk);
      @(negedge core_clk);
    end
    smp_valid[lane] = 1'b0;
  endtask

  // Fill tags past 2^15, then whole symbols in both halves. The 32,768 fills take about 520,000 cycles, so this run
  // is left out of the sign-off runs and is started by hand.
  task automatic run_fill_tags();
    cycle_limit = SINGLE_TONE_FILLS * 20 + 40000;
    load_case(WEST, "short");
    load_case(EAST, "short");
    for (int lane = 0; lane < 2; lane++) begin
      ring_write(lane, REG_MODULATION, 16'(packet_mod[lane][0]));
      ring_write(lane, REG_TONE_COUNT, 16'd1);
      ring_write(lane, REG_NOISE_WEIGHT, 16'(packet_weight[lane][0]));
    end
    ring_idle(4);
    fork
      fill_single_tones(WEST, SINGLE_TONE_FILLS);
      fill_single_tones(EAST, SINGLE_TONE_FILLS);
    join
    wait_detector_idle();
    $display("fill_tags: %0d halves closed in west and %0d in east", halves_closed[WEST], halves_closed[EAST]);

    configure(WEST, 0);
    configure(EAST, 0);
    ring_idle(4);
    play_row(0);
    drain();
    idle_core(1500);
    for (int lane = 0; lane < 2; lane++)
      check_status(lane);
  endtask

  localparam int RESTART_SAMPLES = 5;

  // A complete symbol closes one half, which is being detected when the restart acts, and part of the next symbol
  // fills the other half. The detected half must finish, the filling half is dropped, and r_ready must then rise for
  // the next packet, which stays low as long as a half is left filling.
  task automatic restart_lane(input int lane);
    int symbol;
    int start;

    symbol = packet_symbol_first[lane][0];
    start = core_cycle + 2;
    send_paced(lane, symbol, start);
    for (int i = 0; i < RESTART_SAMPLES; i++) begin
      present_sample(lane, symbol + 1, i);
      while (smp_ready[lane] !== 1'b1)
        @(negedge core_clk);
      @(negedge core_clk);
    end
    smp_valid[lane] = 1'b0;
    if (expected_count[lane] == 0)
      fail($sformatf("%s: the complete half has left before the restart", lane_name(lane)));

    ring_write(lane, REG_CONTROL, 16'h0001);
    drop_fill(lane);
    r_state[lane] = R_IDLE;
    r_words[lane] = 0;
    $display("%s: restart with %0d words of the detected half still to leave", lane_name(lane), expected_count[lane]);
    wait_detector_idle();
    if (r_ready[lane] !== 1'b1)
      fail($sformatf("%s: r_ready is low in R state IDLE with the detector idle after the restart", lane_name(lane)));
    idle_core(1500);
    check_status(lane);
  endtask

  task automatic run_restart();
    load_case(WEST, "short");
    load_case(EAST, "short");
    for (int lane = 0; lane < 2; lane++) begin
      configure(lane, 0);
      ring_idle(4);
      send_rwords(lane, 0);
      wait_r_complete(lane);
      restart_lane(lane);
    end

    // the next packet on both, 256-QAM tones whose far-side keys lie one apart in neighbouring states
    load_case(WEST, "keys");
    load_case(EAST, "keys");
    configure(WEST, 0);
    configure(EAST, 0);
    ring_idle(4);
    play_row(0);
    drain();
    idle_core(1500);
    for (int lane = 0; lane < 2; lane++)
      check_status(lane);
  endtask

  localparam int TAG_GAP_CYCLES = 65535;

  // Fill tags count fills, not cycles. Tone 0 of a half is written, then left out of the fill of that half that starts
  // 65,535 cycles later, when a tag taken from a free-running count would repeat. Its word must be zero.
  task automatic run_tag_gap();
    int first_slot;
    int last_slot;

    cycle_limit = TAG_GAP_CYCLES + 10000;
    load_case(WEST, "short");
    load_case(EAST, "short");
    configure(WEST, 0);
    configure(EAST, 0);
    ring_idle(4);
    fork
      send_rwords(WEST, 0);
      send_rwords(EAST, 0);
    join
    wait_r_complete(WEST);
    wait_r_complete(EAST);

    first_slot = core_cycle + 2;
    fork
      send_timed(WEST, packet_symbol_first[WEST][0], 0, symbol_sample_count[WEST][0], first_slot);
      send_timed(EAST, packet_symbol_first[EAST][0], 0, symbol_sample_count[EAST][0], first_slot);
    join
    fork
      send_paced(WEST, packet_symbol_first[WEST][0] + 1, core_cycle + 2);
      send_paced(EAST, packet_symbol_first[EAST][0] + 1, core_cycle + 2);
    join
    wait_detector_idle();

    for (int lane = 0; lane < 2; lane++)
      feed_symbol(lane, packet_symbol_first[lane][0] + 2, symbol_expect_count[lane][packet_symbol_first[lane][0] + 2], 0);
    last_slot = first_slot + TAG_GAP_CYCLES + symbol_sample_count[WEST][0] - 2;
    for (int i = 1; i < symbol_sample_count[WEST][0]; i++) begin
      wait_slot(first_slot + TAG_GAP_CYCLES + i - 1);
      for (int lane = 0; lane < 2; lane++) begin
        present_entry(lane, packet_symbol_first[lane][0] + 2, i);
        if (smp_ready[lane] !== 1'b1)
          fail($sformatf("%s: smp_ready is low where the first sample of the later fill is due", lane_name(lane)));
      end
    end
    @(negedge core_clk);
    smp_valid = '0;
    pulse_strobe(last_slot + 1);
    drain();
    idle_core(1500);
    for (int lane = 0; lane < 2; lane++)
      check_status(lane);
  endtask

  // A configuration write and the next packet's first R word close together. Edge W is the ring_clk rising edge at
  // which an instance's register takes a write. A first R word accepted at one of the first three core_clk rising edges
  // after W keeps the previous configuration, and one accepted at the fifth or later takes the new one (interface
  // specification, section Registers).
  localparam int COPY_OLD_LAST_EDGE = 3;
  localparam int COPY_NEW_FIRST_EDGE = 5;

  // Writes NOISE_WEIGHT of one instance and plays the packet so that its first R word is accepted at the given core_clk
  // rising edge after W (2 or later). ring_frame presents byte i at the i-th falling edge of ring_clk after its first one, so the
  // fourth byte enters west's pin register at the rising edge after falling edge 3, and west's register takes the
  // write one cycle later. East sees every byte two cycles after west.
  task automatic write_then_packet(input int lane, input logic [7:0] weight, input int edge_after, input int packet);
    int slot;
    realtime w_time;

    fork
      ring_write(lane, REG_NOISE_WEIGHT, {8'd0, weight});
      begin
        repeat (4)
          @(negedge ring_clk);
        repeat (2 + 2 * lane)
          @(posedge ring_clk);
        w_time = $realtime;
        // a core_clk edge at the same instant as W does not yet see the write, in the synchronizer as here
        #0.001;
        @(posedge core_clk);
        repeat (edge_after - 1)
          @(negedge core_clk);
        slot = core_cycle;
        if (r_ready[lane] !== 1'b1)
          fail($sformatf("%s: r_ready is low in the slot before core_clk edge %0d after the write", lane_name(lane),
                         edge_after));
        play_lane(lane, packet);
        if (first_word_slot[lane] != slot)
          fail($sformatf("%s: the first R word was taken in slot %0d, not in slot %0d (core_clk edge %0d after the write)",
                         lane_name(lane), first_word_slot[lane], slot, edge_after));
      end
    join
    $display("%s: NOISE_WEIGHT %0d written at %0t ns, first R word at core_clk edge %0d after it", lane_name(lane), weight,
             w_time, edge_after);
  endtask

  // Four rounds for each instance. Five writes a round turn the configuration toggle in the other direction in each
  // round, and the rounds take the first R word at edges 2, 2, 3 and 3, so that both directions meet both edges. The
  // case's expected words hold for its own noise weight only: the packet after the first write must keep it, and the
  // packet after the second write must take it back.
  task automatic run_copy_window();
    int weight;
    int other;

    load_case(WEST, "short");
    load_case(EAST, "short");
    for (int round = 0; round < 4; round++) begin
      for (int lane = 0; lane < 2; lane++) begin
        weight = packet_weight[lane][0];
        other = weight > 32 ? weight / 2 : weight * 3;
        configure(lane, 0);
        ring_idle(4);
        write_then_packet(lane, 8'(other), round < 2 ? COPY_OLD_LAST_EDGE - 1 : COPY_OLD_LAST_EDGE, 0);
        drain();
        write_then_packet(lane, 8'(weight), COPY_NEW_FIRST_EDGE, 0);
        drain();
      end
    end
    idle_core(1500);
    for (int lane = 0; lane < 2; lane++) begin
      check_status(lane);
      ring_read_check(lane, REG_NOISE_WEIGHT);
    end
  endtask

  // Core reset pulses while both instances detect at full rate, of 1 to 3 edges at each of the 16 phases of the issue
  // grid, and of 4 to 6 edges at every fourth phase. Each next packet is offered its first R words from the release.
  task automatic check_prompt_load();
    for (int lane = 0; lane < 2; lane++)
      if (first_word_slot[lane] != core_reset_to + RESET_FIRST_ACCESS_CYCLES + 1)
        fail($sformatf("%s: the first R word was taken at edge %0d after the release, not at edge %0d",
                       lane_name(lane), first_word_slot[lane] - core_reset_to + 1, RESET_FIRST_ACCESS_CYCLES + 2));
  endtask

  task automatic run_core_pulse();
    int words;

    load_case(WEST, "keys");
    load_case(EAST, "keys");
    configure(WEST, 0);
    configure(EAST, 0);
    ring_idle(4);
    for (int width = 1; width <= 6; width++) begin
      $display("core reset pulses of %0d edges", width);
      for (int phase = 0; phase < ISSUE_GRID_CYCLES; phase += width <= 3 ? 1 : 4) begin
        play_row(0);
        if (core_reset_from >= 0)
          check_prompt_load();
        words = words_checked[EAST];
        while (words_checked[EAST] < words + 1 + (width + phase) % 3)
          @(negedge core_clk);

        // The pin falls in the cycle whose count from the last release is the phase. A strobe two cycles before it
        // leaves the pair at the reset edge, and one a cycle before it must be stopped by the reset in east. No half
        // is filling here, so neither closes one.
        align_core();
        while ((core_cycle + 2 - core_release_cycle) % ISSUE_GRID_CYCLES != phase)
          @(negedge core_clk);
        strobe_in = (width + phase) % 2 == 0;
        @(negedge core_clk);
        strobe_in = (width + phase) % 2 == 1;
        core_reset_pulse(width);
      end
    end
    play_row(0);
    check_prompt_load();
    drain();
    idle_core(1500);
    for (int lane = 0; lane < 2; lane++)
      check_status(lane);
  endtask

  task automatic run_workload();
    real cycles_per_word;
    real rate;
    real pair_rate;

    cycle_limit = 90000;
    load_case(WEST, "workload");
    load_case(EAST, "workload");
    configure(WEST, 0);
    configure(EAST, 0);
    ring_idle(4);
    play_row(0);
    drain();

    pair_rate = 0.0;
    for (int lane = 0; lane < 2; lane++) begin
      cycles_per_word = real'(last_llr_cycle[lane] - first_llr_cycle[lane]) / real'(words_checked[lane] - 1);
      rate = 1000.0 / (core_period_ns * cycles_per_word);
      pair_rate += rate;
      $display("workload %s: %0d LLR words from cycle %0d to %0d, %.3f cycles a word, %.2f M words a second",
               lane_name(lane), words_checked[lane], first_llr_cycle[lane], last_llr_cycle[lane], cycles_per_word,
               rate);
      if (cycles_per_word > WORKLOAD_CYCLES_PER_WORD)
        fail($sformatf("%s: sustained rate is %.3f cycles a word, above %.2f", lane_name(lane), cycles_per_word,
                       WORKLOAD_CYCLES_PER_WORD));
    end
    $display("FIGURE mtones_per_s %.2f", pair_rate);

    idle_core(1500);
    for (int lane = 0; lane < 2; lane++)
      check_status(lane);
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    case (test_name)
      "strobe_window": random_state = 32'h7061_0001;
      "ring": random_state = 32'h7061_0002;
      "ring_reset": random_state = 32'h7061_0004;
      "fill_tags": random_state = 32'h7061_0005;
      "restart": random_state = 32'h7061_0006;
      "tag_gap": random_state = 32'h7061_0007;
      "copy_window": random_state = 32'h7061_0008;
      "core_pulse": random_state = 32'h7061_0009;
      default: random_state = 32'h7061_0003;
    endcase

    start_up();
    case (test_name)
      "strobe_window": run_strobe_window();
      "ring": run_ring();
      "ring_reset": run_ring_reset();
      "fill_tags": run_fill_tags();
      "restart": run_restart();
      "tag_gap": run_tag_gap();
      "copy_window": run_copy_window();
      "core_pulse": run_core_pulse();
      "workload": run_workload();
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

endmodule
