// Vertex output
module mcp_vertex_out (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // Slot status
  input  logic [3:0] vertex_tested,
  input  logic [3:0] vertex_drop,
  input  logic [3:0] survivors,
  input  logic [3:0][63:0] live_mask,
  output logic vertex_pass,
  output logic [1:0] vertex_slot,

  // Vertex writes, which wait while the port is claimed for a read
  input  logic vertex_write,
  input  logic [5:0] vertex_address,
  output logic vertex_claim,

  // Output copy
  output logic vo_ce,
  output logic vo_we,
  output logic [5:0] vo_addr,
  input  logic [255:0] vo_rdata,

  // Vertex output
  output logic vtx_valid,
  input  logic vtx_ready,
  output logic [63:0] vtx_data,
  output logic vtx_last
);

  typedef struct packed {
    logic [63:0] data;
    logic last;
  } out_beat_t;

  logic active;
  logic [5:0] last_index;
  logic [4:0] next_word;
  logic start;
  logic skip;
  logic finish;

  // Meshlet of the vertex output

  logic [63:0] live;
  logic [15:0] word_live;
  logic [5:0] highest_live;

  assign live = live_mask[vertex_slot];

  always_comb begin
    for (int w = 0; w < 16; w++)
      word_live[w] = |live[4 * w +: 4];
  end

  always_comb begin
    highest_live = '0;
    for (int i = 1; i < 64; i++)
      if (live[i])
        highest_live = 6'(i);
  end

  // Stream a tested meshlet with survivors, and pass over the others
  assign start = !active && vertex_tested[vertex_slot] && survivors[vertex_slot];
  assign skip = !active && (vertex_drop[vertex_slot] || (vertex_tested[vertex_slot] && !survivors[vertex_slot]));
  assign vertex_pass = skip || finish;

  // Word reads
  // The port is claimed one cycle ahead of each read and the input stage holds its vertex write for that cycle, so
  // that a burst of 16 vertex writes cannot starve the output.

  logic read_found;
  logic [3:0] read_target;
  logic [4:0] search_from;
  logic claim_next;
  logic claim;
  logic [3:0] claim_word;
  logic read_sent;
  logic read_full;
  logic [3:0] read_word;
  logic move;

  assign search_from = start ? 5'd0 : next_word;

  // Find the next word that holds a live vertex
  always_comb begin
    read_found = 1'b0;
    read_target = '0;
    for (int w = 15; w >= 0; w--) begin
      if (word_live[w] && 5'(w) >= search_from) begin
        read_found = 1'b1;
        read_target = 4'(w);
      end
    end
  end

  // Claim the port while the memory output will be free when the data comes
  assign claim_next = (active || start) && read_found && !claim && !read_sent && (!read_full || move);

  always_ff @(posedge clk) begin
    if (rst)
      claim <= 1'b0;
    else
      claim <= claim_next;
  end

  always_ff @(posedge clk) begin
    if (claim_next)
      claim_word <= read_target;
  end

  assign vertex_claim = claim;

  always_ff @(posedge clk) begin
    if (rst) begin
      vo_ce <= 1'b0;
      vo_we <= 1'b0;
    end else begin
      vo_ce <= vertex_write || claim;
      vo_we <= vertex_write;
    end
  end

  always_ff @(posedge clk) begin
    vo_addr <= claim ? {vertex_slot, claim_word} : vertex_address;
  end

  // Follow the read until its data stands at the memory output
  always_ff @(posedge clk) begin
    if (rst) begin
      read_sent <= 1'b0;
      read_full <= 1'b0;
    end else begin
      read_sent <= claim;
      if (read_sent)
        read_full <= 1'b1;
      else if (move)
        read_full <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_sent)
      read_word <= claim_word;
  end

  // Word register

  logic word_valid;
  logic [255:0] word_data;
  logic [3:0] word_left;
  logic [3:0] word_number;
  logic [1:0] vertex_position;
  logic [3:0] left_after;
  logic emit;
  logic word_clk;

  assign move = read_full && (!word_valid || (emit && left_after == 4'd0));

  always_comb begin
    vertex_position = '0;
    for (int k = 3; k >= 0; k--)
      if (word_left[k])
        vertex_position = 2'(k);
  end

  always_comb begin
    left_after = word_left;
    left_after[vertex_position] = 1'b0;
  end

  mcp_clock_gate word_gate (
    .clk(clk),
    .enable(move),
    .test_enable(scan_en),
    .gated_clk(word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_data <= vo_rdata;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= move || (word_valid && !(emit && left_after == 4'd0));
    end
  end

  always_ff @(posedge clk) begin
    if (move) begin
      word_left <= live[4 * read_word +: 4];
      word_number <= read_word;
    end else if (emit) begin
      word_left <= left_after;
    end
  end

  // Vertex emission

  logic [1:0] out_valid;
  logic drain;
  out_beat_t emitted;
  out_beat_t out_beat;
  out_beat_t out_skid;
  logic out_clk;
  logic skid_clk;

  assign emit = word_valid && !out_valid[1];
  assign emitted.data = word_data[64 * vertex_position +: 64];
  assign emitted.last = {word_number, vertex_position} == last_index;
  assign finish = emit && emitted.last;

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      vertex_slot <= '0;
    end else if (start) begin
      active <= 1'b1;
    end else if (skip || finish) begin
      active <= 1'b0;
      vertex_slot <= vertex_slot + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start)
      last_index <= highest_live;
  end

  always_ff @(posedge clk) begin
    if (claim_next)
      next_word <= 5'(read_target) + 5'd1;
    else if (start)
      next_word <= '0;
  end

  // Output register and its skid entry

  assign drain = !out_valid[0] || vtx_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= '0;
    end else begin
      out_valid[0] <= out_valid[1] || emit || !drain;
      out_valid[1] <= out_valid[1] ? !drain : emit && !drain;
    end
  end

  mcp_clock_gate out_gate (
    .clk(clk),
    .enable(drain && (out_valid[1] || emit)),
    .test_enable(scan_en),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_beat <= out_valid[1] ? out_skid : emitted;
  end

  mcp_clock_gate skid_gate (
    .clk(clk),
    .enable(emit && !drain),
    .test_enable(scan_en),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    out_skid <= emitted;
  end

  assign vtx_valid = out_valid[0];
  assign vtx_data = out_beat.data;
  assign vtx_last = out_beat.last;

`ifndef SYNTHESIS
  // Arm the checks at the first core reset
  // From an all-ones start the synchronized reset reads released until its fourth edge, and the checks would judge
  // state that no reset has set.
  bit armed = 1'b0;

  always @(posedge clk) begin
    if (rst === 1'b1)
      armed <= 1'b1;
  end

  // Check the port and the read sequence
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !armed) finish |-> !read_full && !read_sent && !claim)
    else $error("vertex output ended a meshlet with a word still read");
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !armed) move |-> word_live[read_word])
    else $error("vertex output read a word without live vertices");
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !armed) claim |-> !vertex_write)
    else $error("vertex write in a cycle claimed for a read");
`endif

endmodule
