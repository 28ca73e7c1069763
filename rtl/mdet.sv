module mdet #(
  parameter int ACS_WIDTH = 8
) (
  input  logic         core_clk,
  input  logic         ring_clk,
  input  logic         core_rst_n,
  input  logic         ring_rst_n,

  input  logic         r_valid,
  output logic         r_ready,
  input  logic [255:0] r_data,

  input  logic         smp_valid,
  output logic         smp_ready,
  input  logic [95:0]  smp_data,
  input  logic [9:0]   smp_tone,

  output logic         llr_valid,
  input  logic         llr_ready,
  output logic [191:0] llr_data,

  input  logic         strobe_in,
  output logic         strobe_out,

  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_frame,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_frame,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // scan chains are stitched in the layout flow
  assign scan_out = 16'd0;

  // reset synchronisers
  logic core_reset;
  logic ring_reset;

  mdet_sync u_core_reset_sync (
    .clock   (core_clk),
    .data_in (!core_rst_n),
    .data_out(core_reset)
  );

  mdet_sync u_ring_reset_sync (
    .clock   (ring_clk),
    .data_in (!ring_rst_n),
    .data_out(ring_reset)
  );

  // register ring
  logic [1:0]  cfg_mod;
  logic [9:0]  cfg_tones;
  logic [7:0]  cfg_weight;
  logic        restart;
  logic [15:0] status_missing;
  logic [15:0] status_halves;
  logic        status_r_complete;
  logic        first_accept;

  mdet_ring u_ring (
    .core_clk         (core_clk),
    .ring_clk         (ring_clk),
    .core_reset       (core_reset),
    .ring_reset       (ring_reset),
    .scan_en          (scan_en),
    .ring_in_data     (ring_in_data),
    .ring_in_frame    (ring_in_frame),
    .ring_out_data    (ring_out_data),
    .ring_out_frame   (ring_out_frame),
    .cfg_mod          (cfg_mod),
    .cfg_tones        (cfg_tones),
    .cfg_weight       (cfg_weight),
    .restart          (restart),
    .status_missing   (status_missing),
    .status_halves    (status_halves),
    .status_r_complete(status_r_complete),
    .config_taken     (first_accept)
  );

  // sequencer
  logic       r_write;
  logic [9:0] r_write_tone;
  logic       r_write_word;
  logic       r_write_pending;
  logic       r_open_next;
  logic [9:0] packet_tones;
  logic       samples_idle_next;
  logic       half_waiting;
  logic       waiting_half;
  logic       start_detection;
  logic       read_word0;
  logic       read_word1;
  logic       sample_read;
  logic       read_half;
  logic [9:0] read_tone;
  logic       read_last;
  logic       llr_written;
  logic       llr_credit;

  logic         tone_valid;
  logic [431:0] tone_record;
  logic [95:0]  tone_sample;
  logic         tone_missing;
  logic         tone_last;
  logic [1:0]   tone_mod;
  logic [7:0]   tone_weight;

  mdet_seq u_seq (
    .clock            (core_clk),
    .core_reset       (core_reset),
    .r_valid          (r_valid),
    .r_ready          (r_ready),
    .cfg_mod          (cfg_mod),
    .cfg_tones        (cfg_tones),
    .cfg_weight       (cfg_weight),
    .restart          (restart),
    .r_write          (r_write),
    .r_write_tone     (r_write_tone),
    .r_write_word     (r_write_word),
    .r_write_pending  (r_write_pending),
    .r_open_next      (r_open_next),
    .first_accept     (first_accept),
    .packet_tones     (packet_tones),
    .samples_idle_next(samples_idle_next),
    .half_waiting     (half_waiting),
    .waiting_half     (waiting_half),
    .start_detection  (start_detection),
    .read_word0       (read_word0),
    .read_word1       (read_word1),
    .sample_read      (sample_read),
    .read_half        (read_half),
    .read_tone        (read_tone),
    .read_last        (read_last),
    .llr_written      (llr_written),
    .llr_credit       (llr_credit),
    .tone_valid       (tone_valid),
    .tone_last        (tone_last),
    .tone_mod         (tone_mod),
    .tone_weight      (tone_weight),
    .status_r_complete(status_r_complete)
  );

  // R buffer
  mdet_rbuf u_rbuf (
    .clock          (core_clk),
    .core_reset     (core_reset),
    .scan_en        (scan_en),
    .r_data         (r_data),
    .r_write        (r_write),
    .r_write_tone   (r_write_tone),
    .r_write_word   (r_write_word),
    .r_write_pending(r_write_pending),
    .read_word0     (read_word0),
    .read_word1     (read_word1),
    .read_tone      (read_tone),
    .tone_record    (tone_record)
  );

  // sample buffer
  mdet_sbuf u_sbuf (
    .clock            (core_clk),
    .core_reset       (core_reset),
    .scan_en          (scan_en),
    .smp_valid        (smp_valid),
    .smp_ready        (smp_ready),
    .smp_data         (smp_data),
    .smp_tone         (smp_tone),
    .strobe_in        (strobe_in),
    .strobe_out       (strobe_out),
    .r_open_next      (r_open_next),
    .first_accept     (first_accept),
    .config_tones     (cfg_tones),
    .packet_tones     (packet_tones),
    .restart          (restart),
    .start_detection  (start_detection),
    .sample_read      (sample_read),
    .read_half        (read_half),
    .read_tone        (read_tone),
    .read_last        (read_last),
    .half_waiting     (half_waiting),
    .waiting_half     (waiting_half),
    .samples_idle_next(samples_idle_next),
    .tone_sample      (tone_sample),
    .tone_missing     (tone_missing),
    .status_missing   (status_missing),
    .status_halves    (status_halves)
  );

  // detection loop
  logic         final_valid;
  logic [255:0] final_metric;
  logic [511:0] final_survivor;
  logic         final_missing;
  logic         final_last;
  logic [1:0]   final_mod;
  logic [7:0]   final_weight;

  mdet_resid #(
    .ACS_WIDTH(ACS_WIDTH)
  ) u_resid (
    .clock         (core_clk),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .tone_valid    (tone_valid),
    .tone_record   (tone_record),
    .tone_sample   (tone_sample),
    .tone_missing  (tone_missing),
    .tone_last     (tone_last),
    .tone_mod      (tone_mod),
    .tone_weight   (tone_weight),
    .final_valid   (final_valid),
    .final_metric  (final_metric),
    .final_survivor(final_survivor),
    .final_missing (final_missing),
    .final_last    (final_last),
    .final_mod     (final_mod),
    .final_weight  (final_weight)
  );

  // LLR unit and output buffer
  mdet_llr u_llr (
    .clock         (core_clk),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .final_valid   (final_valid),
    .final_metric  (final_metric),
    .final_survivor(final_survivor),
    .final_missing (final_missing),
    .final_last    (final_last),
    .final_mod     (final_mod),
    .final_weight  (final_weight),
    .llr_valid     (llr_valid),
    .llr_ready     (llr_ready),
    .llr_data      (llr_data),
    .llr_written   (llr_written),
    .llr_credit    (llr_credit)
  );

endmodule
