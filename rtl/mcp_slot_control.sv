// Slot control
module mcp_slot_control (
  input  logic clk,
  input  logic rst,

  // Allocation and input events
  output logic slot_free,
  output logic [1:0] free_slot,
  input  logic allocate,
  input  logic allocate_bank,
  input  logic [1:0] open_slot,
  input  logic malformed,
  input  logic complete,
  input  logic [4:0] vertex_beats,
  input  logic [4:0] triangle_beats,

  // Cluster-cull results
  input  logic result_valid,
  input  logic [1:0] result_slot,
  input  logic result_reject,

  // Unit events
  input  logic fetch_pass,
  input  logic fetch_take,
  input  logic [1:0] fetch_slot,
  input  logic tested,
  input  logic [1:0] tested_slot,
  input  logic pack_pass,
  input  logic [1:0] pack_slot,
  input  logic prim_done,
  input  logic [1:0] prim_slot,
  input  logic vertex_pass,
  input  logic [1:0] vertex_slot,

  // Slot status, and the slots that each unit has still to pass
  input  logic [3:0] survivors,
  output logic [3:0] slot_tested,
  output logic [3:0] fetch_ready,
  output logic [3:0] fetch_drop,
  output logic [3:0] pack_start,
  output logic [3:0] pack_drop,
  output logic [3:0] vertex_tested,
  output logic [3:0] vertex_drop,
  output logic [3:0] slot_bank,
  output logic [3:0][4:0] slot_vertex_beats,
  output logic [3:0][4:0] slot_triangle_beats,

  // Bank use
  input  logic [1:0] held_bank,
  output logic [1:0] bank_busy,

  // Index memory port
  input  logic pack_read,
  input  logic [5:0] pack_address,
  input  logic fetch_read,
  input  logic [5:0] fetch_address,
  output logic fetch_grant,
  input  logic index_write,
  input  logic [5:0] index_address,
  output logic index_grant,
  output logic index_ce,
  output logic index_we,
  output logic [5:0] index_addr,
  output logic pack_return,
  output logic fetch_return
);

  logic [3:0] busy;
  logic [3:0] closed;
  logic [3:0] filled;
  logic [3:0] drop;
  logic [3:0] cluster_done;
  logic [3:0] started;
  logic [3:0] fetch_passed;
  logic [3:0] slot_tested_q;
  logic [3:0] pack_passed;
  logic [3:0] prim_sent;
  logic [3:0] vertex_passed;
  logic [1:0] allocate_pointer;
  logic [1:0] release_pointer;
  logic release_slot;

  // Allocate and release in ring order
  assign free_slot = allocate_pointer;
  assign slot_free = !busy[allocate_pointer];
  // Release once the input has closed the slot, every unit has passed it and its primitive beats have left
  assign release_slot = busy[release_pointer] && closed[release_pointer] && cluster_done[release_pointer] && fetch_passed[release_pointer] && pack_passed[release_pointer] && vertex_passed[release_pointer] && (prim_sent[release_pointer] || !survivors[release_pointer]);

  always_ff @(posedge clk) begin
    if (rst) begin
      allocate_pointer <= '0;
      release_pointer <= '0;
    end else begin
      if (allocate)
        allocate_pointer <= allocate_pointer + 2'd1;
      if (release_slot)
        release_pointer <= release_pointer + 2'd1;
    end
  end

  // Slot status bits
  for (genvar s = 0; s < 4; s++) begin : slot
    logic clear;

    // Clear every bit when the slot is released
    assign clear = rst || (release_slot && release_pointer == 2'(s));

    always_ff @(posedge clk) begin
      if (clear) begin
        busy[s] <= 1'b0;
        closed[s] <= 1'b0;
        filled[s] <= 1'b0;
        drop[s] <= 1'b0;
        cluster_done[s] <= 1'b0;
        started[s] <= 1'b0;
        fetch_passed[s] <= 1'b0;
        slot_tested_q[s] <= 1'b0;
        pack_passed[s] <= 1'b0;
        prim_sent[s] <= 1'b0;
        vertex_passed[s] <= 1'b0;
      end else begin
        if (allocate && allocate_pointer == 2'(s))
          busy[s] <= 1'b1;
        if ((complete || malformed) && open_slot == 2'(s))
          closed[s] <= 1'b1;
        if (complete && open_slot == 2'(s))
          filled[s] <= 1'b1;
        if ((malformed && open_slot == 2'(s)) || (result_valid && result_reject && result_slot == 2'(s)))
          drop[s] <= 1'b1;
        if (result_valid && result_slot == 2'(s))
          cluster_done[s] <= 1'b1;
        if (fetch_pass && fetch_slot == 2'(s)) begin
          fetch_passed[s] <= 1'b1;
          started[s] <= fetch_take;
        end
        if (tested && tested_slot == 2'(s))
          slot_tested_q[s] <= 1'b1;
        if (pack_pass && pack_slot == 2'(s))
          pack_passed[s] <= 1'b1;
        if (prim_done && prim_slot == 2'(s))
          prim_sent[s] <= 1'b1;
        if (vertex_pass && vertex_slot == 2'(s))
          vertex_passed[s] <= 1'b1;
      end
    end

    // Record the bank tag at allocation and the counts at the last beat
    always_ff @(posedge clk) begin
      if (allocate && allocate_pointer == 2'(s))
        slot_bank[s] <= allocate_bank;
      if (complete && open_slot == 2'(s)) begin
        slot_vertex_beats[s] <= vertex_beats;
        slot_triangle_beats[s] <= triangle_beats;
      end
    end

    assign slot_tested[s] = slot_tested_q[s];
    assign fetch_ready[s] = filled[s] && cluster_done[s] && !drop[s] && !fetch_passed[s];
    assign fetch_drop[s] = drop[s] && !fetch_passed[s];
    assign pack_start[s] = started[s] && !pack_passed[s];
    assign pack_drop[s] = drop[s] && !pack_passed[s];
    assign vertex_tested[s] = slot_tested_q[s] && !vertex_passed[s];
    assign vertex_drop[s] = drop[s] && !vertex_passed[s];
  end

  // Mark a bank busy while a meshlet in its cluster or triangle tests holds its tag
  always_comb begin
    bank_busy = held_bank;
    for (int s = 0; s < 4; s++) begin
      if (busy[s] && !drop[s] && !slot_tested_q[s])
        bank_busy[slot_bank[s]] = 1'b1;
    end
  end

  // Index memory port, packer first, then fetch, then the write

  logic pack_read_q;
  logic fetch_read_q;

  assign fetch_grant = fetch_read && !pack_read;
  assign index_grant = index_write && !pack_read && !fetch_read;

  always_ff @(posedge clk) begin
    if (rst) begin
      index_ce <= 1'b0;
      index_we <= 1'b0;
      pack_read_q <= 1'b0;
      fetch_read_q <= 1'b0;
      pack_return <= 1'b0;
      fetch_return <= 1'b0;
    end else begin
      index_ce <= pack_read || fetch_read || index_write;
      index_we <= index_grant;
      pack_read_q <= pack_read;
      fetch_read_q <= fetch_grant;
      pack_return <= pack_read_q;
      fetch_return <= fetch_read_q;
    end
  end

  always_ff @(posedge clk) begin
    if (pack_read)
      index_addr <= pack_address;
    else if (fetch_read)
      index_addr <= fetch_address;
    else
      index_addr <= index_address;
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

  // Check the slot protocol
  for (genvar s = 0; s < 4; s++) begin : slot_check
    assert property (@(posedge clk) disable iff (rst !== 1'b0 || !armed) result_valid && result_slot == 2'(s) |-> busy[s] && !cluster_done[s])
      else $error("cluster-cull result for slot %0d, which is not waiting for one", s);
    assert property (@(posedge clk) disable iff (rst !== 1'b0 || !armed) fetch_pass && fetch_take && fetch_slot == 2'(s) |-> fetch_ready[s])
      else $error("fetch took slot %0d before it was ready", s);
    assert property (@(posedge clk) disable iff (rst !== 1'b0 || !armed) tested && tested_slot == 2'(s) |-> started[s] && !slot_tested_q[s])
      else $error("triangle tests of slot %0d ended twice or before the fetch took it", s);
  end

  // Check that the units pass only slots in use
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !armed) pack_pass |-> busy[pack_slot] && !pack_passed[pack_slot])
    else $error("packer passed slot %0d, which is free or already packed", pack_slot);
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !armed) vertex_pass |-> busy[vertex_slot] && !vertex_passed[vertex_slot])
    else $error("vertex output passed slot %0d, which is free or already passed", vertex_slot);
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !armed) prim_done |-> busy[prim_slot] && started[prim_slot] && !prim_sent[prim_slot])
    else $error("last primitive beat of slot %0d, which has no meshlet in the lanes' order", prim_slot);

  // Check that the index memory serves only slots in use
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !armed) pack_read |-> busy[pack_address[5:4]] && started[pack_address[5:4]])
    else $error("packer read of a slot that the fetch has not taken");
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !armed) fetch_read |-> busy[fetch_address[5:4]] && filled[fetch_address[5:4]])
    else $error("fetch read of a slot that is not filled");
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !armed) index_write |-> busy[index_address[5:4]] && !filled[index_address[5:4]])
    else $error("index write to a slot that is not being filled");
`endif

endmodule
