// Triangle fetch
module mcp_triangle_fetch
  import mcp_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // Slot status
  input  logic [3:0] fetch_ready,
  input  logic [3:0] fetch_drop,
  input  logic [3:0] slot_bank,
  input  logic [3:0][4:0] slot_vertex_beats,
  input  logic [3:0][4:0] slot_triangle_beats,
  output logic fetch_pass,
  output logic fetch_take,
  output logic [1:0] fetch_slot,

  // Index reads
  output logic read_request,
  output logic [5:0] read_address,
  input  logic read_grant,
  input  logic read_return,
  input  logic [255:0] index_rdata,

  // Packer position
  input  logic [1:0] pack_slot,
  input  logic pack_ready,

  // Vertex writes, which take every lane copy
  input  logic vertex_write,
  input  logic [5:0] vertex_address,

  // Lane copies
  output logic [3*LANES-1:0] copy_ce,
  output logic [3*LANES-1:0] copy_we,
  output logic [3*LANES-1:0][5:0] copy_addr,
  input  logic [3*LANES-1:0][255:0] copy_rdata,

  // Lane's share of each view bank
  input  lane_view_t view0,
  input  lane_view_t view1,

  // Lane inputs
  output logic lane_valid,
  output logic [LANES-1:0][2:0][63:0] lane_vertex,
  output logic [LANES-1:0] lane_drop,
  output lane_view_t lane_view,
  output lane_tag_t [LANES-1:0] lane_tag
);

  localparam int ISSUES = 8 / LANES;
  localparam int ISSUE_BITS = $clog2(ISSUES);

  typedef struct packed {
    logic [1:0] slot;
    logic [3:0] word;
    logic last;
  } word_tag_t;

  // Index reads in meshlet order

  logic read_active;
  logic [1:0] read_slot;
  logic [3:0] read_word;
  logic [3:0] read_last;
  logic [2:0] buffer_count;
  logic [2:0] inflight;
  logic read_done;
  word_tag_t read_tag;
  word_tag_t sent_tag;
  word_tag_t return_tag;

  // Take the next slot once its cluster result is in, and pass over dropped ones
  assign fetch_pass = !read_active && (fetch_drop[read_slot] || fetch_ready[read_slot]);
  assign fetch_take = fetch_ready[read_slot];
  assign fetch_slot = read_slot;

  // Read while the buffer and the reads in flight leave a free entry
  assign read_request = read_active && buffer_count + inflight < 3'd4;
  assign read_address = {read_slot, read_word};
  assign read_done = read_grant && read_word == read_last;

  assign read_tag.slot = read_slot;
  assign read_tag.word = read_word;
  assign read_tag.last = read_word == read_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_active <= 1'b0;
      read_slot <= '0;
      read_word <= '0;
    end else if (fetch_pass && fetch_take) begin
      read_active <= 1'b1;
      read_word <= '0;
    end else if (fetch_pass || read_done) begin
      read_active <= 1'b0;
      read_slot <= read_slot + 2'd1;
    end else if (read_grant) begin
      read_word <= read_word + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_pass)
      read_last <= slot_triangle_beats[read_slot][3:0] - 4'd1;
  end

  // Follow each read to its data, two cycles later
  always_ff @(posedge clk) begin
    sent_tag <= read_tag;
    return_tag <= sent_tag;
  end

  // Index buffer

  logic [3:0][255:0] buffer_data;
  word_tag_t [3:0] buffer_tag;
  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic pop;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      buffer_count <= '0;
      inflight <= '0;
    end else begin
      if (read_return)
        write_pointer <= write_pointer + 2'd1;
      if (pop)
        read_pointer <= read_pointer + 2'd1;
      buffer_count <= buffer_count + 3'(read_return) - 3'(pop);
      inflight <= inflight + 3'(read_grant) - 3'(read_return);
    end
  end

  for (genvar e = 0; e < 4; e++) begin : entry
    logic entry_clk;
    logic [255:0] data;
    word_tag_t tag;

    mcp_clock_gate gate (
      .clk(clk),
      .enable(read_return && write_pointer == 2'(e)),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= index_rdata;
      tag <= return_tag;
    end

    assign buffer_data[e] = data;
    assign buffer_tag[e] = tag;
  end

  // Issue LANES triangles a cycle

  logic [255:0] head_data;
  word_tag_t head_tag;
  logic [ISSUE_BITS-1:0] issue_index;
  logic [ISSUE_BITS-1:0] last_index;
  logic [ISSUES-1:0] issue_has_valid;
  logic [LANES-1:0][31:0] triangle;
  logic [4:0] vertex_beats;
  logic word_end;
  logic meshlet_end;
  logic hold;
  logic issue;

  assign head_data = buffer_data[read_pointer];
  assign head_tag = buffer_tag[read_pointer];
  assign vertex_beats = slot_vertex_beats[head_tag.slot];

  // Find the last issue of the word that holds a valid triangle
  always_comb begin
    for (int q = 0; q < ISSUES; q++) begin
      issue_has_valid[q] = 1'b0;
      for (int l = 0; l < LANES; l++)
        issue_has_valid[q] = issue_has_valid[q] || head_data[32 * (LANES * q + l) + TRIANGLE_FLAG_VALID];
    end
    last_index = ISSUE_BITS'(ISSUES - 1);
    if (head_tag.last) begin
      last_index = '0;
      for (int q = 1; q < ISSUES; q++)
        if (issue_has_valid[q])
          last_index = ISSUE_BITS'(q);
    end
  end

  assign word_end = issue_index == last_index;
  assign meshlet_end = head_tag.last && word_end;

  // Hold the last issue of a meshlet until the packer is ready for its remap
  assign hold = meshlet_end && !(pack_ready && pack_slot == head_tag.slot);

  // Give every lane copy to a vertex write
  assign issue = buffer_count != 3'd0 && !vertex_write && !hold;
  assign pop = issue && word_end;

  always_ff @(posedge clk) begin
    if (rst)
      issue_index <= '0;
    else if (issue)
      issue_index <= word_end ? '0 : issue_index + ISSUE_BITS'(1);
  end

  // Select the triangles of this issue
  always_comb begin
    for (int l = 0; l < LANES; l++)
      triangle[l] = head_data[32 * (LANES * issue_index + l) +: 32];
  end

  // Stage 1, vertex reads

  logic s1_valid;
  logic s1_bank;
  lane_tag_t [LANES-1:0] s1_tag;
  logic [LANES-1:0][2:0][1:0] s1_select;
  logic [LANES-1:0] s1_drop;
  lane_tag_t [LANES-1:0] issue_tag;
  logic [LANES-1:0] issue_drop;
  logic [3*LANES-1:0][5:0] issue_address;
  logic s1_clk;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      issue_tag[l].last = meshlet_end;
      issue_tag[l].slot = head_tag.slot;
      issue_tag[l].triangle = {head_tag.word, 3'(LANES * issue_index + l)};
      issue_drop[l] = !triangle[l][TRIANGLE_FLAG_VALID];
      for (int k = 0; k < 3; k++) begin
        issue_tag[l].index[k] = triangle[l][8 * k +: 6];

        // Drop a triangle with an index of V or more
        if (triangle[l][8 * k + 2 +: 6] >= {1'b0, vertex_beats})
          issue_drop[l] = 1'b1;

        issue_address[3 * l + k] = {head_tag.slot, triangle[l][8 * k + 2 +: 4]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      copy_ce <= '0;
      copy_we <= '0;
    end else begin
      copy_ce <= {3 * LANES{vertex_write || issue}};
      copy_we <= {3 * LANES{vertex_write}};
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 3 * LANES; c++)
      copy_addr[c] <= vertex_write ? vertex_address : issue_address[c];
  end

  mcp_clock_gate s1_gate (
    .clk(clk),
    .enable(issue),
    .test_enable(scan_en),
    .gated_clk(s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_bank <= slot_bank[head_tag.slot];
    s1_tag <= issue_tag;
    s1_drop <= issue_drop;
    for (int l = 0; l < LANES; l++)
      for (int k = 0; k < 3; k++)
        s1_select[l][k] <= triangle[l][8 * k +: 2];
  end

  // Stage 2, read data

  logic s2_valid;
  logic s2_bank;
  lane_tag_t [LANES-1:0] s2_tag;
  logic [LANES-1:0][2:0][1:0] s2_select;
  logic [LANES-1:0] s2_drop;
  logic s2_clk;

  mcp_clock_gate s2_gate (
    .clk(clk),
    .enable(s1_valid),
    .test_enable(scan_en),
    .gated_clk(s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_bank <= s1_bank;
    s2_tag <= s1_tag;
    s2_select <= s1_select;
    s2_drop <= s1_drop;
  end

  // Lane inputs

  logic lane_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      lane_valid <= 1'b0;
    end else begin
      s1_valid <= issue;
      s2_valid <= s1_valid;
      lane_valid <= s2_valid;
    end
  end

  mcp_clock_gate lane_gate (
    .clk(clk),
    .enable(s2_valid),
    .test_enable(scan_en),
    .gated_clk(lane_clk)
  );

  // Select each corner's vertex from its copy's word
  always_ff @(posedge lane_clk) begin
    lane_view <= s2_bank ? view1 : view0;
    lane_tag <= s2_tag;
    lane_drop <= s2_drop;
    for (int l = 0; l < LANES; l++)
      for (int k = 0; k < 3; k++)
        lane_vertex[l][k] <= copy_rdata[3 * l + k][64 * s2_select[l][k] +: 64];
  end

`ifndef SYNTHESIS
  // Arm the checks at the first core reset
  // From an all-ones start the synchronized reset reads released until its fourth edge, and the checks would judge
  // state that no reset has set.
  bit armed = 1'b0;

  always @(posedge clk) begin
    if (rst === 1'b1)
      armed <= 1'b1;
  end

  // Check the buffer and the copy ports
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !armed) buffer_count + inflight <= 3'd4)
    else $error("index buffer overrun");
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !armed) read_return |-> inflight != 3'd0)
    else $error("index data returned with no read in flight");
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !armed) copy_we != '0 |-> copy_ce == '1 && !s1_valid)
    else $error("vertex write in a cycle with a lane read");
`endif

endmodule
