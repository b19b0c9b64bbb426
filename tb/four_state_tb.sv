// Netlist four-state reset testbench

`timescale 1ps/100fs

`define CONTROL(signal) \
  names[count] = `"signal`"; \
  values[count] = signal; \
  count++;

module four_state_tb;

  `include "dmu_ports.svh"

  localparam real CLK_PERIOD = 943.0;
  localparam int RESET_CLOCKS = 8;
  localparam int WINDOW = 32;
  localparam int CONTROLS = 58;

  dmu dut (.*);

  int count;
  int failures = 0;
  string names [CONTROLS];
  logic values [CONTROLS];
  logic first [CONTROLS];
  int unknown_at [CONTROLS];

  // clk, and aclk rising with every other clk rising edge
  initial begin
    clk = 1'b0;
    aclk = 1'b0;
    forever begin
      #(CLK_PERIOD / 2);
      clk = 1'b1;
      aclk = ~aclk;
      #(CLK_PERIOD / 2);
      clk = 1'b0;
    end
  end

  // Sample the control outputs of the interface specification.
  task automatic sample_controls();
    count = 0;

    // design cycle and write port
    `CONTROL(commit_done)
    `CONTROL(wr_ready)

    // read ports
    `CONTROL(rd0_req_ready)
    `CONTROL(rd1_req_ready)
    `CONTROL(rd2_req_ready)
    `CONTROL(rd3_req_ready)
    `CONTROL(rd4_req_ready)
    `CONTROL(rd5_req_ready)
    `CONTROL(rd6_req_ready)
    `CONTROL(rd7_req_ready)
    `CONTROL(rd8_req_ready)
    `CONTROL(rd9_req_ready)
    `CONTROL(rd10_req_ready)
    `CONTROL(rd11_req_ready)
    `CONTROL(rd12_req_ready)
    `CONTROL(rd13_req_ready)
    `CONTROL(rd14_req_ready)
    `CONTROL(rd15_req_ready)
    `CONTROL(rd0_rsp_valid)
    `CONTROL(rd1_rsp_valid)
    `CONTROL(rd2_rsp_valid)
    `CONTROL(rd3_rsp_valid)
    `CONTROL(rd4_rsp_valid)
    `CONTROL(rd5_rsp_valid)
    `CONTROL(rd6_rsp_valid)
    `CONTROL(rd7_rsp_valid)
    `CONTROL(rd8_rsp_valid)
    `CONTROL(rd9_rsp_valid)
    `CONTROL(rd10_rsp_valid)
    `CONTROL(rd11_rsp_valid)
    `CONTROL(rd12_rsp_valid)
    `CONTROL(rd13_rsp_valid)
    `CONTROL(rd14_rsp_valid)
    `CONTROL(rd15_rsp_valid)

    // transmit link
    `CONTROL(tx_valid)
    `CONTROL(tx_up)

    // receive links
    `CONTROL(rx0_credit)
    `CONTROL(rx1_credit)
    `CONTROL(rx2_credit)
    `CONTROL(rx3_credit)
    `CONTROL(rx0_credit_queue[0])
    `CONTROL(rx0_credit_queue[1])
    `CONTROL(rx1_credit_queue[0])
    `CONTROL(rx1_credit_queue[1])
    `CONTROL(rx2_credit_queue[0])
    `CONTROL(rx2_credit_queue[1])
    `CONTROL(rx3_credit_queue[0])
    `CONTROL(rx3_credit_queue[1])
    `CONTROL(rx0_up)
    `CONTROL(rx1_up)
    `CONTROL(rx2_up)
    `CONTROL(rx3_up)

    // AXI4-Lite
    `CONTROL(s_axi_awready)
    `CONTROL(s_axi_wready)
    `CONTROL(s_axi_bvalid)
    `CONTROL(s_axi_arready)
    `CONTROL(s_axi_rvalid)
    `CONTROL(err_irq)
  endtask

  initial begin
    // functional mode, idle ports
    idle_inputs();
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    // Hold both resets, then release them together mid-cycle.
    rst_n = 1'b0;
    aresetn = 1'b0;
    $display("rst_n and aresetn asserted for %0d clk clocks", RESET_CLOCKS);
    repeat (RESET_CLOCKS) begin
      @(negedge clk);
    end
    rst_n = 1'b1;
    aresetn = 1'b1;
    $display("resets released at %0.3f ns, checking %0d clk clocks", $realtime / 1000.0, WINDOW);

    // Sample every control output in the middle of each clk cycle.
    for (int clock = 1; clock <= WINDOW; clock++) begin
      @(negedge clk);
      sample_controls();
      if (count != CONTROLS) begin
        $fatal(1, "FAIL  sampled %0d control outputs, expected %0d", count, CONTROLS);
      end
      for (int index = 0; index < CONTROLS; index++) begin
        if (clock == 1) begin
          first[index] = values[index];
        end
        if ($isunknown(values[index]) && unknown_at[index] == 0) begin
          unknown_at[index] = clock;
          $display("FAIL  %s is %b at clock %0d after release", names[index], values[index], clock);
          failures++;
        end
      end
    end

    // Report every output, first and last value.
    $display("%-22s first last", "output");
    for (int index = 0; index < CONTROLS; index++) begin
      if (unknown_at[index]) begin
        $display("%-22s %b     %b     unknown from clock %0d", names[index], first[index], values[index],
                 unknown_at[index]);
      end else begin
        $display("%-22s %b     %b", names[index], first[index], values[index]);
      end
    end

    if (failures) begin
      $fatal(1, "FAIL  four-state: %0d of %0d control outputs unknown after reset", failures, CONTROLS);
    end
    $display("PASS  four-state: %0d control outputs known for %0d clocks after reset", CONTROLS, WINDOW);
    $finish;
  end

endmodule
