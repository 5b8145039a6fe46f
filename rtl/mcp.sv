// Meshlet cull pipeline
module mcp
  import mcp_pkg::*;
#(
  // Cull lanes, 1 or 2
  // A build sets the lane count through the define MCP_LANES, which the one-lane derivative's design file gives; without it the block has two.
`ifdef MCP_LANES
  parameter int LANES = `MCP_LANES,
`else
  parameter int LANES = 2,
`endif

  // Sign-off level in the ID register: 0 for mcp, 1 for mcp_1200, 2 for mcp_1lane
  // The level's design file gives it through the define MCP_LEVEL, and synthesis as a parameter.
`ifdef MCP_LEVEL
  parameter int LEVEL = `MCP_LEVEL
`else
  parameter int LEVEL = 0
`endif
) (
  // Clocks and resets
  input  logic clk,
  input  logic rst_n,
  input  logic pclk,
  input  logic presetn,

  // Export input
  input  logic ms_valid,
  output logic ms_ready,
  input  logic [255:0] ms_data,
  input  logic [1:0] ms_kind,
  input  logic ms_last,

  // Primitive output
  output logic prim_valid,
  input  logic prim_ready,
  output logic [127:0] prim_data,
  output logic [2:0] prim_count,
  output logic prim_last,

  // Vertex output
  output logic vtx_valid,
  input  logic vtx_ready,
  output logic [63:0] vtx_data,
  output logic vtx_last,

  // APB
  input  logic apb_psel,
  input  logic apb_penable,
  input  logic apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic apb_pready,
  output logic apb_pslverr,

  // Test
  input  logic test_mode,
  input  logic scan_en,
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out
);

  // Check the lane count
  if (LANES != 1 && LANES != 2) begin : lanes_check
    $error("LANES must be 1 or 2, not %0d", LANES);
  end

  localparam int COPIES = 3 * LANES;

  // ID register: block code, level, lanes and revision 2, the first layout of this RTL
  localparam logic [31:0] ID_VALUE = {16'h4D43, 4'(LEVEL), 4'(LANES), 4'h0, 4'h2};

  // Resets

  logic rst;
  logic p_rst;
  logic p_core_rst;

  mcp_reset_sync u_core_reset (
    .clk(clk),
    .reset_n(rst_n),
    .test_mode(test_mode),
    .reset(rst)
  );

  mcp_reset_sync u_apb_reset (
    .clk(pclk),
    .reset_n(presetn),
    .test_mode(test_mode),
    .reset(p_rst)
  );

  mcp_reset_sync u_apb_core_reset (
    .clk(pclk),
    .reset_n(rst_n),
    .test_mode(test_mode),
    .reset(p_core_rst)
  );

  // Tie the scan outputs low until the chains are stitched after placement
  assign scan_out = '0;

  // Input stage

  logic input_ready;
  logic current_bank;
  logic [1:0] held_bank;
  logic slot_free;
  logic [1:0] free_slot;
  logic allocate;
  logic allocate_bank;
  logic [1:0] open_slot;
  logic malformed;
  logic complete;
  logic [4:0] vertex_beats;
  logic [4:0] triangle_beats;
  logic req_valid;
  logic req_ready;
  logic [1:0] req_slot;
  logic req_bank;
  logic [255:0] req_descriptor;
  logic vertex_write;
  logic vertex_claim;
  logic [5:0] vertex_address;
  logic [COPIES:0][255:0] vertex_data;
  logic index_write;
  logic [5:0] index_address;
  logic index_grant;
  logic [255:0] index_data;

  mcp_input #(
    .LANES(LANES)
  ) u_input (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .ms_valid(ms_valid),
    .ms_ready(input_ready),
    .ms_data(ms_data),
    .ms_kind(ms_kind),
    .ms_last(ms_last),
    .current_bank(current_bank),
    .held_bank(held_bank),
    .slot_free(slot_free),
    .free_slot(free_slot),
    .allocate(allocate),
    .allocate_bank(allocate_bank),
    .open_slot(open_slot),
    .malformed(malformed),
    .complete(complete),
    .vertex_beats(vertex_beats),
    .triangle_beats(triangle_beats),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_slot(req_slot),
    .req_bank(req_bank),
    .req_descriptor(req_descriptor),
    .vertex_claim(vertex_claim),
    .vertex_write(vertex_write),
    .vertex_address(vertex_address),
    .vertex_data(vertex_data),
    .index_write(index_write),
    .index_address(index_address),
    .index_grant(index_grant),
    .index_data(index_data)
  );

  // Slot control

  logic result_valid;
  logic [1:0] result_slot;
  logic result_reject;
  logic fetch_pass;
  logic fetch_take;
  logic [1:0] fetch_slot;
  logic tested;
  logic [1:0] tested_slot;
  logic pack_pass;
  logic [1:0] pack_slot;
  logic prim_done;
  logic [1:0] prim_done_slot;
  logic vertex_pass;
  logic [1:0] vertex_slot;
  logic [3:0] survivors;
  logic [3:0] slot_tested;
  logic [3:0] fetch_ready;
  logic [3:0] fetch_drop;
  logic [3:0] pack_start;
  logic [3:0] pack_drop;
  logic [3:0] vertex_tested;
  logic [3:0] vertex_drop;
  logic [3:0] slot_bank;
  logic [3:0][4:0] slot_vertex_beats;
  logic [3:0][4:0] slot_triangle_beats;
  logic [1:0] bank_busy;
  logic pack_read;
  logic [5:0] pack_address;
  logic fetch_read;
  logic [5:0] fetch_address;
  logic fetch_grant;
  logic index_ce;
  logic index_we;
  logic [5:0] index_addr;
  logic pack_return;
  logic fetch_return;

  mcp_slot_control u_slot_control (
    .clk(clk),
    .rst(rst),
    .slot_free(slot_free),
    .free_slot(free_slot),
    .allocate(allocate),
    .allocate_bank(allocate_bank),
    .open_slot(open_slot),
    .malformed(malformed),
    .complete(complete),
    .vertex_beats(vertex_beats),
    .triangle_beats(triangle_beats),
    .result_valid(result_valid),
    .result_slot(result_slot),
    .result_reject(result_reject),
    .fetch_pass(fetch_pass),
    .fetch_take(fetch_take),
    .fetch_slot(fetch_slot),
    .tested(tested),
    .tested_slot(tested_slot),
    .pack_pass(pack_pass),
    .pack_slot(pack_slot),
    .prim_done(prim_done),
    .prim_slot(prim_done_slot),
    .vertex_pass(vertex_pass),
    .vertex_slot(vertex_slot),
    .survivors(survivors),
    .slot_tested(slot_tested),
    .fetch_ready(fetch_ready),
    .fetch_drop(fetch_drop),
    .pack_start(pack_start),
    .pack_drop(pack_drop),
    .vertex_tested(vertex_tested),
    .vertex_drop(vertex_drop),
    .slot_bank(slot_bank),
    .slot_vertex_beats(slot_vertex_beats),
    .slot_triangle_beats(slot_triangle_beats),
    .held_bank(held_bank),
    .bank_busy(bank_busy),
    .pack_read(pack_read),
    .pack_address(pack_address),
    .fetch_read(fetch_read),
    .fetch_address(fetch_address),
    .fetch_grant(fetch_grant),
    .index_write(index_write),
    .index_address(index_address),
    .index_grant(index_grant),
    .index_ce(index_ce),
    .index_we(index_we),
    .index_addr(index_addr),
    .pack_return(pack_return),
    .fetch_return(fetch_return)
  );

  // View state

  view_t bank0;
  view_t bank1;

  mcp_view_state #(
    .ID_VALUE(ID_VALUE)
  ) u_view_state (
    .pclk(pclk),
    .p_rst(p_rst),
    .p_core_rst(p_core_rst),
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .current_bank(current_bank),
    .bank_busy(bank_busy),
    .bank0(bank0),
    .bank1(bank1)
  );

  // Cluster cull

  mcp_cluster_cull u_cluster_cull (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_slot(req_slot),
    .req_bank(req_bank),
    .req_descriptor(req_descriptor),
    .bank0(bank0),
    .bank1(bank1),
    .result_valid(result_valid),
    .result_slot(result_slot),
    .result_reject(result_reject)
  );

  // Memories

  logic [COPIES-1:0] copy_ce;
  logic [COPIES-1:0] copy_we;
  logic [COPIES-1:0][5:0] copy_addr;
  logic [COPIES-1:0][255:0] copy_rdata;
  logic vo_ce;
  logic vo_we;
  logic [5:0] vo_addr;
  logic [255:0] vo_rdata;
  logic [255:0] index_rdata;

  mcp_sram_64x256 u_vertex_copy_0 (
    .clk(clk),
    .ce(copy_ce[0]),
    .we(copy_we[0]),
    .addr(copy_addr[0]),
    .wdata(vertex_data[0]),
    .rdata(copy_rdata[0])
  );

  mcp_sram_64x256 u_vertex_copy_1 (
    .clk(clk),
    .ce(copy_ce[1]),
    .we(copy_we[1]),
    .addr(copy_addr[1]),
    .wdata(vertex_data[1]),
    .rdata(copy_rdata[1])
  );

  mcp_sram_64x256 u_vertex_copy_2 (
    .clk(clk),
    .ce(copy_ce[2]),
    .we(copy_we[2]),
    .addr(copy_addr[2]),
    .wdata(vertex_data[2]),
    .rdata(copy_rdata[2])
  );

  if (LANES == 2) begin : lane_1_copies
    mcp_sram_64x256 u_vertex_copy_3 (
      .clk(clk),
      .ce(copy_ce[3]),
      .we(copy_we[3]),
      .addr(copy_addr[3]),
      .wdata(vertex_data[3]),
      .rdata(copy_rdata[3])
    );

    mcp_sram_64x256 u_vertex_copy_4 (
      .clk(clk),
      .ce(copy_ce[4]),
      .we(copy_we[4]),
      .addr(copy_addr[4]),
      .wdata(vertex_data[4]),
      .rdata(copy_rdata[4])
    );

    mcp_sram_64x256 u_vertex_copy_5 (
      .clk(clk),
      .ce(copy_ce[5]),
      .we(copy_we[5]),
      .addr(copy_addr[5]),
      .wdata(vertex_data[5]),
      .rdata(copy_rdata[5])
    );
  end

  mcp_sram_64x256 u_vertex_out_copy (
    .clk(clk),
    .ce(vo_ce),
    .we(vo_we),
    .addr(vo_addr),
    .wdata(vertex_data[COPIES]),
    .rdata(vo_rdata)
  );

  mcp_sram_64x256 u_index_copy (
    .clk(clk),
    .ce(index_ce),
    .we(index_we),
    .addr(index_addr),
    .wdata(index_data),
    .rdata(index_rdata)
  );

  // Triangle fetch

  lane_view_t view0;
  lane_view_t view1;
  logic pack_ready;
  logic lane_valid;
  logic [LANES-1:0][2:0][63:0] lane_vertex;
  logic [LANES-1:0] lane_drop;
  lane_view_t lane_view;
  lane_tag_t [LANES-1:0] lane_tag;

  // Give the lanes their share of each bank
  assign view0.control = bank0.control;
  assign view0.x_min = bank0.x_min;
  assign view0.x_max = bank0.x_max;
  assign view0.y_min = bank0.y_min;
  assign view0.y_max = bank0.y_max;
  assign view1.control = bank1.control;
  assign view1.x_min = bank1.x_min;
  assign view1.x_max = bank1.x_max;
  assign view1.y_min = bank1.y_min;
  assign view1.y_max = bank1.y_max;

  mcp_triangle_fetch #(
    .LANES(LANES)
  ) u_triangle_fetch (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .fetch_ready(fetch_ready),
    .fetch_drop(fetch_drop),
    .slot_bank(slot_bank),
    .slot_vertex_beats(slot_vertex_beats),
    .slot_triangle_beats(slot_triangle_beats),
    .fetch_pass(fetch_pass),
    .fetch_take(fetch_take),
    .fetch_slot(fetch_slot),
    .read_request(fetch_read),
    .read_address(fetch_address),
    .read_grant(fetch_grant),
    .read_return(fetch_return),
    .index_rdata(index_rdata),
    .pack_slot(pack_slot),
    .pack_ready(pack_ready),
    .vertex_write(vertex_write),
    .vertex_address(vertex_address),
    .copy_ce(copy_ce),
    .copy_we(copy_we),
    .copy_addr(copy_addr),
    .copy_rdata(copy_rdata),
    .view0(view0),
    .view1(view1),
    .lane_valid(lane_valid),
    .lane_vertex(lane_vertex),
    .lane_drop(lane_drop),
    .lane_view(lane_view),
    .lane_tag(lane_tag)
  );

  // Cull lanes

  logic [LANES-1:0] lane_result;
  logic [LANES-1:0] lane_survive;
  lane_tag_t [LANES-1:0] lane_result_tag;

  for (genvar l = 0; l < LANES; l++) begin : lane
    mcp_lane #(
      .TAG_BITS(LANE_TAG_BITS)
    ) u_lane (
      .clk(clk),
      .rst(rst),
      .in_valid(lane_valid),
      .in_vertex(lane_vertex[l]),
      .in_drop(lane_drop[l]),
      .in_view(lane_view),
      .in_tag(lane_tag[l]),
      .out_valid(lane_result[l]),
      .out_survive(lane_survive[l]),
      .out_tag(lane_result_tag[l])
    );
  end

  // Compaction

  logic [3:0][63:0] live_mask;
  logic prim_valid_q;
  logic [127:0] prim_data_q;
  logic [2:0] prim_count_q;
  logic prim_last_q;

  mcp_compact #(
    .LANES(LANES)
  ) u_compact (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .result_valid(lane_result),
    .result_survive(lane_survive),
    .result_tag(lane_result_tag),
    .allocate(allocate),
    .allocate_slot(free_slot),
    .pack_start(pack_start),
    .pack_drop(pack_drop),
    .slot_tested(slot_tested),
    .slot_triangle_beats(slot_triangle_beats),
    .tested(tested),
    .tested_slot(tested_slot),
    .pack_pass(pack_pass),
    .pack_slot(pack_slot),
    .prim_done(prim_done),
    .prim_done_slot(prim_done_slot),
    .survivors(survivors),
    .live_mask(live_mask),
    .pack_ready(pack_ready),
    .pack_read(pack_read),
    .pack_address(pack_address),
    .pack_return(pack_return),
    .index_rdata(index_rdata),
    .prim_valid(prim_valid_q),
    .prim_ready(prim_ready),
    .prim_data(prim_data_q),
    .prim_count(prim_count_q),
    .prim_last(prim_last_q)
  );

  // Vertex output

  logic vtx_valid_q;
  logic [63:0] vtx_data_q;
  logic vtx_last_q;

  mcp_vertex_out u_vertex_out (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .vertex_tested(vertex_tested),
    .vertex_drop(vertex_drop),
    .survivors(survivors),
    .live_mask(live_mask),
    .vertex_pass(vertex_pass),
    .vertex_slot(vertex_slot),
    .vertex_write(vertex_write),
    .vertex_address(vertex_address),
    .vertex_claim(vertex_claim),
    .vo_ce(vo_ce),
    .vo_we(vo_we),
    .vo_addr(vo_addr),
    .vo_rdata(vo_rdata),
    .vtx_valid(vtx_valid_q),
    .vtx_ready(vtx_ready),
    .vtx_data(vtx_data_q),
    .vtx_last(vtx_last_q)
  );

  // Port gating

  // Hold the handshakes low through the synchronized reset
  assign ms_ready = input_ready && !rst;
  assign prim_valid = prim_valid_q && !rst;
  assign vtx_valid = vtx_valid_q && !rst;

  // Hold every payload at zero while its valid is low
  assign prim_data = prim_valid ? prim_data_q : '0;
  assign prim_count = prim_valid ? prim_count_q : '0;
  assign prim_last = prim_valid && prim_last_q;
  assign vtx_data = vtx_valid ? vtx_data_q : '0;
  assign vtx_last = vtx_valid && vtx_last_q;

endmodule
