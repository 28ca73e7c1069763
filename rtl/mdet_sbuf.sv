module mdet_sbuf (
  input  logic        clock,
  input  logic        core_reset,
  input  logic        scan_en,

  input  logic        smp_valid,
  output logic        smp_ready,
  input  logic [95:0] smp_data,
  input  logic [9:0]  smp_tone,

  input  logic        strobe_in,
  output logic        strobe_out,

  input  logic        r_open_next,
  input  logic        first_accept,
  input  logic [9:0]  config_tones,
  input  logic [9:0]  packet_tones,
  input  logic        restart,

  input  logic        start_detection,
  input  logic        sample_read,
  input  logic        read_half,
  input  logic [9:0]  read_tone,
  input  logic        read_last,

  output logic        half_waiting,
  output logic        waiting_half,
  output logic        samples_idle_next,

  output logic [95:0] tone_sample,
  output logic        tone_missing,

  output logic [15:0] status_missing,
  output logic [15:0] status_halves
);

  typedef enum logic [1:0] {
    EMPTY,
    FILLING,
    WAITING,
    DETECTING
  } half_state_t;

  function automatic logic below(input logic [9:0] tone, input logic [9:0] tones);
    return tones == 10'd0 || tone < tones;
  endfunction

  function automatic logic [10:0] full_count(input logic [9:0] tones);
    return {tones == 10'd0, tones};
  endfunction

  // strobe pass-through
  // the close logic keeps its own copy of the second stage, because strobe_out is placed at the east pin
  logic strobe_held;
  logic strobe_close;

  logic strobe_out_q;

  always_ff @(posedge clock) begin
    strobe_held <= !core_reset && strobe_in;
    strobe_out_q <= !core_reset && strobe_held;
    strobe_close <= !core_reset && strobe_held;
  end

  // the pin register drives the port; it is low from the edge after the one at which the logic takes the reset
  assign strobe_out = strobe_out_q;

  // input registers at the pins
  logic        smp_accept;
  logic        input_clock;
  logic        input_valid;
  logic [95:0] input_data;
  logic [9:0]  input_tone;

  assign smp_accept = smp_valid && smp_ready;

  mdet_icg u_input_gate (
    .clock      (clock),
    .enable     (smp_accept),
    .test_enable(scan_en),
    .gated_clock(input_clock)
  );

  always_ff @(posedge input_clock) begin
    input_data <= smp_data;
    input_tone <= smp_tone;
  end

  always_ff @(posedge clock) begin
    input_valid <= !core_reset && smp_accept && !restart;
  end

  // half bookkeeping
  half_state_t half_state [2];
  half_state_t half_state_next [2];
  logic        filling;
  logic        filling_next;
  logic [10:0] fill_count;
  logic [10:0] fill_count_next;
  logic [15:0] fill_tag;
  logic [15:0] half_tag [2];
  logic [10:0] packet_full;
  logic        input_counted;
  logic        first_sample;
  logic [10:0] count_after;
  logic        close_by_count;
  logic        close_by_strobe;
  logic        half_close;
  logic        half_done;
  logic [10:0] missing_tones;

  assign packet_full = full_count(packet_tones);
  assign input_counted = input_valid && !restart && below(input_tone, packet_tones);
  assign first_sample = input_counted && half_state[filling] == EMPTY;
  assign count_after = fill_count + {10'd0, input_counted};
  assign close_by_count = count_after >= packet_full;
  assign close_by_strobe = strobe_close && count_after != 11'd0;
  assign half_close = !restart && (close_by_count || close_by_strobe);
  assign half_done = sample_read && read_last;
  assign missing_tones = packet_full - count_after;

  always_comb begin
    filling_next = filling;
    fill_count_next = count_after;
    if (half_close) begin
      filling_next = !filling;
      fill_count_next = 11'd0;
    end
    if (restart || core_reset)
      fill_count_next = 11'd0;
    if (core_reset)
      filling_next = 1'b0;
  end

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      half_state_next[h] = half_state[h];
      if (h == int'(filling) && half_close)
        half_state_next[h] = WAITING;
      else if (h == int'(filling) && input_counted)
        half_state_next[h] = FILLING;
      if (start_detection && h == int'(waiting_half))
        half_state_next[h] = DETECTING;
      if (half_done && h == int'(read_half))
        half_state_next[h] = EMPTY;
      if (restart && half_state[h] != DETECTING)
        half_state_next[h] = EMPTY;
      if (core_reset)
        half_state_next[h] = EMPTY;
    end
  end

  always_ff @(posedge clock) begin
    half_state <= half_state_next;
    filling <= filling_next;
    fill_count <= fill_count_next;
  end

  // fill tags, 0 is kept for cleared entries
  logic [15:0] new_tag;

  assign new_tag = fill_tag + 16'd1 + 16'(fill_tag == 16'hffff);

  always_ff @(posedge clock) begin
    if (core_reset)
      fill_tag <= 16'd0;
    else if (first_sample)
      fill_tag <= new_tag;
  end

  always_ff @(posedge clock) begin
    if (first_sample)
      half_tag[filling] <= new_tag;
  end

  // every entry is rewritten with tag 0 after reset, because a stale entry from before the reset can carry a tag
  // that the restarted counter hands out again. samples wait for the 256 cycles of the sweep.
  logic       clearing;
  logic       clearing_next;
  logic [7:0] clear_address;

  assign clearing_next = core_reset || (clearing && clear_address != 8'hff);

  always_ff @(posedge clock) begin
    clearing <= clearing_next;
    if (core_reset)
      clear_address <= 8'd0;
    else if (clearing)
      clear_address <= clear_address + 8'd1;
  end

  // with both halves waiting the filling pointer is back on the older one
  assign half_waiting = half_state[0] == WAITING || half_state[1] == WAITING;
  assign waiting_half = half_state[filling] == WAITING ? filling : !filling;

  // status counters
  always_ff @(posedge clock) begin
    if (core_reset)
      status_halves <= 16'd0;
    else if (half_done)
      status_halves <= status_halves + 16'd1;
  end

  logic [16:0] missing_sum;

  assign missing_sum = {1'b0, status_missing} + {6'd0, missing_tones};

  always_ff @(posedge clock) begin
    if (core_reset)
      status_missing <= 16'd0;
    else if (half_close && !close_by_count)
      status_missing <= missing_sum[15:0] | {16{missing_sum[16]}};
  end

  // ready looks one edge ahead, to the close that the sample at the pins or a held strobe will cause
  logic pin_below;
  logic pin_counted;
  logic pin_fills;
  logic target_free;
  logic close_ahead;
  logic ready_free;

  // a sample taken with a packet's first R word belongs to that packet
  assign pin_below = first_accept ? below(smp_tone, config_tones) : below(smp_tone, packet_tones);
  assign pin_counted = smp_accept && !restart && pin_below;
  assign pin_fills = first_accept ? config_tones == 10'd1 : fill_count_next + 11'd1 >= packet_full;
  assign target_free = half_state_next[filling_next] == EMPTY || half_state_next[filling_next] == FILLING;
  assign close_ahead = target_free
                       && ((pin_counted && pin_fills) || (strobe_held && (pin_counted || fill_count_next != 11'd0)));
  assign ready_free = close_ahead ? half_state_next[!filling_next] == EMPTY : target_free;

  logic ready_q;

  always_ff @(posedge clock) begin
    ready_q <= !clearing_next && r_open_next && ready_free;
  end

  assign smp_ready = ready_q && !core_reset;

  assign samples_idle_next = half_state_next[0] == EMPTY && half_state_next[1] == EMPTY && !pin_counted;

  // bank write stage, one register set per half beside its column pair
  logic         half_valid [2];
  logic [1:0]   half_bank [2];
  logic [7:0]   half_address [2];
  logic [111:0] half_word [2];
  logic [15:0]  write_tag;

  assign write_tag = first_sample ? new_tag : half_tag[filling];

  for (genvar h = 0; h < 2; h++) begin : half
    logic         load;
    logic         half_clock;
    logic         valid;
    logic [1:0]   bank;
    logic [7:0]   address;
    logic [111:0] word;

    assign load = input_counted && filling == 1'(h);

    mdet_icg u_gate (
      .clock      (clock),
      .enable     (load),
      .test_enable(scan_en),
      .gated_clock(half_clock)
    );

    always_ff @(posedge half_clock) begin
      bank <= input_tone[1:0];
      address <= input_tone[9:2];
      word <= {write_tag, input_data};
    end

    always_ff @(posedge clock) begin
      valid <= !core_reset && load;
    end

    assign half_valid[h] = valid;
    assign half_bank[h] = bank;
    assign half_address[h] = address;
    assign half_word[h] = word;
  end

  // banks, half h in banks 4h to 4h+3, tone t at bank t mod 4, address t div 4
  logic [127:0] bank_data [8];
  logic [7:0]   write_hit;
  logic [7:0]   read_hit;

  for (genvar b = 0; b < 8; b++) begin : bank
    logic        write;
    logic [7:0]  address;
    logic [15:0] tag;

    assign write_hit[b] = half_valid[b / 4] && half_bank[b / 4] == 2'(b % 4);
    assign read_hit[b] = sample_read && {read_half, read_tone[1:0]} == 3'(b);
    assign write = clearing || write_hit[b];
    assign tag = clearing ? 16'd0 : half_word[b / 4][111:96];

    always_comb begin
      address = read_tone[9:2];
      if (write_hit[b])
        address = half_address[b / 4];
      if (clearing)
        address = clear_address;
    end

    mdet_sram_s u_sram (
      .clock     (clock),
      .enable    (write || read_hit[b]),
      .write     (write),
      .address   (address),
      .write_data({16'd0, tag, half_word[b / 4][95:0]}),
      .read_data (bank_data[b])
    );

    no_write_during_read: assert property (@(posedge clock) disable iff (core_reset !== 1'b0)
      !(write && read_hit[b]));
  end

  // read capture and tag compare
  logic         capture;
  logic         capture_clock;
  logic [127:0] read_word;

  always_ff @(posedge clock) begin
    capture <= !core_reset && sample_read;
  end

  assign read_word = bank_data[{read_half, read_tone[1:0]}];

  mdet_icg u_capture_gate (
    .clock      (clock),
    .enable     (capture),
    .test_enable(scan_en),
    .gated_clock(capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    tone_sample <= read_word[95:0];
    tone_missing <= read_word[111:96] != half_tag[read_half];
  end

  sample_to_free_half: assert property (@(posedge clock) disable iff (core_reset !== 1'b0)
    input_counted |-> half_state[filling] == EMPTY || half_state[filling] == FILLING);

endmodule
