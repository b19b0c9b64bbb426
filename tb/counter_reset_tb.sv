// Counters across a core reset that meets a completing commit
//
// Directed bench of dmu, from the interface specification (Core reset
// alone; Design cycle and commit; Registers). The unit runs as one chip
// alone with its reset configuration (source 0, mask 0x0001), and the bench
// loops the transmit link back into receive link 0, as the fabric does.
// Each trial writes one word, closes the design cycle and pulses rst_n in
// the first, second, third or fourth clock in which commit_done is high.
// A core reset clears the counters, so after the release COMMITS reads 0
// until a commit completes, and 1 after the next one.

module counter_reset_tb;

  `include "dmu_ports.svh"

  localparam int RUN_LIMIT = 4000;
  localparam int RESET_CLOCKS = 8;
  localparam int COMMIT_LIMIT = 60;
  localparam int TX_WINDOW = 16;
  localparam int OFFSETS = 4;

  localparam logic [11:0] REG_ERROR = 12'h108;
  localparam logic [11:0] REG_WRITES = 12'h114;
  localparam logic [11:0] REG_COMMITS = 12'h11C;
  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;

  dmu dut (.*);

  real period_ns;
  longint edge_count;
  int errors;

  // loop-back fabric state
  logic [63:0] fabric [$];
  int rx_credits;
  int tx_granted;

  function automatic void fail(string message);
    errors++;
    $display("ERROR at clk edge %0d: %s", edge_count, message);
  endfunction

  // clk, and aclk rising with every other clk rising edge
  initial begin
    clk = 1'b0;
    aclk = 1'b0;
    wait (period_ns > 0.0);
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      aclk = !aclk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  initial begin
    wait (period_ns > 0.0);
    #(period_ns * RUN_LIMIT);
    fail($sformatf("watchdog: the run did not end within %0d clocks", RUN_LIMIT));
    $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  // Sample the links on every rising edge. In core reset the fabric drops
  // what it holds and the credits, as the neighbors' own reset does.
  always @(posedge clk) begin
    edge_count = edge_count + 1;
    if (rst_n !== 1'b1) begin
      fabric.delete();
      rx_credits = 0;
      tx_granted = 0;
    end else begin
      if (tx_valid === 1'b1) fabric.push_back(tx_data);
      // source 0 sends into queue 0 of link 0; the other queues' credits are not used
      if (rx0_credit === 1'b1 && rx0_credit_queue === 2'd0) rx_credits++;
    end
  end

  // Drive the links between edges: one record a clock on link 0 while a
  // credit is held, and transmit credits up to the window once tx_up is high.
  always @(negedge clk) begin
    rx0_valid = 1'b0;
    tx_credit = 1'b0;
    if (rst_n === 1'b1) begin
      if (fabric.size() > 0 && rx_credits > 0) begin
        rx0_valid = 1'b1;
        rx0_data = fabric.pop_front();
        if (rx0_data[63:60] != 4'd0) fail($sformatf("record of source %0d on the transmit link", rx0_data[63:60]));
        rx_credits--;
      end
      if (tx_up === 1'b1 && tx_granted < TX_WINDOW) begin
        tx_credit = 1'b1;
        tx_granted++;
      end
    end
  end

  // step a quarter clock after each rising edge
  task automatic tick();
    @(posedge clk);
    #(period_ns / 4.0);
  endtask

  // one AXI4-Lite access; the response and the read data are compared
  task automatic axi_access(bit is_write, logic [11:0] address, logic [31:0] data, logic [1:0] expected_response,
                            logic [31:0] expected_data);
    logic [1:0] response;
    logic [31:0] rdata;
    int limit;
    @(posedge aclk);
    @(negedge clk);
    if (is_write) begin
      s_axi_awvalid = 1'b1;
      s_axi_awaddr = address;
      s_axi_wvalid = 1'b1;
      s_axi_wdata = data;
      s_axi_wstrb = 4'hF;
    end else begin
      s_axi_arvalid = 1'b1;
      s_axi_araddr = address;
    end
    limit = 0;
    forever begin
      @(posedge aclk);
      if (is_write ? (s_axi_awready === 1'b1 && s_axi_wready === 1'b1) : s_axi_arready === 1'b1) break;
      if (++limit > 64) begin
        fail($sformatf("AXI access to %h not accepted", address));
        break;
      end
    end
    @(negedge clk);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = is_write;
    s_axi_rready = !is_write;
    limit = 0;
    response = 2'bxx;
    rdata = 'x;
    forever begin
      @(posedge aclk);
      if (is_write && s_axi_bvalid === 1'b1) begin
        response = s_axi_bresp;
        break;
      end
      if (!is_write && s_axi_rvalid === 1'b1) begin
        response = s_axi_rresp;
        rdata = s_axi_rdata;
        break;
      end
      if (++limit > 64) begin
        fail($sformatf("no AXI response for %h", address));
        break;
      end
    end
    @(negedge clk);
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    if (response !== expected_response)
      fail($sformatf("%s of %h: response %0d, expected %0d", is_write ? "write" : "read", address, response,
                     expected_response));
    else if (!is_write && rdata !== expected_data)
      fail($sformatf("read of %h: %h, expected %h", address, rdata, expected_data));
  endtask

  task automatic reg_expect(logic [11:0] address, logic [31:0] expected, logic [1:0] response = OKAY);
    axi_access(0, address, 0, response, expected);
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] data);
    axi_access(1, address, data, OKAY, 0);
  endtask

  // offer one write and wait until the write port takes it
  task automatic write_word(logic [11:0] address, logic [31:0] data);
    int limit;
    @(negedge clk);
    wr_valid = 1'b1;
    wr_addr = address;
    wr_data = data;
    limit = 0;
    do begin
      @(posedge clk);
      if (++limit > 100) begin
        fail("write not accepted");
        break;
      end
    end while (wr_ready !== 1'b1);
    @(negedge clk);
    wr_valid = 1'b0;
  endtask

  // Close the design cycle and wait until commit_done is high. Returns a
  // quarter clock after the edge on which commit_done rose.
  task automatic close_and_commit();
    int limit;
    @(negedge clk);
    cycle_start = 1'b1;
    tick();
    cycle_start = 1'b0;
    if (commit_done !== 1'b0) fail("commit_done high in the clock after cycle_start");
    limit = 0;
    do begin
      tick();
      if (++limit > COMMIT_LIMIT) begin
        fail("commit not done");
        break;
      end
    end while (commit_done !== 1'b1);
  endtask

  // release rst_n and wait for the readies
  task automatic release_reset();
    int limit;
    @(negedge clk);
    rst_n = 1'b1;
    limit = 0;
    do begin
      tick();
      if (++limit > 6) begin
        fail("readies not high after rst_n");
        break;
      end
    end while (!(commit_done === 1'b1 && wr_ready === 1'b1 && tx_up === 1'b1 && rx0_up === 1'b1));
  endtask

  initial begin
    period_ns = 0.0;
    errors = 0;
    edge_count = 0;
    fabric.delete();
    rx_credits = 0;
    tx_granted = 0;
    idle_inputs();
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    rst_n = 1'b0;
    aresetn = 1'b0;
    begin
      real period;
      period = 0.943;
      void'($value$plusargs("period_ns=%f", period));
      period_ns = period;
    end

    // reset both domains from power-up
    repeat (RESET_CLOCKS) @(posedge clk);
    @(negedge clk);
    aresetn = 1'b1;
    release_reset();
    reg_expect(REG_COMMITS, 0);

    // one commit is counted
    write_word(12'h010, 32'h1234_5678);
    close_and_commit();
    repeat (8) tick();
    reg_expect(REG_WRITES, 1);
    reg_expect(REG_COMMITS, 1);

    for (int offset = 0; offset < OFFSETS; offset++) begin
      write_word(12'h020 + 12'(offset), 32'hA5A5_0000 + 32'(offset));
      close_and_commit();
      $display("offset %0d: commit_done high after clk edge %0d", offset, edge_count);
      repeat (offset) tick();
      rst_n = 1'b0;
      #(period_ns / 8.0);
      if (commit_done !== 1'b0 || wr_ready !== 1'b0 || tx_up !== 1'b0 || rx0_up !== 1'b0)
        fail("commit_done, wr_ready or an up output stays high when rst_n falls");
      $display("offset %0d: rst_n low before clk edge %0d", offset, edge_count + 1);

      // core registers answer SLVERR in reset
      reg_expect(REG_COMMITS, 0, SLVERR);
      repeat (RESET_CLOCKS) tick();
      release_reset();

      // the commit before the reset is not counted after it
      repeat (8) tick();
      reg_expect(REG_COMMITS, 0);
      reg_expect(REG_WRITES, 0);

      // the next commit is
      write_word(12'h030 + 12'(offset), 32'h5A5A_0000 + 32'(offset));
      close_and_commit();
      repeat (8) tick();
      reg_expect(REG_COMMITS, 1);
      reg_expect(REG_WRITES, 1);
      reg_expect(REG_ERROR, 0);
    end

    $display("counter_reset: %0d clk edges", edge_count);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
