// Simulation model of the fakeram7_64x256 macro
module fakeram7_64x256 (
  output reg [255:0] rd_out,
  input [5:0] addr_in,
  input we_in,
  input [255:0] wd_in,
  input clk,
  input ce_in
);

  reg [255:0] mem [0:63];

  // Write a word, or read one into the output register
  always @(posedge clk) begin
    if (ce_in && we_in)
      mem[addr_in] <= wd_in;
    else if (ce_in)
      rd_out <= mem[addr_in];
  end

endmodule
