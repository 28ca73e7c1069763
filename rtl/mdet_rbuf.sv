module mdet_rbuf (
  input  logic         clock,
  input  logic         core_reset,
  input  logic         scan_en,

  input  logic [255:0] r_data,
  input  logic         r_write,
  input  logic [9:0]   r_write_tone,
  input  logic         r_write_word,
  output logic         r_write_pending,

  input  logic         read_word0,
  input  logic         read_word1,
  input  logic [9:0]   read_tone,

  output logic [431:0] tone_record
);

  // input register at the pins
  logic         input_clock;
  logic         input_valid;
  logic [2:0]   input_bank;
  logic [7:0]   input_address;
  logic [255:0] input_data;

  mdet_icg u_input_gate (
    .clock      (clock),
    .enable     (r_write),
    .test_enable(scan_en),
    .gated_clock(input_clock)
  );

  always_ff @(posedge input_clock) begin
    input_bank <= r_write_tone[2:0];
    input_address <= {r_write_tone[9:3], r_write_word};
    input_data <= r_data;
  end

  always_ff @(posedge clock) begin
    input_valid <= !core_reset && r_write;
  end

  // second stage beside each column pair, banks 4p to 4p+3
  logic         pair_valid [2];
  logic [1:0]   pair_bank [2];
  logic [7:0]   pair_address [2];
  logic [255:0] pair_data [2];

  for (genvar p = 0; p < 2; p++) begin : pair
    logic         load;
    logic         pair_clock;
    logic         valid;
    logic [1:0]   bank;
    logic [7:0]   address;
    logic [255:0] data;

    assign load = input_valid && input_bank[2] == 1'(p);

    mdet_icg u_gate (
      .clock      (clock),
      .enable     (load),
      .test_enable(scan_en),
      .gated_clock(pair_clock)
    );

    always_ff @(posedge pair_clock) begin
      bank <= input_bank[1:0];
      address <= input_address;
      data <= input_data;
    end

    always_ff @(posedge clock) begin
      valid <= !core_reset && load;
    end

    assign pair_valid[p] = valid;
    assign pair_bank[p] = bank;
    assign pair_address[p] = address;
    assign pair_data[p] = data;
  end

  assign r_write_pending = input_valid || pair_valid[0] || pair_valid[1];

  // banks, tone t at bank t mod 8, address 2(t div 8) + word
  logic [255:0] bank_data [8];
  logic [7:0]   write_hit;
  logic [7:0]   read_hit;
  logic [7:0]   read_address;

  assign read_address = {read_tone[9:3], read_word1};

  for (genvar b = 0; b < 8; b++) begin : bank
    assign write_hit[b] = pair_valid[b / 4] && pair_bank[b / 4] == 2'(b % 4);
    assign read_hit[b] = (read_word0 || read_word1) && read_tone[2:0] == 3'(b);

    mdet_sram_r u_sram (
      .clock     (clock),
      .enable    (write_hit[b] || read_hit[b]),
      .write     (write_hit[b]),
      .address   (write_hit[b] ? pair_address[b / 4] : read_address),
      .write_data(pair_data[b / 4]),
      .read_data (bank_data[b])
    );

    no_write_during_read: assert property (@(posedge clock) disable iff (core_reset !== 1'b0)
      !(write_hit[b] && read_hit[b]));
  end

  // record registers: word 0 holds e0 to e20, word 1 holds e21 to e35
  logic         capture_high;
  logic         low_clock;
  logic         high_clock;
  logic [255:0] read_word;
  logic [251:0] record_low;
  logic [179:0] record_high;

  assign read_word = bank_data[read_tone[2:0]];

  always_ff @(posedge clock) begin
    capture_high <= !core_reset && read_word1;
  end

  mdet_icg u_low_gate (
    .clock      (clock),
    .enable     (read_word1),
    .test_enable(scan_en),
    .gated_clock(low_clock)
  );

  mdet_icg u_high_gate (
    .clock      (clock),
    .enable     (capture_high),
    .test_enable(scan_en),
    .gated_clock(high_clock)
  );

  always_ff @(posedge low_clock) begin
    record_low <= read_word[251:0];
  end

  always_ff @(posedge high_clock) begin
    record_high <= read_word[179:0];
  end

  assign tone_record = {record_high, record_low};

endmodule
