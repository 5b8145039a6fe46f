// Per-view state testbench
module view_state_tb;
  import mcp_pkg::*;

  localparam realtime PCLK_PERIOD = 5.0;
  localparam realtime CLK_PERIOD = 0.889;
  localparam logic [11:0] COMMIT = 12'h100;
  localparam logic [11:0] ID = 12'h0f8;
  localparam logic [31:0] ID_VALUE = 32'h4d43_7a55;
  localparam logic [11:0] BAD_ADDRESSES [13] = '{12'h004, 12'h008, 12'h00c, 12'h07c, 12'h090, 12'h0fc, 12'h104, 12'h200, 12'hffc, 12'h001, 12'h012, 12'h103, 12'h082};

  // Clocks and resets
  logic pclk = 1'b0;
  logic clk = 1'b0;
  logic presetn = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic p_rst;
  logic p_core_rst;
  logic rst;

  always #(PCLK_PERIOD / 2) pclk = ~pclk;

  initial begin
    #0.13;
    forever #(CLK_PERIOD / 2) clk = ~clk;
  end

  mcp_reset_sync apb_reset (
    .clk(pclk),
    .reset_n(presetn),
    .test_mode(test_mode),
    .reset(p_rst)
  );

  mcp_reset_sync core_reset_apb (
    .clk(pclk),
    .reset_n(rst_n),
    .test_mode(test_mode),
    .reset(p_core_rst)
  );

  mcp_reset_sync core_reset (
    .clk(clk),
    .reset_n(rst_n),
    .test_mode(test_mode),
    .reset(rst)
  );

  // Unit under test
  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [11:0] paddr = '0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;
  logic current_bank;
  logic [1:0] bank_busy = 2'b00;
  view_t bank0;
  view_t bank1;

  mcp_view_state #(
    .ID_VALUE(ID_VALUE)
  ) dut (
    .pclk(pclk),
    .p_rst(p_rst),
    .p_core_rst(p_core_rst),
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .apb_psel(psel),
    .apb_penable(penable),
    .apb_pwrite(pwrite),
    .apb_paddr(paddr),
    .apb_pwdata(pwdata),
    .apb_prdata(prdata),
    .apb_pready(pready),
    .apb_pslverr(pslverr),
    .current_bank(current_bank),
    .bank_busy(bank_busy),
    .bank0(bank0),
    .bank1(bank1)
  );

  int errors = 0;

  task automatic fail(string message);
    $display("ERROR at %0.3f ns: %s", $realtime, message);
    errors++;
  endtask

  // Register map model
  logic [11:0] mapped_addresses[$];
  logic [31:0] model [logic [11:0]];

  function automatic bit is_shadow(logic [11:0] address);
    return model.exists(address);
  endfunction

  // Keep what a read returns after a write
  function automatic logic [31:0] readable(logic [11:0] address, logic [31:0] data);
    if (address == 12'h000)
      return {24'b0, data[7:0]};
    if (address >= 12'h080 && address <= 12'h08c)
      return {{10{data[21]}}, data[21:0]};
    return data;
  endfunction

  function automatic view_t model_view();
    view_t v;
    v.control = model[12'h000][7:0];
    for (int i = 0; i < 6; i++) begin
      for (int k = 0; k < 4; k++)
        v.plane[i][k] = model[12'h010 + 12'(16 * i + 4 * k)];
    end
    for (int k = 0; k < 3; k++)
      v.camera[k] = model[12'h070 + 12'(4 * k)];
    v.x_min = model[12'h080][21:0];
    v.x_max = model[12'h084][21:0];
    v.y_min = model[12'h088][21:0];
    v.y_max = model[12'h08c][21:0];
    return v;
  endfunction

  function automatic void clear_model();
    foreach (mapped_addresses[n])
      model[mapped_addresses[n]] = '0;
  endfunction

  // Commit state known to the bench
  bit pending = 1'b0;
  bit outstanding = 1'b0;
  view_t committed = '0;
  int copies = 0;
  realtime last_copy_time = 0;
  realtime access_end = 0;

  // One APB transfer
  task automatic apb(bit write, logic [11:0] address, logic [31:0] data, output logic [31:0] read_data, output bit error);
    @(posedge pclk);
    #1;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = data;
    @(posedge pclk);
    #1;
    penable = 1'b1;
    forever begin
      @(negedge pclk);
      if (pready)
        break;
    end
    read_data = prdata;
    error = pslverr;
    @(posedge pclk);
    access_end = $realtime;
    #1;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = 12'($urandom());
    pwdata = $urandom();
  endtask

  // Write a register and check the response
  task automatic write_register(logic [11:0] address, logic [31:0] data);
    logic [31:0] unused;
    bit error;
    bit mapped;
    bit want_error;
    mapped = address[1:0] == 2'b00 && (is_shadow(address) || address == COMMIT);
    want_error = !mapped || (pending && (is_shadow(address) || address == COMMIT));
    apb(1'b1, address, data, unused, error);
    if (error != want_error)
      fail($sformatf("write of %h to %h: pslverr %0d, expected %0d", data, address, error, want_error));
    if (!error && is_shadow(address))
      model[address] = readable(address, data);
    if (!error && address == COMMIT && data[0]) begin
      pending = 1'b1;
      outstanding = 1'b1;
      committed = model_view();
    end
  endtask

  // Read a register and check the data
  task automatic read_register(logic [11:0] address, output logic [31:0] data);
    bit error;
    bit want_error;
    want_error = !(address[1:0] == 2'b00 && (is_shadow(address) || address == COMMIT || address == ID));
    apb(1'b0, address, $urandom(), data, error);
    if (error != want_error)
      fail($sformatf("read of %h: pslverr %0d, expected %0d", address, error, want_error));
    if (error && data != 0)
      fail($sformatf("read of %h with an error returned %h", address, data));
    if (!error && is_shadow(address) && data != model[address])
      fail($sformatf("read of %h returned %h, expected %h", address, data, model[address]));
    if (!error && address == COMMIT && data[31:1] != 0)
      fail($sformatf("COMMIT read %h", data));
    if (!error && address == ID && data != ID_VALUE)
      fail($sformatf("ID read %h, expected %h", data, ID_VALUE));
  endtask

  task automatic check_shadow(string when);
    logic [31:0] data;
    int errors_before;
    errors_before = errors;
    foreach (mapped_addresses[n])
      read_register(mapped_addresses[n], data);
    if (errors != errors_before)
      $display("  shadow check failed %s", when);
  endtask

  task automatic write_all_random();
    foreach (mapped_addresses[n])
      write_register(mapped_addresses[n], $urandom());
  endtask

  // Read COMMIT until the commit is done
  task automatic wait_commit_done(int limit);
    logic [31:0] data;
    for (int n = 0; n < limit; n++) begin
      read_register(COMMIT, data);
      if (!data[0]) begin
        pending = 1'b0;
        if (outstanding && (current_bank ? bank1 : bank0) != committed)
          fail("COMMIT reads 0 but the current bank lacks the committed values");
        outstanding = 1'b0;
        return;
      end
    end
    fail($sformatf("COMMIT still reads 1 after %0d reads", limit));
  endtask

  // Check the APB outputs in every pclk cycle
  always @(negedge pclk) begin
    if (pready !== (psel && penable && !p_rst))
      fail($sformatf("pready %b with psel %b penable %b p_rst %b", pready, psel, penable, p_rst));
    if (!(psel && penable && !pwrite) && prdata !== 32'h0)
      fail($sformatf("prdata %h outside a read's access phase", prdata));
    if (!pready && pslverr !== 1'b0)
      fail("pslverr without pready");
  end

  // Check every change of the active banks
  view_t last_bank [2];
  logic last_current;
  logic last_rst;
  logic [1:0] last_busy;
  bit monitor_on = 1'b0;

  always @(negedge clk) begin
    view_t now_bank [2];
    now_bank[0] = bank0;
    now_bank[1] = bank1;
    if (monitor_on) begin
      if (last_rst) begin
        if (bank0 !== '0 || bank1 !== '0 || current_bank !== 1'b0)
          fail("banks or current bank not cleared by the core reset");
      end else begin
        if (current_bank !== last_current) begin
          copies++;
          last_copy_time = $realtime;
          if (!outstanding)
            fail("bank copy with no commit requested");
          if (last_busy[current_bank])
            fail($sformatf("bank %0d copied while busy", current_bank));
          if (now_bank[current_bank] != committed)
            fail($sformatf("bank %0d took other values than the committed ones", current_bank));
          if (now_bank[!current_bank] != last_bank[!current_bank])
            fail("the bank that stopped being current changed");
        end else if (bank0 !== last_bank[0] || bank1 !== last_bank[1]) begin
          fail("a bank changed without becoming current");
        end
      end
    end
    last_bank = now_bank;
    last_current = current_bank;
    last_rst = rst;
    last_busy = bank_busy;
  end

  // Track clears of the shadow bank under presetn
  bit shadow_cleared = 1'b0;

  always @(negedge pclk) begin
    if (p_rst && (p_core_rst || !dut.shadow_side.pending))
      shadow_cleared = 1'b1;
  end

  // Set the busy flags away from the clock edge
  task automatic set_busy(logic [1:0] value);
    @(posedge clk);
    #0.1;
    bank_busy = value;
  endtask

  task automatic wait_pclk(int cycles);
    repeat (cycles) @(posedge pclk);
  endtask

  task automatic wait_clk(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // Run the cases
  initial begin
    logic [31:0] data;
    bit error;
    int copies_before;

    mapped_addresses.push_back(12'h000);
    for (int i = 0; i < 24; i++)
      mapped_addresses.push_back(12'h010 + 12'(4 * i));
    for (int k = 0; k < 3; k++)
      mapped_addresses.push_back(12'h070 + 12'(4 * k));
    for (int k = 0; k < 4; k++)
      mapped_addresses.push_back(12'h080 + 12'(4 * k));
    clear_model();

    $display("view_state_tb: power-up with both resets");
    wait_pclk(12);
    presetn = 1'b1;
    rst_n = 1'b1;
    wait_pclk(6);
    if ($isunknown({current_bank, bank0, bank1, pready, pslverr, prdata}))
      fail("an output is unknown after power-up");
    if (bank0 !== '0 || bank1 !== '0 || current_bank !== 1'b0)
      fail("active state not cleared at power-up");
    monitor_on = 1'b1;
    check_shadow("after power-up");
    wait_commit_done(1);

    $display("view_state_tb: register reads and writes");
    write_all_random();
    check_shadow("after random writes");
    write_register(12'h080, 32'h0020_0000);
    write_register(12'h084, 32'hffdf_ffff);
    write_register(12'h000, 32'hffff_ff5a);
    check_shadow("after sign and width cases");

    $display("view_state_tb: unmapped and misaligned addresses");
    foreach (BAD_ADDRESSES[n]) begin
      write_register(BAD_ADDRESSES[n], 32'hffff_ffff);
      read_register(BAD_ADDRESSES[n], data);
    end
    check_shadow("after refused accesses");
    write_register(COMMIT, 32'hffff_fffe);
    wait_pclk(20);
    wait_commit_done(1);
    if (copies != 0)
      fail("a COMMIT write with bit 0 clear made a copy");

    $display("view_state_tb: commit with no meshlet in flight");
    write_all_random();
    begin
      realtime start;
      int pclk_cycles;
      copies_before = copies;
      write_register(COMMIT, 32'h1);
      start = access_end;
      pclk_cycles = 1;
      while (dut.shadow_side.pending) begin
        @(negedge pclk);
        pclk_cycles++;
      end
      if (copies != copies_before + 1)
        fail("commit made no copy");
      else if (last_copy_time - start > 20 * CLK_PERIOD)
        fail($sformatf("copy took %0.3f ns after the request", last_copy_time - start));
      if (pclk_cycles > 10)
        fail($sformatf("COMMIT read 1 for %0d pclk cycles", pclk_cycles));
      $display("  copy %0.1f clk cycles after the write, COMMIT clear after %0d pclk cycles", (last_copy_time - start) / CLK_PERIOD, pclk_cycles);
    end
    wait_commit_done(1);
    write_all_random();
    write_register(COMMIT, 32'h1);
    wait_commit_done(10);

    $display("view_state_tb: commit with bank_busy held");
    write_all_random();
    set_busy(2'b11);
    copies_before = copies;
    write_register(COMMIT, 32'h1);
    wait_clk(200);
    if (copies != copies_before)
      fail("copy while the idle bank was busy");
    read_register(COMMIT, data);
    if (!data[0])
      fail("COMMIT reads 0 while the copy waits");
    write_register(12'h000, 32'h0000_00ff);
    write_register(12'h040, 32'h1234_5678);
    write_register(COMMIT, 32'h1);
    write_register(COMMIT, 32'h0);
    check_shadow("while the copy waits");
    set_busy(current_bank ? 2'b10 : 2'b01);
    wait_clk(10);
    if (copies != copies_before + 1)
      fail("no copy after the idle bank became free");
    set_busy(2'b00);
    wait_commit_done(10);

    $display("view_state_tb: presetn alone with a commit pending");
    write_all_random();
    set_busy(current_bank ? 2'b01 : 2'b10);
    copies_before = copies;
    write_register(COMMIT, 32'h1);
    wait_pclk(2);
    presetn = 1'b0;
    for (int n = 0; n < 14; n++) begin
      @(posedge pclk);
      #1;
      psel = 1'($urandom());
      penable = 1'($urandom());
      pwrite = 1'($urandom());
      paddr = $urandom_range(1) == 1 ? 12'($urandom()) : mapped_addresses[$urandom_range(mapped_addresses.size() - 1)];
      pwdata = $urandom();
    end
    @(posedge pclk);
    #1;
    psel = 1'b0;
    penable = 1'b0;
    presetn = 1'b1;
    wait_pclk(6);
    check_shadow("after presetn with the commit pending");
    read_register(COMMIT, data);
    if (!data[0])
      fail("presetn dropped the pending commit");
    if (copies != copies_before)
      fail("copy while the idle bank was busy");
    set_busy(2'b00);
    wait_commit_done(10);
    if (copies != copies_before + 1)
      fail("commit across presetn made no copy");

    $display("view_state_tb: presetn alone with no commit pending");
    write_all_random();
    begin
      view_t state_before;
      state_before = current_bank ? bank1 : bank0;
      presetn = 1'b0;
      wait_pclk(10);
      presetn = 1'b1;
      wait_pclk(6);
      clear_model();
      check_shadow("after presetn with no commit");
      if ((current_bank ? bank1 : bank0) != state_before)
        fail("presetn changed the active state");
    end

    $display("view_state_tb: presetn at each step of the handshake");
    for (int step = 0; step < 12; step++) begin
      write_all_random();
      copies_before = copies;
      write_register(COMMIT, 32'h1);
      wait_pclk(step);
      shadow_cleared = 1'b0;
      presetn = 1'b0;
      wait_pclk(10);
      presetn = 1'b1;
      wait_pclk(5);
      if (shadow_cleared)
        clear_model();
      wait_commit_done(10);
      if (copies < copies_before + 1)
        fail($sformatf("presetn %0d pclk cycles after the request: no copy", step));
      check_shadow($sformatf("after presetn %0d pclk cycles after the request", step));
    end

    $display("view_state_tb: both resets with a commit pending");
    write_all_random();
    set_busy(2'b11);
    write_register(COMMIT, 32'h1);
    wait_pclk(3);
    rst_n = 1'b0;
    presetn = 1'b0;
    wait(p_rst && p_core_rst);
    @(negedge pclk);
    outstanding = 1'b0;
    pending = 1'b0;
    set_busy(2'b00);
    wait_pclk(10);
    rst_n = 1'b1;
    presetn = 1'b1;
    wait_pclk(6);
    clear_model();
    copies_before = copies;
    check_shadow("after both resets");
    wait_commit_done(1);
    wait_clk(100);
    if (copies != copies_before)
      fail("copy after both resets cleared the request");
    if (bank0 !== '0 || bank1 !== '0 || current_bank !== 1'b0)
      fail("active state not cleared by both resets");

    $display("view_state_tb: presetn, then rst_n, with a commit pending");
    write_all_random();
    set_busy(2'b11);
    write_register(COMMIT, 32'h1);
    presetn = 1'b0;
    wait_pclk(8);
    rst_n = 1'b0;
    wait(p_rst && p_core_rst);
    @(negedge pclk);
    outstanding = 1'b0;
    pending = 1'b0;
    set_busy(2'b00);
    wait_pclk(10);
    rst_n = 1'b1;
    wait_pclk(3);
    presetn = 1'b1;
    wait_pclk(6);
    clear_model();
    copies_before = copies;
    check_shadow("after presetn and rst_n");
    wait_commit_done(1);
    wait_clk(100);
    if (copies != copies_before)
      fail("copy after both resets cleared the request");

    $display("view_state_tb: rst_n alone with the copy held back");
    write_all_random();
    set_busy(2'b11);
    copies_before = copies;
    write_register(COMMIT, 32'h1);
    wait_clk(30);
    @(posedge clk);
    #0.1;
    rst_n = 1'b0;
    for (int edge_count = 1; edge_count <= 4; edge_count++) begin
      @(posedge clk);
      #0.1;
      if (rst != (edge_count == 4))
        fail($sformatf("core reset %b after %0d clk edges of rst_n low", rst, edge_count));
    end
    bank_busy = 2'b00;
    wait_clk(8);
    rst_n = 1'b1;
    wait_clk(4);
    if (copies != copies_before)
      fail("copy during the core reset");
    wait_commit_done(10);
    if (copies != copies_before + 1)
      fail("commit pending across rst_n made no copy");
    check_shadow("after rst_n with a commit pending");

    // The core side finishes a commit when it withdraws its acknowledge. COMMIT can read 1 for up to two
    // pclk cycles after that, and a core reset that takes effect in that time clears the committed values.
    $display("view_state_tb: rst_n at each step of the handshake");
    begin
      int kept;
      int finished;
      kept = 0;
      finished = 0;
      for (int step = 0; step < 40; step++) begin
        bit done_before_reset;
        write_all_random();
        copies_before = copies;
        write_register(COMMIT, 32'h1);
        wait_clk(step);
        #0.3;
        rst_n = 1'b0;
        @(posedge rst);
        #0.01;
        done_before_reset = !dut.bank_side.request_seen && !dut.bank_side.commit_ack;
        if (done_before_reset) begin
          outstanding = 1'b0;
          finished++;
        end else begin
          kept++;
        end
        wait_clk(6);
        rst_n = 1'b1;
        wait_commit_done(10);
        if (copies < copies_before + 1)
          fail($sformatf("rst_n %0d clk cycles after the request: no copy", step));
        if (done_before_reset && (bank0 != 0 || bank1 != 0))
          fail($sformatf("rst_n %0d clk cycles after the request: banks not cleared", step));
        check_shadow($sformatf("after rst_n %0d clk cycles after the request", step));
      end
      $display("  %0d commits kept across the reset, %0d finished before it", kept, finished);
      if (kept < 10 || finished < 5)
        fail("the reset steps missed part of the handshake");
    end

    $display("view_state_tb: rst_n alone with no commit pending");
    write_all_random();
    rst_n = 1'b0;
    wait_clk(12);
    rst_n = 1'b1;
    wait_clk(6);
    if (bank0 !== '0 || bank1 !== '0 || current_bank !== 1'b0)
      fail("rst_n left the active state");
    check_shadow("after rst_n with no commit");
    write_register(COMMIT, 32'h1);
    wait_commit_done(10);

    $display("view_state_tb: access in the first cycle after presetn");
    presetn = 1'b0;
    wait_pclk(8);
    @(posedge pclk);
    #1;
    psel = 1'b1;
    pwrite = 1'b1;
    paddr = 12'h074;
    pwdata = 32'hcafe_f00d;
    @(posedge pclk);
    #1;
    penable = 1'b1;
    presetn = 1'b1;
    begin
      int waited;
      waited = 0;
      forever begin
        @(negedge pclk);
        if (pready)
          break;
        if (!p_rst)
          fail("access waited with the APB reset released");
        waited++;
      end
      if (pslverr)
        fail("first access after presetn refused");
      $display("  access completed after %0d waiting cycles", waited);
    end
    @(posedge pclk);
    #1;
    psel = 1'b0;
    penable = 1'b0;
    clear_model();
    model[12'h074] = 32'hcafe_f00d;
    check_shadow("after the first access");

    $display("view_state_tb: ID register, idle, after a refused write and with a commit pending");
    begin
      logic [31:0] data;
      read_register(ID, data);
      write_register(ID, ~ID_VALUE);
      read_register(ID, data);
      for (int offset = 1; offset < 4; offset++)
        read_register(ID + 12'(offset), data);
      read_register(ID - 12'd4, data);
      read_register(ID + 12'd4, data);
      set_busy(2'b11);
      write_register(COMMIT, 32'h1);
      read_register(ID, data);
      write_register(ID, 32'h0);
      read_register(ID, data);
      set_busy(2'b00);
      wait_commit_done(200);
      check_shadow("after the ID accesses");
    end

    $display("view_state_tb: test_mode holds the resets inactive");
    test_mode = 1'b1;
    rst_n = 1'b0;
    presetn = 1'b0;
    wait_pclk(8);
    if (rst || p_rst || p_core_rst)
      fail("a reset was asserted in test mode");
    rst_n = 1'b1;
    presetn = 1'b1;
    wait_pclk(6);
    test_mode = 1'b0;

    $display("view_state_tb: %0d bank copies checked, %0d errors", copies, errors);
    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL");
    $finish;
  end

endmodule
