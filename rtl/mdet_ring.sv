module mdet_ring (
  input  logic        core_clk,
  input  logic        ring_clk,
  input  logic        core_reset,
  input  logic        ring_reset,
  input  logic        scan_en,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,
  output logic [1:0]  cfg_mod,
  output logic [9:0]  cfg_tones,
  output logic [7:0]  cfg_weight,
  output logic        restart,
  input  logic [15:0] status_missing,
  input  logic [15:0] status_halves,
  input  logic        status_r_complete,
  input  logic        config_taken
);

  localparam logic [6:0] ADDRESS_ID = 7'h00;
  localparam logic [6:0] ADDRESS_MODULATION = 7'h01;
  localparam logic [6:0] ADDRESS_TONE_COUNT = 7'h02;
  localparam logic [6:0] ADDRESS_NOISE_WEIGHT = 7'h03;
  localparam logic [6:0] ADDRESS_CONTROL = 7'h04;
  localparam logic [6:0] ADDRESS_MISSING_TONES = 7'h05;
  localparam logic [6:0] ADDRESS_HALVES_DONE = 7'h06;
  localparam logic [6:0] ADDRESS_STATUS = 7'h07;

  localparam logic [15:0] ID_VALUE = 16'h4D44;
  localparam logic [1:0] MODULATION_RESET = 2'd3;
  localparam logic [9:0] TONE_COUNT_RESET = 10'd980;
  localparam logic [7:0] NOISE_WEIGHT_RESET = 8'd64;

  localparam logic [2:0] BYTE_HOP = 3'd0;
  localparam logic [2:0] BYTE_COMMAND = 3'd1;
  localparam logic [2:0] BYTE_DATA_HIGH = 3'd2;
  localparam logic [2:0] BYTE_DATA_LOW = 3'd3;
  localparam logic [2:0] BYTE_TRAILING = 3'd4;

  // pin registers

  logic [7:0] in_data_q;
  logic       in_frame_q;
  logic       in_accept_q;
  logic [2:0] byte_position_q;

  always_ff @(posedge ring_clk) begin
    in_data_q <= ring_in_data;
    in_frame_q <= ring_in_frame;
  end

  // A frame is taken only from its first byte, so the tail of one that began in reset is dropped.
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      in_accept_q <= 1'b0;
    end else begin
      in_accept_q <= ring_in_frame & (~in_frame_q | in_accept_q);
    end
  end

  always_ff @(posedge ring_clk) begin
    if (~ring_in_frame | ~in_frame_q) begin
      byte_position_q <= BYTE_HOP;
    end else if (byte_position_q != BYTE_TRAILING) begin
      byte_position_q <= byte_position_q + 3'd1;
    end
  end

  // frame decode

  logic hop_byte;
  logic command_byte;
  logic data_high_byte;
  logic data_low_byte;

  assign hop_byte = in_accept_q & (byte_position_q == BYTE_HOP);
  assign command_byte = in_accept_q & (byte_position_q == BYTE_COMMAND);
  assign data_high_byte = in_accept_q & (byte_position_q == BYTE_DATA_HIGH);
  assign data_low_byte = in_accept_q & (byte_position_q == BYTE_DATA_LOW);

  logic       own_frame_q;
  logic [7:0] command_q;
  logic [1:0] data_high_q;
  logic [15:0] read_value_q;
  logic [15:0] read_value;

  always_ff @(posedge ring_clk) begin
    if (hop_byte) begin
      own_frame_q <= (in_data_q == 8'h00);
    end
    if (command_byte) begin
      command_q <= in_data_q;
    end
    if (data_high_byte) begin
      data_high_q <= in_data_q[1:0];
    end
  end

  logic       read_request;
  logic       write_request;
  logic [6:0] write_address;
  logic [9:0] write_data;

  assign read_request = own_frame_q & ~command_q[7];
  assign write_request = data_low_byte & own_frame_q & command_q[7];
  assign write_address = command_q[6:0];
  assign write_data = {data_high_q, in_data_q};

  // configuration registers

  logic [1:0] modulation_q;
  logic [9:0] tone_count_q;
  logic [7:0] noise_weight_q;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      modulation_q <= MODULATION_RESET;
      tone_count_q <= TONE_COUNT_RESET;
      noise_weight_q <= NOISE_WEIGHT_RESET;
    end else if (write_request) begin
      if (write_address == ADDRESS_MODULATION) begin
        modulation_q <= write_data[1:0];
      end
      if (write_address == ADDRESS_TONE_COUNT) begin
        tone_count_q <= write_data[9:0];
      end
      if (write_address == ADDRESS_NOISE_WEIGHT) begin
        noise_weight_q <= write_data[7:0];
      end
    end
  end

  // configuration toggle

  logic config_write;
  logic ring_running_q;
  logic config_toggle_q;

  assign config_write = write_request & ((write_address == ADDRESS_MODULATION)
                                        | (write_address == ADDRESS_TONE_COUNT)
                                        | (write_address == ADDRESS_NOISE_WEIGHT));

  always_ff @(posedge ring_clk) begin
    ring_running_q <= ~ring_reset;
  end

  // The toggle clears in reset and flips in the first cycle after it, so the core always sees one event that picks up the
  // reset values. A toggle that was high adds a second event at the start of reset, which captures the same defaults.
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      config_toggle_q <= 1'b0;
    end else if (config_write | ~ring_running_q) begin
      config_toggle_q <= ~config_toggle_q;
    end
  end

  // Restart crosses as a one-cycle level rather than a toggle. A toggle would either flip on a ring reset and restart the
  // core, or power up unknown. One ring_clk cycle spans about 14 core_clk cycles, so the core never misses it.
  logic restart_request_q;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      restart_request_q <= 1'b0;
    end else begin
      restart_request_q <= write_request & (write_address == ADDRESS_CONTROL) & write_data[0];
    end
  end

  // status shadows

  logic        status_request_q;
  logic        status_request_synced;
  logic        status_acknowledge_q;
  logic        status_sample;
  logic        core_in_reset;
  logic [15:0] snapshot_missing_q;
  logic [15:0] snapshot_halves_q;
  logic        snapshot_complete_q;
  logic [15:0] missing_shadow_q;
  logic [15:0] halves_shadow_q;
  logic        complete_shadow_q;

  mdet_sync u_request_sync (
    .clock    (ring_clk),
    .data_in  (status_request_q),
    .data_out (status_request_synced)
  );

  mdet_sync u_core_in_reset_sync (
    .clock    (ring_clk),
    .data_in  (core_reset),
    .data_out (core_in_reset)
  );

  // Ring reset holds the acknowledge high, which parks the core with its request low and starts no sample. Forcing it low
  // would start a sample that relies on the core closing its snapshot within one ring_clk cycle.
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      status_acknowledge_q <= 1'b1;
    end else begin
      status_acknowledge_q <= status_request_synced;
    end
  end

  assign status_sample = status_request_synced & ~status_acknowledge_q;

  // The shadows read 0 while the core is in reset, which also gives them a known value at power-up before the first handshake.
  always_ff @(posedge ring_clk) begin
    if (core_in_reset) begin
      missing_shadow_q <= 16'd0;
      halves_shadow_q <= 16'd0;
      complete_shadow_q <= 1'b0;
    end else if (status_sample) begin
      missing_shadow_q <= snapshot_missing_q;
      halves_shadow_q <= snapshot_halves_q;
      complete_shadow_q <= snapshot_complete_q;
    end
  end

  // register read

  always_comb begin
    case (in_data_q[6:0])
      ADDRESS_ID: read_value = ID_VALUE;
      ADDRESS_MODULATION: read_value = {14'd0, modulation_q};
      ADDRESS_TONE_COUNT: read_value = {6'd0, tone_count_q};
      ADDRESS_NOISE_WEIGHT: read_value = {8'd0, noise_weight_q};
      ADDRESS_MISSING_TONES: read_value = missing_shadow_q;
      ADDRESS_HALVES_DONE: read_value = halves_shadow_q;
      ADDRESS_STATUS: read_value = {15'd0, complete_shadow_q};
      default: read_value = 16'd0;
    endcase
  end

  always_ff @(posedge ring_clk) begin
    if (command_byte) begin
      read_value_q <= read_value;
    end
  end

  // output bytes

  logic [7:0] hop_out;
  logic [7:0] forward_data;

  // hop count
  always_comb begin
    if (in_data_q == 8'h00) begin
      hop_out = 8'h80;
    end else if (in_data_q[7]) begin
      hop_out = in_data_q;
    end else begin
      hop_out = in_data_q - 8'd1;
    end
  end

  // byte substitution
  always_comb begin
    forward_data = in_data_q;
    if (hop_byte) begin
      forward_data = hop_out;
    end
    if (data_high_byte & read_request) begin
      forward_data = read_value_q[15:8];
    end
    if (data_low_byte & read_request) begin
      forward_data = read_value_q[7:0];
    end
  end

  // pin output registers
  logic [7:0] out_data_q;
  logic       out_frame_q;

  always_ff @(posedge ring_clk) begin
    out_data_q <= forward_data;
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      out_frame_q <= 1'b0;
    end else begin
      out_frame_q <= in_accept_q;
    end
  end

  assign ring_out_data = out_data_q;
  // the pin register drives the port; it is low from the edge after the one at which the ring takes its reset
  assign ring_out_frame = out_frame_q;

  // core copy of the configuration

  logic config_toggle_synced;
  logic config_toggle_seen_q;
  logic config_capture;
  logic config_clock;
  logic [1:0] cfg_mod_q;
  logic [9:0] cfg_tones_q;
  logic [7:0] cfg_weight_q;

  mdet_sync u_config_sync (
    .clock    (core_clk),
    .data_in  (config_toggle_q),
    .data_out (config_toggle_synced)
  );

  // the synchronizer and this flop run through core reset, so a write in reset is copied like any other
  always_ff @(posedge core_clk) begin
    config_toggle_seen_q <= config_toggle_synced;
  end

  // In core reset the copy also follows the registers while the ring is held in reset, so that a core released first
  // starts with the reset values. The registers move only at a write, which flips the toggle, and at the first edge of
  // a ring reset, which the synchronizer is two core_clk edges behind, so neither copy can meet a change.
  logic ring_running_synced;

  mdet_sync u_ring_running_sync (
    .clock    (core_clk),
    .data_in  (ring_running_q),
    .data_out (ring_running_synced)
  );

  assign config_capture = (core_reset & ~ring_running_synced) | (config_toggle_synced ^ config_toggle_seen_q);

  mdet_icg u_config_gate (
    .clock        (core_clk),
    .enable       (config_capture),
    .test_enable  (scan_en),
    .gated_clock  (config_clock)
  );

  always_ff @(posedge config_clock) begin
    cfg_mod_q <= modulation_q;
    cfg_tones_q <= tone_count_q;
    cfg_weight_q <= noise_weight_q;
  end

  assign cfg_mod = cfg_mod_q;
  assign cfg_tones = cfg_tones_q;
  assign cfg_weight = cfg_weight_q;

  // copy checks
  // A copy taken within a core_clk cycle of a change of its source may be torn, and no packet may start from one.
  logic [19:0] source_before_q;
  logic        copy_torn_q;

  always_ff @(posedge core_clk) begin
    source_before_q <= {modulation_q, tone_count_q, noise_weight_q};
    if (config_capture)
      copy_torn_q <= {modulation_q, tone_count_q, noise_weight_q} != source_before_q;
  end

  copy_settled: assert property (@(posedge core_clk) disable iff (core_reset !== 1'b0)
    config_taken |-> !copy_torn_q);

  copy_held: assert property (@(posedge core_clk)
    $past(config_capture) |-> $stable({modulation_q, tone_count_q, noise_weight_q}));

  // core restart pulse

  logic restart_synced;
  logic restart_seen_q;
  logic restart_q;

  mdet_sync u_restart_sync (
    .clock    (core_clk),
    .data_in  (restart_request_q),
    .data_out (restart_synced)
  );

  always_ff @(posedge core_clk) begin
    restart_seen_q <= restart_synced;
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      restart_q <= 1'b0;
    end else begin
      restart_q <= restart_synced & ~restart_seen_q;
    end
  end

  assign restart = restart_q;

  // core status snapshot

  logic status_acknowledge_synced;
  logic snapshot_clock;

  mdet_sync u_acknowledge_sync (
    .clock    (core_clk),
    .data_in  (status_acknowledge_q),
    .data_out (status_acknowledge_synced)
  );

  // The request of this four-phase handshake follows the inverted acknowledge. The snapshot is open only while the request is
  // low and closes on the edge that raises it, so it stays still for as long as the ring side may sample it.
  always_ff @(posedge core_clk) begin
    status_request_q <= ~status_acknowledge_synced;
  end

  mdet_icg u_snapshot_gate (
    .clock        (core_clk),
    .enable       (~status_request_q),
    .test_enable  (scan_en),
    .gated_clock  (snapshot_clock)
  );

  always_ff @(posedge snapshot_clock) begin
    snapshot_missing_q <= status_missing;
    snapshot_halves_q <= status_halves;
    snapshot_complete_q <= status_r_complete;
  end

endmodule
