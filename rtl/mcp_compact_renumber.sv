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

  // Prefix stage A, counts within each group of eight

  logic prefix_taken;
  logic a_valid;
  logic a_load;
  logic b_load;
  logic [63:0][2:0] local_count;
  logic [7:0][3:0] group_count;
  logic [63:0][2:0] local_next;
  logic [7:0][3:0] group_next;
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
  end

  mcp_clock_gate a_gate (
    .clk(clk),
    .enable(a_load),
    .test_enable(scan_en),
    .gated_clk(a_clk)
  );

  always_ff @(posedge a_clk) begin
    local_count <= local_next;
    group_count <= group_next;
  end

  // Prefix stage B, the 64-entry prefix array

  logic array_valid;
  logic [63:0][5:0] prefix;
  logic [7:0][5:0] group_offset;
  logic last_fire;
  logic b_clk;

  // Form the array only after the previous meshlet's last beat is renumbered
  assign b_load = a_valid && (!array_valid || last_fire);

  always_comb begin
    logic [5:0] sum;
    sum = '0;
    for (int g = 0; g < 8; g++) begin
      group_offset[g] = sum;
      sum = sum + 6'(group_count[g]);
    end
  end

  mcp_clock_gate b_gate (
    .clk(clk),
    .enable(b_load),
    .test_enable(scan_en),
    .gated_clk(b_clk)
  );

  always_ff @(posedge b_clk) begin
    for (int i = 0; i < 64; i++)
      prefix[i] <= group_offset[i / 8] + 6'(local_count[i]);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      prefix_taken <= 1'b0;
      prefix_loaded <= 1'b0;
      a_valid <= 1'b0;
      array_valid <= 1'b0;
    end else begin
      if (pack_leave)
        prefix_taken <= 1'b0;
      else if (a_load)
        prefix_taken <= 1'b1;
      if (pack_leave)
        prefix_loaded <= 1'b0;
      else if (b_load)
        prefix_loaded <= 1'b1;
      if (a_load)
        a_valid <= 1'b1;
      else if (b_load)
        a_valid <= 1'b0;
      if (b_load)
        array_valid <= 1'b1;
      else if (last_fire)
        array_valid <= 1'b0;
    end
  end

  // Beat queue

  raw_beat_t [1:0] queue;
  raw_beat_t pushed;
  raw_beat_t head;
  logic [1:0] queue_count;
  logic queue_write;
  logic queue_read;
  logic fire;

  assign pushed.triangles = beat_triangles;
  assign pushed.count = beat_count;
  assign pushed.last = beat_last;
  assign pushed.slot = beat_slot;
  assign head = queue[queue_read];
  assign beat_room = queue_count != 2'd2;

  for (genvar e = 0; e < 2; e++) begin : queue_entry
    logic entry_clk;
    raw_beat_t beat;

    mcp_clock_gate gate (
      .clk(clk),
      .enable(beat_push && queue_write == 1'(e)),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      beat <= pushed;
    end

    assign queue[e] = beat;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= '0;
      queue_write <= 1'b0;
      queue_read <= 1'b0;
    end else begin
      if (beat_push)
        queue_write <= !queue_write;
      if (fire)
        queue_read <= !queue_read;
      queue_count <= queue_count + 2'(beat_push) - 2'(fire);
    end
  end

  // Renumber twelve indices through the prefix array

  logic [1:0] out_valid;
  logic drain;
  out_beat_t renumbered;

  // Renumber while the output has a free place
  assign fire = queue_count != 2'd0 && array_valid && !out_valid[1];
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

  assign prim_valid = out_valid[0];
  assign prim_data = out_beat.data;
  assign prim_count = out_beat.count;
  assign prim_last = out_beat.last;
  assign prim_slot = out_beat.slot;

  // Check the queue and the prefix sequence
  assert property (@(posedge clk) disable iff (rst) beat_push |-> queue_count != 2'd2)
    else $error("renumbering queue overrun");
  assert property (@(posedge clk) disable iff (rst) a_load |-> !a_valid)
    else $error("prefix requested while the previous one waits");

endmodule
