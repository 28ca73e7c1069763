module mdet_seq (
  input  logic       clock,
  input  logic       core_reset,

  input  logic       r_valid,
  output logic       r_ready,

  input  logic [1:0] cfg_mod,
  input  logic [9:0] cfg_tones,
  input  logic [7:0] cfg_weight,
  input  logic       restart,

  output logic       r_write,
  output logic [9:0] r_write_tone,
  output logic       r_write_word,
  input  logic       r_write_pending,

  output logic       r_open_next,
  output logic       first_accept,
  output logic [9:0] packet_tones,
  input  logic       samples_idle_next,
  input  logic       half_waiting,
  input  logic       waiting_half,
  output logic       start_detection,

  output logic       read_word0,
  output logic       read_word1,
  output logic       sample_read,
  output logic       read_half,
  output logic [9:0] read_tone,
  output logic       read_last,

  input  logic       llr_written,
  input  logic       llr_credit,

  output logic       tone_valid,
  output logic       tone_last,
  output logic [1:0] tone_mod,
  output logic [7:0] tone_weight,

  output logic       status_r_complete
);

  localparam logic [3:0] ISSUE_PHASE = 4'd10;
  localparam logic [3:0] BUNDLE_PHASE = 4'd14;
  localparam logic [3:0] BUFFER_ENTRIES = 4'd10;

  typedef enum logic [1:0] {
    IDLE,
    LOADING,
    COMPLETE
  } r_state_t;

  // tone tick
  logic [3:0] phase;

  always_ff @(posedge clock) begin
    if (core_reset)
      phase <= 4'd0;
    else
      phase <= phase + 4'd1;
  end

  // R load state and write pointer
  r_state_t   r_state;
  r_state_t   r_state_next;
  logic [9:0] pointer_tone;
  logic       pointer_word;
  logic [1:0] packet_mod;
  logic [7:0] packet_weight;
  logic [9:0] last_tone;
  logic       r_accept;
  logic       last_word;

  assign r_accept = r_valid && r_ready;
  assign first_accept = r_accept && r_state != LOADING;
  assign last_tone = packet_tones - 10'd1;
  assign last_word = pointer_word && pointer_tone == last_tone;

  assign r_write = r_accept && !restart;
  assign r_write_tone = pointer_tone;
  assign r_write_word = pointer_word;

  always_comb begin
    r_state_next = r_state;
    if (first_accept)
      r_state_next = LOADING;
    else if (r_accept && last_word)
      r_state_next = COMPLETE;
    if (restart || core_reset)
      r_state_next = IDLE;
  end

  always_ff @(posedge clock) begin
    r_state <= r_state_next;
    if (core_reset || restart || (r_accept && last_word)) begin
      pointer_tone <= 10'd0;
      pointer_word <= 1'b0;
    end else if (r_accept) begin
      pointer_tone <= pointer_tone + 10'(pointer_word);
      pointer_word <= !pointer_word;
    end
  end

  // packet configuration, sampled with the first word
  always_ff @(posedge clock) begin
    if (core_reset) begin
      packet_mod <= 2'd0;
      packet_tones <= 10'd0;
      packet_weight <= 8'd0;
    end else if (first_accept && !restart) begin
      packet_mod <= cfg_mod;
      packet_tones <= cfg_tones;
      packet_weight <= cfg_weight;
    end
  end

  assign r_open_next = r_state_next != IDLE;
  assign status_r_complete = r_state == COMPLETE;

  // credits and tones in flight
  logic [3:0] credits;
  logic [3:0] in_flight;
  logic [3:0] in_flight_next;
  logic       issue;

  always_ff @(posedge clock) begin
    if (core_reset)
      credits <= BUFFER_ENTRIES;
    else
      credits <= credits - 4'(issue) + 4'(llr_credit);
  end

  assign in_flight_next = in_flight + 4'(issue) - 4'(llr_written);

  always_ff @(posedge clock) begin
    if (core_reset)
      in_flight <= 4'd0;
    else
      in_flight <= in_flight_next;
  end

  // outside a load, ready waits for an idle detector
  logic ready_q;

  always_ff @(posedge clock) begin
    ready_q <= !core_reset && (r_state_next == LOADING || (samples_idle_next && in_flight_next == 4'd0));
  end

  // The register falls one edge after the logic has taken the reset, so the port is also closed by the reset itself.
  assign r_ready = ready_q && !core_reset;

  // half hand-over and issue
  logic       detect_active;
  logic       detect_half;
  logic [9:0] detect_tone;
  logic       issue_last;

  assign start_detection = !core_reset && !restart && !detect_active && half_waiting && r_state == COMPLETE
                           && !r_write_pending;
  assign issue = phase == ISSUE_PHASE && detect_active && credits != 4'd0;
  assign issue_last = detect_tone == last_tone;

  always_ff @(posedge clock) begin
    if (core_reset) begin
      detect_active <= 1'b0;
    end else if (start_detection) begin
      detect_active <= 1'b1;
      detect_half <= waiting_half;
      detect_tone <= 10'd0;
    end else if (issue) begin
      detect_active <= !issue_last;
      detect_tone <= detect_tone + 10'd1;
    end
  end

  // banks are read four and three edges before the tick, and the bundle is registered two before it
  logic read_capture;

  always_ff @(posedge clock) begin
    read_word0 <= !core_reset && issue;
    read_word1 <= !core_reset && read_word0;
    read_capture <= !core_reset && read_word1;
    tone_valid <= !core_reset && read_capture;
  end

  always_ff @(posedge clock) begin
    if (issue) begin
      read_half <= detect_half;
      read_tone <= detect_tone;
      read_last <= issue_last;
    end
  end

  assign sample_read = read_word1;
  assign tone_last = read_last;
  assign tone_mod = packet_mod;
  assign tone_weight = packet_weight;

  read_outside_loading: assert property (@(posedge clock) disable iff (core_reset !== 1'b0)
    read_word0 |-> r_state != LOADING);

  // a reset in the three cycles since the read has dropped the tone and restarted the phase
  read_to_injection: assert property (@(posedge clock) disable iff (core_reset !== 1'b0)
    $past(read_word0, 3) && !$past(core_reset, 1) && !$past(core_reset, 2) && !$past(core_reset, 3)
      |-> tone_valid && phase == BUNDLE_PHASE);

  // a credit taken below zero wraps to 15 and fails the range check
  credit_range: assert property (@(posedge clock) disable iff (core_reset !== 1'b0)
    credits <= BUFFER_ENTRIES);

  written_in_flight: assert property (@(posedge clock) disable iff (core_reset !== 1'b0)
    llr_written |-> in_flight != 4'd0);

endmodule
