module mdet_llr (
  input  logic         clock,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         final_valid,
  input  logic [255:0] final_metric,
  input  logic [511:0] final_survivor,
  input  logic         final_missing,
  input  logic         final_last,
  input  logic [1:0]   final_mod,
  input  logic [7:0]   final_weight,
  output logic         llr_valid,
  input  logic         llr_ready,
  output logic [191:0] llr_data,
  output logic         llr_written,
  output logic         llr_credit
);

  localparam int STATES = 16;
  localparam int HALF = 8;
  localparam int LAYERS = 8;
  localparam int GROUPS = 4;
  localparam int TREES = 8;
  localparam int ENTRIES = 8;
  localparam int KEY_BITS = 17;
  localparam int DISTANCE_BITS = 15;
  localparam int SLICE_BITS = 6 * TREES;

  // label bit of LLR index n, from the Gray fields of layers 2 to 8 and the state index for layer 1
  function automatic logic label_bit(
    input logic [4*LAYERS-5:0] gray_fields,
    input logic [3:0]          state,
    input logic [1:0]          modulation,
    input int                  n
  );
    logic [3:0] gray;
    int bits;
    int layer;

    label_bit = 1'b0;
    for (int code = 0; code < 4; code++) begin
      bits = code + 1;
      layer = n / bits;
      if (modulation == 2'(code) && layer < LAYERS) begin
        if (layer == 0)
          gray = state ^ (state >> 1);
        else
          gray = 4'(gray_fields >> (4 * (layer - 1)));
        label_bit = gray[bits - 1 - n % bits];
      end
    end
  endfunction

  function automatic logic [4:0] smaller(
    input logic [4:0] first,
    input logic [4:0] second
  );
    smaller = first <= second ? first : second;
  endfunction

  function automatic logic signed [5:0] signed_llr(
    input logic [4:0] magnitude,
    input logic       sign,
    input logic       zero
  );
    if (zero)
      signed_llr = '0;
    else if (sign)
      signed_llr = {1'b0, magnitude};
    else
      signed_llr = -{1'b0, magnitude};
  endfunction

  // tone schedule, counted in edges after the one that registers final_valid
  localparam logic [3:0] STEP_SEARCH = 4'd1;
  localparam logic [3:0] STEP_LOW_HALF = 4'd2;
  localparam logic [3:0] STEP_HIGH_HALF = 4'd3;
  localparam logic [3:0] STEP_FIRST_SELECT = 4'd4;
  localparam logic [3:0] STEP_FIRST_TREE = 4'd5;
  localparam logic [3:0] STEP_LAST = 4'd8;

  logic [3:0]              step;
  logic                    select_step;
  logic                    tree_step;
  logic                    tree_valid;
  logic [1:0]              tree_group;
  logic                    write_done;

  always_ff @(posedge clock) begin
    if (reset) begin
      step <= '0;
      tree_valid <= 1'b0;
      tree_group <= '0;
    end else begin
      if (final_valid)
        step <= 4'd1;
      else if (step == STEP_LAST)
        step <= '0;
      else if (step != '0)
        step <= step + 4'd1;
      tree_valid <= tree_step;
      tree_group <= 2'(step - STEP_FIRST_TREE);
    end
  end

  assign select_step = step >= STEP_FIRST_SELECT && step < STEP_FIRST_SELECT + 4'(GROUPS);
  assign tree_step = step >= STEP_FIRST_TREE && step < STEP_FIRST_TREE + 4'(GROUPS);
  assign write_done = tree_valid & (tree_group == 2'(GROUPS - 1));

  // capture the final states, with the first compare level of the overall minimum
  logic                    capture_clock;
  logic [15:0]             metric [STATES];
  logic [4*LAYERS-5:0]     gray_fields [STATES];
  logic [1:0]              modulation;
  logic [7:0]              weight;
  logic                    missing;
  logic [STATES-1:0]       state_valid;
  logic [4*LAYERS-5:0]     incoming_gray [STATES];
  logic [KEY_BITS-1:0]     pair_key [HALF];
  logic                    pair_index [HALF];
  logic [KEY_BITS-1:0]     next_pair_key [HALF];
  logic                    next_pair_index [HALF];

  always_comb begin
    logic [3:0] field;

    for (int state = 0; state < STATES; state++) begin
      for (int layer = 1; layer < LAYERS; layer++) begin
        field = final_survivor[32*state + 4*layer +: 4];
        incoming_gray[state][4*layer-4 +: 4] = field ^ (field >> 1);
      end
    end
  end

  // Masked states set bit 16 of the key and never win.
  always_comb begin
    logic [KEY_BITS-1:0] low_key;
    logic [KEY_BITS-1:0] high_key;

    for (int pair = 0; pair < HALF; pair++) begin
      low_key = {2*pair >= (2 << final_mod), final_metric[32*pair +: 16]};
      high_key = {2*pair + 1 >= (2 << final_mod), final_metric[32*pair + 16 +: 16]};
      next_pair_index[pair] = high_key < low_key;
      next_pair_key[pair] = next_pair_index[pair] ? high_key : low_key;
    end
  end

  mdet_icg u_capture_gate (
    .clock      (clock),
    .enable     (final_valid),
    .test_enable(scan_en),
    .gated_clock(capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    for (int state = 0; state < STATES; state++) begin
      metric[state] <= final_metric[16*state +: 16];
    end
    gray_fields <= incoming_gray;
    pair_key <= next_pair_key;
    pair_index <= next_pair_index;
    modulation <= final_mod;
    weight <= final_weight;
    missing <= final_missing;
  end

  always_comb begin
    for (int state = 0; state < STATES; state++) begin
      state_valid[state] = state < (2 << modulation);
    end
  end

  // minimum of each half, 4 pairs to 1
  logic                    search_clock;
  logic [KEY_BITS-1:0]     half_key [2];
  logic [2:0]              half_index [2];
  logic [KEY_BITS-1:0]     next_half_key [2];
  logic [2:0]              next_half_index [2];

  always_comb begin
    logic [KEY_BITS-1:0] low_key;
    logic [KEY_BITS-1:0] high_key;
    logic [1:0]          low_index;
    logic [1:0]          high_index;

    for (int half = 0; half < 2; half++) begin
      if (pair_key[4*half + 1] < pair_key[4*half]) begin
        low_key = pair_key[4*half + 1];
        low_index = {1'b1, pair_index[4*half + 1]};
      end else begin
        low_key = pair_key[4*half];
        low_index = {1'b0, pair_index[4*half]};
      end
      if (pair_key[4*half + 3] < pair_key[4*half + 2]) begin
        high_key = pair_key[4*half + 3];
        high_index = {1'b1, pair_index[4*half + 3]};
      end else begin
        high_key = pair_key[4*half + 2];
        high_index = {1'b0, pair_index[4*half + 2]};
      end
      if (high_key < low_key) begin
        next_half_key[half] = high_key;
        next_half_index[half] = {1'b1, high_index};
      end else begin
        next_half_key[half] = low_key;
        next_half_index[half] = {1'b0, low_index};
      end
    end
  end

  mdet_icg u_search_gate (
    .clock      (clock),
    .enable     (step == STEP_SEARCH),
    .test_enable(scan_en),
    .gated_clock(search_clock)
  );

  always_ff @(posedge search_clock) begin
    half_key <= next_half_key;
    half_index <= next_half_index;
  end

  // distance to the best metric, eight states at a time
  // The low half subtracts both half minima and picks one, so that the last compare level shares its cycle.
  logic                     best_clock;
  logic                     distance_clock;
  logic                     best_gray_clock;
  logic [15:0]              best_metric;
  logic [3:0]               best_state;
  logic [4*LAYERS-5:0]      best_gray_fields;
  logic                     high_choice;
  logic [DISTANCE_BITS-1:0] distance [HALF];
  logic [DISTANCE_BITS-1:0] next_distance [HALF];

  assign high_choice = half_key[1] < half_key[0];

  // A distance of 2^15 or more saturates at every nonzero weight, so it is clipped to 15 bits.
  always_comb begin
    logic        low_half;
    logic [15:0] first_difference;
    logic [15:0] second_difference;
    logic [15:0] difference;

    low_half = step == STEP_LOW_HALF;
    for (int member = 0; member < HALF; member++) begin
      if (low_half)
        first_difference = metric[member] - half_key[0][15:0];
      else
        first_difference = metric[member + HALF] - best_metric;
      second_difference = metric[member] - half_key[1][15:0];
      difference = low_half && high_choice ? second_difference : first_difference;
      next_distance[member] = difference[15] ? '1 : difference[DISTANCE_BITS-1:0];
    end
  end

  mdet_icg u_best_gate (
    .clock      (clock),
    .enable     (step == STEP_LOW_HALF),
    .test_enable(scan_en),
    .gated_clock(best_clock)
  );

  always_ff @(posedge best_clock) begin
    best_metric <= high_choice ? half_key[1][15:0] : half_key[0][15:0];
    best_state <= high_choice ? {1'b1, half_index[1]} : {1'b0, half_index[0]};
  end

  mdet_icg u_distance_gate (
    .clock      (clock),
    .enable     (step == STEP_LOW_HALF || step == STEP_HIGH_HALF),
    .test_enable(scan_en),
    .gated_clock(distance_clock)
  );

  always_ff @(posedge distance_clock) begin
    distance <= next_distance;
  end

  mdet_icg u_best_gray_gate (
    .clock      (clock),
    .enable     (step == STEP_HIGH_HALF),
    .test_enable(scan_en),
    .gated_clock(best_gray_clock)
  );

  always_ff @(posedge best_gray_clock) begin
    best_gray_fields <= gray_fields[best_state];
  end

  // scaled distance, truncated and saturated to the LLR magnitude
  logic [4:0]              scaled [STATES];
  logic [4:0]              next_scaled [HALF];
  logic [1:0]              scaled_clock;

  // Only the low 16 bits of the product are formed. A partial product at bit 15 or above already saturates, and
  // without one the product is below 2^16.
  always_comb begin
    logic [15:0] product;
    logic        overflow;

    for (int member = 0; member < HALF; member++) begin
      product = 16'(distance[member]) * 16'(weight);
      overflow = 1'b0;
      for (int bit_index = 8; bit_index < DISTANCE_BITS; bit_index++) begin
        for (int weight_bit = 15 - bit_index; weight_bit < 8; weight_bit++) begin
          overflow = overflow | (distance[member][bit_index] & weight[weight_bit]);
        end
      end
      next_scaled[member] = overflow || product[15:10] >= 31 ? 5'd31 : product[14:10];
    end
  end

  for (genvar half = 0; half < 2; half++) begin : scale_half
    logic [4:0] half_scaled [HALF];

    mdet_icg u_gate (
      .clock      (clock),
      .enable     (step == STEP_HIGH_HALF + 4'(half)),
      .test_enable(scan_en),
      .gated_clock(scaled_clock[half])
    );

    always_ff @(posedge scaled_clock[half]) begin
      half_scaled <= next_scaled;
    end

    for (genvar member = 0; member < HALF; member++) begin : member_scaled
      assign scaled[HALF*half + member] = half_scaled[member];
    end
  end

  // per group, the states on the other side of each bit from the best state
  logic                    select_clock;
  logic [STATES-1:0]       opposite [TREES];
  logic [TREES-1:0]        select_sign;
  logic                    select_zero;
  logic [1:0]              select_group;
  logic [STATES-1:0]       next_opposite [TREES];
  logic [TREES-1:0]        next_sign;

  assign select_group = 2'(step - STEP_FIRST_SELECT);

  always_comb begin
    for (int tree = 0; tree < TREES; tree++) begin
      next_sign[tree] = 1'b0;
      next_opposite[tree] = '0;
      for (int group = 0; group < GROUPS; group++) begin
        if (select_group == 2'(group)) begin
          next_sign[tree] = label_bit(best_gray_fields, best_state, modulation, TREES * group + tree);
          for (int state = 0; state < STATES; state++) begin
            next_opposite[tree][state] = state_valid[state] & (label_bit(gray_fields[state], 4'(state), modulation, TREES * group + tree) ^ next_sign[tree]);
          end
        end
      end
    end
  end

  mdet_icg u_select_gate (
    .clock      (clock),
    .enable     (select_step),
    .test_enable(scan_en),
    .gated_clock(select_clock)
  );

  always_ff @(posedge select_clock) begin
    opposite <= next_opposite;
    select_sign <= next_sign;
    select_zero <= missing | (select_group > modulation);
  end

  // counter-hypothesis minimum per bit, 16 to 2
  // A bit with no state on the far side reads only the key 31, which is the saturated LLR it needs. The two
  // partial minima are stored as signed LLRs, so that only a signed compare stands ahead of the wide buffer write.
  logic                    tree_clock;
  logic signed [5:0]       tree_low [TREES];
  logic signed [5:0]       tree_high [TREES];
  logic [TREES-1:0]        tree_sign;
  logic signed [5:0]       next_tree_low [TREES];
  logic signed [5:0]       next_tree_high [TREES];

  always_comb begin
    logic [4:0] key [STATES];
    logic [4:0] low;
    logic [4:0] high;

    for (int tree = 0; tree < TREES; tree++) begin
      for (int state = 0; state < STATES; state++) begin
        key[state] = opposite[tree][state] ? scaled[state] : 5'd31;
      end
      low = smaller(smaller(smaller(key[0], key[1]), smaller(key[2], key[3])),
                    smaller(smaller(key[4], key[5]), smaller(key[6], key[7])));
      high = smaller(smaller(smaller(key[8], key[9]), smaller(key[10], key[11])),
                     smaller(smaller(key[12], key[13]), smaller(key[14], key[15])));
      next_tree_low[tree] = signed_llr(low, select_sign[tree], select_zero);
      next_tree_high[tree] = signed_llr(high, select_sign[tree], select_zero);
    end
  end

  mdet_icg u_tree_gate (
    .clock      (clock),
    .enable     (tree_step),
    .test_enable(scan_en),
    .gated_clock(tree_clock)
  );

  always_ff @(posedge tree_clock) begin
    tree_low <= next_tree_low;
    tree_high <= next_tree_high;
    tree_sign <= select_sign;
  end

  // last compare level
  // A positive LLR takes the smaller value and a negative one the larger, which is the smaller magnitude either way.
  logic [SLICE_BITS-1:0]   write_slice;

  always_comb begin
    logic high_wins;

    for (int tree = 0; tree < TREES; tree++) begin
      if (tree_sign[tree])
        high_wins = tree_high[tree] < tree_low[tree];
      else
        high_wins = tree_high[tree] > tree_low[tree];
      write_slice[6*tree +: 6] = high_wins ? tree_high[tree] : tree_low[tree];
    end
  end

  // output buffer entries, written a slice at a time
  logic [2:0]              write_pointer;
  logic [2:0]              fetch_pointer;
  logic [3:0]              pending;
  logic [SLICE_BITS-1:0]   buffer [ENTRIES][GROUPS];

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : buffer_entry
    for (genvar group = 0; group < GROUPS; group++) begin : slice
      logic                  slice_clock;
      logic [SLICE_BITS-1:0] slice_data;

      mdet_icg u_gate (
        .clock      (clock),
        .enable     (tree_valid & (write_pointer == 3'(entry)) & (tree_group == 2'(group))),
        .test_enable(scan_en),
        .gated_clock(slice_clock)
      );

      always_ff @(posedge slice_clock) begin
        slice_data <= write_slice;
      end

      assign buffer[entry][group] = slice_data;
    end
  end

  // The read and output registers hold the last two of the ten words.
  logic                    accept;
  logic                    output_load;
  logic                    fetch;
  logic                    read_valid;
  logic [191:0]            read_data;
  logic                    read_clock;
  logic                    output_clock;
  logic                    valid_q;

  assign accept = llr_valid & llr_ready;
  assign output_load = read_valid & (~valid_q | llr_ready);
  assign fetch = (pending != 4'd0) & (~read_valid | output_load);

  always_ff @(posedge clock) begin
    if (reset) begin
      write_pointer <= '0;
      fetch_pointer <= '0;
      pending <= '0;
      read_valid <= 1'b0;
      valid_q <= 1'b0;
      llr_written <= 1'b0;
      llr_credit <= 1'b0;
    end else begin
      if (write_done)
        write_pointer <= write_pointer + 3'd1;
      if (fetch)
        fetch_pointer <= fetch_pointer + 3'd1;
      pending <= pending + 4'(write_done) - 4'(fetch);
      read_valid <= fetch | (read_valid & ~output_load);
      valid_q <= output_load | (valid_q & ~llr_ready);
      llr_written <= write_done;
      llr_credit <= accept;
    end
  end

  // the register falls one edge after the logic has taken the reset, so the reset withdraws a waiting word itself
  assign llr_valid = valid_q & ~reset;

  mdet_icg u_read_gate (
    .clock      (clock),
    .enable     (fetch),
    .test_enable(scan_en),
    .gated_clock(read_clock)
  );

  always_ff @(posedge read_clock) begin
    for (int group = 0; group < GROUPS; group++) begin
      read_data[SLICE_BITS*group +: SLICE_BITS] <= buffer[fetch_pointer][group];
    end
  end

  mdet_icg u_output_gate (
    .clock      (clock),
    .enable     (output_load),
    .test_enable(scan_en),
    .gated_clock(output_clock)
  );

  always_ff @(posedge output_clock) begin
    llr_data <= read_data;
  end

  // checks
  logic [9:0]              arrival_history;
  logic [3:0]              held_words;

  always_ff @(posedge clock) begin
    if (reset)
      arrival_history <= '0;
    else
      arrival_history <= {arrival_history[8:0], final_valid};
  end

  assign held_words = pending + 4'(read_valid) + 4'(valid_q);

  latency_check : assert property (@(posedge clock) disable iff (reset !== 1'b0) llr_written == arrival_history[9]);

  spacing_check : assert property (@(posedge clock) disable iff (reset !== 1'b0) final_valid |-> step == '0 || step == STEP_LAST);

  overflow_check : assert property (@(posedge clock) disable iff (reset !== 1'b0) final_valid |-> held_words < 4'd10);

  entry_check : assert property (@(posedge clock) disable iff (reset !== 1'b0) write_done |-> pending < 4'(ENTRIES));

endmodule
