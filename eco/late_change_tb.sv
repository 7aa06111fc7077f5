// Late change testbench
module late_change_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [7:0] ADDR_ADAPT_ENABLE = 8'h01;
  localparam logic [7:0] ADDR_STEP = 8'h02;
  localparam logic [7:0] ADDR_LOOP_DELAY = 8'h04;
  localparam logic [7:0] ADDR_DAC_GAIN = 8'h08;
  localparam logic [7:0] ADDR_COMMAND = 8'h11;
  localparam logic [7:0] ADDR_COEF_SELECT = 8'h12;
  localparam logic [7:0] ADDR_COEF_DATA = 8'h13;
  localparam logic [7:0] ADDR_STATUS = 8'h20;
  localparam logic [7:0] ADDR_COEF_READ = 8'h25;
  localparam logic [7:0] ADDR_GAIN_TERM_A = 8'h26;

  localparam logic [15:0] COMMAND_WRITE_COEF = 16'd3;
  localparam logic [15:0] COMMAND_READ_COEF = 16'd4;

  // Coarse, truncation, fine and gain enabled; steps of 10, 10, 6 and 4
  localparam logic [15:0] ADAPT_ALL = 16'h000F;
  localparam logic [15:0] STEPS = 16'h46AA;
  localparam logic [15:0] GAIN_LOAD = 16'h0200;
  localparam int LOOP_DELAY = 8;
  localparam int ADAPT_EDGES = 2000;
  localparam int SETTLE_EDGES = 100;

  // Checked taps of slice A: three coarse, two truncation and two fine
  localparam int TAPS = 7;
  localparam int TAP_MACRO [TAPS] = '{0, 0, 2, 3, 3, 4, 8};
  localparam int TAP_INDEX [TAPS] = '{0, 3, 0, 1, 4, 1, 0};
  localparam int TAP_GROUP [TAPS] = '{0, 0, 0, 1, 1, 2, 2};
  localparam int TAP_LOAD [TAPS] = '{5, -3, 4, 10, -6, 100, -50};

  localparam int ALL_PHASES = 4;
  localparam int NO_PHASE = -1;

  // ports
  logic        core_clk;
  logic        core_rst_n;
  logic        sym_valid;
  logic [15:0] sym_data;
  logic        adc_valid;
  logic [39:0] adc_data;
  logic        dac_valid;
  logic [27:0] dac_data;
  logic        rx_valid;
  logic [47:0] rx_data;
  logic        ring_clk;
  logic        ring_rst_n;
  logic        ring_in_valid;
  logic [31:0] ring_in_data;
  logic        ring_out_valid;
  logic [31:0] ring_out_data;
  logic        scan_en;
  logic        test_mode;
  logic [11:0] scan_in;
  logic [11:0] scan_out;

  echo_canceller dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .sym_valid      (sym_valid),
    .sym_data       (sym_data),
    .adc_valid      (adc_valid),
    .adc_data       (adc_data),
    .dac_valid      (dac_valid),
    .dac_data       (dac_data),
    .rx_valid       (rx_valid),
    .rx_data        (rx_data),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  ring_controller ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // Clocks, with ring edges away from core edges
  initial begin
    core_clk = 1'b0;
    #0.2ns;
    forever begin
      #469ps;
      core_clk = 1'b1;
      #468ps;
      core_clk = 1'b0;
    end
  end

  initial begin
    ring_clk = 1'b0;
    #1.3ns;
    forever begin
      #5ns;
      ring_clk = 1'b1;
      #5ns;
      ring_clk = 1'b0;
    end
  end

  bit failed = 0;

  task automatic fail(input string message);
    if (!failed)
      $display("BENCH FAIL %s (%0t)", message, $time);
    failed = 1;
    $finish;
  endtask

  // Stimulus state
  bit          traffic_on;
  int          tx_phase;
  bit          mixed;
  int          pinned_code;
  int          clip_phase;
  bit          clip_high;
  logic [31:0] random_state;

  function automatic int random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return int'(random_state & 32'h7FFF_FFFF);
  endfunction

  initial begin
    core_rst_n = 1'b0;
    sym_valid = 1'b0;
    sym_data = '0;
    adc_valid = 1'b0;
    adc_data = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    traffic_on = 0;
    tx_phase = 0;
    mixed = 0;
    pinned_code = 0;
    clip_phase = 1;
    clip_high = 0;
    random_state = 32'h2468_ACE1;
  end

  // Drive symbols with a gap in phase 3, and the same ADC code on every pair. An ADC
  // sample has the phase of the symbol cycle driven with it, since both repeat every four.
  always @(negedge core_clk) begin
    int code;
    if (traffic_on) begin
      sym_valid = tx_phase != 3;
      sym_data = 16'(random_word());
      if (mixed && tx_phase == clip_phase) begin
        clip_high = !clip_high;
        code = clip_high ? 511 : -512;
      end else if (mixed) begin
        code = random_word() % 601 - 300;
      end else begin
        code = pinned_code;
      end
      adc_valid = 1'b1;
      adc_data = {4{10'(code)}};
      tx_phase = (tx_phase + 1) % 4;
    end
  end

  task automatic wait_edges(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  // Ring access helpers
  task automatic write_register(input logic [7:0] address, input logic [15:0] data);
    logic [15:0] stored;
    ring.write_register(address, data, stored);
  endtask

  task automatic wait_command_idle();
    logic [15:0] status;
    for (int poll = 0; poll < 200; poll++) begin
      ring.read_register(ADDR_STATUS, status);
      if (!status[2])
        return;
    end
    fail("command still pending");
  endtask

  function automatic logic [15:0] coef_select(input int macro, input int phase, input int tap);
    return 16'((macro << 3) | (phase << 7) | (tap << 9));
  endfunction

  task automatic coef_write(input int macro, input int phase, input int tap, input int value);
    logic error;
    logic [15:0] result;
    wait_command_idle();
    write_register(ADDR_COEF_SELECT, coef_select(macro, phase, tap));
    write_register(ADDR_COEF_DATA, 16'(value & 12'hFFF));
    ring.access(1'b1, ADDR_COMMAND, COMMAND_WRITE_COEF, error, result);
    if (error)
      fail("coefficient write refused");
    wait_command_idle();
  endtask

  task automatic coef_read(input int macro, input int phase, input int tap, output int value);
    logic        error;
    logic [15:0] result;
    logic [15:0] earlier;
    logic [15:0] now;
    wait_command_idle();
    ring.read_register(ADDR_COEF_READ, earlier);
    write_register(ADDR_COEF_SELECT, coef_select(macro, phase, tap));
    ring.access(1'b1, ADDR_COMMAND, COMMAND_READ_COEF, error, result);
    if (error)
      fail("coefficient read refused");
    for (int poll = 0; poll < 200; poll++) begin
      ring.read_register(ADDR_COEF_READ, now);
      if (now[15] != earlier[15]) begin
        value = int'($signed(now[11:0]));
        return;
      end
    end
    fail($sformatf("no read result for macro %0d phase %0d tap %0d", macro, phase, tap));
  endtask

  // Snapshot of the checked taps in every phase and of the gain term
  typedef struct {
    int tap [4][TAPS];
    int gain;
  } snapshot_t;

  task automatic take_snapshot(output snapshot_t snapshot);
    logic [15:0] gain;
    for (int phase = 0; phase < 4; phase++)
      for (int i = 0; i < TAPS; i++)
        coef_read(TAP_MACRO[i], phase, TAP_INDEX[i], snapshot.tap[phase][i]);
    ring.read_register(ADDR_GAIN_TERM_A, gain);
    snapshot.gain = int'($signed(gain[11:0]));
  endtask

  // Compare two snapshots. A group of a phase must stay when its still phase is that phase
  // or ALL_PHASES, and must move otherwise.
  task automatic compare(input string what, input snapshot_t earlier, input snapshot_t later,
                         input int coarse_still, input int fine_still, input bit gain_moves);
    string group_name [3];
    int    still [3];
    bit    moved;
    bit    expect_still;
    group_name = '{"coarse", "truncation", "fine"};
    still = '{coarse_still, fine_still, fine_still};
    for (int phase = 0; phase < 4; phase++) begin
      for (int group = 0; group < 3; group++) begin
        moved = 0;
        for (int i = 0; i < TAPS; i++)
          if (TAP_GROUP[i] == group && earlier.tap[phase][i] != later.tap[phase][i])
            moved = 1;
        expect_still = still[group] == ALL_PHASES || still[group] == phase;
        if (moved)
          $display("%s: %s phase %0d moved", what, group_name[group], phase);
        else
          $display("%s: %s phase %0d held", what, group_name[group], phase);
        if (expect_still && moved)
          fail($sformatf("%s: %s words of phase %0d moved", what, group_name[group], phase));
        if (!expect_still && !moved)
          fail($sformatf("%s: %s words of phase %0d did not move", what, group_name[group], phase));
      end
    end
    $display("%s: gain term %0d to %0d", what, earlier.gain, later.gain);
    if (gain_moves && earlier.gain == later.gain)
      fail($sformatf("%s: gain term did not move", what));
    if (!gain_moves && earlier.gain != later.gain)
      fail($sformatf("%s: gain term moved", what));
  endtask

  // Adapt for a while on the present ADC codes, then stop and take a snapshot
  task automatic adapt(output snapshot_t later);
    wait_edges(SETTLE_EDGES);
    write_register(ADDR_ADAPT_ENABLE, ADAPT_ALL);
    wait_edges(ADAPT_EDGES);
    write_register(ADDR_ADAPT_ENABLE, 16'h0000);
    wait_edges(SETTLE_EDGES);
    take_snapshot(later);
  endtask

  task automatic pinned_run(input string what, input int code, input snapshot_t earlier, output snapshot_t later,
                            input bit full_scale);
    $display("%s: every ADC sample at %0d", what, code);
    mixed = 0;
    pinned_code = code;
    adapt(later);
    if (full_scale)
      compare(what, earlier, later, ALL_PHASES, ALL_PHASES, 0);
    else
      compare(what, earlier, later, NO_PHASE, NO_PHASE, 1);
  endtask

  initial begin
    snapshot_t loaded;
    snapshot_t first;
    snapshot_t second;
    snapshot_t third;
    snapshot_t fourth;
    snapshot_t fifth;
    logic [15:0] status;
    int coarse_clip_phase;

    fork
      begin
        #400us;
        fail("watchdog");
      end
    join_none

    // Bring up the ring and set the steps with the core in reset
    ring.idle(8);
    ring.release_reset();
    ring.idle(2);
    write_register(ADDR_ADAPT_ENABLE, 16'h0000);
    write_register(ADDR_STEP, STEPS);
    for (int pair = 0; pair < 4; pair++)
      write_register(ADDR_LOOP_DELAY + 8'(pair), 16'(LOOP_DELAY));
    ring.idle(20);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    traffic_on = 1;
    $display("late_change: core reset released at %0t", $time);

    // Wait for every slice to be ready
    for (int poll = 0; poll < 100; poll++) begin
      ring.read_register(ADDR_STATUS, status);
      if (status[6:3] == 4'hF)
        break;
    end
    if (status[6:3] != 4'hF)
      fail($sformatf("slices not ready, STATUS %04h", status));

    // Load known taps and read them back
    $display("late_change: loading taps");
    for (int phase = 0; phase < 4; phase++)
      for (int i = 0; i < TAPS; i++)
        coef_write(TAP_MACRO[i], phase, TAP_INDEX[i], TAP_LOAD[i] + phase);
    take_snapshot(loaded);
    for (int phase = 0; phase < 4; phase++)
      for (int i = 0; i < TAPS; i++)
        if (loaded.tap[phase][i] != TAP_LOAD[i] + phase)
          fail($sformatf("macro %0d phase %0d tap %0d reads %0d after a write of %0d", TAP_MACRO[i], phase,
                         TAP_INDEX[i], loaded.tap[phase][i], TAP_LOAD[i] + phase));
    if (loaded.gain != int'(GAIN_LOAD))
      fail($sformatf("gain term %0d after reset", loaded.gain));

    // Every error from a full-scale sample: nothing moves
    pinned_run("clipped high", 511, loaded, first, 1);
    pinned_run("clipped low", -512, first, second, 1);

    // One code inside full scale: everything moves
    pinned_run("control high", 510, second, third, 0);
    pinned_run("control low", -511, third, fourth, 0);

    // Clip one phase only. Fine and truncation words use the error of their own phase, and
    // coarse words the error of the sample L' + 1 later.
    for (int pair = 0; pair < 4; pair++)
      write_register(ADDR_DAC_GAIN + 8'(pair), GAIN_LOAD);
    ring.idle(20);
    fourth.gain = int'(GAIN_LOAD);
    coarse_clip_phase = (clip_phase - LOOP_DELAY - 1 + 64) % 4;
    $display("mixed: full-scale samples in phase %0d only", clip_phase);
    mixed = 1;
    adapt(fifth);
    compare("mixed", fourth, fifth, coarse_clip_phase, clip_phase, 1);

    $display("BENCH PASS");
    $finish;
  end

endmodule
