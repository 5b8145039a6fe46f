// Five-term carry-save sum
module mcp_cluster_compress (
  input  logic         clk,
  input  logic [559:0] product0,
  input  logic [559:0] product1,
  input  logic [559:0] product2,
  input  logic [559:0] addend0,
  input  logic [559:0] addend1,
  input  logic [2:0]   increment,
  output logic [559:0] sum_row,
  output logic [559:0] carry_row
);

  logic [559:0] sum1;
  logic [559:0] carry1;
  logic [559:0] sum2;
  logic [559:0] carry2;
  logic [559:0] sum3;
  logic [559:0] carry3;

  function automatic logic [559:0] majority(input logic [559:0] a, input logic [559:0] b, input logic [559:0] c);
    return (a & b) | (a & c) | (b & c);
  endfunction

  // Each carry row has a free bit 0, which takes the +1 of one negated product
  assign sum1 = product0 ^ product1 ^ product2;
  assign carry1 = {majority(product0, product1, product2)[558:0], increment[0]};

  assign sum2 = sum1 ^ carry1 ^ addend0;
  assign carry2 = {majority(sum1, carry1, addend0)[558:0], increment[1]};

  assign sum3 = sum2 ^ carry2 ^ addend1;
  assign carry3 = {majority(sum2, carry2, addend1)[558:0], increment[2]};

  always_ff @(posedge clk) begin
    sum_row <= sum3;
    carry_row <= carry3;
  end

endmodule
