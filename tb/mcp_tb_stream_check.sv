// Output stream and core reset checks
`timescale 1ns/1ps

module mcp_tb_stream_check (
  input logic clk,
  input logic rst_n,
  input logic enable,
  input logic ms_ready,
  input logic prim_valid,
  input logic prim_ready,
  input logic [127:0] prim_data,
  input logic [2:0] prim_count,
  input logic prim_last,
  input logic vtx_valid,
  input logic vtx_ready,
  input logic [63:0] vtx_data,
  input logic vtx_last,
  output int errors
);

  // Internal core reset, as seen from the port: asserted from the fourth rising edge after
  // rst_n falls, released at the fourth after it rises. Edges are counted from -1 at power-up
  // so that the first judged cycle comes after a random start has been reset.
  bit reset_tracked = 1'b1;
  int edges_since_fall = -1;
  int edges_since_rise = -1;
  bit quiet;

  // Previous cycle's stalled beats
  bit primitive_held = 1'b0;
  logic [131:0] primitive_held_beat = '0;
  bit vertex_held = 1'b0;
  logic [64:0] vertex_held_beat = '0;

  initial errors = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= 10) $display("[%0t] BENCH FAIL stream: %s", $realtime, message);
  endtask

  // Track the core reset
  always @(negedge rst_n) begin
    reset_tracked = 1'b1;
    edges_since_fall = 0;
    edges_since_rise = -1;
  end

  always @(posedge rst_n) begin
    if (reset_tracked) edges_since_rise = 0;
  end

  always @(posedge clk) begin
    if (reset_tracked) begin
      edges_since_fall++;
      if (edges_since_rise >= 0) edges_since_rise++;
    end
    quiet = reset_tracked && edges_since_fall >= 5 && (edges_since_rise < 0 || edges_since_rise <= 4);

    if (enable) begin
      // Check control outputs for unknown values
      if ($isunknown({ms_ready, prim_valid, vtx_valid}))
        fail($sformatf("unknown control output: ms_ready %b prim_valid %b vtx_valid %b", ms_ready, prim_valid, vtx_valid));

      // Check that nothing is offered or taken in the core reset
      if (quiet && (ms_ready !== 1'b0 || prim_valid !== 1'b0 || vtx_valid !== 1'b0))
        fail($sformatf("ms_ready %b prim_valid %b vtx_valid %b in the core reset (edge %0d after rst_n fell)",
                       ms_ready, prim_valid, vtx_valid, edges_since_fall));

      // Check idle outputs are zero
      if (prim_valid !== 1'b1 && (prim_data !== '0 || prim_count !== '0 || prim_last !== 1'b0))
        fail($sformatf("primitive outputs not zero while prim_valid is low: count %h last %b data %h",
                       prim_count, prim_last, prim_data));
      if (vtx_valid !== 1'b1 && (vtx_data !== '0 || vtx_last !== 1'b0))
        fail($sformatf("vertex outputs not zero while vtx_valid is low: last %b data %h", vtx_last, vtx_data));

      // Check stalled beats stay offered and unchanged, unless a core reset cut them
      if (!reset_tracked && rst_n === 1'b1) begin
        if (primitive_held && (prim_valid !== 1'b1 || {prim_last, prim_count, prim_data} !== primitive_held_beat))
          fail($sformatf("primitive beat changed or withdrawn before it was accepted: was %h, now valid %b %h",
                         primitive_held_beat, prim_valid, {prim_last, prim_count, prim_data}));
        if (vertex_held && (vtx_valid !== 1'b1 || {vtx_last, vtx_data} !== vertex_held_beat))
          fail($sformatf("vertex beat changed or withdrawn before it was accepted: was %h, now valid %b %h",
                         vertex_held_beat, vtx_valid, {vtx_last, vtx_data}));
      end
    end

    primitive_held = prim_valid === 1'b1 && prim_ready !== 1'b1;
    primitive_held_beat = {prim_last, prim_count, prim_data};
    vertex_held = vtx_valid === 1'b1 && vtx_ready !== 1'b1;
    vertex_held_beat = {vtx_last, vtx_data};

    if (reset_tracked && edges_since_rise >= 4) reset_tracked = 1'b0;
  end

endmodule
