// Shadow registers and APB slave
module mcp_view_shadow
  import mcp_pkg::*;
#(
  parameter logic [31:0] ID_VALUE = 32'h0000_0000
) (
  input  logic pclk,
  input  logic p_rst,
  input  logic p_core_rst,
  input  logic scan_en,
  input  logic apb_psel,
  input  logic apb_penable,
  input  logic apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic apb_pready,
  output logic apb_pslverr,
  input  logic commit_ack,
  output logic commit_request,
  output logic commit_abort,
  output view_t shadow
);

  localparam int WORDS = 32;
  localparam int FIRST_PLANE_WORD = 1;
  localparam int FIRST_CAMERA_WORD = 25;
  localparam int FIRST_EDGE_WORD = 28;
  localparam logic [9:0] COMMIT_ADDRESS = 10'h040;
  localparam logic [9:0] ID_ADDRESS = 10'h03E;

  // Word address of each shadow word
  function automatic logic [9:0] word_address(int word);
    if (word == 0)
      return 10'h000;
    if (word < FIRST_EDGE_WORD)
      return 10'(word + 3);
    return 10'(word + 4);
  endfunction

  // Stored width of each shadow word
  function automatic int word_width(int word);
    if (word == 0)
      return CTRL_BITS;
    if (word >= FIRST_EDGE_WORD)
      return COORD_BITS;
    return 32;
  endfunction

  // Decode the address
  logic aligned;
  logic [WORDS-1:0] hit;
  logic hit_commit;
  logic hit_id;
  logic mapped;

  assign aligned = apb_paddr[1:0] == 2'b00;

  always_comb begin
    for (int w = 0; w < WORDS; w++)
      hit[w] = apb_paddr[11:2] == word_address(w);
  end

  assign hit_commit = apb_paddr[11:2] == COMMIT_ADDRESS;
  assign hit_id = apb_paddr[11:2] == ID_ADDRESS;
  assign mapped = aligned && (|hit || hit_commit || hit_id);

  // Follow the commit handshake
  logic ack_seen;
  logic pending;
  logic abort;

  mcp_sync #(
    .WIDTH(1)
  ) ack_sync (
    .clk(pclk),
    .d(commit_ack),
    .q(ack_seen)
  );

  assign pending = commit_request || ack_seen;
  assign abort = p_rst && p_core_rst;

  // Complete the access
  logic access;
  logic refused;
  logic error;
  logic write_done;
  logic [WORDS-1:0] write_word;
  logic commit_write;

  assign access = apb_psel && apb_penable;
  assign refused = apb_pwrite && pending && (|hit || hit_commit);
  assign error = !mapped || refused || (apb_pwrite && hit_id);
  assign apb_pready = access && !p_rst;
  assign apb_pslverr = apb_pready && error;
  assign write_done = apb_pready && apb_pwrite && !error;
  assign write_word = write_done ? hit : '0;
  assign commit_write = write_done && hit_commit && apb_pwdata[0];

  // Clear the shadow bank in reset
  // With only presetn asserted, a pending commit keeps the shadow bank, so that the copy takes the committed values.
  logic shadow_clear;

  assign shadow_clear = p_rst && (p_core_rst || !pending);

  // Store the shadow words
  logic [31:0] word_value [WORDS];

  for (genvar w = 0; w < WORDS; w++) begin : word
    localparam int WIDTH = word_width(w);

    logic gated_clk;
    logic [WIDTH-1:0] stored;

    mcp_clock_gate gate (
      .clk(pclk),
      .enable(shadow_clear || write_word[w]),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (shadow_clear)
        stored <= '0;
      else
        stored <= apb_pwdata[WIDTH-1:0];
    end

    // Extend to the register width
    if (w >= FIRST_EDGE_WORD) begin : signed_word
      assign word_value[w] = {{(32 - WIDTH){stored[WIDTH-1]}}, stored};
    end else begin : unsigned_word
      assign word_value[w] = 32'(stored);
    end
  end

  // Hold the request until the clock domain acknowledges it
  always_ff @(posedge pclk) begin
    if (abort)
      commit_request <= 1'b0;
    else if (ack_seen)
      commit_request <= 1'b0;
    else if (commit_write)
      commit_request <= 1'b1;
  end

  always_ff @(posedge pclk) begin
    commit_abort <= abort;
  end

  // Select the read data
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    for (int w = 0; w < WORDS; w++) begin
      if (hit[w])
        read_value = read_value | word_value[w];
    end
    if (hit_commit)
      read_value[0] = pending;
    if (hit_id)
      read_value = ID_VALUE;
  end

  assign apb_prdata = access && !apb_pwrite && mapped ? read_value : '0;

  // Arrange the words as a bank
  always_comb begin
    shadow.control = word_value[0][CTRL_BITS-1:0];
    for (int i = 0; i < 6; i++) begin
      for (int k = 0; k < 4; k++)
        shadow.plane[i][k] = word_value[FIRST_PLANE_WORD + 4 * i + k];
    end
    for (int k = 0; k < 3; k++)
      shadow.camera[k] = word_value[FIRST_CAMERA_WORD + k];
    shadow.x_min = word_value[FIRST_EDGE_WORD][COORD_BITS-1:0];
    shadow.x_max = word_value[FIRST_EDGE_WORD + 1][COORD_BITS-1:0];
    shadow.y_min = word_value[FIRST_EDGE_WORD + 2][COORD_BITS-1:0];
    shadow.y_max = word_value[FIRST_EDGE_WORD + 3][COORD_BITS-1:0];
  end

endmodule
