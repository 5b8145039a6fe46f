// Per-view state
module mcp_view_state
  import mcp_pkg::*;
#(
  parameter logic [31:0] ID_VALUE = 32'h0000_0000
) (
  input  logic pclk,
  input  logic p_rst,
  input  logic p_core_rst,
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic apb_psel,
  input  logic apb_penable,
  input  logic apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic apb_pready,
  output logic apb_pslverr,
  output logic current_bank,
  input  logic [1:0] bank_busy,
  output view_t bank0,
  output view_t bank1
);

  logic commit_request;
  logic commit_abort;
  logic commit_ack;
  view_t shadow;

  // APB side
  mcp_view_shadow #(
    .ID_VALUE(ID_VALUE)
  ) shadow_side (
    .pclk(pclk),
    .p_rst(p_rst),
    .p_core_rst(p_core_rst),
    .scan_en(scan_en),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .commit_ack(commit_ack),
    .commit_request(commit_request),
    .commit_abort(commit_abort),
    .shadow(shadow)
  );

  // Core side
  mcp_view_banks bank_side (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .commit_request(commit_request),
    .commit_abort(commit_abort),
    .shadow(shadow),
    .commit_ack(commit_ack),
    .bank_busy(bank_busy),
    .current_bank(current_bank),
    .bank0(bank0),
    .bank1(bank1)
  );

endmodule
