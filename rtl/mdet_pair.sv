module mdet_pair (
  input  logic         core_clk,
  input  logic         ring_clk,
  input  logic         core_rst_n,
  input  logic         ring_rst_n,

  input  logic         west_r_valid,
  output logic         west_r_ready,
  input  logic [255:0] west_r_data,
  input  logic         west_smp_valid,
  output logic         west_smp_ready,
  input  logic [95:0]  west_smp_data,
  input  logic [9:0]   west_smp_tone,
  output logic         west_llr_valid,
  input  logic         west_llr_ready,
  output logic [191:0] west_llr_data,

  input  logic         east_r_valid,
  output logic         east_r_ready,
  input  logic [255:0] east_r_data,
  input  logic         east_smp_valid,
  output logic         east_smp_ready,
  input  logic [95:0]  east_smp_data,
  input  logic [9:0]   east_smp_tone,
  output logic         east_llr_valid,
  input  logic         east_llr_ready,
  output logic [191:0] east_llr_data,

  input  logic         strobe_in,
  output logic         strobe_out,

  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_frame,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_frame,

  input  logic         scan_en,
  input  logic [15:0]  west_scan_in,
  output logic [15:0]  west_scan_out,
  input  logic [15:0]  east_scan_in,
  output logic [15:0]  east_scan_out
);

  // abutted links from u_west to u_east
  logic       strobe_link;
  logic [7:0] ring_link_data;
  logic       ring_link_frame;

  mdet u_west (
    .core_clk      (core_clk),
    .ring_clk      (ring_clk),
    .core_rst_n    (core_rst_n),
    .ring_rst_n    (ring_rst_n),
    .r_valid       (west_r_valid),
    .r_ready       (west_r_ready),
    .r_data        (west_r_data),
    .smp_valid     (west_smp_valid),
    .smp_ready     (west_smp_ready),
    .smp_data      (west_smp_data),
    .smp_tone      (west_smp_tone),
    .llr_valid     (west_llr_valid),
    .llr_ready     (west_llr_ready),
    .llr_data      (west_llr_data),
    .strobe_in     (strobe_in),
    .strobe_out    (strobe_link),
    .ring_in_data  (ring_in_data),
    .ring_in_frame (ring_in_frame),
    .ring_out_data (ring_link_data),
    .ring_out_frame(ring_link_frame),
    .scan_en       (scan_en),
    .scan_in       (west_scan_in),
    .scan_out      (west_scan_out)
  );

  mdet u_east (
    .core_clk      (core_clk),
    .ring_clk      (ring_clk),
    .core_rst_n    (core_rst_n),
    .ring_rst_n    (ring_rst_n),
    .r_valid       (east_r_valid),
    .r_ready       (east_r_ready),
    .r_data        (east_r_data),
    .smp_valid     (east_smp_valid),
    .smp_ready     (east_smp_ready),
    .smp_data      (east_smp_data),
    .smp_tone      (east_smp_tone),
    .llr_valid     (east_llr_valid),
    .llr_ready     (east_llr_ready),
    .llr_data      (east_llr_data),
    .strobe_in     (strobe_link),
    .strobe_out    (strobe_out),
    .ring_in_data  (ring_link_data),
    .ring_in_frame (ring_link_frame),
    .ring_out_data (ring_out_data),
    .ring_out_frame(ring_out_frame),
    .scan_en       (scan_en),
    .scan_in       (east_scan_in),
    .scan_out      (east_scan_out)
  );

endmodule
