// Four-state reset check
`timescale 1ns / 1ps

module xcheck_tb;

  localparam real CORE_HALF = 0.4685;
  localparam real RING_HALF = 5.0;
  localparam int CORE_SETTLE = 10;
  localparam int RING_SETTLE = 3;
  localparam int RUN_CYCLES = 3000;

  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        sym_valid = 1'b0;
  logic [15:0] sym_data = '0;
  logic        adc_valid = 1'b0;
  logic [39:0] adc_data = '0;
  logic        dac_valid;
  logic [27:0] dac_data;
  logic        rx_valid;
  logic [47:0] rx_data;
  logic        ring_clk = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        ring_in_valid = 1'b0;
  logic [31:0] ring_in_data = '0;
  logic        ring_out_valid;
  logic [31:0] ring_out_data;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [11:0] scan_in = '0;
  logic [11:0] scan_out;

  echo_canceller u_dut (.*);

  always #(CORE_HALF) core_clk = ~core_clk;
  always #(RING_HALF) ring_clk = ~ring_clk;

  // Windows after each reset has acted
  bit core_checking = 1'b0;
  bit ring_checking = 1'b0;
  int core_checked = 0;
  int core_unknown = 0;
  int ring_checked = 0;
  int ring_unknown = 0;
  bit skip_core_reset;

  // Check the core outputs just before each core edge
  always @(negedge core_clk) begin
    if (core_checking) begin
      core_checked++;
      if ($isunknown({dac_valid, rx_valid, scan_out[10:0]})) begin
        core_unknown++;
        if (core_unknown <= 5) begin
          $display("xcheck: core cycle %0d: dac_valid %b rx_valid %b scan_out[10:0] %b", core_checked,
                   dac_valid, rx_valid, scan_out[10:0]);
        end
      end
    end
  end

  // Check the ring outputs just before each ring edge
  always @(negedge ring_clk) begin
    if (ring_checking) begin
      ring_checked++;
      if ($isunknown({ring_out_valid, scan_out[11]})) begin
        ring_unknown++;
        if (ring_unknown <= 5) begin
          $display("xcheck: ring cycle %0d: ring_out_valid %b scan_out[11] %b", ring_checked,
                   ring_out_valid, scan_out[11]);
        end
      end
    end
  end

  // Send symbols and samples in every core cycle once the core is out of reset
  initial begin
    wait (core_rst_n);
    forever begin
      @(negedge core_clk);
      sym_valid = 1'b1;
      sym_data = 16'($urandom);
      adc_valid = ($urandom % 8) != 0;
      adc_data = {8'($urandom), 32'($urandom)};
    end
  end

  // Read and write the first registers of the ring node
  initial begin
    wait (ring_rst_n);
    forever begin
      repeat (4) @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = {1'b0, 1'($urandom), 2'b00, 3'b000, 1'b0, 8'($urandom % 16), 16'($urandom)};
      @(negedge ring_clk);
      ring_in_valid = 1'b0;
      ring_in_data = '0;
    end
  end

  // Apply both resets, then run
  initial begin
    skip_core_reset = $test$plusargs("skip_core_reset");
    if (skip_core_reset) begin
      $display("xcheck: the core reset is never asserted");
      core_rst_n = 1'b1;
    end
    $display("xcheck: resets asserted");
    repeat (3) @(negedge ring_clk);

    // Release the ring reset
    ring_rst_n = 1'b1;
    $display("xcheck: ring reset released at %0t", $time);
    fork
      begin
        repeat (RING_SETTLE) @(posedge ring_clk);
        ring_checking = 1'b1;
      end
    join_none

    // Release the core reset
    repeat (5) @(negedge core_clk);
    core_rst_n = 1'b1;
    $display("xcheck: core reset released at %0t", $time);
    repeat (CORE_SETTLE) @(posedge core_clk);
    core_checking = 1'b1;

    repeat (RUN_CYCLES) @(posedge core_clk);
    core_checking = 1'b0;
    ring_checking = 1'b0;

    $display("xcheck: core checked=%0d unknown=%0d", core_checked, core_unknown);
    $display("xcheck: ring checked=%0d unknown=%0d", ring_checked, ring_unknown);
    if (core_unknown || ring_unknown || !core_checked || !ring_checked) begin
      $error("xcheck: control outputs unknown after reset");
      $display("XCHECK FAIL");
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule
