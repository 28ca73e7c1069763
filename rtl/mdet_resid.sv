module mdet_resid #(
  parameter int ACS_WIDTH = 8
) (
  input  logic          clock,
  input  logic          reset,
  input  logic          scan_en,
  input  logic          tone_valid,
  input  logic [431:0]  tone_record,
  input  logic [95:0]   tone_sample,
  input  logic          tone_missing,
  input  logic          tone_last,
  input  logic [1:0]    tone_mod,
  input  logic [7:0]    tone_weight,
  output logic          final_valid,
  output logic [255:0]  final_metric,
  output logic [511:0]  final_survivor,
  output logic          final_missing,
  output logic          final_last,
  output logic [1:0]    final_mod,
  output logic [7:0]    final_weight
);

  localparam int STATES = 16;
  localparam int STAGES = 7;
  localparam int PASSES = STATES / ACS_WIDTH;
  localparam int PASS_BITS = PASSES > 1 ? $clog2(PASSES) : 1;
  localparam int EARLY = STATES - ACS_WIDTH;
  localparam int COLUMNS = 7;
  localparam int LEVELS = 8;
  localparam int WORD_BITS = COLUMNS * 14 + 4;
  localparam int LOOP_CYCLES = STAGES * PASSES * 8;

  // a state word holds the residuals still needed, the current layer's at position 0, and the
  // survivor fields of decided layers at the top (layer L from bit WORD_BITS - 36 + 4L).
  // a layer end frees 14 bits and takes 4, so the two regions never meet.
  typedef struct packed {
    logic                                missing;
    logic                                last;
    logic [2:0]                          layer;
    logic [PASS_BITS-1:0]                pass;
    logic [1:0]                          mod;
    logic [7:0]                          weight;
    logic [STATES-1:0][15:0]             pm;
    logic [STATES-1:0][WORD_BITS-1:0]    word;
    logic [13:0]                         z_first;
    logic [LEVELS-1:0][11:0]             ds;
    logic [COLUMNS-1:0][11:0]            d;
    logic [27:0][11:0]                   r;
    logic [EARLY-1:0][15:0]              early_metric;
    logic [EARLY-1:0][3:0]               early_index;
  } slot_t;

  function automatic int r_slot(input int m, input int k);
    int base;
    base = 0;
    for (int c = 8; c > k; c--) begin
      base += c - 1;
    end
    return base + m - 1;
  endfunction

  // a masked state takes the 256-QAM mapping, which keeps its select narrow
  function automatic logic [3:0] level_of(input logic [3:0] state, input logic [1:0] mod);
    logic [1:0] order;
    logic [3:0] half;
    order = (5'(state) >> ({1'b0, mod} + 3'd1)) != 5'd0 ? 2'd3 : mod;
    half = 4'd1 << order;
    if (state >= half) begin
      return {1'b0, 3'(state - half)};
    end
    return {1'b1, 3'(half - 4'd1 - state)};
  endfunction

  // level 2l + 1 occurs only from exponent clog2(l + 1) + 1 up, so its shift starts there
  function automatic logic [LEVELS-1:0][11:0] scaled_levels(input logic [11:0] value, input logic [1:0] mod);
    logic signed [16:0] wide;
    logic signed [16:0] shifted;
    int                 shift;
    for (int l = 0; l < LEVELS; l++) begin
      wide = $signed(value) * $signed(5'(2 * l + 1));
      shift = int'(mod) + 1;
      if (shift < $clog2(l + 1) + 1) begin
        shift = $clog2(l + 1) + 1;
      end
      shifted = wide >>> shift;
      scaled_levels[l] = shifted[11:0];
    end
  endfunction

  function automatic logic [13:0] saturate14(input logic [15:0] value);
    if (!value[15] && value[14:13] != 2'b00) begin
      return 14'h1fff;
    end
    if (value[15] && value[14:13] != 2'b11) begin
      return 14'h2000;
    end
    return value[13:0];
  endfunction

  function automatic logic [11:0] saturate12(input logic [15:0] value);
    if (!value[15] && value[14:11] != 4'b0000) begin
      return 12'h7ff;
    end
    if (value[15] && value[14:11] != 4'b1111) begin
      return 12'h800;
    end
    return value[11:0];
  endfunction

  logic [STAGES:1] valid_q;
  logic [STAGES:1] bank_clock;
  logic            entry_valid_q;
  logic            entry_clock;
  logic            final_clock;
  logic            finishing;
  slot_t           slot_q [1:STAGES];
  slot_t           slot_d [1:STAGES];

  // entry
  logic [7:0][11:0]         tone_d;
  logic signed [17:0]       entry_high;
  logic signed [17:0]       entry_low;
  logic signed [23:0]       entry_product;
  logic                     entry_missing_q;
  logic                     entry_last_q;
  logic [1:0]               entry_mod_q;
  logic [7:0]               entry_weight_q;
  logic [COLUMNS-1:0][11:0] entry_d_q;
  logic [27:0][11:0]        entry_r_q;
  logic [COLUMNS-1:0][11:0] entry_y_q;
  logic [11:0]              entry_d8_q;
  logic [17:0]              entry_high_q;
  logic [17:0]              entry_low_q;

  assign tone_d = tone_record[95:0];

  // d[8] * y[8] is split at bit 6 of y[8] and summed in the second cycle
  assign entry_high = $signed(tone_record[95:84]) * $signed(tone_sample[95:90]);
  assign entry_low = $signed(tone_record[95:84]) * $signed({1'b0, tone_sample[89:84]});

  mdet_icg u_entry_gate (
    .clock       (clock),
    .enable      (tone_valid),
    .test_enable (scan_en),
    .gated_clock (entry_clock)
  );

  always_ff @(posedge clock) begin
    if (reset) begin
      entry_valid_q <= 1'b0;
    end else begin
      entry_valid_q <= tone_valid;
    end
  end

  always_ff @(posedge entry_clock) begin
    entry_missing_q <= tone_missing;
    entry_last_q <= tone_last;
    entry_mod_q <= tone_mod;
    entry_weight_q <= tone_weight;
    entry_d_q <= tone_d[COLUMNS-1:0];
    entry_r_q <= tone_record[431:96];
    entry_y_q <= tone_sample[83:0];
    entry_d8_q <= tone_d[7];
    entry_high_q <= entry_high;
    entry_low_q <= entry_low;
  end

  assign entry_product = ($signed(entry_high_q) <<< 6) + 24'($signed(entry_low_q));

  // valid bits stay on the free clock, because a bank gate closed by an empty incoming slot
  // would keep the valid bit of the slot that left
  always_ff @(posedge clock) begin
    if (reset) begin
      valid_q <= '0;
    end else begin
      valid_q[1] <= entry_valid_q || (valid_q[STAGES] && !finishing);
      valid_q[STAGES:2] <= valid_q[STAGES-1:1];
    end
  end

  // bank gates
  for (genvar i = 1; i <= STAGES; i++) begin : bank
    logic  incoming;
    slot_t held;

    if (i == 1) begin : inject
      assign incoming = entry_valid_q || valid_q[STAGES];
    end else begin : pass_on
      assign incoming = valid_q[i-1];
    end

    mdet_icg u_gate (
      .clock       (clock),
      .enable      (incoming || reset),
      .test_enable (scan_en),
      .gated_clock (bank_clock[i])
    );

    // odd banks store the complement, so a bit that only passes through goes from one flop's
    // inverted output straight into the next flop, and the wrap from bank 7 to bank 1 takes the
    // one inversion left inside its injection mux
    if (i % 2 == 1) begin : complement
      always_ff @(posedge bank_clock[i]) begin
        held <= ~slot_d[i];
      end

      assign slot_q[i] = ~held;
    end else begin : true_value
      always_ff @(posedge bank_clock[i]) begin
        held <= slot_d[i];
      end

      assign slot_q[i] = held;
    end
  end

  // stages 1 to 3: branch metrics
  logic [ACS_WIDTH-1:0][14:0]      ds_operand;
  logic [ACS_WIDTH-1:0]            ds_increment;
  logic [STATES-1:0][13:0]         z_current;
  logic [ACS_WIDTH-1:0][7:0][15:0] pair_metric;
  logic [ACS_WIDTH-1:0][7:0]       pair_index;
  logic [ACS_WIDTH-1:0][15:0]      best_metric;
  logic [ACS_WIDTH-1:0][3:0]       best_index;

  for (genvar i = 0; i < STATES; i++) begin : current
    assign z_current[i] = slot_q[1].word[i][13:0];
  end

  for (genvar u = 0; u < ACS_WIDTH; u++) begin : ds_select
    logic [3:0]  level;
    logic [11:0] magnitude;

    assign level = level_of(4'(slot_q[1].pass * ACS_WIDTH + u), slot_q[1].mod);
    assign magnitude = slot_q[1].ds[level[2:0]];
    assign ds_operand[u] = level[3] ? {{3{magnitude[11]}}, magnitude} : ~{{3{magnitude[11]}}, magnitude};
    assign ds_increment[u] = !level[3];
  end

  mdet_bm #(
    .ACS_WIDTH (ACS_WIDTH)
  ) u_bm (
    .bank2_clock  (bank_clock[2]),
    .bank3_clock  (bank_clock[3]),
    .bank4_clock  (bank_clock[4]),
    .z            (z_current),
    .ds_operand   (ds_operand),
    .ds_increment (ds_increment),
    .pm           (slot_q[3].pm),
    .pair_metric  (pair_metric),
    .pair_index   (pair_index)
  );

  // stages 4 to 6: compare-select
  mdet_acs #(
    .ACS_WIDTH (ACS_WIDTH)
  ) u_acs (
    .bank5_clock (bank_clock[5]),
    .bank6_clock (bank_clock[6]),
    .bank7_clock (bank_clock[7]),
    .pair_metric (pair_metric),
    .pair_index  (pair_index),
    .best_metric (best_metric),
    .best_index  (best_index)
  );

  assign slot_d[2] = slot_q[1];
  // the root metrics of layer 8 are set here rather than at injection, so that C1 still holds the
  // metrics of the tone that left in the cycle after it left
  always_comb begin
    slot_d[3] = slot_q[2];
    if (slot_q[2].layer == 3'd7) begin
      slot_d[3].pm = {{(STATES - 1){16'hffff}}, 16'h0000};
    end
  end
  assign slot_d[4] = slot_q[3];
  assign slot_d[5] = slot_q[4];
  assign slot_d[6] = slot_q[5];

  // stages 3 to 5: d[m] * y[m] on the first pass of layer 8, d[m] * r[m][k] on a last pass
  // y is taken from the entry register, which keeps it until the next tone enters at a later
  // tick, so y needs no room in the context
  // multiplier p serves row k - 1 - p, which lines its results up with the word positions
  logic [COLUMNS-1:0][11:0] factor_a_q;
  logic [COLUMNS-1:0][11:0] factor_b_q;
  logic [COLUMNS-1:0][17:0] high_q;
  logic [COLUMNS-1:0][17:0] low_q;
  logic [COLUMNS-1:0][15:0] product_q;
  logic [11:0]              d_next_q5;
  logic [11:0]              d_next_q6;

  for (genvar p = 0; p < COLUMNS; p++) begin : column
    logic [11:0]        factor_a;
    logic [11:0]        factor_b;
    logic signed [17:0] high;
    logic signed [17:0] low;
    logic signed [23:0] product;

    always_comb begin
      factor_a = '0;
      factor_b = '0;
      for (int k = p + 2; k <= 8; k++) begin
        if (slot_q[3].layer == 3'(k - 1)) begin
          factor_a = slot_q[3].d[k - 2 - p];
          factor_b = slot_q[3].r[r_slot(k - 1 - p, k)];
        end
      end
      if (slot_q[3].layer == 3'd7 && slot_q[3].pass == '0) begin
        factor_b = entry_y_q[6 - p];
      end
    end

    always_ff @(posedge bank_clock[4]) begin
      factor_a_q[p] <= factor_a;
      factor_b_q[p] <= factor_b;
    end

    assign high = $signed(factor_a_q[p]) * $signed(factor_b_q[p][11:6]);
    assign low = $signed(factor_a_q[p]) * $signed({1'b0, factor_b_q[p][5:0]});

    always_ff @(posedge bank_clock[5]) begin
      high_q[p] <= high;
      low_q[p] <= low;
    end

    assign product = ($signed(high_q[p]) <<< 6) + 24'($signed(low_q[p]));

    always_ff @(posedge bank_clock[6]) begin
      product_q[p] <= product[23:8];
    end
  end

  // multiplier 0 takes d[k - 1], which also gives next layer's ds
  always_ff @(posedge bank_clock[5]) begin
    d_next_q5 <= factor_a_q[0];
  end

  always_ff @(posedge bank_clock[6]) begin
    d_next_q6 <= d_next_q5;
  end

  // stage 6: ps magnitudes, next layer's ds, Z0[1..7]
  logic [COLUMNS-1:0][LEVELS-1:0][11:0] ps_q;
  logic [LEVELS-1:0][11:0]              ds_next_q;

  always_ff @(posedge bank_clock[7]) begin
    for (int p = 0; p < COLUMNS; p++) begin
      ps_q[p] <= scaled_levels(saturate12(product_q[p]), slot_q[6].mod);
    end
    ds_next_q <= scaled_levels(d_next_q6, slot_q[6].mod);
  end

  // during layer 8 only state 0 is reachable, so Z0[7..2] go to its word and Z0[1] beside it
  always_comb begin
    slot_d[7] = slot_q[6];
    if (slot_q[6].layer == 3'd7 && slot_q[6].pass == '0) begin
      for (int p = 0; p < COLUMNS - 1; p++) begin
        slot_d[7].word[0][14 * (p + 1) +: 14] = saturate14(product_q[p]);
      end
      slot_d[7].z_first = saturate14(product_q[COLUMNS - 1]);
    end
  end

  // stage 7: residual mux and update
  logic                                last_pass;
  logic [3:0]                          layer_number;
  logic [STATES-1:0][15:0]             pm_new;
  logic [STATES-1:0][WORD_BITS-1:0]    word_new;

  assign last_pass = slot_q[7].pass == PASS_BITS'(PASSES - 1);
  assign layer_number = {1'b0, slot_q[7].layer} + 4'd1;
  assign finishing = valid_q[STAGES] && last_pass && slot_q[7].layer == 3'd0;

  for (genvar j = 0; j < STATES; j++) begin : destination
    logic [15:0]             metric;
    logic [3:0]              source;
    logic [3:0]              level;
    logic                    masked;
    logic [WORD_BITS-1:0]    source_word;
    logic [WORD_BITS-1:0]    z_flat;
    logic [3:0]              label;
    int                      field;

    if (j < EARLY) begin : early
      assign metric = slot_q[7].early_metric[j];
      assign source = slot_q[7].early_index[j];
    end else begin : late
      assign metric = best_metric[j - EARLY];
      assign source = best_index[j - EARLY];
    end

    assign label = 4'(j);
    assign level = level_of(label, slot_q[7].mod);
    assign masked = 5'(j) >= (5'd2 << slot_q[7].mod);
    // the source mux is written as a decoded AND-OR, because synthesis mapped the indexed form
    // to a mux tree of up to twice the cells
    always_comb begin
      source_word = '0;
      for (int i = 0; i < STATES; i++) begin
        source_word = source_word | (slot_q[7].word[i] & {WORD_BITS{source == 4'(i)}});
      end
    end
    assign pm_new[j] = masked ? 16'hffff : metric;

    for (genvar p = 0; p < COLUMNS; p++) begin : position
      logic [13:0] z_source;
      logic [11:0] magnitude;
      logic [14:0] operand;
      logic [14:0] difference;

      if (p < COLUMNS - 1) begin : shifted
        assign z_source = source_word[14 * (p + 1) +: 14];
      end else begin : first
        assign z_source = slot_q[7].z_first;
      end

      assign magnitude = ps_q[p][level[2:0]];
      assign operand = level[3] ? {{3{magnitude[11]}}, magnitude} : ~{{3{magnitude[11]}}, magnitude};
      assign difference = {z_source[13], z_source} + operand + {14'd0, !level[3]};
      assign z_flat[14 * p +: 14] = saturate14({difference[14], difference});
    end

    assign z_flat[WORD_BITS-1:COLUMNS*14] = '0;

    // bits above the residuals still needed keep the survivor, and layer k's field takes j
    assign field = WORD_BITS - 36 + 4 * int'(layer_number);

    always_comb begin
      for (int b = 0; b < WORD_BITS; b++) begin
        if (b < WORD_BITS - 28 || b < 14 * (int'(layer_number) - 1)) begin
          word_new[j][b] = z_flat[b];
        end else if (b >= field && b < field + 4) begin
          word_new[j][b] = label[2'($unsigned(b - field))];
        end else begin
          word_new[j][b] = source_word[b];
        end
      end
    end
  end

  // stage 7: next context, injection
  always_comb begin
    slot_d[1] = slot_q[STAGES];
    for (int e = 0; e < EARLY; e++) begin
      if (e < EARLY - ACS_WIDTH) begin
        slot_d[1].early_metric[e] = slot_q[STAGES].early_metric[e + ACS_WIDTH];
        slot_d[1].early_index[e] = slot_q[STAGES].early_index[e + ACS_WIDTH];
      end else begin
        slot_d[1].early_metric[e] = best_metric[e - (EARLY - ACS_WIDTH)];
        slot_d[1].early_index[e] = best_index[e - (EARLY - ACS_WIDTH)];
      end
    end
    if (last_pass) begin
      slot_d[1].pass = '0;
      slot_d[1].layer = slot_q[STAGES].layer - 3'd1;
      slot_d[1].pm = pm_new;
      slot_d[1].word = word_new;
      slot_d[1].ds = ds_next_q;
    end else begin
      slot_d[1].pass = slot_q[STAGES].pass + 1'b1;
    end

    if (entry_valid_q) begin
      slot_d[1].missing = entry_missing_q;
      slot_d[1].last = entry_last_q;
      slot_d[1].layer = 3'd7;
      slot_d[1].pass = '0;
      slot_d[1].mod = entry_mod_q;
      slot_d[1].weight = entry_weight_q;
      slot_d[1].word[0][13:0] = saturate14(entry_product[23:8]);
      slot_d[1].ds = scaled_levels(entry_d8_q, entry_mod_q);
      slot_d[1].d = entry_d_q;
      slot_d[1].r = entry_r_q;
    end
  end

  // final bundle
  // a finished tone is written into C1 like any other, also when no tone enters behind it, and
  // the bundle is read from C1 in the next cycle, before C1 loads again
  mdet_icg u_final_gate (
    .clock       (clock),
    .enable      (finishing),
    .test_enable (scan_en),
    .gated_clock (final_clock)
  );

  assign final_metric = slot_q[1].pm;

  // a final state's own index is its layer 1 field
  for (genvar s = 0; s < STATES; s++) begin : own_label
    assign final_survivor[32 * s +: 32] = {slot_q[1].word[s][WORD_BITS-1:WORD_BITS-28], 4'(s)};
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      final_valid <= 1'b0;
    end else begin
      final_valid <= finishing;
    end
  end

  always_ff @(posedge final_clock) begin
    final_missing <= slot_q[STAGES].missing;
    final_last <= slot_q[STAGES].last;
    final_mod <= slot_q[STAGES].mod;
    final_weight <= slot_q[STAGES].weight;
  end

  // a tone enters only a free slot and its final bundle leaves LOOP_CYCLES after it entered C1
  injection_into_free_slot : assert property (
    @(posedge clock) disable iff (reset) entry_valid_q |-> !valid_q[STAGES] || finishing
  );

  entry_spacing : assert property (
    @(posedge clock) disable iff (reset)
      entry_valid_q |-> !$past(entry_valid_q, 1) && !$past(entry_valid_q, 2) && !$past(entry_valid_q, 3)
                        && !$past(entry_valid_q, 4)
  );

  loop_latency : assert property (
    @(posedge clock) disable iff (reset) final_valid |-> $past(entry_valid_q, LOOP_CYCLES + 1)
  );

endmodule
