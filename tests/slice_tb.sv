// Pair slice bench at the partition's ports: coefficient commands and their done strobe.
//
// The top's bench sees a slice only through the top's command sequencer, which is held in reset
// from two edges before the slice until two edges after it, so no top port shows what the
// slice's done strobe does while the slice is in reset. This bench drives pair_slice alone and
// judges, from the specification's port table and its Coefficient commands and Reset and clear
// sections:
// - every command ends with one sts_coef_done, a one-cycle strobe, at most eight cycles after
//   its strobe, and sts_coef_done rises at no other time;
// - a command cut by a reset ends with at most one such strobe, within the same eight cycles;
// - sts_coef_done is 0 from the third edge at which core_rst_n is sampled low until it rises;
// - a read returns the tap that the last write put there, and 0 after a reset, which clears
//   words 0 to 3 of every macro (8-bit taps in bits 7:0).
//
// Runs: +test=commands (write and read of a tap in every macro and of taps past the last
// macro, with no reset between them) and +test=command_reset (a coefficient write followed by
// a reset of 1, 2 or 5 cycles that starts 0 to 10 cycles after the write's strobe, then a read
// of the tap). +period_ns sets the clock period (0.937 ns if absent).
//
// SLICE_FINE_TAPS, when defined, sets the slice's FINE_TAPS; without it the slice stands as built.
module slice_tb;
  timeunit 1ns;
  timeprecision 1ps;

`ifdef SLICE_FINE_TAPS
  localparam int FINE_TAPS = `SLICE_FINE_TAPS;
`else
  localparam int FINE_TAPS = 25;
`endif
  // Macros 0 to 2 hold the coarse taps, macro 3 the truncation taps, then one macro for each
  // five fine taps (Interface, Coefficient macros)
  localparam int MACROS = 4 + FINE_TAPS / 5;
  localparam int MAX_LATENCY = 8;
  localparam int RESET_LOW_EDGES = 3;
  localparam int WATCHDOG_EDGES = 20000;

  // ports
  logic        core_clk;
  logic        core_rst_n;
  logic        scan_en;
  logic [1:0]  scan_in;
  logic        test_mode;
  logic [1:0]  scan_out;
  logic        sym_valid;
  logic [15:0] sym_data;
  logic [1:0]  sym_phase;
  logic        sym_hold;
  logic        adc_valid;
  logic [9:0]  adc_data;
  logic [13:0] far_data;
  logic        dac_valid;
  logic [6:0]  dac_data;
  logic        rx_valid;
  logic [11:0] rx_data;
  logic        cfg_coarse_enable;
  logic        cfg_truncation_enable;
  logic        cfg_fine_enable;
  logic        cfg_gain_enable;
  logic [3:0]  cfg_coarse_step;
  logic [3:0]  cfg_truncation_step;
  logic [3:0]  cfg_fine_step;
  logic [3:0]  cfg_gain_step;
  logic [3:0]  cfg_leak_step;
  logic [4:0]  cfg_loop_delay;
  logic [11:0] cfg_gain;
  logic        cfg_gain_load;
  logic        cfg_probe;
  logic        cfg_coef_write;
  logic        cfg_coef_read;
  logic [3:0]  cfg_coef_macro;
  logic [1:0]  cfg_coef_phase;
  logic [2:0]  cfg_coef_tap;
  logic [11:0] cfg_coef_data;
  logic        sts_ready;
  logic        sts_coef_done;
  logic [11:0] sts_coef_data;
  logic [11:0] sts_gain;

`ifdef SLICE_FINE_TAPS
  pair_slice #(.FINE_TAPS(FINE_TAPS)) dut (.*);
`else
  pair_slice dut (.*);
