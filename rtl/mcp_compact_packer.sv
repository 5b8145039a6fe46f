// Survivor packer
module mcp_compact_packer (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // Slot status
  input  logic [3:0] pack_start,
  input  logic [3:0] pack_drop,
  input  logic [3:0] slot_tested,
  input  logic [3:0] survivors,
  input  logic [3:0][4:0] slot_triangle_beats,
  input  logic [3:0][127:0] survivor_mask,
  input  logic [3:0][4:0] last_half,

  // Lane progress through the meshlet in the lanes
  input  logic progress_valid,
  input  logic [1:0] progress_slot,
  input  logic [5:0] progress_half,

  // Slots of the beats that the renumbering stage holds
  input  logic [3:0] held_slots,

  // Packer position
  output logic pack_pass,
  output logic [1:0] pack_slot,
  output logic pack_ready,
  output logic pack_leave,
  output logic prefix_request,
  input  logic prefix_loaded,

  // Index reads
  output logic pack_read,
  output logic [5:0] pack_address,
  input  logic pack_return,
  input  logic [255:0] index_rdata,

  // Beats for the renumbering
  input  logic beat_room,
  output logic beat_push,
  output logic [3:0][25:0] beat_triangles,
  output logic [2:0] beat_count,
  output logic beat_last
);

  logic active;
  logic [5:0] half;
  logic [2:0] staged;
  logic [3:0][25:0] staging;
  logic [4:0] read_word;
  logic [3:0] last_word;
  logic [1:0] inflight;
  logic emitted;

  // Meshlet of the packer

  logic [127:0] mask;
  logic tested;
  logic rest_empty;
  logic half_final;
  logic at_end;
  logic start;
  logic skip;

  assign mask = survivor_mask[pack_slot];
  assign tested = slot_tested[pack_slot];

  // Look for survivors at or after the current half word
  assign rest_empty = !survivors[pack_slot] || {1'b0, last_half[pack_slot]} < half;

  // A half word is final once the lanes have passed it
  assign half_final = tested || (progress_valid && progress_slot == pack_slot && half < progress_half);
  assign at_end = active && tested && rest_empty;

  assign start = !active && pack_start[pack_slot];
  assign skip = !active && pack_drop[pack_slot];

  // Half words still to visit
  // A final half word without survivors needs neither its index word nor a cycle of its own, so the packer passes
  // over such runs at once and keeps level with the lanes on meshlets with few survivors.
  logic [31:0] final_half;
  logic [31:0] wanted_half;
  logic [15:0] wanted_word;

  always_comb begin
    for (int h = 0; h < 32; h++) begin
      final_half[h] = tested || (progress_valid && progress_slot == pack_slot && 6'(h) < progress_half);
      wanted_half[h] = |mask[4 * h +: 4] || !final_half[h];
    end
    for (int w = 0; w < 16; w++)
      wanted_word[w] = wanted_half[2 * w] || wanted_half[2 * w + 1];
  end

  // First set bit, or 32 when none, in groups of four to keep the search shallow
  function automatic logic [5:0] first_set(logic [31:0] bits);
    logic [7:0] group_any;
    logic [2:0] group;
    logic [3:0] group_bits;
    logic [1:0] position;
    for (int g = 0; g < 8; g++)
      group_any[g] = |bits[4 * g +: 4];
    group = '0;
    for (int g = 7; g >= 0; g--)
      if (group_any[g])
        group = 3'(g);
    group_bits = bits[4 * group +: 4];
    position = '0;
    for (int k = 3; k >= 0; k--)
      if (group_bits[k])
        position = 2'(k);
    if (group_any == 8'd0)
      return 6'd32;
    return {1'b0, group, position};
  endfunction

  // Next half word to visit
  // The packer stands at the first half word that was still wanted a cycle ago, and every half word before it is final
  // and empty, since a half word never becomes wanted again.
  logic [31:0] later_half;
  logic [5:0] next_half;
  logic here_wanted;
  logic target_ready;

  always_comb begin
    for (int h = 0; h < 32; h++)
      later_half[h] = wanted_half[h] && 6'(h) > half;
  end

  assign next_half = first_set(later_half);
  assign here_wanted = !half[5] && wanted_half[half[4:0]];
  assign target_ready = here_wanted && final_half[half[4:0]];

  // Word buffer, each entry tagged with its word

  logic [1:0][255:0] word_data;
  logic [1:0][3:0] word_tag;
  logic [1:0] word_count;
  logic word_write;
  logic word_read;
  logic word_pop;
  logic head_match;
  logic head_passed;

  assign head_match = word_count != 2'd0 && !half[5] && word_tag[word_read] == half[4:1];
  assign head_passed = word_count != 2'd0 && {1'b0, word_tag[word_read]} < half[5:1];

  for (genvar e = 0; e < 2; e++) begin : word_entry
    logic entry_clk;
    logic [255:0] data;

    mcp_clock_gate gate (
      .clk(clk),
      .enable(pack_return && word_write == 1'(e)),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= index_rdata;
    end

    assign word_data[e] = data;
  end

  // Index reads, ahead of the lanes and over the words still wanted
  // The next word is chosen a cycle ahead, so a word may be read that has just become unwanted; the buffer then drops it.
  logic read_valid;
  logic [4:0] read_from;
  logic read_found;
  logic [3:0] read_next;

  assign pack_read = active && read_valid && read_word[3:0] <= last_word && 3'(word_count) + 3'(inflight) < 3'd2;
  assign pack_address = {pack_slot, read_word[3:0]};

  logic [15:0] later_word;
  logic [5:0] read_first;

  always_comb begin
    read_from = pack_read ? read_word + 5'd1 : read_word;
    if (read_from < half[5:1])
      read_from = half[5:1];
    for (int w = 0; w < 16; w++)
      later_word[w] = wanted_word[w] && 5'(w) >= read_from;
  end

  assign read_first = first_set({16'd0, later_word});
  assign read_found = !read_first[5];
  assign read_next = read_first[3:0];

  always_ff @(posedge clk) begin
    if (pack_read)
      word_tag[word_write ^ inflight[0]] <= read_word[3:0];
  end

  // Half-word register

  logic [3:0] nibble;
  logic [3:0][31:0] triangle;
  logic [3:0][25:0] incoming;
  logic load_half;
  logic step;
  logic half_valid;
  logic [3:0] half_nibble;
  logic [3:0][1:0] half_before;
  logic [2:0] half_count;
  logic [3:0][25:0] half_triangles;
  logic [3:0][1:0] before_next;
  logic [2:0] count_next;
  logic half_clk;

  assign nibble = mask[4 * half[4:0] +: 4];
  assign triangle = word_data[word_read][128 * half[0] +: 128];

  // Keep the flags and the low six bits of each index
  always_comb begin
    for (int k = 0; k < 4; k++)
      incoming[k] = {triangle[k][31:24], triangle[k][21:16], triangle[k][13:8], triangle[k][5:0]};
  end

  // Count the survivors of the half word, and those before each one
  always_comb begin
    count_next = '0;
    for (int k = 0; k < 4; k++) begin
      before_next[k] = count_next[1:0];
      count_next = count_next + 3'(nibble[k]);
    end
  end

  // Take the next half word with survivors once its survivor bits are final and its index word is at the head
  assign load_half = active && !at_end && target_ready && head_match && (!half_valid || step);
  assign word_pop = head_passed || (load_half && half[0]);

  mcp_clock_gate half_gate (
    .clk(clk),
    .enable(load_half),
    .test_enable(scan_en),
    .gated_clk(half_clk)
  );

  always_ff @(posedge half_clk) begin
    half_nibble <= nibble;
    half_before <= before_next;
    half_count <= count_next;
    half_triangles <= incoming;
  end

  // Merge with the staged survivors

  logic [3:0][2:0] position;
  logic [7:0][25:0] merged;
  logic [3:0] total;
  logic emit_full;
  logic flush;

  // Place each survivor after the staged ones
  always_comb begin
    for (int k = 0; k < 4; k++)
      position[k] = staged + 3'(half_before[k]);
    for (int i = 0; i < 8; i++) begin
      merged[i] = '0;
      if (3'(i) < staged && i < 4)
        merged[i] = staging[i % 4];
      for (int k = 0; k < 4; k++)
        if (half_nibble[k] && position[k] == 3'(i))
          merged[i] = merged[i] | half_triangles[k];
    end
  end

  assign total = {1'b0, staged} + {1'b0, half_count};
  assign emit_full = total > 4'd4;

  // Wait for room in the queue even when this step emits nothing, which keeps the queue out of the step's timing
  assign step = half_valid && beat_room;
  assign flush = at_end && !half_valid && staged != 3'd0 && beat_room;

  // Leave once every survivor is out and the prefix array has been formed
  assign pack_leave = at_end && !half_valid && staged == 3'd0 && inflight == 2'd0 && (!survivors[pack_slot] || prefix_loaded);
  assign pack_pass = skip || pack_leave;
  assign prefix_request = active && tested && survivors[pack_slot];

  // Let the fetch send the last triangles once the packer has caught up with the lanes and no older beat waits
  // An older beat held behind a low prim_ready would delay this meshlet's prefix array and first beat past the bound.
  logic [3:0] own_slot;

  always_comb begin
    own_slot = '0;
    own_slot[pack_slot] = 1'b1;
  end

  assign pack_ready = active && (emitted || !half_final) && (held_slots & ~own_slot) == 4'd0;

  assign beat_push = (step && emit_full) || flush;
  assign beat_count = flush ? staged : 3'd4;
  assign beat_last = flush;

  always_comb begin
    for (int i = 0; i < 4; i++)
      beat_triangles[i] = flush ? staging[i] : merged[i];
  end

  // Packer state

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      pack_slot <= '0;
      half <= '0;
      half_valid <= 1'b0;
      staged <= '0;
      read_word <= '0;
      read_valid <= 1'b0;
      emitted <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
      half <= '0;
      staged <= '0;
      read_word <= '0;
      read_valid <= 1'b1;
      emitted <= 1'b0;
    end else if (skip || pack_leave) begin
      active <= 1'b0;
      pack_slot <= pack_slot + 2'd1;
    end else begin
      read_word <= read_found ? {1'b0, read_next} : read_from;
      read_valid <= read_found;
      if (active && (load_half || !here_wanted))
        half <= next_half;
      half_valid <= load_half || (half_valid && !step);
      if (step)
        staged <= emit_full ? 3'(total - 4'd4) : 3'(total);
      if (flush)
        staged <= '0;
      if (beat_push)
        emitted <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (start)
      last_word <= slot_triangle_beats[pack_slot][3:0] - 4'd1;
  end

  always_ff @(posedge clk) begin
    if (rst || pack_leave) begin
      word_count <= '0;
      word_write <= 1'b0;
      word_read <= 1'b0;
    end else begin
      if (pack_return)
        word_write <= !word_write;
      if (word_pop)
        word_read <= !word_read;
      word_count <= word_count + 2'(pack_return) - 2'(word_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      inflight <= '0;
    else
      inflight <= inflight + 2'(pack_read) - 2'(pack_return);
  end

  logic staging_clk;

  mcp_clock_gate staging_gate (
    .clk(clk),
    .enable(step),
    .test_enable(scan_en),
    .gated_clk(staging_clk)
  );

  always_ff @(posedge staging_clk) begin
    for (int i = 0; i < 4; i++)
      staging[i] <= emit_full ? merged[i + 4] : merged[i];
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

  // Check the word buffer
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !armed) 3'(word_count) + 3'(inflight) <= 3'd2)
    else $error("packer word buffer overrun");
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !armed) pack_return |-> active)
    else $error("index data returned to a packer without a meshlet");
`endif

endmodule
