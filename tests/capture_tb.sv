// Scan capture and shift through the clock gates
`timescale 1ns / 1ps

module capture_tb;

  localparam real CORE_HALF = 0.4685;
  localparam int PAIRS = 4;
  localparam int HOLD_CYCLES = 16;
  localparam logic [3:0] LOAD_CODE = 4'h3;
  localparam logic [3:0] CAPTURE_CODE = 4'hC;
  localparam logic [3:0] SHIFT_CODE = 4'h6;

  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic [1:0]  scan_in = '0;
  logic        test_mode = 1'b0;
  logic [1:0]  scan_out;
  logic        sym_valid = 1'b0;
  logic [15:0] sym_data = '0;
  logic [1:0]  sym_phase = '0;
  logic        sym_hold = 1'b0;
  logic [3:0]  err_valid = '0;
  logic [47:0] err_data = '0;
  logic [55:0] far_data;
  logic        cfg_far_enable = 1'b0;
  logic [3:0]  cfg_far_step = '0;
  logic [43:0] cfg_far_offset = '0;
  logic        cfg_coef_write = 1'b0;
  logic        cfg_coef_read = 1'b0;
  logic [3:0]  cfg_coef_macro = '0;
  logic [1:0]  cfg_coef_phase = '0;
  logic [2:0]  cfg_coef_tap = '0;
  logic [11:0] cfg_coef_data = '0;
  logic        sts_ready;
  logic [3:0]  sts_window_valid;
  logic        sts_coef_done;
  logic [11:0] sts_coef_data;

  far_echo u_dut (.*);

  always #(CORE_HALF) core_clk = ~core_clk;

  // Registers behind the symbol count gate and the window shift gate of each pair
  logic [PAIRS-1:0][11:0]      taken;
  logic [PAIRS-1:0]            take;
  logic [PAIRS-1:0][7:0][3:0]  write_buffer;
  logic [2:0]                  slot;

  assign slot = u_dut.count[2:0];

  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_probe
    assign taken[pair] = u_dut.g_pair[pair].u_pair.taken;
    assign take[pair] = u_dut.g_pair[pair].u_pair.take;
    assign write_buffer[pair] = u_dut.g_pair[pair].u_pair.u_window.write_buffer;
  end

  int failures = 0;

  task automatic fail(input string message);
    failures++;
    $display("capture-check: FAIL %s", message);
  endtask

  task automatic cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  // Drive one symbol code on every pair, taken or not
  task automatic symbols(input logic valid, input logic [3:0] code);
    sym_valid = valid;
    sym_data = {PAIRS{code}};
  endtask

  // Check that neither gated register moves over the given cycles
  task automatic expect_hold(input string phase, input int count);
    logic [PAIRS-1:0][11:0]     taken_before;
    logic [PAIRS-1:0][7:0][3:0] buffer_before;
    taken_before = taken;
    buffer_before = write_buffer;
    for (int cycle = 1; cycle <= count; cycle++) begin
      @(negedge core_clk);
      for (int pair = 0; pair < PAIRS; pair++) begin
        if (take[pair] !== 1'b0) begin
          fail($sformatf("%s: pair %0d take is %b, not low", phase, pair, take[pair]));
          return;
        end
        if (taken[pair] !== taken_before[pair]) begin
          fail($sformatf("%s: pair %0d symbol count moved from %0d to %0d at edge %0d with its enable low",
                         phase, pair, taken_before[pair], taken[pair], cycle));
          return;
        end
        if (write_buffer[pair] !== buffer_before[pair]) begin
          fail($sformatf("%s: pair %0d write buffer moved from %h to %h at edge %0d with its enable low",
                         phase, pair, buffer_before[pair], write_buffer[pair], cycle));
          return;
        end
      end
    end
    $display("capture-check: %s: both gated registers of every pair held for %0d edges", phase, count);
  endtask

  // Check that the symbol count steps once an edge and that the code reaches the write buffer,
  // in every slot where symbols are taken, else in the slot of the held symbol count
  task automatic expect_load(input string phase, input int count, input logic [3:0] code, input bit every_slot);
    logic [PAIRS-1:0][11:0] taken_before;
    for (int cycle = 1; cycle <= count; cycle++) begin
      taken_before = taken;
      @(negedge core_clk);
      for (int pair = 0; pair < PAIRS; pair++) begin
        if (taken[pair] !== taken_before[pair] + 12'd1) begin
          fail($sformatf("%s: pair %0d symbol count went from %0d to %0d at edge %0d, not one up",
                         phase, pair, taken_before[pair], taken[pair], cycle));
          return;
        end
      end
    end
    for (int pair = 0; pair < PAIRS; pair++) begin
      if (every_slot ? (write_buffer[pair] !== {8{code}}) : (write_buffer[pair][slot] !== code)) begin
        fail($sformatf("%s: pair %0d write buffer is %h, without code %h in %s", phase, pair, write_buffer[pair],
                       code, every_slot ? "every slot" : $sformatf("slot %0d", slot)));
        return;
      end
    end
    $display("capture-check: %s: both gated registers of every pair loaded on each of %0d edges", phase, count);
  endtask

  initial begin
    // Stop a hung run
    fork
      begin
        #(2000.0);
        fail("watchdog: the run did not finish in 2 us");
        $fatal(1, "capture-check: watchdog");
      end
    join_none

    // Reset in functional mode, then wait for the clear and the start-up count
    $display("capture-check: reset of far_echo in functional mode");
    cycles(8);
    core_rst_n = 1'b1;
    cycles(12);

    // Fill the write buffers with symbols taken in functional mode
    $display("capture-check: functional: eight symbols of code %h", LOAD_CODE);
    symbols(1'b1, LOAD_CODE);
    cycles(1);
    expect_load("functional, symbols taken", 8, LOAD_CODE, 1'b1);
    symbols(1'b0, CAPTURE_CODE);
    cycles(2);
    expect_hold("functional, no symbol", 4);

    // Capture with every enable low, then with the symbol enables high
    $display("capture-check: capture: test_mode high, scan_en low");
    test_mode = 1'b1;
    scan_en = 1'b0;
    cycles(1);
    expect_hold("capture, no symbol", HOLD_CYCLES);
    symbols(1'b1, CAPTURE_CODE);
    cycles(1);
    expect_load("capture, symbols taken", 8, CAPTURE_CODE, 1'b1);
    symbols(1'b0, SHIFT_CODE);
    cycles(2);
    expect_hold("capture, no symbol again", 4);

    // Shift opens every gate, so the count steps with no symbol taken
    $display("capture-check: shift: test_mode high, scan_en high, no symbol");
    scan_en = 1'b1;
    expect_load("shift, gates open", 8, SHIFT_CODE, 1'b0);
    scan_en = 1'b0;
    cycles(1);
    expect_hold("capture after shift", 4);

    if (failures == 0) begin
      $display("capture-check: PASS, capture follows the functional enables and shift opens the gates");
    end else begin
      $error("capture-check: FAIL, %0d check(s) failed", failures);
    end
    $finish;
  end

endmodule
