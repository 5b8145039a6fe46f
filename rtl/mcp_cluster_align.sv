// Term alignment into the sum field
module mcp_cluster_align #(
  parameter int WIDTH = 48,
  parameter bit LOW_FILL_SIGN = 1'b1,
  parameter int FIRST_BLOCK = 0,
  parameter int BLOCKS = 8
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] data,
  input  logic             sign,
  input  logic [8:0]       shift,
  output logic             sign_q,
  output logic [559:0]     field
);

  localparam int FIELD = 560;
  localparam int CHUNK = WIDTH + 63;

  logic             low_fill;
  logic [WIDTH:0]   step1;
  logic [WIDTH+2:0] step2;
  logic [WIDTH+6:0] step4;
  logic [WIDTH+6:0] fine_q;
  logic [5:0]       coarse_q;
  logic             low_fill_q;
  logic [WIDTH+14:0] step8;
  logic [WIDTH+30:0] step16;
  logic [CHUNK-1:0] chunk;
  logic [FIELD-1:0] extended;
  logic [FIELD-1:0] placed [BLOCKS];

  // Bits entering below the term are its sign in one's complement and zero in two's complement
  assign low_fill = LOW_FILL_SIGN ? sign : 1'b0;

  // Shift by the low three bits
  assign step1 = shift[0] ? {data, low_fill} : {sign, data};
  assign step2 = shift[1] ? {step1, {2{low_fill}}} : {{2{sign}}, step1};
  assign step4 = shift[2] ? {step2, {4{low_fill}}} : {{4{sign}}, step2};

  always_ff @(posedge clk) begin
    fine_q <= step4;
    coarse_q <= shift[8:3];
    sign_q <= sign;
    low_fill_q <= low_fill;
  end

  // Shift by 8, 16 and 32
  assign step8 = coarse_q[0] ? {fine_q, {8{low_fill_q}}} : {{8{sign_q}}, fine_q};
  assign step16 = coarse_q[1] ? {step8, {16{low_fill_q}}} : {{16{sign_q}}, step8};
  assign chunk = coarse_q[2] ? {step16, {32{low_fill_q}}} : {{32{sign_q}}, step16};

  // Place the chunk at a multiple of 64 bits
  assign extended = {{(FIELD - CHUNK){sign_q}}, chunk};

  for (genvar block = 0; block < BLOCKS; block++) begin : place
    localparam int OFFSET = 64 * (FIRST_BLOCK + block);
    localparam logic [FIELD-1:0] LOW_MASK = (FIELD'(1) << OFFSET) - FIELD'(1);
    assign placed[block] = (extended << OFFSET) | (LOW_MASK & {FIELD{low_fill_q}});
  end

  always_comb begin
    field = placed[0];
    for (int block = 1; block < BLOCKS; block++) begin
      if (coarse_q[5:3] == 3'(block)) begin
        field = placed[block];
      end
    end
  end

endmodule
