// Compaction
module mcp_compact
  import mcp_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // Lane results
  input  logic [LANES-1:0] result_valid,
  input  logic [LANES-1:0] result_survive,
  input  lane_tag_t [LANES-1:0] result_tag,

  // Slot status and events
  input  logic allocate,
  input  logic [1:0] allocate_slot,
  input  logic [3:0] pack_start,
  input  logic [3:0] pack_drop,
  input  logic [3:0] slot_tested,
  input  logic [3:0][4:0] slot_triangle_beats,
  output logic tested,
  output logic [1:0] tested_slot,
  output logic pack_pass,
  output logic [1:0] pack_slot,
  output logic prim_done,
  output logic [1:0] prim_done_slot,
  output logic [3:0] survivors,
  output logic [3:0][63:0] live_mask,

  // Packer position for the fetch
  output logic pack_ready,

  // Index reads
  output logic pack_read,
  output logic [5:0] pack_address,
  input  logic pack_return,
  input  logic [255:0] index_rdata,

  // Primitive output
  output logic prim_valid,
  input  logic prim_ready,
  output logic [127:0] prim_data,
  output logic [2:0] prim_count,
  output logic prim_last
);

  // Lane results

  logic result;
  logic [1:0] result_slot;
  logic [127:0] survivor_set;
  logic [63:0] live_set;
  logic [3:0][127:0] survivor_mask;
  logic [3:0][4:0] last_half;
  logic [4:0] survivor_half;

  assign result = result_valid[0];
  assign result_slot = result_tag[0].slot;
  assign tested = result && result_tag[0].last;
  assign tested_slot = result_slot;

  // Decode the survivors of this cycle and the vertices that they use
  always_comb begin
    survivor_set = '0;
    live_set = '0;
    survivor_half = '0;
    for (int l = 0; l < LANES; l++) begin
      if (result_valid[l] && result_survive[l]) begin
        survivor_set[result_tag[l].triangle] = 1'b1;
        survivor_half = result_tag[l].triangle[6:2];
        for (int k = 0; k < 3; k++)
          live_set[result_tag[l].index[k]] = 1'b1;
      end
    end
  end

  // Survivor and live-vertex masks, one pair for each slot
  for (genvar s = 0; s < 4; s++) begin : slot
    logic clear;
    logic update;
    logic mask_clk;
    logic [127:0] survivor_q;
    logic [63:0] live_q;
    logic survivors_q;
    logic [4:0] last_half_q;

    assign clear = rst || (allocate && allocate_slot == 2'(s));
    assign update = result && result_slot == 2'(s);

    mcp_clock_gate gate (
      .clk(clk),
      .enable(clear || update),
      .test_enable(scan_en),
      .gated_clk(mask_clk)
    );

    always_ff @(posedge mask_clk) begin
      if (clear) begin
        survivor_q <= '0;
        live_q <= '0;
        survivors_q <= 1'b0;
      end else begin
        survivor_q <= survivor_q | survivor_set;
        live_q <= live_q | live_set;
        survivors_q <= survivors_q || survivor_set != '0;
      end
    end

    // Keep the last half word with a survivor, since results come in order
    always_ff @(posedge mask_clk) begin
      if (!clear && survivor_set != '0)
        last_half_q <= survivor_half;
    end

    assign last_half[s] = last_half_q;

    assign survivor_mask[s] = survivor_q;
    assign live_mask[s] = live_q;
    assign survivors[s] = survivors_q;
  end

  // Keep the live mask of the packer's slot up to date with this cycle's results
  logic [63:0] pack_live;

  always_ff @(posedge clk) begin
    if (result && result_slot == pack_slot)
      pack_live <= live_mask[pack_slot] | live_set;
    else
      pack_live <= live_mask[pack_slot];
  end

  // Track how far the lanes are through their meshlet
  logic progress_valid;
  logic [1:0] progress_slot;
  logic [5:0] progress_half;

  always_ff @(posedge clk) begin
    if (rst) begin
      progress_valid <= 1'b0;
    end else if (result) begin
      progress_valid <= !result_tag[0].last;
      progress_slot <= result_slot;
      progress_half <= 6'((8'(result_tag[LANES-1].triangle) + 8'd1) >> 2);
    end
  end

  // Packer

  logic pack_leave;
  logic prefix_request;
  logic prefix_loaded;
  logic beat_room;
  logic beat_push;
  logic [3:0][25:0] beat_triangles;
  logic [2:0] beat_count;
  logic beat_last;
  logic [3:0] held_slots;

  mcp_compact_packer packer (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .pack_start(pack_start),
    .pack_drop(pack_drop),
    .slot_tested(slot_tested),
    .survivors(survivors),
    .slot_triangle_beats(slot_triangle_beats),
    .survivor_mask(survivor_mask),
    .last_half(last_half),
    .progress_valid(progress_valid),
    .progress_slot(progress_slot),
    .progress_half(progress_half),
    .held_slots(held_slots),
    .pack_pass(pack_pass),
    .pack_slot(pack_slot),
    .pack_ready(pack_ready),
    .pack_leave(pack_leave),
    .prefix_request(prefix_request),
    .prefix_loaded(prefix_loaded),
    .pack_read(pack_read),
    .pack_address(pack_address),
    .pack_return(pack_return),
    .index_rdata(index_rdata),
    .beat_room(beat_room),
    .beat_push(beat_push),
    .beat_triangles(beat_triangles),
    .beat_count(beat_count),
    .beat_last(beat_last)
  );

  // Renumbering and primitive output

  logic [1:0] prim_slot;

  mcp_compact_renumber renumber (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .prefix_request(prefix_request),
    .live(pack_live),
    .pack_leave(pack_leave),
    .prefix_loaded(prefix_loaded),
    .beat_push(beat_push),
    .beat_triangles(beat_triangles),
    .beat_count(beat_count),
    .beat_last(beat_last),
    .beat_slot(pack_slot),
    .beat_room(beat_room),
    .held_slots(held_slots),
    .prim_valid(prim_valid),
    .prim_ready(prim_ready),
    .prim_data(prim_data),
    .prim_count(prim_count),
    .prim_last(prim_last),
    .prim_slot(prim_slot)
  );

  // Free the slot's primitive side once its last beat is taken
  assign prim_done = prim_valid && prim_ready && prim_last;
  assign prim_done_slot = prim_slot;

  // Check the remap bound, last lane result to first primitive beat
  logic bound_active;
  logic bound_exempt;
  logic [2:0] bound_age;
  logic [1:0] bound_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      bound_active <= 1'b0;
    end else if (tested && (survivors[result_slot] || survivor_set != '0)) begin
      bound_active <= 1'b1;
      bound_exempt <= !prim_ready;
      bound_age <= 3'd1;
      bound_slot <= result_slot;
    end else if (bound_active) begin
      if (prim_valid && prim_slot == bound_slot)
        bound_active <= 1'b0;
      bound_exempt <= bound_exempt || !prim_ready;
      bound_age <= bound_age + 3'(bound_age != 3'd7);
    end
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

  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !armed) bound_active && !bound_exempt |-> bound_age != 3'd7)
    else $error("first primitive beat of slot %0d more than 6 cycles after its last lane result", bound_slot);

  // Check that both lanes deliver together
  for (genvar l = 1; l < LANES; l++) begin : lane_check
    assert property (@(posedge clk) disable iff (rst !== 1'b0 || !armed) result_valid[l] == result_valid[0] && (!result_valid[0] || result_tag[l].slot == result_slot))
      else $error("lane %0d result out of step with lane 0", l);
  end
`endif

endmodule
