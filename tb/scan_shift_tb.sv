// Netlist scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  `include "dmu_ports.svh"

  localparam int CHAINS = 8;
  localparam real PERIOD = 10.0;

  // Chains longer than this fail as a time-out. The pattern runs for twice
  // the longest chain.
  localparam int BOUND = 2048;
  localparam int PATTERN = 2 * BOUND;

  dmu dut (.*);

  int scan_flops;
  int failures = 0;
  int length [CHAINS];
  int checked [CHAINS];
  int mismatches [CHAINS];
  logic [CHAINS-1:0] sampled;
  logic [CHAINS-1:0] flushed;
  logic [CHAINS-1:0] found;
  logic [CHAINS-1:0] bits;
  logic [31:0] lfsr [CHAINS];
  logic [PATTERN:1] pattern [CHAINS];

  // both shift clocks in phase
  initial begin
    clk = 1'b0;
    aclk = 1'b0;
    forever begin
      #(PERIOD / 2);
      clk = ~clk;
      aclk = ~aclk;
    end
  end

  // Drive the scan inputs, give one shift clock and sample the outputs.
  // Call it only while clk is low.
  task automatic shift(input logic [CHAINS-1:0] inputs);
    scan_in = inputs;
    @(posedge clk);
    @(negedge clk);
    sampled = scan_out;
  endtask

  task automatic fail(input string message);
    $display("FAIL  %s", message);
    failures++;
  endtask

  initial begin
    int cycle;
    int longest;
    int total;
    int expected;

    // shift mode, resets released
    idle_inputs();
    scan_en = 1'b1;
    test_mode = 1'b1;
    rst_n = 1'b1;
    aresetn = 1'b1;
    scan_in = '0;
    if (!$value$plusargs("scan_flops=%d", scan_flops)) begin
      $fatal(1, "FAIL  +scan_flops=N is missing");
    end
    $display("netlist has %0d scan flops", scan_flops);

    // Flush every chain with zeros.
    $display("flushing %0d clocks", BOUND);
    repeat (BOUND) begin
      shift('0);
    end
    flushed = sampled;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: scan_out %b after the flush", chain, flushed[chain]);
      if ($isunknown(flushed[chain])) begin
        fail($sformatf("chain %0d: scan_out is %b after %0d zeros", chain, flushed[chain], BOUND));
      end
    end

    // Shift ones and count the clocks until each output changes.
    found = '0;
    cycle = 0;
    while (found != '1 && cycle < BOUND) begin
      shift('1);
      cycle++;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (!found[chain] && !$isunknown(flushed[chain])) begin
          if ($isunknown(sampled[chain])) begin
            fail($sformatf("chain %0d: scan_out is %b at marker clock %0d", chain, sampled[chain], cycle));
            found[chain] = 1'b1;
          end else if (sampled[chain] !== flushed[chain]) begin
            length[chain] = cycle;
            found[chain] = 1'b1;
            $display("chain %0d: marker out after %0d clocks", chain, cycle);
          end
        end
      end
    end
    longest = 0;
    total = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] == 0) begin
        fail($sformatf("chain %0d: no marker at scan_out within %0d clocks", chain, BOUND));
      end else if (flushed[chain] !== 1'(length[chain] % 2)) begin
        fail($sformatf("chain %0d: scan_out %b after zeros, but %0d inverting flops give %0d", chain,
                       flushed[chain], length[chain], length[chain] % 2));
      end
      longest = (length[chain] > longest) ? length[chain] : longest;
      total += length[chain];
    end
    if (failures) begin
      $fatal(1, "FAIL  %0d chain faults before the pattern", failures);
    end

    // Every scan flop must sit on exactly one chain.
    $display("chains hold %0d flops, netlist has %0d scan flops", total, scan_flops);
    if (total != scan_flops) begin
      fail($sformatf("chain lengths add up to %0d, not %0d", total, scan_flops));
    end

    // Push a pseudo-random pattern with its own seed per chain and compare
    // each output with the input of length clocks before, inverted when the
    // length is odd. The chains still hold ones from the marker.
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 32'h1 + 32'h9E3779B9 * chain;
    end
    for (cycle = 1; cycle <= 2 * longest; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
        bits[chain] = lfsr[chain][0];
        pattern[chain][cycle] = bits[chain];
      end
      shift(bits);
      for (int chain = 0; chain < CHAINS; chain++) begin
        expected = (cycle >= length[chain]) ? pattern[chain][cycle - length[chain] + 1] : 1'b1;
        expected = expected ^ (length[chain] % 2);
        checked[chain]++;
        if (sampled[chain] !== 1'(expected)) begin
          mismatches[chain]++;
          if (mismatches[chain] <= 4) begin
            $display("chain %0d: clock %0d scan_out %b, expected %0d", chain, cycle, sampled[chain], expected);
          end
        end
      end
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain]) begin
        fail($sformatf("chain %0d: %0d flops, %0d of %0d bits wrong", chain, length[chain],
                       mismatches[chain], checked[chain]));
      end else begin
        $display("chain %0d: %0d flops, %0d bits checked, pass", chain, length[chain], checked[chain]);
      end
    end

    if (failures) begin
      $fatal(1, "FAIL  scan shift: %0d faults", failures);
    end
    $display("PASS  scan shift: %0d chains, %0d flops", CHAINS, total);
    $finish;
  end

endmodule
