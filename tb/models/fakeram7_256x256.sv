module fakeram7_256x256 (
  output logic [255:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [255:0] memory [256];

  always_ff @(posedge clk) begin
    if (ce_in && we_in)
      memory[addr_in] <= wd_in;
  end

  // read data is undefined after a cycle without an access, as on the macro
  always_ff @(posedge clk) begin
    if (ce_in && !we_in)
      rd_out <= memory[addr_in];
    else if (!ce_in)
      rd_out <= 'x;
  end

endmodule
