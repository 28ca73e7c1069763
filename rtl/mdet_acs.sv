module mdet_acs #(
  parameter int ACS_WIDTH = 8
) (
  input  logic                             bank5_clock,
  input  logic                             bank6_clock,
  input  logic                             bank7_clock,
  input  logic [ACS_WIDTH-1:0][7:0][15:0]  pair_metric,
  input  logic [ACS_WIDTH-1:0][7:0]        pair_index,
  output logic [ACS_WIDTH-1:0][15:0]       best_metric,
  output logic [ACS_WIDTH-1:0][3:0]        best_index
);

  logic [ACS_WIDTH-1:0][3:0][15:0] quad_metric;
  logic [ACS_WIDTH-1:0][3:0][1:0]  quad_index;
  logic [ACS_WIDTH-1:0][1:0][15:0] octet_metric;
  logic [ACS_WIDTH-1:0][1:0][2:0]  octet_index;

  for (genvar u = 0; u < ACS_WIDTH; u++) begin : destination

    // stage 4: 8 to 4
    for (genvar a = 0; a < 4; a++) begin : quad
      logic take_upper;

      assign take_upper = pair_metric[u][2*a+1] < pair_metric[u][2*a];

      always_ff @(posedge bank5_clock) begin
        quad_metric[u][a] <= take_upper ? pair_metric[u][2*a+1] : pair_metric[u][2*a];
        quad_index[u][a] <= take_upper ? {1'b1, pair_index[u][2*a+1]} : {1'b0, pair_index[u][2*a]};
      end
    end

    // stage 5: 4 to 2
    for (genvar a = 0; a < 2; a++) begin : octet
      logic take_upper;

      assign take_upper = quad_metric[u][2*a+1] < quad_metric[u][2*a];

      always_ff @(posedge bank6_clock) begin
        octet_metric[u][a] <= take_upper ? quad_metric[u][2*a+1] : quad_metric[u][2*a];
        octet_index[u][a] <= take_upper ? {1'b1, quad_index[u][2*a+1]} : {1'b0, quad_index[u][2*a]};
      end
    end

    // stage 6: 2 to 1
    logic take_upper;

    assign take_upper = octet_metric[u][1] < octet_metric[u][0];

    always_ff @(posedge bank7_clock) begin
      best_metric[u] <= take_upper ? octet_metric[u][1] : octet_metric[u][0];
      best_index[u] <= take_upper ? {1'b1, octet_index[u][1]} : {1'b0, octet_index[u][0]};
    end
  end

endmodule