`endif

  // clock
  int high_ps;
  int low_ps;

  initial begin
    real period_ns;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.937;
    high_ps = $rtoi(period_ns * 1000.0 + 0.5) / 2;
    low_ps = $rtoi(period_ns * 1000.0 + 0.5) - high_ps;
    core_clk = 1'b0;
    #0.2ns;
    forever begin
      #(high_ps * 1ps);
      core_clk = 1'b1;
      #(low_ps * 1ps);
      core_clk = 1'b0;
    end
  end

  // bench state
  int    edges = 0;
  int    failures = 0;
  string test_name;
  logic [31:0] random_state = 32'h2545_F491;

  function automatic logic [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  task automatic fail(input string message);
    failures++;
    $display("BENCH FAIL %s (edge %0d, %0t)", message, edges, $time);
  endtask

  // Inputs change at the falling edge; outputs are read there, as left by the rising edge
  task automatic wait_edges(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  // Line side: three symbols in every four cycles, phase 3 empty, an ADC sample in every cycle
  logic [1:0] phase = 2'd0;

  always @(negedge core_clk) begin
    phase <= phase + 2'd1;
    sym_phase <= phase;
    sym_valid <= phase != 2'd3;
    sym_data <= 16'(random_word());
    adc_valid <= 1'b1;
    adc_data <= 10'(random_word() & 32'h7F) - 10'd64;
  end

  always @(posedge core_clk) edges <= edges + 1;

  // Command monitor. A command is open from the edge that samples its strobe for eight edges.
  bit          judged = 0;          // a reset has acted, so outputs are judged
  int          low_edges = 0;       // edges in a row that sampled core_rst_n low
  bit          previous_done = 0;
  bit          open = 0;            // a command waits for its done
  bit          open_read = 0;
  bit          cut = 0;             // the open command met a reset
  int          open_edge = 0;       // edge that sampled its strobe
  logic [11:0] open_expect;
  bit          open_check = 0;      // the read's value is judged
  bit          open_eight_bit = 0;
  int          done_count = 0;      // done strobes seen
  int          done_latency = 0;    // edges from strobe to done of the last command

  always @(posedge core_clk) begin
    if (core_rst_n === 1'b0) begin
      low_edges <= low_edges + 1;
      if (low_edges + 1 >= RESET_LOW_EDGES) judged <= 1;
      if (open) cut <= 1;
    end else begin
      low_edges <= 0;
    end
  end

  always @(negedge core_clk) begin
    if (judged) begin
      if (sts_coef_done !== 1'b0 && sts_coef_done !== 1'b1) begin
        fail("sts_coef_done is unknown");
      end else if (sts_coef_done) begin
        if (previous_done)
          fail("sts_coef_done high in two cycles in a row: it must be a one-cycle strobe");
        if (low_edges >= RESET_LOW_EDGES)
          fail($sformatf("sts_coef_done high after %0d edges in reset", low_edges));
        if (!open && !previous_done)
          fail("sts_coef_done with no command running");
        if (open) begin
          done_count++;
          done_latency = edges - open_edge;
          if (open_read && open_check) begin
            if (open_eight_bit ? sts_coef_data[7:0] !== open_expect[7:0] : sts_coef_data !== open_expect)
              fail($sformatf("read returned 0x%03h, expected 0x%03h%s", sts_coef_data, open_expect,
                             open_eight_bit ? " in bits 7:0" : ""));
          end
          open = 0;
        end
      end
      if (open && edges - open_edge >= MAX_LATENCY) begin
        if (!cut)
          fail($sformatf("no sts_coef_done within %0d cycles of the command's strobe", MAX_LATENCY));
        open = 0;
      end
    end
    previous_done = sts_coef_done === 1'b1;
  end

  // Commands. The address and data stay steady while the command runs.
  task automatic command(input bit read, input int macro, input int coef_phase, input int tap,
                         input logic [11:0] data, input bit check, input logic [11:0] expect_value);
    if (open) fail("bench: a command started while another was open");
    cfg_coef_macro = 4'(macro);
    cfg_coef_phase = 2'(coef_phase);
    cfg_coef_tap = 3'(tap);
    cfg_coef_data = data;
    cfg_coef_write = !read;
    cfg_coef_read = read;
    open_read = read;
    open_check = check;
    open_expect = expect_value;
    open_eight_bit = macro < 4;
    cut = 0;
    @(posedge core_clk);
    open = 1;
    open_edge = edges + 1;
    @(negedge core_clk);
    cfg_coef_write = 1'b0;
    cfg_coef_read = 1'b0;
  endtask

  // Wait for the open command to end, or for its eight cycles to pass
  task automatic finish_command();
    while (open) wait_edges(1);
    wait_edges(2);
  endtask

  task automatic reset_slice(input int cycles);
    core_rst_n = 1'b0;
    wait_edges(cycles);
    core_rst_n = 1'b1;
  endtask

  // After a reset: clear at z + 1 to z + 4, symbols taken from z + 5
  localparam int SETTLE_CYCLES = 16;

  function automatic int taps_of(input int macro);
    return macro < 4 ? 8 : 5;
  endfunction

  function automatic logic [11:0] tap_value(input int macro);
    logic [11:0] value;
    value = 12'(random_word());
    if (macro < 4) value = {{4{value[7]}}, value[7:0]};
    if (value == 12'd0) value = 12'h05A;
    return value;
  endfunction

  // Every macro: a tap written and read back, a tap of another phase read as cleared, then
  // commands that name a macro past the last, which end as well
  task automatic run_commands();
    int          count;
    int          coef_phase;
    int          tap;
    logic [11:0] value;
    count = 0;
    for (int macro = 0; macro < MACROS; macro++) begin
      coef_phase = int'(random_word() & 3);
      tap = int'(random_word() % taps_of(macro));
      value = tap_value(macro);
      command(0, macro, coef_phase, tap, value, 0, '0);
      finish_command();
      command(1, macro, coef_phase, tap, '0, 1, value);
      finish_command();
      command(1, macro, (coef_phase + 1) % 4, tap, '0, 1, 12'd0);
      finish_command();
      count += 3;
    end
    for (int macro = MACROS; macro < 16; macro++) begin
      command(0, macro, 0, 0, 12'h123, 0, '0);
      finish_command();
      command(1, macro, 1, 2, '0, 0, '0);
      finish_command();
      count += 2;
    end
    if (done_count != count)
      fail($sformatf("%0d commands ended with %0d done strobes", count, done_count));
    $display("commands: %0d commands over %0d macros, %0d done strobes", count, MACROS, done_count);
  endtask

  // A write, then a reset that starts 0 to 10 cycles after its strobe; then the tap reads 0
  task automatic run_command_reset();
    int          cases;
    int          macro;
    int          coef_phase;
    int          tap;
    int          done_before;
    int          lengths [3] = '{1, 2, 5};
    logic [11:0] value;
    cases = 0;
    for (int delay = 0; delay <= 10; delay++) begin
      foreach (lengths[l]) begin
        macro = int'(random_word() % MACROS);
        coef_phase = int'(random_word() & 3);
        tap = int'(random_word() % taps_of(macro));
        value = tap_value(macro);
        done_before = done_count;
        command(0, macro, coef_phase, tap, value, 0, '0);
        if (delay > 0) wait_edges(delay);
        reset_slice(lengths[l]);
        wait_edges(SETTLE_CYCLES);
        if (open) fail("bench: the cut command is still open after the reset");
        if (done_count - done_before > 1)
          fail($sformatf("a command cut by a reset ended with %0d done strobes", done_count - done_before));
        command(1, macro, coef_phase, tap, '0, 1, 12'd0);
        finish_command();
        if (done_count - done_before < 1)
          fail("the read after a reset ended with no done strobe");
        cases++;
      end
    end
    $display("command_reset: %0d cases (write strobe, reset 0 to 10 cycles later, 1, 2 or 5 cycles long)", cases);
  endtask

  initial begin
    core_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    test_mode = 1'b0;
    sym_valid = 1'b0;
    sym_data = '0;
    sym_phase = '0;
    sym_hold = 1'b0;
    adc_valid = 1'b0;
    adc_data = '0;
    far_data = '0;
    cfg_coarse_enable = 1'b0;
    cfg_truncation_enable = 1'b0;
    cfg_fine_enable = 1'b0;
    cfg_gain_enable = 1'b0;
    cfg_coarse_step = 4'd14;
    cfg_truncation_step = 4'd10;
    cfg_fine_step = 4'd10;
    cfg_gain_step = 4'd8;
    cfg_leak_step = 4'd12;
    cfg_loop_delay = 5'd8;
    cfg_gain = 12'd128;
    cfg_gain_load = 1'b0;
    cfg_probe = 1'b0;
    cfg_coef_write = 1'b0;
    cfg_coef_read = 1'b0;
    cfg_coef_macro = '0;
    cfg_coef_phase = '0;
    cfg_coef_tap = '0;
    cfg_coef_data = '0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    $display("%s: started, FINE_TAPS %0d, %0d macros", test_name, FINE_TAPS, MACROS);
    fork
      begin
        wait_edges(WATCHDOG_EDGES);
        fail("watchdog");
        $display("BENCH FAIL %0d failures", failures);
        $finish;
      end
    join_none
    wait_edges(8);
    core_rst_n = 1'b1;
    wait_edges(SETTLE_CYCLES);
    if (test_name == "commands") begin
      run_commands();
    end else if (test_name == "command_reset") begin
      run_command_reset();
    end else begin
      fail({"unknown run '", test_name, "'"});
    end
    wait_edges(4);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d failures", failures);
      $error("slice bench failed");
    end
    $finish;
  end

endmodule
