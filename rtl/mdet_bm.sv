module mdet_bm #(
  parameter int ACS_WIDTH = 8
) (
  input  logic                             bank2_clock,
  input  logic                             bank3_clock,
  input  logic                             bank4_clock,
  input  logic [15:0][13:0]                z,
  input  logic [ACS_WIDTH-1:0][14:0]       ds_operand,
  input  logic [ACS_WIDTH-1:0]             ds_increment,
  input  logic [15:0][15:0]                pm,
  output logic [ACS_WIDTH-1:0][7:0][15:0]  pair_metric,
  output logic [ACS_WIDTH-1:0][7:0]        pair_index
);

  localparam int STATES = 16;

  function automatic logic [11:0] clip(input logic [14:0] value);
    if (!value[14] && value[13:11] != 3'b000) begin
      return 12'h7ff;
    end
    if (value[14] && (value[13:11] != 3'b111 || value[10:0] == 11'd0)) begin
      return 12'h801;
    end
    return value[11:0];
  endfunction

  logic [ACS_WIDTH-1:0][STATES-1:0][11:0] clipped;
  logic [ACS_WIDTH-1:0][STATES-1:0][15:0] square;

  for (genvar u = 0; u < ACS_WIDTH; u++) begin : destination
    logic [STATES-1:0][15:0] candidate;

    for (genvar i = 0; i < STATES; i++) begin : source
      logic [14:0]        difference;
      logic signed [23:0] product;
      logic [16:0]        sum;
      logic               saturate;

      // stage 1: clamp(Z - ds)
      assign difference = {z[i][13], z[i]} + ds_operand[u] + {14'd0, ds_increment[u]};

      always_ff @(posedge bank2_clock) begin
        clipped[u][i] <= clip(difference);
      end

      // stage 2: square
      assign product = $signed(clipped[u][i]) * $signed(clipped[u][i]);

      always_ff @(posedge bank3_clock) begin
        square[u][i] <= product[21:6];
      end

      // stage 3: add the source metric
      // a full source metric forces saturation by itself, so that residuals left unknown in
      // unused states never make a candidate unknown in simulation
      assign sum = {1'b0, pm[i]} + {1'b0, square[u][i]};
      assign saturate = sum[16] || (&pm[i]);
      assign candidate[i] = saturate ? 16'hffff : sum[15:0];
    end

    // stage 3: first compare-select level, ties to the lower source
    for (genvar a = 0; a < STATES / 2; a++) begin : pair
      logic take_upper;

      assign take_upper = candidate[2*a+1] < candidate[2*a];

      always_ff @(posedge bank4_clock) begin
        pair_metric[u][a] <= take_upper ? candidate[2*a+1] : candidate[2*a];
        pair_index[u][a] <= take_upper;
      end
    end
  end

endmodule
