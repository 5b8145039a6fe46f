// Vertex renumbering and primitive output
module mcp_compact_renumber (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // Live vertices of the packer's meshlet
  input  logic prefix_request,
  input  logic [63:0] live,
  input  logic pack_leave,
  output logic prefix_loaded,

  // Beats from the packer
  input  logic beat_push,
  input  logic [3:0][25:0] beat_triangles,
  input  logic [2:0] beat_count,
  input  logic beat_last,
  input  logic [1:0] beat_slot,
  output logic beat_room,
  output logic [3:0] held_slots,

  // Primitive output
  output logic prim_valid,
  input  logic prim_ready,
  output logic [127:0] prim_data,
  output logic [2:0] prim_count,
  output logic prim_last,
  output logic [1:0] prim_slot
);

  typedef struct packed {
    logic [3:0][25:0] triangles;
    logic [2:0] count;
    logic last;
    logic [1:0] slot;
  } raw_beat_t;

  typedef struct packed {
    logic [127:0] data;
    logic [2:0] count;
    logic last;
    logic [1:0] slot;
  } out_beat_t;

  // Prefix stage A, counts within each group of eight and their pair sums

  logic prefix_taken;
  logic a_valid;
  logic a_load;
  logic [63:0][2:0] local_count;
  logic [7:0][4:0] pair_sum;
  logic [63:0][2:0] local_next;
  logic [7:0][3:0] group_next;
  logic [7:0][4:0] pair_next;
  logic a_clk;

  assign a_load = prefix_request && !prefix_taken;

  always_comb begin
    for (int g = 0; g < 8; g++) begin
      group_next[g] = '0;
      for (int i = 0; i < 8; i++) begin
        local_next[8 * g + i] = group_next[g][2:0];
        group_next[g] = group_next[g] + 4'(live[8 * g + i]);
      end
    end
    for (int g = 0; g < 8; g++)
      pair_next[g] = 5'(group_next[g]) + (g >= 1 ? 5'(group_next[g - 1]) : 5'd0);
  end

  mcp_clock_gate a_gate (
    .clk(clk),
    .enable(a_load),
    .test_enable(scan_en),
    .gated_clk(a_clk)
  );

  always_ff @(posedge a_clk) begin
    local_count <= local_next;
    pair_sum <= pair_next;
  end

  // Prefix stage B, the offset of each group

  logic b_valid;
  logic b_load;
  logic [7:0][5:0] group_offset;
  logic [7:0][5:0] offset_next;
  logic [7:0][5:0] quad_sum;
  logic b_clk;

  // Add the pair sums in two more levels, then shift by one group
  always_comb begin
    for (int g = 0; g < 8; g++)
      quad_sum[g] = 6'(pair_sum[g]) + (g >= 2 ? 6'(pair_sum[g - 2]) : 6'd0);
    offset_next[0] = '0;
    for (int g = 1; g < 8; g++)
      offset_next[g] = quad_sum[g - 1] + (g >= 5 ? quad_sum[g - 5] : 6'd0);
  end

  mcp_clock_gate b_gate (
    .clk(clk),
    .enable(b_load),
    .test_enable(scan_en),
    .gated_clk(b_clk)
  );

  always_ff @(posedge b_clk) begin
    group_offset <= offset_next;
  end

  // Prefix stage C, the 64-entry prefix array
  // Stage A holds its counts until this stage loads, since the packer asks for the next prefix only after it.

  logic array_valid;
  logic c_load;
  logic [63:0][5:0] prefix;
  logic last_fire;
  logic c_clk;

  // Form the array only after the previous meshlet's last beat is renumbered
  assign c_load = b_valid && (!array_valid || last_fire);
  assign b_load = a_valid && (!b_valid || c_load);

  mcp_clock_gate c_gate (
    .clk(clk),
    .enable(c_load),
    .test_enable(scan_en),
    .gated_clk(c_clk)
  );

  always_ff @(posedge c_clk) begin
    for (int i = 0; i < 64; i++)
      prefix[i] <= group_offset[i / 8] + 6'(local_count[i]);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      prefix_taken <= 1'b0;
      prefix_loaded <= 1'b0;
      a_valid <= 1'b0;
      b_valid <= 1'b0;
      array_valid <= 1'b0;
    end else begin
      if (pack_leave)
        prefix_taken <= 1'b0;
      else if (a_load)
        prefix_taken <= 1'b1;
      if (pack_leave)
        prefix_loaded <= 1'b0;
      else if (c_load)
        prefix_loaded <= 1'b1;
      a_valid <= a_load || (a_valid && !b_load);
      b_valid <= b_load || (b_valid && !c_load);
      array_valid <= c_load || (array_valid && !last_fire);
    end
  end

  // Beat queue, with its head in a fixed register

  raw_beat_t pushed;
  raw_beat_t head;
  raw_beat_t tail;
  logic head_valid;
  logic tail_valid;
  logic head_load;
  logic tail_load;
  logic fire;
  logic head_clk;
  logic tail_clk;

  assign pushed.triangles = beat_triangles;
  assign pushed.count = beat_count;
  assign pushed.last = beat_last;
  assign pushed.slot = beat_slot;
  assign beat_room = !tail_valid;

  assign head_load = (!head_valid || fire) && (tail_valid || beat_push);
  assign tail_load = beat_push && head_valid && !(fire && !tail_valid);

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else begin
      head_valid <= tail_valid || beat_push || (head_valid && !fire);
      tail_valid <= tail_load || (tail_valid && !fire);
    end
  end

  mcp_clock_gate head_gate (
    .clk(clk),
    .enable(head_load),
    .test_enable(scan_en),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= tail_valid ? tail : pushed;
  end

  mcp_clock_gate tail_gate (
    .clk(clk),
    .enable(tail_load),
    .test_enable(scan_en),
    .gated_clk(tail_clk)
  );

  always_ff @(posedge tail_clk) begin
    tail <= pushed;
  end

  // Renumber twelve indices through the prefix array

  logic [1:0] out_valid;
  logic drain;
  out_beat_t renumbered;

  // Renumber while the output has a free place
  assign fire = head_valid && array_valid && !out_valid[1];
  assign last_fire = fire && head.last;

  always_comb begin
    renumbered.data = '0;
    for (int j = 0; j < 4; j++) begin
      if (3'(j) < head.count) begin
        renumbered.data[32 * j + 24 +: 8] = head.triangles[j][25:18];
        for (int k = 0; k < 3; k++)
          renumbered.data[32 * j + 8 * k +: 6] = prefix[head.triangles[j][6 * k +: 6]];
      end
    end
    renumbered.count = head.count;
    renumbered.last = head.last;
    renumbered.slot = head.slot;
  end

  // Output register and its skid entry
  out_beat_t out_beat;
  out_beat_t out_skid;
  logic out_clk;
  logic skid_clk;

  assign drain = !out_valid[0] || prim_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= '0;
    end else begin
      out_valid[0] <= out_valid[1] || fire || !drain;
      out_valid[1] <= out_valid[1] ? !drain : fire && !drain;
    end
  end

  mcp_clock_gate out_gate (
    .clk(clk),
    .enable(drain && (out_valid[1] || fire)),
    .test_enable(scan_en),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_beat <= out_valid[1] ? out_skid : renumbered;
  end

  mcp_clock_gate skid_gate (
    .clk(clk),
    .enable(fire && !drain),
    .test_enable(scan_en),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    out_skid <= renumbered;
  end

  // Slots of the beats held here
  always_comb begin
    held_slots = '0;
    if (head_valid)
      held_slots[head.slot] = 1'b1;
    if (tail_valid)
      held_slots[tail.slot] = 1'b1;
    if (out_valid[0])
      held_slots[out_beat.slot] = 1'b1;
    if (out_valid[1])
      held_slots[out_skid.slot] = 1'b1;
  end

  assign prim_valid = out_valid[0];
  assign prim_data = out_beat.data;
  assign prim_count = out_beat.count;
  assign prim_last = out_beat.last;
  assign prim_slot = out_beat.slot;

`ifndef SYNTHESIS
  // Arm the checks at the first core reset
  // From an all-ones start the synchronized reset reads released until its fourth edge, and the checks would judge
  // state that no reset has set.
  bit armed = 1'b0;

  always @(posedge clk) begin
    if (rst === 1'b1)
      armed <= 1'b1;
  end

  // Check the queue and the prefix sequence
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !armed) beat_push |-> !tail_valid)
    else $error("renumbering queue overrun");
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !armed) a_load |-> !a_valid && !b_valid)
    else $error("prefix requested while the previous one is still forming");
`endif

endmodule
