// Input stage
module mcp_input
  import mcp_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // Export input
  input  logic ms_valid,
  output logic ms_ready,
  input  logic [255:0] ms_data,
  input  logic [1:0] ms_kind,
  input  logic ms_last,

  // Bank tags
  input  logic current_bank,
  output logic [1:0] held_bank,

  // Slot allocation and meshlet events
  input  logic slot_free,
  input  logic [1:0] free_slot,
  output logic allocate,
  output logic allocate_bank,
  output logic [1:0] open_slot,
  output logic malformed,
  output logic complete,
  output logic [4:0] vertex_beats,
  output logic [4:0] triangle_beats,

  // Cluster-cull request
  output logic req_valid,
  input  logic req_ready,
  output logic [1:0] req_slot,
  output logic req_bank,
  output logic [255:0] req_descriptor,

  // Vertex writes to every vertex copy, held while the vertex output claims its copy
  input  logic vertex_claim,
  output logic vertex_write,
  output logic [5:0] vertex_address,
  output logic [3*LANES:0][255:0] vertex_data,

  // Index writes
  output logic index_write,
  output logic [5:0] index_address,
  input  logic index_grant,
  output logic [255:0] index_data
);

  localparam int COPIES = 3 * LANES + 1;

  typedef struct packed {
    logic [255:0] data;
    logic [1:0] kind;
    logic last;
    logic bank;
  } beat_t;

  typedef enum logic [1:0] {
    WAIT_DESCRIPTOR,
    VERTICES,
    TRIANGLES
  } frame_t;

  // Skid buffer

  beat_t incoming;
  beat_t head;
  beat_t skid;
  logic head_valid;
  logic skid_valid;
  logic accept;
  logic take;
  logic head_load;
  logic skid_load;
  logic head_clk;
  logic skid_clk;

  assign incoming.data = ms_data;
  assign incoming.kind = ms_kind;
  assign incoming.last = ms_last;
  assign incoming.bank = current_bank;

  // Refuse beats while in reset or while the skid entry is full
  assign ms_ready = !skid_valid && !rst;
  assign accept = ms_valid && ms_ready;

  assign head_load = (!head_valid || take) && (skid_valid || accept);
  assign skid_load = accept && head_valid && !take;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      head_valid <= skid_valid || accept || (head_valid && !take);
      skid_valid <= skid_valid ? !take : skid_load;
    end
  end

  mcp_clock_gate head_gate (
    .clk(clk),
    .enable(head_load),
    .test_enable(scan_en),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= skid_valid ? skid : incoming;
  end

  mcp_clock_gate skid_gate (
    .clk(clk),
    .enable(skid_load),
    .test_enable(scan_en),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid <= incoming;
  end

  // Hold the bank of every waiting descriptor
  always_comb begin
    held_bank = 2'b00;
    if (head_valid && head.kind == KIND_DESCRIPTOR)
      held_bank[head.bank] = 1'b1;
    if (skid_valid && skid.kind == KIND_DESCRIPTOR)
      held_bank[skid.bank] = 1'b1;
  end

  // Beat decode

  frame_t state;
  logic [4:0] vertex_count;
  logic [4:0] triangle_count;
  logic is_descriptor;
  logic is_vertex;
  logic is_triangle;
  logic is_reserved;
  logic in_meshlet;
  logic vertex_fits;
  logic triangle_fits;
  logic discard;

  assign is_descriptor = head.kind == KIND_DESCRIPTOR;
  assign is_vertex = head.kind == KIND_VERTEX;
  assign is_triangle = head.kind == KIND_TRIANGLE;
  assign is_reserved = head.kind == 2'd3;
  assign in_meshlet = state != WAIT_DESCRIPTOR;

  // A vertex beat must come before the triangles, as one of at most 16, and not end the meshlet
  assign vertex_fits = state == VERTICES && vertex_count != 5'd16 && !head.last;
  assign triangle_fits = in_meshlet && triangle_count != 5'd16;

  // Start a meshlet at a descriptor that is not a last beat
  assign req_valid = head_valid && !in_meshlet && is_descriptor && !head.last && slot_free;
  assign allocate = req_valid && req_ready;
  assign allocate_bank = head.bank;
  assign req_slot = free_slot;
  assign req_bank = head.bank;
  assign req_descriptor = head.data;

  assign vertex_write = head_valid && is_vertex && vertex_fits && !vertex_claim;
  assign index_write = head_valid && is_triangle && triangle_fits;

  // End the open meshlet on a beat that breaks its framing
  assign malformed = head_valid && in_meshlet && (is_reserved || is_descriptor || (is_vertex && !vertex_fits) || (is_triangle && !triangle_fits));

  // Discard beats outside a meshlet, except a descriptor that starts one
  assign discard = head_valid && !in_meshlet && !(is_descriptor && !head.last);

  // Keep a descriptor that ends a meshlet, since it starts the next one
  assign take = allocate || vertex_write || (index_write && index_grant) || discard || (malformed && !is_descriptor);

  assign complete = index_write && index_grant && head.last;
  assign vertex_beats = vertex_count;
  assign triangle_beats = triangle_count + 5'd1;
  assign vertex_address = {open_slot, vertex_count[3:0]};
  assign index_address = {open_slot, triangle_count[3:0]};

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= WAIT_DESCRIPTOR;
      vertex_count <= '0;
      triangle_count <= '0;
      open_slot <= '0;
    end else if (allocate) begin
      state <= VERTICES;
      vertex_count <= '0;
      triangle_count <= '0;
      open_slot <= free_slot;
    end else if (malformed || complete) begin
      state <= WAIT_DESCRIPTOR;
    end else if (vertex_write) begin
      vertex_count <= vertex_count + 5'd1;
    end else if (index_write && index_grant) begin
      state <= TRIANGLES;
      triangle_count <= triangle_count + 5'd1;
    end
  end

  // Write data, one register for each copy

  for (genvar c = 0; c < COPIES; c++) begin : vertex_copy
    logic copy_clk;
    logic [255:0] data;

    mcp_clock_gate gate (
      .clk(clk),
      .enable(vertex_write),
      .test_enable(scan_en),
      .gated_clk(copy_clk)
    );

    always_ff @(posedge copy_clk) begin
      data <= head.data;
    end

    assign vertex_data[c] = data;
  end

  logic index_clk;

  mcp_clock_gate index_gate (
    .clk(clk),
    .enable(index_write && index_grant),
    .test_enable(scan_en),
    .gated_clk(index_clk)
  );

  always_ff @(posedge index_clk) begin
    index_data <= head.data;
  end

endmodule
