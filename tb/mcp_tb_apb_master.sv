// APB master and checks
`timescale 1ns/1ps

module mcp_tb_apb_master (
  input logic pclk,
  input logic presetn,
  input logic enable,
  input logic [31:0] seed,

  // Requests from the script
  input int request_count,
  input logic request_write,
  input logic [11:0] request_address,
  input logic [31:0] request_data,
  output int done_count,
  output logic [31:0] read_data,
  output logic slave_error,
  output realtime done_time,

  // Bus
  output logic apb_psel,
  output logic apb_penable,
  output logic apb_pwrite,
  output logic [11:0] apb_paddr,
  output logic [31:0] apb_pwdata,
  input logic [31:0] apb_prdata,
  input logic apb_pready,
  input logic apb_pslverr,

  output int errors
);
  import mcp_tb_pkg::*;

  typedef enum logic [1:0] {IDLE, SETUP, ACCESS} phase_t;
  phase_t phase = IDLE;
  logic [31:0] noise = 32'h0;
  int wait_cycles = 0;

  // Internal APB reset, counted as for the core reset
  bit reset_tracked = 1'b1;
  int edges_since_fall = -1;
  int edges_since_rise = -1;
  bit in_reset;

  initial begin
    errors = 0;
    done_count = 0;
    read_data = '0;
    slave_error = 1'b0;
    done_time = 0.0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
  end

  task automatic fail(string message);
    errors++;
    if (errors <= 10) $display("[%0t] BENCH FAIL apb: %s", $realtime, message);
  endtask

  always @(negedge presetn) begin
    reset_tracked = 1'b1;
    edges_since_fall = 0;
    edges_since_rise = -1;
  end

  always @(posedge presetn) begin
    if (reset_tracked) edges_since_rise = 0;
  end

  always @(posedge pclk) begin
    if (reset_tracked) begin
      edges_since_fall++;
      if (edges_since_rise >= 0) edges_since_rise++;
    end
    in_reset = reset_tracked && edges_since_fall >= 5 && (edges_since_rise < 0 || edges_since_rise <= 4);
    noise = next_random(noise ^ seed);

    // Check read data is zero outside a read's access phase
    if (enable && !(phase == ACCESS && !apb_pwrite) && apb_prdata !== '0)
      fail($sformatf("apb_prdata %h outside a read's access phase", apb_prdata));

    // Check apb_pready is low in the APB reset, and apb_pslverr is raised only with apb_pready in the access phase
    if (enable) begin
      if ($isunknown({apb_pready, apb_pslverr}))
        fail($sformatf("unknown apb_pready %b or apb_pslverr %b", apb_pready, apb_pslverr));
      else if (in_reset && apb_pready !== 1'b0)
        fail($sformatf("apb_pready high in the APB reset, psel %b penable %b", apb_psel, apb_penable));
      else if (phase != ACCESS && apb_pslverr !== 1'b0)
        fail($sformatf("apb_pslverr high outside the access phase, psel %b penable %b address %h", apb_psel, apb_penable,
                       apb_paddr));
      else if (apb_pslverr === 1'b1 && apb_pready !== 1'b1)
        fail($sformatf("apb_pslverr high without apb_pready, address %h", apb_paddr));
    end

    case (phase)
      IDLE: begin
        if (done_count != request_count) begin
          apb_psel <= 1'b1;
          apb_penable <= 1'b0;
          apb_pwrite <= request_write;
          apb_paddr <= request_address;
          apb_pwdata <= request_write ? request_data : noise;
          phase = SETUP;
        end else begin
          apb_psel <= 1'b0;
          apb_penable <= 1'b0;
          apb_pwrite <= noise[0];
          apb_paddr <= noise[31:20];
          apb_pwdata <= next_random(noise);
        end
      end
      SETUP: begin
        apb_penable <= 1'b1;
        phase = ACCESS;
        wait_cycles = 0;
      end
      ACCESS: begin
        if (apb_pready === 1'b1) begin
          if (enable && in_reset) fail($sformatf("access to %h completed in the APB reset", apb_paddr));
          read_data = apb_prdata;
          slave_error = apb_pslverr;
          done_time = $realtime;
          if ($isunknown(apb_pslverr) || (!apb_pwrite && $isunknown(apb_prdata)))
            fail($sformatf("unknown apb_pslverr %b or apb_prdata %h", apb_pslverr, apb_prdata));
          if (enable && apb_pslverr === 1'b1 && !apb_pwrite && apb_prdata !== '0)
            fail($sformatf("refused read of %h gives read data %h", apb_paddr, apb_prdata));
          apb_psel <= 1'b0;
          apb_penable <= 1'b0;
          apb_pwdata <= noise;
          phase = IDLE;
          done_count = done_count + 1;
        end else begin
          // Check for wait states outside the APB reset
          if (enable && !in_reset)
            fail($sformatf("wait state (apb_pready %b) outside the APB reset, address %h", apb_pready, apb_paddr));
          wait_cycles++;
          if (wait_cycles == 200) fail($sformatf("access to %h never completed", apb_paddr));
        end
      end
      default: phase = IDLE;
    endcase

    if (reset_tracked && edges_since_rise >= 4) reset_tracked = 1'b0;
  end

endmodule
