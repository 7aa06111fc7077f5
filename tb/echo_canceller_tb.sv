// Echo canceller testbench
module echo_canceller_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import test_channel::*;

  localparam int MAX_EDGES = 200000;
  localparam int LOG_DEPTH = 8192;
  localparam int LOG_MASK = LOG_DEPTH - 1;
  localparam int FAR_EDGE = 1 << 30;

  // register addresses
  localparam logic [7:0] ADDR_IDENTITY = 8'h00;
  localparam logic [7:0] ADDR_ADAPT_ENABLE = 8'h01;
  localparam logic [7:0] ADDR_STEP = 8'h02;
  localparam logic [7:0] ADDR_STEP_FAR = 8'h03;
  localparam logic [7:0] ADDR_LOOP_DELAY = 8'h04;
  localparam logic [7:0] ADDR_DAC_GAIN = 8'h08;
  localparam logic [7:0] ADDR_FAR_OFFSET = 8'h0C;
  localparam logic [7:0] ADDR_METER_CONTROL = 8'h10;
  localparam logic [7:0] ADDR_COMMAND = 8'h11;
  localparam logic [7:0] ADDR_COEF_SELECT = 8'h12;
  localparam logic [7:0] ADDR_COEF_DATA = 8'h13;
  localparam logic [7:0] ADDR_STATUS = 8'h20;
  localparam logic [7:0] ADDR_CADENCE_ERRORS = 8'h21;
  localparam logic [7:0] ADDR_REALIGNMENTS = 8'h22;
  localparam logic [7:0] ADDR_METER_LAG = 8'h23;
  localparam logic [7:0] ADDR_METER_GAIN = 8'h24;
  localparam logic [7:0] ADDR_COEF_READ = 8'h25;
  localparam logic [7:0] ADDR_GAIN_TERM = 8'h26;

  localparam logic [15:0] COMMAND_START_METER = 16'd1;
  localparam logic [15:0] COMMAND_LOAD_METER = 16'd2;
  localparam logic [15:0] COMMAND_WRITE_COEF = 16'd3;
  localparam logic [15:0] COMMAND_READ_COEF = 16'd4;

  localparam logic [15:0] STATUS_STEADY = 16'h0FF8;
  localparam int COMMAND_RING_CYCLES = 7;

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

  // clocks
  int core_high_ps;
  int core_low_ps;

  initial begin
    real period_ns;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.937;
    core_high_ps = $rtoi(period_ns * 1000.0 + 0.5) / 2;
    core_low_ps = $rtoi(period_ns * 1000.0 + 0.5) - core_high_ps;
    core_clk = 1'b0;
    #0.2ns;
    forever begin
      #(core_high_ps * 1ps);
      core_clk = 1'b1;
      #(core_low_ps * 1ps);
      core_clk = 1'b0;
    end
  end

  // The ring clock starts at an offset so that its edges do not meet the core edges.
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

  // run state
  bit    run_requested = 0;
  bit    run_done = 0;
  // Kept out of the power trace, which must stay as it was
  /* verilator tracing_off */
  bit    then_requested = 0;
  bit    then_done = 0;
  /* verilator tracing_on */
  string test_name;
  string then_name;
  string case_folder;
  int    edge_next;
  int    case_edges;
  int    case_start;
  bit    case_pending;
  bit    case_running;
  int    mismatches;
  int    case_first_valid;
  int    case_last_valid;
  int    case_valid_count;
  logic [31:0] channel_words [CHANNEL_WORDS];
  logic [31:0] setup_words [129];
  logic [31:0] stimulus_words [7 * MAX_EDGES + 1];
  logic [31:0] expected_words [5 * MAX_EDGES];
  logic [31:0] residual_words [6];
  bit          residual_check;
  longint      residual_sum [4];
  int          residual_count;

  int          setup_count;
  logic [7:0]  setup_address [64];
  logic [15:0] setup_data [64];

  // reset control
  bit core_reset_request;
  bit release_aligned;
  int release_edge;
  int assert_edge;
  bit monitor_armed;
  bit valid_checks;
  bit expect_valids_low;

  // directed stimulus
  bit          traffic_on;
  int          tx_phase;
  int          tx_gap;
  bit          extra_symbol_request;
  bit          extra_gap_request;
  int          double_gap_frames;
  int          extra_gap_phase;
  int          moved_gap_frames;
  int          home_gap;
  bit          constant_symbols;
  logic [15:0] constant_data;
  bit          impulse_request;
  logic [15:0] impulse_data;
  int          impulse_edge;
  bit          adc_on;
  int          adc_drop_count;
  int          adc_drop_period;
  int          noise_amplitude;
  logic [31:0] random_state;

  // inputs of the coming edge
  logic        next_sym_valid;
  logic [15:0] next_sym_data;
  logic        next_adc_valid;
  logic [39:0] next_adc_data;
  int          next_noise [4];

  // per edge record
  logic        log_sym_valid [LOG_DEPTH];
  logic [15:0] log_sym_data [LOG_DEPTH];
  logic        log_adc_valid [LOG_DEPTH];
  logic [39:0] log_adc_data [LOG_DEPTH];
  int          log_phase [LOG_DEPTH];
  int          log_symbols [LOG_DEPTH];
  logic        log_dac_valid [LOG_DEPTH];
  logic [27:0] log_dac_data [LOG_DEPTH];
  logic        log_rx_valid [LOG_DEPTH];
  int          symbols_sent;

  // symbols taken after a core reset, counted from release + 8 and from release + 9
  int taken_early;
  int taken_late;
  int ready_early;
  int ready_late;

  // cadence tracker
  bit tracker_aligned;
  int tracker_phase;
  bit tracker_last_valid;
  int tracker_gap_edge;
  int tracker_gap_phase;
  int tracker_gap_run;
  int expected_cadence_errors;
  int expected_realignments;
  int mirror_skip_from;
  int mirror_skip_to;

  // coarse replica mirror
  bit dac_mirror;
  int dac_mirror_mask;
  int coarse_table [4][4][24];
  int predicted_dac [4][LOG_DEPTH];
  bit predicted_dac_set [LOG_DEPTH];

  // far-echo estimate mirror: 0 off, 1 zero, 2 table, 3 table then zero, 4 zero then table
  int far_mode [4];
  int far_table [4][4][10];
  int far_window_offset [4];
  int far_switch_sample [4];
  int predicted_far [4][LOG_DEPTH];
  bit predicted_far_set [LOG_DEPTH];

  // snapshot of coefficients and gain terms
  int snapshot [8];

  bit failed = 0;

  task automatic fail(input string message);
    if (!failed)
      $display("BENCH FAIL %s (edge %0d, %0t)", message, edge_next - 1 - release_edge, $time);
    failed = 1;
    $finish;
  endtask

  function automatic int random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return int'(random_state & 32'h7FFF_FFFF);
  endfunction

  function automatic int random_range(input int amplitude);
    if (amplitude == 0)
      return 0;
    return random_word() % (2 * amplitude + 1) - amplitude;
  endfunction

  function automatic int signed_field(input logic [63:0] bus, input int low, input int width);
    logic [63:0] shifted;
    shifted = bus >> low;
    if (shifted[width - 1])
      return int'(shifted[31:0] | (~32'd0 << width));
    return int'(shifted[31:0] & ~(~32'd0 << width));
  endfunction

  function automatic int sign_extend(input int value, input int width);
    return signed_field(64'(value), 0, width);
  endfunction

  function automatic int clamp(input longint value, input int low, input int high);
    if (value < low)
      return low;
    if (value > high)
      return high;
    return int'(value);
  endfunction

  initial begin
    edge_next = 0;
    case_edges = 0;
    case_start = FAR_EDGE;
    case_pending = 0;
    case_running = 0;
    mismatches = 0;
    case_first_valid = -1;
    case_last_valid = -1;
    case_valid_count = 0;
    setup_count = 0;
    core_reset_request = 1;
    release_aligned = 0;
    release_edge = 0;
    assert_edge = 0;
    monitor_armed = 0;
    valid_checks = 0;
    expect_valids_low = 0;
    traffic_on = 0;
    tx_phase = 0;
    tx_gap = 3;
    extra_symbol_request = 0;
    extra_gap_request = 0;
    extra_gap_phase = 1;
    double_gap_frames = 0;
    moved_gap_frames = 0;
    home_gap = 3;
    constant_symbols = 0;
    constant_data = '0;
    impulse_request = 0;
    impulse_data = '0;
    impulse_edge = -1;
    adc_on = 1;
    adc_drop_count = 0;
    adc_drop_period = 0;
    noise_amplitude = 0;
    random_state = 32'h1234_5678;
    symbols_sent = 0;
    taken_early = 0;
    taken_late = 0;
    ready_early = FAR_EDGE;
    ready_late = FAR_EDGE;
    tracker_aligned = 0;
    tracker_phase = 0;
    tracker_last_valid = 0;
    tracker_gap_edge = 0;
    tracker_gap_phase = 0;
    tracker_gap_run = 0;
    expected_cadence_errors = 0;
    expected_realignments = 0;
    mirror_skip_from = FAR_EDGE;
    mirror_skip_to = FAR_EDGE;
    dac_mirror = 0;
    dac_mirror_mask = 4'hF;
    for (int i = 0; i < LOG_DEPTH; i++) begin
      log_sym_valid[i] = 0;
      log_sym_data[i] = '0;
      log_adc_valid[i] = 0;
      log_adc_data[i] = '0;
      log_phase[i] = 0;
      log_symbols[i] = 0;
      log_dac_valid[i] = 0;
      log_dac_data[i] = '0;
      log_rx_valid[i] = 0;
      predicted_dac_set[i] = 0;
      predicted_far_set[i] = 0;
    end
    for (int q = 0; q < 4; q++) begin
      next_noise[q] = 0;
      far_mode[q] = 0;
      far_window_offset[q] = 16;
      far_switch_sample[q] = -1;
      for (int p = 0; p < 4; p++) begin
        for (int i = 0; i < 24; i++)
          coarse_table[q][p][i] = 0;
        for (int i = 0; i < 10; i++)
          far_table[q][p][i] = 0;
      end
    end
    core_rst_n = 1'b0;
    sym_valid = 1'b0;
    sym_data = '0;
    adc_valid = 1'b0;
    adc_data = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    clear_channel();
    clear_history();
  end

  always @(posedge core_clk)
    edge_next = edge_next + 1;

  // Step between edges: check the outputs of the edge just past, then drive the next one
  always @(negedge core_clk)
    step();

  task automatic step();
    int last;
    int coming;
    last = edge_next - 1;
    coming = edge_next;
    observe(last);
    apply_resets(coming);
    choose_inputs(coming);
    track_cadence(coming);
    run_channel(coming);
    predict(coming);
    sym_valid = next_sym_valid;
    sym_data = next_sym_data;
    adc_valid = next_adc_valid;
    adc_data = next_adc_data;
  endtask

  task automatic observe(input int last);
    int index;
    int sample;
    int got;
    int expected_value;
    int x;
    int with_table;
    int low_edge;
    int high_edge;
    logic expected_rx_valid;
    index = last & LOG_MASK;
    if (!monitor_armed || last < release_edge) begin
      push_dac('0);
      log_dac_valid[index] = 0;
      log_dac_data[index] = '0;
      log_rx_valid[index] = 0;
      return;
    end
    if ($isunknown({dac_valid, dac_data, rx_valid, rx_data}))
      fail($sformatf("unknown output: dac_valid %b dac_data %h rx_valid %b rx_data %h", dac_valid, dac_data, rx_valid, rx_data));
    if (!dac_valid && dac_data != '0)
      fail($sformatf("dac_data %h while dac_valid is low", dac_data));
    if (!rx_valid && rx_data != '0)
      fail($sformatf("rx_data %h while rx_valid is low", rx_data));
    push_dac(dac_data);
    log_dac_valid[index] = dac_valid;
    log_dac_data[index] = dac_data;
    log_rx_valid[index] = rx_valid;

    // valids after reset and with gaps in adc_valid
    if (expect_valids_low && (dac_valid || rx_valid))
      fail("valids high during a core reset");
    if (valid_checks && last >= release_edge + 12) begin
      low_edge = ready_early;
      high_edge = ready_late;
      if (last < low_edge && dac_valid)
        fail($sformatf("dac_valid high before 42 symbols were taken (expected from edge %0d)", low_edge - release_edge));
      if (last >= high_edge && !dac_valid)
        fail($sformatf("dac_valid low, expected high from edge %0d", high_edge - release_edge));
      expected_rx_valid = log_dac_valid[(last - 2) & LOG_MASK] && log_adc_valid[(last - 3) & LOG_MASK];
      if (rx_valid !== expected_rx_valid)
        fail($sformatf("rx_valid %b, expected %b from dac_valid two edges and adc_valid three edges before",
                       rx_valid, expected_rx_valid));
    end

    // case against the model
    if (case_running && last >= case_start && last < case_start + case_edges)
      compare_case(last - case_start);

    // coarse replica mirror
    sample = last - 5;
    if (dac_mirror && dac_valid && predicted_dac_set[sample & LOG_MASK]
        && !(sample >= mirror_skip_from && sample <= mirror_skip_to)) begin
      for (int q = 0; q < 4; q++) begin
        if (dac_mirror_mask[q]) begin
          got = signed_field(64'(dac_data), 7 * q, 7);
          expected_value = predicted_dac[q][sample & LOG_MASK];
          if (got != expected_value)
            fail($sformatf("dac_data of pair %0d is %0d, expected %0d for the symbols of edge %0d",
                           q, got, expected_value, sample - release_edge));
        end
      end
    end

    // far-echo estimate mirror
    sample = last - 7;
    if (rx_valid && predicted_far_set[sample & LOG_MASK]) begin
      for (int q = 0; q < 4; q++) begin
        x = signed_field(64'(log_adc_data[(last - 3) & LOG_MASK]), 10 * q, 10);
        with_table = saturate(longint'(x) - predicted_far[q][sample & LOG_MASK], 12);
        got = signed_field(64'(rx_data), 12 * q, 12);
        case (far_mode[q])
          1: if (got != x)
               fail($sformatf("rx_data of pair %0d is %0d, expected %0d with no far-echo estimate", q, got, x));
          2: if (got != with_table)
               fail($sformatf("rx_data of pair %0d is %0d, expected %0d with far-echo estimate %0d",
                              q, got, with_table, predicted_far[q][sample & LOG_MASK]));
          3: if (got == x && got != with_table) begin
               far_mode[q] = 1;
               far_switch_sample[q] = sample;
             end else if (got != with_table) begin
               fail($sformatf("rx_data of pair %0d is %0d, expected %0d or %0d", q, got, with_table, x));
             end
          4: if (got == with_table && got != x) begin
               far_mode[q] = 2;
               far_switch_sample[q] = sample;
             end else if (got != x) begin
               fail($sformatf("rx_data of pair %0d is %0d, expected %0d or %0d", q, got, x, with_table));
             end
          default: ;
        endcase
      end
    end
  endtask

  task automatic compare_case(input int k);
    int x;
    logic [31:0] word [5];
    logic [31:0] seen [5];
    string field [5];
    field[0] = "dac_valid";
    field[1] = "dac_data";
    field[2] = "rx_valid";
    field[3] = "rx_data[47:24]";
    field[4] = "rx_data[23:0]";
    for (int i = 0; i < 5; i++)
      word[i] = expected_words[5 * k + i];
    seen[0] = {31'd0, dac_valid};
    seen[1] = {4'd0, dac_data};
    seen[2] = {31'd0, rx_valid};
    seen[3] = {8'd0, rx_data[47:24]};
    seen[4] = {8'd0, rx_data[23:0]};
    word[0] &= 32'h1;
    word[1] &= 32'h0FFF_FFFF;
    word[2] &= 32'h1;
    word[3] &= 32'h00FF_FFFF;
    word[4] &= 32'h00FF_FFFF;
    for (int i = 0; i < 5; i++) begin
      if (seen[i] !== word[i]) begin
        mismatches++;
        if (mismatches <= 10)
          $display("MISMATCH edge %0d %s expected %h got %h", k, field[i], word[i], seen[i]);
      end
    end
    if (rx_valid && residual_check && k >= int'(residual_words[0]) && k < int'(residual_words[1])) begin
      for (int q = 0; q < 4; q++) begin
        x = signed_field(64'(rx_data), 12 * q, 12);
        residual_sum[q] += longint'(x) * longint'(x);
      end
      residual_count++;
    end
    if (rx_valid) begin
      if (case_first_valid < 0)
        case_first_valid = k;
      case_last_valid = k;
      case_valid_count++;
    end
    if (mismatches >= 10)
      fail($sformatf("%0d mismatches against expected.mem", mismatches));
  endtask

  // Assert the core reset and restart what the checks count from it
  task automatic begin_core_reset(input int coming);
    core_rst_n = 1'b0;
    assert_edge = coming;
    valid_checks = 0;
    taken_early = 0;
    taken_late = 0;
    ready_early = FAR_EDGE;
    ready_late = FAR_EDGE;
    expected_cadence_errors = 0;
    expected_realignments = 0;
  endtask

  task automatic apply_resets(input int coming);
    if (core_reset_request && core_rst_n) begin
      begin_core_reset(coming);
    end else if (!core_reset_request && !core_rst_n && (!release_aligned || tx_phase == tx_gap)) begin
      core_rst_n = 1'b1;
      release_edge = coming;
      monitor_armed = 1;
      valid_checks = 1;
      release_aligned = 0;
      if (case_pending) begin
        case_start = coming;
        case_running = 1;
        case_pending = 0;
      end
    end
  endtask

  task automatic choose_inputs(input int coming);
    int k;
    int index;
    index = coming & LOG_MASK;
    k = coming - case_start;
    if (case_running && k >= 0 && k < case_edges) begin
      next_sym_valid = stimulus_words[1 + 7 * k][0];
      next_sym_data = stimulus_words[2 + 7 * k][15:0];
      next_adc_valid = stimulus_words[3 + 7 * k][0];
      for (int q = 0; q < 4; q++)
        next_noise[q] = int'(stimulus_words[4 + 7 * k + q]);
    end else begin
      next_sym_valid = traffic_on && tx_phase != tx_gap;
      if (traffic_on && extra_symbol_request && !next_sym_valid) begin
        next_sym_valid = 1;
        extra_symbol_request = 0;
      end else if (traffic_on && extra_gap_request && next_sym_valid && tx_phase == extra_gap_phase) begin
        next_sym_valid = 0;
        extra_gap_request = 0;
      end else if (traffic_on && double_gap_frames > 0 && next_sym_valid && tx_phase == extra_gap_phase) begin
        next_sym_valid = 0;
        double_gap_frames--;
      end
      // return the gap home after the moved frames, with a symbol in place of the next gap
      if (traffic_on && moved_gap_frames > 0 && !next_sym_valid && tx_phase == tx_gap) begin
        moved_gap_frames--;
        if (moved_gap_frames == 0) begin
          tx_gap = home_gap;
          extra_symbol_request = 1;
        end
      end
      next_sym_data = 16'(random_word());
      if (next_sym_valid && impulse_request) begin
        next_sym_data = impulse_data;
        impulse_edge = coming;
        impulse_request = 0;
      end else if (next_sym_valid && constant_symbols) begin
        next_sym_data = constant_data;
      end
      next_adc_valid = adc_on && adc_drop_count == 0;
      if (adc_drop_count > 0)
        adc_drop_count--;
      if (adc_drop_period > 0 && coming % adc_drop_period == 0)
        adc_drop_count = 1;
      for (int q = 0; q < 4; q++)
        next_noise[q] = random_range(noise_amplitude);
    end
    tx_phase = (tx_phase + 1) % 4;

    // symbols taken by the slices after the core reset
    if (core_rst_n && next_sym_valid) begin
      if (coming >= release_edge + 8) begin
        taken_early++;
        if (taken_early == 42)
          ready_early = coming + 5;
      end
      if (coming >= release_edge + 9) begin
        taken_late++;
        if (taken_late == 42)
          ready_late = coming + 5;
      end
    end

    symbols_sent += int'(next_sym_valid);
    log_sym_valid[index] = next_sym_valid;
    log_sym_data[index] = next_sym_data;
    log_adc_valid[index] = next_adc_valid;
    log_symbols[index] = symbols_sent;
  endtask

  // Phase count of the block, from the rules of the symbol cadence
  task automatic track_cadence(input int coming);
    int phase;
    logic valid;
    valid = next_sym_valid;
    phase = (coming - release_edge) & 3;
    if (!core_rst_n || coming < release_edge + 4) begin
      tracker_aligned = 0;
      tracker_last_valid = 0;
      tracker_gap_run = 0;
      valid = 0;
    end else if (!tracker_aligned) begin
      if (!valid && tracker_last_valid) begin
        tracker_aligned = 1;
        phase = 3;
      end
    end else begin
      phase = (tracker_phase + 1) % 4;
      if ((valid && phase == 3) || (!valid && tracker_last_valid && phase != 3))
        if (expected_cadence_errors < 16'hFFFF)
          expected_cadence_errors++;
      if (!valid && tracker_last_valid && phase == 3)
        tracker_gap_run = 0;
      if (!valid && tracker_last_valid && phase != 3) begin
        if (tracker_gap_run > 0 && coming == tracker_gap_edge + 4 && phase == tracker_gap_phase)
          tracker_gap_run++;
        else
          tracker_gap_run = 1;
        tracker_gap_edge = coming;
        tracker_gap_phase = phase;
        if (tracker_gap_run == 4) begin
          phase = 3;
          tracker_gap_run = 0;
          if (expected_realignments < 16'hFFFF)
            expected_realignments++;
          mirror_skip_from = coming;
          mirror_skip_to = coming + 2;
        end
      end
    end
    tracker_phase = phase;
    tracker_last_valid = valid;
    log_phase[coming & LOG_MASK] = phase;
  endtask

  task automatic run_channel(input int coming);
    int index;
    int phase;
    int sample;
    index = (coming - 4) & LOG_MASK;
    if (log_sym_valid[index])
      push_symbols(log_sym_data[index]);
    phase = log_phase[index];
    for (int q = 0; q < 4; q++) begin
      sample = adc_sample(q, phase, next_noise[q]);
      next_adc_data[10 * q +: 10] = 10'(sample);
    end
    log_adc_data[coming & LOG_MASK] = next_adc_data;
  endtask

  // Expected DAC codes and far-echo estimates from the symbols up to coming - 4
  task automatic predict(input int coming);
    int sample;
    int phase;
    longint sum;
    sample = coming - 4;
    phase = log_phase[sample & LOG_MASK];
    predicted_dac_set[sample & LOG_MASK] = dac_mirror;
    if (dac_mirror) begin
      for (int q = 0; q < 4; q++) begin
        sum = 0;
        for (int i = 0; i < 12; i++)
          sum += longint'(coarse_table[q][phase][i]) * level(q, i);
        for (int k = 1; k < 4; k++)
          for (int i = 0; i < 4; i++)
            sum += longint'(coarse_table[q][phase][8 + 4 * k + i]) * level((q + k) % 4, i);
        predicted_dac[q][sample & LOG_MASK] = clamp((sum + 8) >>> 4, -64, 63);
      end
    end
    predicted_far_set[coming & LOG_MASK] = 0;
    for (int q = 0; q < 4; q++) begin
      if (far_mode[q] != 0)
        predicted_far_set[coming & LOG_MASK] = 1;
      sum = 0;
      for (int j = 0; j < 10; j++)
        sum += longint'(far_table[q][phase][j]) * level(q, far_window_offset[q] + j);
      predicted_far[q][coming & LOG_MASK] = int'((sum + 32) >>> 6);
    end
  endtask

  // helpers

  task automatic wait_edges(input int count);
    repeat (count) begin
      @(posedge core_clk);
      #1ps;
    end
  endtask

  // Ring agent: every ring access runs in one process, so that each access is compiled once
  localparam int OP_ACCESS = 1;
  localparam int OP_WRITE = 2;
  localparam int OP_READ = 3;
  localparam int OP_EXPECT = 4;
  localparam int OP_EXPECT_ERROR = 5;
  localparam int OP_WAIT_STATUS = 6;
  localparam int OP_COEF_WRITE = 7;
  localparam int OP_COEF_READ = 8;
  localparam int OP_SEND = 9;
  localparam int OP_RECEIVE = 10;
  localparam int OP_COMMAND = 11;
  localparam int OP_SAME_SET_READ = 12;
  localparam int OP_COMMAND_TIME = 13;
  localparam int OP_STATUS_TRACE = 14;
  localparam int OP_OPERAND_TRACE = 15;

  bit          verbose;
  bit          agent_request;
  int          agent_op;
  logic        agent_write;
  logic [7:0]  agent_address;
  logic [15:0] agent_data;
  logic [15:0] agent_mask;
  int          agent_polls;
  int          agent_unit;
  int          agent_macro;
  int          agent_phase;
  int          agent_tap;
  int          agent_value;
  string       agent_what;
  logic [31:0] agent_word;
  logic        agent_error;
  logic [15:0] agent_result;

  initial begin
    agent_request = 0;
    verbose = $test$plusargs("verbose");
  end

  task automatic agent(input int op);
    agent_op = op;
    agent_request = 1;
    wait (!agent_request);
  endtask

  always begin
    wait (agent_request);
    if (verbose)
      $display("ring agent: request %0d address %02h data %04h at %0t", agent_op, agent_address, agent_data, $time);
    serve();
    if (verbose)
      $display("ring agent: done with %0d at %0t", agent_op, $time);
    agent_request = 0;
  end

  localparam int STATUS_BURST = 24;

  logic [15:0] status_trace [STATUS_BURST];

  // What OP_OPERAND_TRACE sends once STATUS [2:0] reads 0, and what it saw: the STATUS read of each
  // ring cycle after the command, or a flag where that cycle carried one of these writes instead
  localparam int OPERAND_BURST = 40;
  logic [31:0] operand_words [4];
  int          operand_count;
  bit          operand_blind = 0;
  logic [15:0] operand_trace [OPERAND_BURST];
  bit          operand_slot_read [OPERAND_BURST];
  bit          operand_refused [4];
  int          operand_slot [4];

  task automatic serve();
    logic [15:0] status;
    logic [15:0] earlier;
    logic [15:0] now;
    logic [31:0] burst [3 + STATUS_BURST];
    logic [31:0] response;
    bit done;
    int width;
    case (agent_op)
      OP_ACCESS:
        ring.access(agent_write, agent_address, agent_data, agent_error, agent_result);
      OP_WRITE:
        ring.write_register(agent_address, agent_data, agent_result);
      OP_READ:
        ring.read_register(agent_address, agent_result);
      OP_EXPECT:
        ring.expect_register(agent_address, agent_data);
      OP_EXPECT_ERROR: begin
        ring.access(agent_write, agent_address, agent_data, agent_error, agent_result);
        if (!agent_error)
          fail($sformatf("%s of register %02h not refused", agent_write ? "write" : "read", agent_address));
      end
      OP_WAIT_STATUS: begin
        done = 0;
        for (int i = 0; i < agent_polls && !done; i++) begin
          ring.read_register(ADDR_STATUS, status);
          done = (status & agent_mask) == (agent_data & agent_mask);
        end
        if (!done)
          fail($sformatf("%s: STATUS %04h, still not %04h in bits %04h", agent_what, status, agent_data, agent_mask));
        agent_result = status;
      end
      OP_COMMAND: begin
        ring.access(1'b1, ADDR_COMMAND, agent_data, agent_error, agent_result);
        if (agent_error)
          fail($sformatf("command %0d refused", agent_data));
        if (agent_result != 16'd0)
          fail($sformatf("command write answered %04h, expected 0000", agent_result));
      end
      OP_COEF_WRITE: begin
        wait_status_idle();
        ring.write_register(ADDR_COEF_SELECT, coef_select(agent_unit, agent_macro, agent_phase, agent_tap), agent_result);
        ring.write_register(ADDR_COEF_DATA, 16'(agent_value & 12'hFFF), agent_result);
        ring.access(1'b1, ADDR_COMMAND, COMMAND_WRITE_COEF, agent_error, agent_result);
        if (agent_error)
          fail("coefficient write command refused");
        wait_status_idle();
        width = narrow_unit(agent_unit, agent_macro) ? 8 : 12;
        if (agent_unit < 4 && agent_macro <= 2)
          coarse_table[agent_unit][agent_phase][agent_macro * 8 + agent_tap] = sign_extend(agent_value, width);
        if (agent_unit == 4)
          far_table[agent_macro / 2][agent_phase][(agent_macro % 2) * 5 + agent_tap] = sign_extend(agent_value, width);
      end
      OP_COEF_READ: begin
        wait_status_idle();
        ring.read_register(ADDR_COEF_READ, earlier);
        ring.write_register(ADDR_COEF_SELECT, coef_select(agent_unit, agent_macro, agent_phase, agent_tap), agent_result);
        ring.access(1'b1, ADDR_COMMAND, COMMAND_READ_COEF, agent_error, agent_result);
        if (agent_error)
          fail("coefficient read command refused");
        done = 0;
        for (int i = 0; i < 200 && !done; i++) begin
          ring.read_register(ADDR_COEF_READ, now);
          done = now[15] != earlier[15];
        end
        if (!done)
          fail($sformatf("COEF_READ did not toggle after a read of unit %0d macro %0d", agent_unit, agent_macro));
        if (now[14:12] != 3'd0)
          fail($sformatf("COEF_READ %04h has bits 14:12 set", now));
        if (narrow_unit(agent_unit, agent_macro) && now[11:8] != {4{now[7]}})
          fail($sformatf("COEF_READ %04h not sign-extended from 8 bits", now));
        agent_value = signed_field(64'(now), 0, 12);
      end
      OP_SAME_SET_READ: begin
        wait_status_idle();
        ring.read_register(ADDR_COEF_READ, earlier);
        ring.read_register(ADDR_COEF_SELECT, status);

        // Put a set in flight with another unit number, so that the new select waits and
        // reaches the core in the same set as the command.
        burst[0] = ring.request(1'b1, 2'd0, ADDR_COEF_SELECT, (status & 16'hFFF8) | 16'h0006);
        burst[1] = ring.request(1'b1, 2'd0, ADDR_COEF_SELECT, coef_select(agent_unit, agent_macro, agent_phase, agent_tap));
        burst[2] = ring.request(1'b1, 2'd0, ADDR_COMMAND, COMMAND_READ_COEF);
        for (int i = 3; i < 3 + STATUS_BURST; i++)
          burst[i] = ring.request(1'b0, 2'd0, ADDR_STATUS, 16'd0);
        for (int i = 0; i < 3 + STATUS_BURST; i++)
          ring.send(burst[i]);
        agent_result = 16'hFFFF;
        for (int i = 0; i < 3 + STATUS_BURST; i++) begin
          ring.receive(response);
          ring.check_response(burst[i], response);
          if (i < 3 && response[24])
            fail($sformatf("ring write %08h refused", burst[i]));
          if (i >= 3 && !response[2] && agent_result == 16'hFFFF)
            agent_result = 16'(i - 2);
        end
        if (agent_result == 16'hFFFF)
          fail($sformatf("read command of unit %0d still pending %0d ring cycles after it was written",
                         agent_unit, STATUS_BURST));

        done = 0;
        for (int i = 0; i < 200 && !done; i++) begin
          ring.read_register(ADDR_COEF_READ, now);
          done = now[15] != earlier[15];
        end
        if (!done)
          fail($sformatf("COEF_READ did not toggle after a read of unit %0d macro %0d", agent_unit, agent_macro));
        agent_value = signed_field(64'(now), 0, 12);
      end
      OP_COMMAND_TIME: begin
        done = 0;
        for (int i = 0; i < 200 && !done; i++) begin
          ring.read_register(ADDR_STATUS, status);
          done = status[2:1] == 2'b00;
        end
        if (!done)
          fail($sformatf("STATUS %04h, settings or command still pending before a timed command", status));
        burst[0] = ring.request(1'b1, 2'd0, ADDR_COMMAND, agent_data);
        for (int i = 1; i <= STATUS_BURST; i++)
          burst[i] = ring.request(1'b0, 2'd0, ADDR_STATUS, 16'd0);
        for (int i = 0; i <= STATUS_BURST; i++)
          ring.send(burst[i]);
        agent_result = 16'hFFFF;
        for (int i = 0; i <= STATUS_BURST; i++) begin
          ring.receive(response);
          ring.check_response(burst[i], response);
          if (i == 0 && response[24])
            fail($sformatf("command %0d refused", agent_data));
          if (i > 0 && !response[2] && agent_result == 16'hFFFF)
            agent_result = 16'(i);
        end
      end
      OP_STATUS_TRACE: begin
        // The leading word goes in at once; a STATUS read follows in each ring cycle after it.
        ring.send_now(agent_word);
        for (int i = 0; i < STATUS_BURST; i++)
          ring.send(ring.request(1'b0, 2'd0, ADDR_STATUS, 16'd0));
        ring.receive(agent_word);
        for (int i = 0; i < STATUS_BURST; i++) begin
          ring.receive(response);
          if (response[24] || response[23:16] != ADDR_STATUS)
            fail($sformatf("STATUS read answered %08h", response));
          status_trace[i] = response[15:0];
        end
      end
      OP_OPERAND_TRACE: begin
        // Software that reacts to STATUS: the command goes in at once and a STATUS read follows in
        // each ring cycle; once a response shows [2:0] = 0, the next ring cycles carry the writes
        // of operand_words in their place. Blind software writes them in the first ring cycles
        // after the command, whatever STATUS shows.
        done = operand_blind;
        width = 0;
        fork
          begin
            ring.send_now(agent_word);
            for (int i = 0; i < OPERAND_BURST; i++) begin
              operand_slot_read[i] = !(done && width < operand_count);
              if (operand_slot_read[i]) begin
                ring.send(ring.request(1'b0, 2'd0, ADDR_STATUS, 16'd0));
              end else begin
                ring.send(operand_words[width]);
                width++;
              end
            end
          end
          begin
            ring.receive(response);
            agent_word = response;
            for (int i = 0, w = 0; i < OPERAND_BURST; i++) begin
              ring.receive(response);
              if (!response[30]) begin
                if (response[24] || response[23:16] != ADDR_STATUS)
                  fail($sformatf("STATUS read answered %08h", response));
                operand_trace[i] = response[15:0];
                if (response[2:0] == 3'b000)
                  done = 1;
              end else begin
                ring.check_response(operand_words[w], response);
                operand_refused[w] = response[24];
                operand_slot[w] = i;
                operand_trace[i] = 16'hXXXX;
                w++;
              end
            end
          end
        join
        if (width != operand_count)
          fail($sformatf("STATUS [2:0] never read 0 in %0d ring cycles after the command, %0d of %0d writes sent",
                         OPERAND_BURST, width, operand_count));
      end
      OP_SEND:
        ring.send(agent_word);
      OP_RECEIVE:
        ring.receive(agent_word);
      default:
        fail("bench: unknown ring agent request");
    endcase
  endtask

  task automatic wait_status_idle();
    logic [15:0] status;
    bit done;
    done = 0;
    for (int i = 0; i < 200 && !done; i++) begin
      ring.read_register(ADDR_STATUS, status);
      done = !status[2];
    end
    if (!done)
      fail($sformatf("command still pending, STATUS %04h", status));
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [15:0] data);
    agent_address = address;
    agent_data = data;
    agent(OP_WRITE);
  endtask

  task automatic reg_write_expect(input logic [7:0] address, input logic [15:0] data, input logic [15:0] expected);
    agent_address = address;
    agent_data = data;
    agent(OP_WRITE);
    if (agent_result !== expected)
      fail($sformatf("write of %04h to register %02h answered %04h, expected %04h", data, address, agent_result, expected));
    agent_data = expected;
    agent(OP_EXPECT);
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [15:0] value);
    agent_address = address;
    agent(OP_READ);
    value = agent_result;
  endtask

  task automatic reg_expect(input logic [7:0] address, input logic [15:0] expected);
    agent_address = address;
    agent_data = expected;
    agent(OP_EXPECT);
  endtask

  task automatic reg_expect_error(input logic write, input logic [7:0] address, input logic [15:0] data);
    agent_write = write;
    agent_address = address;
    agent_data = data;
    agent(OP_EXPECT_ERROR);
  endtask

  task automatic reg_access(input logic write, input logic [7:0] address, input logic [15:0] data,
                            output logic error, output logic [15:0] value);
    agent_write = write;
    agent_address = address;
    agent_data = data;
    agent(OP_ACCESS);
    error = agent_error;
    value = agent_result;
  endtask

  task automatic ring_send(input logic [31:0] word);
    agent_word = word;
    agent(OP_SEND);
  endtask

  task automatic ring_receive(output logic [31:0] word);
    agent(OP_RECEIVE);
    word = agent_word;
  endtask

  task automatic add_setup(input logic [7:0] address, input logic [15:0] data);
    setup_address[setup_count] = address;
    setup_data[setup_count] = data;
    setup_count++;
  endtask

  task automatic add_setup_pairs(input logic [7:0] address, input logic [15:0] data);
    for (int q = 0; q < 4; q++)
      add_setup(address + 8'(q), data);
  endtask

  // Ring up, setup writes with the core in reset, core reset released 100 ring cycles later
  task automatic bring_up();
    ring.idle(8);
    ring.release_reset();
    ring.idle(2);
    for (int i = 0; i < setup_count; i++)
      reg_write(setup_address[i], setup_data[i]);
    ring.idle(100);
    core_reset_request = 0;
    @(posedge core_rst_n);
    #1ps;
    $display("%s: core reset released at %0t", test_name, $time);
  endtask

  task automatic expect_status(input logic [15:0] mask, input logic [15:0] expected, input string what);
    logic [15:0] status;
    reg_read(ADDR_STATUS, status);
    if ((status & mask) !== (expected & mask))
      fail($sformatf("%s: STATUS %04h, expected %04h in bits %04h", what, status, expected, mask));
  endtask

  // Poll STATUS until the masked bits match
  task automatic wait_status(input logic [15:0] mask, input logic [15:0] expected, input int polls, input string what);
    agent_mask = mask;
    agent_data = expected;
    agent_polls = polls;
    agent_what = what;
    agent(OP_WAIT_STATUS);
  endtask

  task automatic wait_command_idle();
    wait_status(16'h0004, 16'h0000, 200, "command pending");
  endtask

  task automatic command(input logic [15:0] code);
    agent_data = code;
    agent(OP_COMMAND);
  endtask

  // Ring cycles from a command write to the first STATUS read with no command pending
  task automatic command_time(input logic [15:0] code, output int cycles);
    agent_data = code;
    agent(OP_COMMAND_TIME);
    cycles = int'(agent_result);
  endtask

  function automatic logic [15:0] coef_select(input int unit, input int macro, input int phase, input int tap);
    return 16'(unit | (macro << 3) | (phase << 7) | (tap << 9));
  endfunction

  function automatic bit narrow_unit(input int unit, input int macro);
    return unit < 4 && macro <= 3;
  endfunction

  task automatic coef_write(input int unit, input int macro, input int phase, input int tap, input int value);
    agent_unit = unit;
    agent_macro = macro;
    agent_phase = phase;
    agent_tap = tap;
    agent_value = value;
    agent(OP_COEF_WRITE);
  endtask

  task automatic coef_read(input int unit, input int macro, input int phase, input int tap, output int value);
    agent_unit = unit;
    agent_macro = macro;
    agent_phase = phase;
    agent_tap = tap;
    agent(OP_COEF_READ);
    value = agent_value;
  endtask

  task automatic coef_expect(input int unit, input int macro, input int phase, input int tap, input int expected);
    int value;
    coef_read(unit, macro, phase, tap, value);
    if (value != expected)
      fail($sformatf("coefficient of unit %0d macro %0d phase %0d tap %0d reads %0d, expected %0d",
                     unit, macro, phase, tap, value, expected));
  endtask

  // Read command whose select arrives with it; gives the ring cycles until the command is taken
  task automatic same_set_read(input int unit, input int macro, input int phase, input int tap,
                               output int value, output int cycles);
    agent_unit = unit;
    agent_macro = macro;
    agent_phase = phase;
    agent_tap = tap;
    agent(OP_SAME_SET_READ);
    value = agent_value;
    cycles = int'(agent_result);
  endtask

  task automatic expect_counters(input string what);
    logic [15:0] errors;
    logic [15:0] realignments;
    reg_read(ADDR_CADENCE_ERRORS, errors);
    reg_read(ADDR_REALIGNMENTS, realignments);
    $display("%s: CADENCE_ERRORS %0d REALIGNMENTS %0d (expected %0d and %0d)", what, errors, realignments,
             expected_cadence_errors, expected_realignments);
    if (realignments != 16'(expected_realignments))
      fail($sformatf("%s: REALIGNMENTS %0d, expected %0d", what, realignments, expected_realignments));
    if (errors != 16'(expected_cadence_errors))
      fail($sformatf("%s: CADENCE_ERRORS %0d, expected %0d", what, errors, expected_cadence_errors));
  endtask

  task automatic expect_gain_terms(input int a, input int b, input int c, input int d);
    reg_expect(ADDR_GAIN_TERM, 16'(a & 12'hFFF));
    reg_expect(ADDR_GAIN_TERM + 8'd1, 16'(b & 12'hFFF));
    reg_expect(ADDR_GAIN_TERM + 8'd2, 16'(c & 12'hFFF));
    reg_expect(ADDR_GAIN_TERM + 8'd3, 16'(d & 12'hFFF));
  endtask

  // Four coarse and four truncation taps and one fine tap of slice A, one far-echo tap, and all gain terms
  task automatic take_snapshot();
    logic [15:0] gain;
    int tap;
    snapshot[0] = 0;
    for (int i = 0; i < 4; i++) begin
      coef_read(0, 0, 0, i, tap);
      snapshot[0] = (snapshot[0] << 8) | (tap & 8'hFF);
    end
    snapshot[1] = 0;
    for (int i = 0; i < 4; i++) begin
      coef_read(0, 3, 1, i, tap);
      snapshot[1] = (snapshot[1] << 8) | (tap & 8'hFF);
    end
    coef_read(0, 4, 2, 2, snapshot[2]);
    coef_read(4, 0, 3, 0, snapshot[3]);
    for (int q = 0; q < 4; q++) begin
      reg_read(ADDR_GAIN_TERM + 8'(q), gain);
      snapshot[4 + q] = int'(gain);
    end
  endtask

  // Which of the snapshot entries moved since the last one: bits 0 coarse, 1 truncation, 2 fine, 3 far, 4 gain
  task automatic snapshot_changes(output logic [4:0] changed);
    int earlier [8];
    earlier = snapshot;
    take_snapshot();
    changed = '0;
    for (int i = 0; i < 4; i++)
      changed[i] = earlier[i] != snapshot[i];
    for (int q = 0; q < 4; q++)
      if (earlier[4 + q] != snapshot[4 + q])
        changed[4] = 1;
    $display("%s: coarse %08h truncation %08h fine %0d far %0d gain A %03h, changes %b", test_name,
             snapshot[0], snapshot[1], snapshot[2], snapshot[3], snapshot[4], changed);
  endtask

  task automatic default_channel();
    int echo [8];
    echo = '{10, -5, 3, 2, -1, 1, 0, 0};
    clear_channel();
    for (int q = 0; q < 4; q++) begin
      for (int p = 0; p < 4; p++) begin
        for (int i = 0; i < 8; i++)
          echo_tap[q][q][p][i] = 64 * echo[i] + 8 * p;
        for (int r = 0; r < 4; r++) begin
          if (r != q) begin
            echo_tap[q][r][p][0] = 128 + 16 * r;
            echo_tap[q][r][p][1] = -64;
          end
        end
        far_tap[q][p][0] = 96;
        far_tap[q][p][1] = -64;
        far_tap[q][p][2] = 32;
      end
      far_offset[q] = 19;
      dac_tap[q][0] = 512;
      dac_tap[q][1] = 32;
      loop_delay[q] = 8;
    end
  endtask

  // Coarse taps that put every slice's own symbol on its DAC code
  task automatic write_symbol_taps(input bit phase_dependent);
    int value [4];
    value = phase_dependent ? '{16, 32, -16, 48} : '{16, 16, 16, 16};
    for (int q = 0; q < 4; q++)
      for (int p = 0; p < 4; p++)
        coef_write(q, 0, p, 0, value[p]);
    coef_expect(3, 0, 3, 0, value[3]);
  endtask

  task automatic start_traffic();
    traffic_on = 1;
  endtask

  // Load a case folder
  task automatic load_case(input bit required);
    int file;
    string path;
    path = {case_folder, "/expected.mem"};
    file = $fopen(path, "r");
    if (file == 0) begin
      if (required)
        fail($sformatf("case %s missing", case_folder));
      $display("%s: no case in %s, directed part only", test_name, case_folder);
      return;
    end
    $fclose(file);
    for (int i = 0; i < CHANNEL_WORDS; i++)
      channel_words[i] = 'x;
    $readmemh({case_folder, "/channel.mem"}, channel_words);
    $readmemh({case_folder, "/setup.mem"}, setup_words);
    $readmemh({case_folder, "/stimulus.mem"}, stimulus_words);
    $readmemh({case_folder, "/expected.mem"}, expected_words);
    load_residual();
    clear_channel();
    for (int i = 0; i < CHANNEL_WORDS; i++) begin
      if ($isunknown(channel_words[i]))
        fail($sformatf("channel.mem of %s is short", case_folder));
      load_word(i, channel_words[i]);
    end
    setup_count = 0;
    for (int i = 0; i < int'(setup_words[0]); i++)
      add_setup(setup_words[1 + 2 * i][7:0], setup_words[2 + 2 * i][15:0]);
    case_edges = int'(stimulus_words[0]);
    if (case_edges <= 0 || case_edges > MAX_EDGES)
      fail($sformatf("case %s has %0d edges", case_folder, case_edges));
    if ($isunknown(expected_words[5 * case_edges - 1]))
      fail($sformatf("expected.mem of %s is short", case_folder));
    case_pending = 1;
    $display("%s: case %s, %0d edges, %0d setup writes", test_name, case_folder, case_edges, setup_count);
  endtask

  // Residual bound of the case, if it has one
  task automatic load_residual();
    int file;
    residual_check = 0;
    residual_count = 0;
    for (int q = 0; q < 4; q++)
      residual_sum[q] = 0;
    file = $fopen({case_folder, "/residual.mem"}, "r");
    if (file == 0)
      return;
    $fclose(file);
    for (int i = 0; i < 6; i++)
      residual_words[i] = 'x;
    $readmemh({case_folder, "/residual.mem"}, residual_words);
    if ($isunknown(residual_words[5]))
      fail($sformatf("residual.mem of %s is short", case_folder));
    residual_check = 1;
  endtask

  task automatic check_residual();
    real power;
    if (!residual_check)
      fail($sformatf("case %s has no residual bound", case_folder));
    if (residual_count == 0)
      fail("no valid cancelled sample in the residual window");
    for (int q = 0; q < 4; q++) begin
      power = real'(residual_sum[q]) / real'(residual_count);
      $display("%s: pair %0d residual power %0.1f LSB^2 over edges %0d to %0d, bound %0d", test_name, q, power,
               residual_words[0], residual_words[1] - 1, residual_words[2 + q]);
      if (power > real'(residual_words[2 + q]))
        fail($sformatf("residual power of pair %0d is %0.1f, above the bound %0d", q, power, residual_words[2 + q]));
    end
  endtask

  task automatic run_case();
    bring_up();
    wait_edges(case_edges + 2);
    case_running = 0;
    if (mismatches > 0)
      fail($sformatf("%0d mismatches against expected.mem", mismatches));
    $display("%s: %0d edges match expected.mem", test_name, case_edges);
    // carry the cadence of the case on into directed traffic
    tx_gap = 3;
    tx_phase = (tracker_phase + 1) % 4;
  endtask

  // runs

  task automatic run_workload();
    int changed_edge;
    int steady;
    real samples_per_cycle;
    load_case(1);
    run_case();
    if (case_first_valid < 0)
      fail("no valid cancelled sample in the case");
    samples_per_cycle = real'(case_valid_count) / real'(case_last_valid - case_first_valid + 1);
    $display("FIGURE pair_samples_per_cycle %0.4f", samples_per_cycle);
    $display("FIGURE cycles %0d", case_edges);

    // symbol impulse onto the DAC code after a core reset
    noise_amplitude = 1;
    start_traffic();
    reg_write(ADDR_ADAPT_ENABLE, 16'h0000);
    core_reset_request = 1;
    wait_edges(40);
    constant_symbols = 1;
    constant_data = 16'h0000;
    release_aligned = 1;
    core_reset_request = 0;
    @(posedge core_rst_n);
    write_symbol_taps(0);
    dac_mirror = 1;
    wait_edges(80);
    steady = signed_field(64'(dac_data), 0, 7);
    impulse_data = 16'h7777;
    impulse_request = 1;
    wait_edges(12);
    changed_edge = -1;
    for (int e = impulse_edge + 1; e <= impulse_edge + 10 && changed_edge < 0; e++)
      if (signed_field(64'(log_dac_data[e & LOG_MASK]), 0, 7) != steady)
        changed_edge = e;
    if (changed_edge < 0)
      fail("symbol impulse never reached dac_data");
    $display("FIGURE symbol_to_dac_cycles %0d", changed_edge - impulse_edge);
    if (changed_edge - impulse_edge != 5)
      fail($sformatf("symbol to DAC latency %0d cycles, expected 5", changed_edge - impulse_edge));
    wait_edges(100);
  endtask

  task automatic run_case_only(input string what);
    load_case(1);
    run_case();
    if (what == "converge")
      check_residual();
    wait_edges(20);
  endtask

  task automatic run_registers();
    logic [15:0] value;
    logic [15:0] earlier;
    logic [15:0] now;
    logic [31:0] words [7];
    logic [31:0] response;
    logic [31:0] response_command;
    logic [31:0] response_status;
    default_channel();
    noise_amplitude = 1;
    ring.idle(8);
    ring.release_reset();
    ring.idle(4);

    $display("registers: reset values with the core in reset");
    check_reset_values();
    reg_expect(ADDR_IDENTITY, 16'hEC01);
    reg_expect(ADDR_COMMAND, 16'h0000);
    expect_status(16'h0001, 16'h0001, "core held in reset");

    $display("registers: write, read back and limits");
    reg_write_expect(ADDR_ADAPT_ENABLE, 16'hFFFF, 16'h001F);
    reg_write_expect(ADDR_ADAPT_ENABLE, 16'h0015, 16'h0015);
    reg_write_expect(ADDR_ADAPT_ENABLE, 16'h0000, 16'h0000);
    reg_write_expect(ADDR_STEP, 16'hFFFF, 16'hFFFF);
    reg_write_expect(ADDR_STEP, 16'h1234, 16'h1234);
    reg_write_expect(ADDR_STEP, 16'hE78E, 16'hE78E);
    reg_write_expect(ADDR_STEP_FAR, 16'hFFFF, 16'h00FF);
    reg_write_expect(ADDR_STEP_FAR, 16'h005A, 16'h005A);
    reg_write_expect(ADDR_STEP_FAR, 16'h00AA, 16'h00AA);
    for (int q = 0; q < 4; q++) begin
      reg_write_expect(ADDR_LOOP_DELAY + 8'(q), 16'hFFFF, 16'h001F);
      reg_write_expect(ADDR_LOOP_DELAY + 8'(q), 16'h0000, 16'h0002);
      reg_write_expect(ADDR_LOOP_DELAY + 8'(q), 16'h0001, 16'h0002);
      reg_write_expect(ADDR_LOOP_DELAY + 8'(q), 16'h0002, 16'h0002);
      reg_write_expect(ADDR_DAC_GAIN + 8'(q), 16'hFFFF, 16'h0FFF);
      reg_write_expect(ADDR_DAC_GAIN + 8'(q), 16'h0800, 16'h0800);
      reg_write_expect(ADDR_FAR_OFFSET + 8'(q), 16'hFFFF, 16'h07D0);
      reg_write_expect(ADDR_FAR_OFFSET + 8'(q), 16'h0000, 16'h0010);
      reg_write_expect(ADDR_FAR_OFFSET + 8'(q), 16'h000F, 16'h0010);
      reg_write_expect(ADDR_FAR_OFFSET + 8'(q), 16'h07D1, 16'h07D0);
      reg_write_expect(ADDR_FAR_OFFSET + 8'(q), 16'h07D0, 16'h07D0);
    end
    for (int q = 0; q < 4; q++) begin
      reg_write_expect(ADDR_LOOP_DELAY + 8'(q), 16'(3 + 6 * q), 16'(3 + 6 * q));
      reg_write_expect(ADDR_DAC_GAIN + 8'(q), 16'(12'h111 * (q + 1)), 16'(12'h111 * (q + 1)));
      reg_write_expect(ADDR_FAR_OFFSET + 8'(q), 16'(100 + 500 * q), 16'(100 + 500 * q));
    end
    for (int q = 0; q < 4; q++) begin
      reg_expect(ADDR_LOOP_DELAY + 8'(q), 16'(3 + 6 * q));
      reg_expect(ADDR_DAC_GAIN + 8'(q), 16'(12'h111 * (q + 1)));
      reg_expect(ADDR_FAR_OFFSET + 8'(q), 16'(100 + 500 * q));
    end
    reg_write_expect(ADDR_METER_CONTROL, 16'hFFFF, 16'h00F3);
    reg_write_expect(ADDR_METER_CONTROL, 16'h0000, 16'h0060);
    reg_write_expect(ADDR_METER_CONTROL, 16'h0052, 16'h0062);
    reg_write_expect(ADDR_METER_CONTROL, 16'h0071, 16'h0071);
    reg_write_expect(ADDR_METER_CONTROL, 16'h00A0, 16'h00A0);
    reg_write_expect(ADDR_COEF_SELECT, 16'hFFFF, 16'h0FFF);
    reg_write_expect(ADDR_COEF_SELECT, 16'h0000, 16'h0000);
    reg_write_expect(ADDR_COEF_DATA, 16'hFFFF, 16'h0FFF);
    reg_write_expect(ADDR_COEF_DATA, 16'h0ABC, 16'h0ABC);
    reg_write_expect(ADDR_COEF_DATA, 16'h0000, 16'h0000);

    $display("registers: read-only and unmapped addresses");
    reg_expect_error(1'b1, ADDR_IDENTITY, 16'h1234);
    for (int a = 8'h20; a <= 8'h29; a++)
      reg_expect_error(1'b1, 8'(a), 16'h0FFF);
    reg_expect(ADDR_IDENTITY, 16'hEC01);
    foreach (words[i])
      words[i] = 0;
    for (int a = 8'h14; a <= 8'h1F; a++)
      reg_expect_error(1'b0, 8'(a), 16'h0000);
    for (int a = 8'h2A; a <= 8'h2F; a++)
      reg_expect_error(1'b0, 8'(a), 16'h0000);
    reg_expect_error(1'b0, 8'h30, 16'h0000);
    reg_expect_error(1'b0, 8'h40, 16'h0000);
    reg_expect_error(1'b0, 8'h80, 16'h0000);
    reg_expect_error(1'b0, 8'hFF, 16'h0000);
    reg_expect_error(1'b1, 8'h41, 16'h001F);
    reg_expect_error(1'b1, 8'h81, 16'h001F);
    reg_expect_error(1'b1, 8'h31, 16'h001F);
    reg_expect_error(1'b1, 8'h45, 16'h001F);
    reg_expect_error(1'b1, 8'h1C, 16'h001F);
    reg_expect(ADDR_ADAPT_ENABLE, 16'h0000);
    reg_expect(ADDR_LOOP_DELAY + 8'd1, 16'd9);
    reg_expect(ADDR_DAC_GAIN, 16'h0111);

    $display("registers: forwarding of other nodes' words");
    words[0] = ring.request(1'b0, 2'd1, ADDR_IDENTITY, 16'h0000);
    words[1] = ring.request(1'b1, 2'd2, ADDR_ADAPT_ENABLE, 16'h001F);
    words[2] = ring.request(1'b1, 2'd3, ADDR_STEP, 16'h1234);
    words[3] = 32'h8001_001F;
    words[4] = 32'hF1FF_ABCD;
    words[5] = ring.request(1'b0, 2'd0, ADDR_IDENTITY, 16'h0000);
    words[6] = 32'hC001_001F;
    foreach (words[i])
      ring_send(words[i]);
    foreach (words[i]) begin
      ring_receive(response);
      if (i == 5) begin
        ring.check_response(words[5], response);
        if (response[24] || response[15:0] != 16'hEC01)
          fail($sformatf("IDENTITY read among forwarded words answered %08h", response));
      end
    end
    reg_expect(ADDR_ADAPT_ENABLE, 16'h0000);
    reg_expect(ADDR_STEP, 16'hE78E);

    $display("registers: two writes in a row");
    ring_send(ring.request(1'b1, 2'd0, ADDR_LOOP_DELAY, 16'h000A));
    ring_send(ring.request(1'b1, 2'd0, ADDR_LOOP_DELAY, 16'h000B));
    ring_receive(response);
    ring_receive(response);
    if (response[24] || response[15:0] != 16'h000B)
      fail($sformatf("second write answered %08h", response));
    reg_expect(ADDR_LOOP_DELAY, 16'h000B);

    // settings for the core
    for (int q = 0; q < 4; q++) begin
      reg_write(ADDR_LOOP_DELAY + 8'(q), 16'd8);
      reg_write(ADDR_FAR_OFFSET + 8'(q), 16'd16);
    end
    reg_write(ADDR_DAC_GAIN, 16'h01C0);
    reg_write(ADDR_DAC_GAIN + 8'd1, 16'h0240);
    reg_write(ADDR_DAC_GAIN + 8'd2, 16'h00FF);
    reg_write(ADDR_DAC_GAIN + 8'd3, 16'h0E00);
    ring.idle(40);
    core_reset_request = 0;
    @(posedge core_rst_n);

    $display("registers: status before and after traffic");
    wait_edges(300);
    reg_expect(ADDR_STATUS, 16'h0080);
    expect_gain_terms(12'h1C0, 12'h240, 12'h0FF, 12'hE00);
    start_traffic();
    wait_edges(600);
    reg_expect(ADDR_STATUS, STATUS_STEADY);
    expect_counters("registers");

    $display("registers: settings transfer and gain load");
    ring_send(ring.request(1'b1, 2'd0, ADDR_STEP, 16'hE78F));
    ring_send(ring.request(1'b0, 2'd0, ADDR_STATUS, 16'h0000));
    ring_receive(response);
    ring_receive(response_status);
    if (!response_status[1])
      fail($sformatf("STATUS %04h right after a write shows no settings transfer pending", response_status[15:0]));
    ring.idle(30);
    reg_expect(ADDR_STATUS, STATUS_STEADY);
    reg_write(ADDR_STEP, 16'hE78E);
    reg_write(ADDR_DAC_GAIN + 8'd1, 16'h0155);
    ring_send(ring.request(1'b1, 2'd0, ADDR_DAC_GAIN + 8'd3, 16'h0123));
    ring_send(ring.request(1'b1, 2'd0, ADDR_DAC_GAIN + 8'd3, 16'h0321));
    ring_receive(response);
    ring_receive(response);
    ring.idle(30);
    expect_gain_terms(12'h1C0, 12'h155, 12'h0FF, 12'h321);

    $display("registers: refused commands");
    reg_expect_error(1'b1, ADDR_COMMAND, COMMAND_LOAD_METER);
    reg_expect(ADDR_LOOP_DELAY, 16'd8);
    reg_expect(ADDR_DAC_GAIN, 16'h01C0);
    reg_read(ADDR_COEF_READ, earlier);
    reg_write(ADDR_COEF_SELECT, coef_select(1, 3, 2, 0));
    ring_send(ring.request(1'b1, 2'd0, ADDR_COMMAND, COMMAND_READ_COEF));
    ring_send(ring.request(1'b1, 2'd0, ADDR_COMMAND, COMMAND_READ_COEF));
    ring_send(ring.request(1'b0, 2'd0, ADDR_STATUS, 16'h0000));
    ring_receive(response_command);
    ring_receive(response);
    ring_receive(response_status);
    if (response_command[24])
      fail("first command refused");
    if (!response[24])
      fail("command written while another is pending was not refused");
    if (!response_status[2])
      fail($sformatf("STATUS %04h right after a command shows none pending", response_status[15:0]));
    wait_command_idle();
    ring.idle(30);
    reg_read(ADDR_COEF_READ, now);
    if (now[15] == earlier[15])
      fail("COEF_READ toggled twice or not at all after one accepted read command");
    if (signed_field(64'(now), 0, 12) != 21)
      fail($sformatf("truncation tap 0 of slice B reads %04h after a gain load of 0155, expected 0015", now));
    reg_expect(ADDR_IDENTITY, 16'hEC01);
    reg_expect(ADDR_STATUS, STATUS_STEADY);
  endtask

  task automatic check_reset_values();
    reg_expect(ADDR_ADAPT_ENABLE, 16'h0000);
    reg_expect(ADDR_STEP, 16'hE78E);
    reg_expect(ADDR_STEP_FAR, 16'h00AA);
    for (int q = 0; q < 4; q++) begin
      reg_expect(ADDR_LOOP_DELAY + 8'(q), 16'h0008);
      reg_expect(ADDR_DAC_GAIN + 8'(q), 16'h0200);
      reg_expect(ADDR_FAR_OFFSET + 8'(q), 16'h0010);
    end
    reg_expect(ADDR_METER_CONTROL, 16'h00A0);
    reg_expect(ADDR_COEF_SELECT, 16'h0000);
    reg_expect(ADDR_COEF_DATA, 16'h0000);
  endtask

  task automatic run_core_reset();
    logic [15:0] status_before;
    logic [15:0] status;
    logic [15:0] earlier;
    logic [15:0] now;
    logic [31:0] response;
    logic [4:0] changed;
    realtime ring_edge_time;
    default_channel();
    noise_amplitude = 2;
    add_setup(ADDR_ADAPT_ENABLE, 16'h000F);
    add_setup(ADDR_DAC_GAIN, 16'h01C0);
    add_setup(ADDR_DAC_GAIN + 8'd1, 16'h01D0);
    add_setup(ADDR_DAC_GAIN + 8'd2, 16'h01E0);
    add_setup(ADDR_DAC_GAIN + 8'd3, 16'h01F0);
    bring_up();
    start_traffic();
    wait_edges(1500);
    extra_symbol_request = 1;
    wait_edges(300);
    expect_counters("core_reset before");
    reg_read(ADDR_STATUS, status_before);
    if (status_before != STATUS_STEADY)
      fail($sformatf("STATUS %04h before the reset", status_before));

    $display("core_reset: core reset alone in mid-traffic");
    core_reset_request = 1;
    wait_edges(8);
    expect_valids_low = 1;
    ring.idle(6);
    reg_expect(ADDR_IDENTITY, 16'hEC01);
    reg_read(ADDR_STATUS, status);
    if ((status & 16'h3FF9) != (status_before | 16'h0001))
      fail($sformatf("STATUS %04h during the core reset, expected %04h in bits 13:3 and 0", status, status_before | 16'h0001));
    reg_expect(ADDR_CADENCE_ERRORS, 16'd1);
    reg_write(ADDR_ADAPT_ENABLE, 16'h0007);
    reg_read(ADDR_COEF_READ, earlier);
    reg_write(ADDR_COEF_SELECT, coef_select(0, 0, 0, 0));
    command(COMMAND_READ_COEF);
    reg_expect_error(1'b1, ADDR_COMMAND, COMMAND_READ_COEF);
    ring.idle(20);
    expect_status(16'h0005, 16'h0005, "command pending during the core reset");

    // release just after a ring falling edge, and access the ring in the first cycle after it
    @(negedge ring_clk);
    ring_edge_time = $realtime;
    release_aligned = 1;
    core_reset_request = 0;
    @(posedge core_rst_n);
    if ($realtime - ring_edge_time >= 4.9ns)
      fail("bench: core reset release missed the ring cycle");
    expect_valids_low = 0;
    agent_word = ring.request(1'b1, 2'd0, ADDR_DAC_GAIN + 8'd2, 16'h02A0);
    agent(OP_STATUS_TRACE);
    response = agent_word;
    if (response[24] || response[15:0] != 16'h02A0)
      fail($sformatf("write in the first ring cycle after the core reset answered %08h", response));
    check_first_status();

    $display("core_reset: pending command, gain terms and settings after the reset");
    wait_command_idle();
    ring.idle(30);
    reg_read(ADDR_COEF_READ, now);
    if (now[15] == earlier[15])
      fail("read command written during the core reset did not run once");
    if (now[11:0] != 12'd0)
      fail($sformatf("coarse tap reads %04h after the core reset, expected 0", now));
    wait_edges(600);
    expect_gain_terms(12'h1C0, 12'h1D0, 12'h2A0, 12'h1F0);
    reg_expect(ADDR_STATUS, STATUS_STEADY);
    expect_counters("core_reset after");
    reg_expect(ADDR_ADAPT_ENABLE, 16'h0007);
    take_snapshot();
    wait_edges(800);
    snapshot_changes(changed);
    if (changed[3:0] == 4'b0000)
      fail("no coefficient adapts after the core reset");
    if (changed[4])
      fail("gain term moved with gain adaptation off");
    expect_gain_terms(12'h1C0, 12'h1D0, 12'h2A0, 12'h1F0);
  endtask

  // The first status set after the reset shows no partition ready, and the far-echo unit is ready in the next
  task automatic check_first_status();
    int first;
    first = -1;
    for (int i = 0; i < STATUS_BURST && first < 0; i++)
      if (status_trace[i][13:3] == 11'd0)
        first = i;
    if (first < 0)
      fail($sformatf("no STATUS read in %0d ring cycles after the core reset shows bits 13:3 at 0", STATUS_BURST));
    else
      $display("core_reset: first status set after the reset read %0d ring cycles after the release", first + 2);
    if (!status_trace[STATUS_BURST - 1][7])
      fail($sformatf("STATUS %04h %0d ring cycles after the core reset, far echo not ready",
                     status_trace[STATUS_BURST - 1], STATUS_BURST + 1));
  endtask

  task automatic run_ring_reset();
    logic [31:0] response;
    int values [4];
    int again;
    bit nonzero;
    default_channel();
    noise_amplitude = 2;
    add_setup(ADDR_ADAPT_ENABLE, 16'h0007);
    bring_up();
    start_traffic();
    wait_edges(400);
    extra_symbol_request = 1;
    wait_edges(1200);
    expect_counters("ring_reset before");
    reg_write(ADDR_STEP, 16'h7775);
    reg_write(ADDR_STEP_FAR, 16'h0055);
    reg_write(ADDR_METER_CONTROL, 16'h0061);
    reg_write(ADDR_COEF_SELECT, 16'h0123);
    reg_write(ADDR_COEF_DATA, 16'h0456);
    reg_write(ADDR_LOOP_DELAY + 8'd1, 16'd9);
    reg_write(ADDR_DAC_GAIN + 8'd3, 16'h0180);
    reg_write(ADDR_FAR_OFFSET + 8'd2, 16'd100);
    wait_edges(200);

    $display("ring_reset: ring reset alone in mid-traffic");
    ring.assert_reset();
    ring_send(ring.request(1'b1, 2'd0, ADDR_ADAPT_ENABLE, 16'h001F));
    ring_send(ring.request(1'b0, 2'd0, ADDR_IDENTITY, 16'h0000));
    ring.idle(6);
    // A word in every ring cycle from the release on: the first ones may meet the synchronized
    // reset and be dropped, and every word after the first answer must be answered.
    ring.release_with_word(ring.request(1'b0, 2'd0, ADDR_STEP, 16'h0000));
    for (int i = 0; i < 5; i++)
      ring_send(ring.request(1'b0, 2'd0, ADDR_STEP, 16'h0000));
    ring.idle(4);
    $display("ring_reset: %0d words dropped after the release", ring.words_dropped);
    if (ring.words_dropped > 2)
      fail($sformatf("%0d words dropped after the ring reset ended", ring.words_dropped));
    for (int i = ring.words_dropped; i < 6; i++) begin
      ring_receive(response);
      if (response[24] || response[15:0] != 16'hE78E)
        fail($sformatf("read after the ring reset answered %08h", response));
    end
    check_reset_values();
    ring.idle(40);
    reg_expect(ADDR_STATUS, STATUS_STEADY);
    expect_counters("ring_reset after");

    $display("ring_reset: coefficients kept and frozen");
    coef_read(0, 4, 0, 0, values[0]);
    coef_read(1, 4, 1, 1, values[1]);
    coef_read(2, 0, 2, 0, values[2]);
    coef_read(3, 3, 3, 1, values[3]);
    wait_edges(600);
    nonzero = 0;
    coef_read(0, 4, 0, 0, again);
    nonzero |= again != 0;
    if (again != values[0])
      fail("fine coefficient moved with adaptation off after the ring reset");
    coef_read(1, 4, 1, 1, again);
    nonzero |= again != 0;
    if (again != values[1])
      fail("fine coefficient moved with adaptation off after the ring reset");
    coef_read(2, 0, 2, 0, again);
    nonzero |= again != 0;
    if (again != values[2])
      fail("coarse coefficient moved with adaptation off after the ring reset");
    coef_read(3, 3, 3, 1, again);
    nonzero |= again != 0;
    if (again != values[3])
      fail("truncation coefficient moved with adaptation off after the ring reset");
    if (!nonzero)
      fail("coefficients are all zero after the ring reset");
  endtask

  task automatic run_cadence();
    default_channel();
    noise_amplitude = 1;
    bring_up();
    start_traffic();
    write_symbol_taps(1);
    dac_mirror = 1;
    wait_edges(200);
    expect_counters("cadence in step");

    $display("cadence: a symbol in phase 3");
    extra_symbol_request = 1;
    wait_edges(200);
    expect_counters("cadence extra symbol");
    if (expected_cadence_errors != 1)
      fail("bench: extra symbol not made");

    $display("cadence: a gap in phase 1");
    extra_gap_phase = 1;
    extra_gap_request = 1;
    wait_edges(200);
    expect_counters("cadence extra gap");

    $display("cadence: idle line");
    traffic_on = 0;
    wait_edges(200);
    traffic_on = 1;
    wait_edges(200);
    expect_counters("cadence idle line");
    if (expected_realignments != 0)
      fail("bench: idle line gave a realignment");

    // A gap in phase 3 between the phase 1 gaps starts their run again, so nothing realigns.
    $display("cadence: a second gap in phase 1 of eight frames");
    extra_gap_phase = 1;
    double_gap_frames = 8;
    wait_edges(200);
    expect_counters("cadence second gaps");
    if (expected_realignments != 0)
      fail("bench: gaps in phases 1 and 3 gave a realignment");

    // Three gaps in phase 1 and then a symbol where the fourth would be: no realignment.
    $display("cadence: three gaps in phase 1, then a symbol in their place");
    home_gap = tx_gap;
    tx_gap = (tx_gap + 2) % 4;
    moved_gap_frames = 3;
    wait_edges(200);
    if (moved_gap_frames != 0 || tx_gap != home_gap)
      fail("bench: moved gaps not made");
    if (expected_realignments != 0)
      fail("bench: three moved gaps gave a realignment");
    expect_counters("cadence three moved gaps");

    $display("cadence: cadence shifted by two cycles");
    tx_gap = (tx_gap + 2) % 4;
    wait_edges(400);
    if (expected_realignments != 1)
      fail("bench: shifted cadence gave no realignment");
    expect_counters("cadence shifted");
    wait_edges(400);
    expect_counters("cadence shifted");

    $display("cadence: cadence shifted by one cycle");
    tx_gap = (tx_gap + 1) % 4;
    wait_edges(400);
    expect_counters("cadence shifted again");
  endtask

  // Loop-delay measurement on pair q with a window of 2^k cycles, from a steady DAC code
  task automatic measure(input int q, input int k, input bit restart, input int steady, output int lag, output int gain);
    int first;
    int last;
    int window_end;
    int window_start;
    int code;
    int tail;
    int head;
    int probe;
    int probe_error;
    int limited;
    logic [14:0] lfsr;
    longint accumulator [32];
    longint best;
    logic [15:0] value;
    first = edge_next;
    limited = clamp(steady, -63, 62);
    reg_write_expect(ADDR_METER_CONTROL, 16'((k << 4) | q), 16'((k << 4) | q));
    dac_mirror_mask = 4'hF & ~(1 << q);
    command(COMMAND_START_METER);
    wait_status(16'h1000, 16'h1000, 40, "meter busy");
    if (restart) begin
      wait_edges(100);
      command(COMMAND_START_METER);
    end
    wait_status(16'h3000, 16'h2000, 400, "meter done");
    wait_edges(80);
    last = edge_next - 2;
    if (last - first > LOG_DEPTH - 64)
      fail("bench: measurement longer than the record");

    if (verbose)
      for (int e = first; e <= last; e++)
        $display("meter: edge %0d code %0d adc %0d", e - first, signed_field(64'(log_dac_data[e & LOG_MASK]), 7 * q, 7),
                 signed_field(64'(log_adc_data[e & LOG_MASK]), 10 * q, 10));

    // find the last probe window from the end
    window_end = last;
    while (window_end > first && signed_field(64'(log_dac_data[window_end & LOG_MASK]), 7 * q, 7) == steady)
      window_end--;
    tail = 0;
    while (steady != limited && window_end > first
           && signed_field(64'(log_dac_data[window_end & LOG_MASK]), 7 * q, 7) == limited) begin
      window_end--;
      tail++;
    end
    window_start = window_end - (1 << k) + 1;
    if (steady != limited && (tail < 4 || tail > 16))
      fail($sformatf("code limit held %0d cycles after the probe window", tail));
    head = 0;
    for (int e = window_start - 1; e > first && signed_field(64'(log_dac_data[e & LOG_MASK]), 7 * q, 7) == limited; e--)
      head++;
    if (steady != limited && !restart && (head < 4 || head > 16))
      fail($sformatf("code limit held %0d cycles before the probe window", head));

    // probe sequence against the LFSR, judged after the result so that both are reported
    lfsr = 15'd1;
    probe_error = -1;
    for (int e = window_start; e <= window_end; e++) begin
      code = signed_field(64'(log_dac_data[e & LOG_MASK]), 7 * q, 7);
      if (e - window_start == (1 << (k - 1)))
        lfsr = 15'd1;
      probe = lfsr[0] ? 1 : -1;
      if (e - window_start >= (1 << (k - 1)))
        probe = -probe;
      if (code != limited - 1 && code != limited + 1)
        fail($sformatf("code %0d in the probe window, %0d cycles into it", code, e - window_start));
      if (code != limited + probe && probe_error < 0)
        probe_error = e - window_start;
      lfsr = {lfsr[13:0], lfsr[14] ^ lfsr[13]};
    end

    // correlation of the ADC samples with the probe
    for (int l = 0; l < 32; l++) begin
      accumulator[l] = 0;
      for (int e = window_start; e <= window_end; e++) begin
        probe = signed_field(64'(log_dac_data[e & LOG_MASK]), 7 * q, 7) - limited;
        accumulator[l] += longint'(probe) * signed_field(64'(log_adc_data[(e + l) & LOG_MASK]), 10 * q, 10);
      end
    end
    lag = 0;
    best = accumulator[0] < 0 ? -accumulator[0] : accumulator[0];
    for (int l = 1; l < 32; l++) begin
      if ((accumulator[l] < 0 ? -accumulator[l] : accumulator[l]) > best) begin
        best = accumulator[l] < 0 ? -accumulator[l] : accumulator[l];
        lag = l;
      end
    end
    // The DAC path is subtractive, so the peak is negative for a positive gain.
    gain = saturate((-accumulator[lag]) >>> (k - 6), 12);
    $display("meter: pair %0d window %0d cycles, lag %0d, sum %0d, gain %0d", q, 1 << k, lag, accumulator[lag], gain);
    if (lag != loop_delay[q])
      fail($sformatf("bench: correlation peak at lag %0d, channel delay %0d", lag, loop_delay[q]));
    reg_expect(ADDR_METER_LAG, 16'(lag));
    reg_expect(ADDR_METER_GAIN, 16'(gain & 12'hFFF));
    if (probe_error >= 0)
      fail($sformatf("probe sequence departs from the LFSR %0d cycles into the window", probe_error));
    dac_mirror_mask = 4'hF;
  endtask

  task automatic run_meter();
    int lag;
    int gain;
    int lag_c;
    int gain_c;
    clear_channel();
    for (int p = 0; p < 4; p++) begin
      echo_tap[0][0][p][0] = 2116;
      echo_tap[2][2][p][0] = -1984;
    end
    dac_tap[0][0] = 512;
    loop_delay[0] = 13;
    dac_tap[2][0] = 480;
    loop_delay[2] = 21;
    // pairs B and D idle at codes 0 and 2 with gains past the 12-bit range of METER_GAIN
    dac_tap[1][0] = 2600;
    loop_delay[1] = 5;
    dac_tap[3][0] = -2600;
    loop_delay[3] = 30;
    noise_amplitude = 1;
    constant_symbols = 1;
    constant_data = 16'h7777;
    bring_up();
    start_traffic();
    for (int p = 0; p < 4; p++) begin
      coef_write(0, 0, p, 0, 127);
      coef_write(2, 0, p, 0, -128);
      coef_write(3, 0, p, 0, 2);
    end
    coef_expect(3, 0, 3, 0, 2);
    dac_mirror = 1;
    wait_edges(100);
    if (signed_field(64'(dac_data), 0, 7) != 63 || signed_field(64'(dac_data), 14, 7) != -64)
      fail("DAC codes of pairs A and C not at full scale before the measurement");

    // A window of 2^11 cycles takes the correlation peak past 13 bits.
    $display("meter: measurement on pair A");
    measure(0, 11, 0, 63, lag, gain);
    expect_status(16'h3000, 16'h2000, "meter result valid");
    command(COMMAND_LOAD_METER);
    wait_command_idle();
    reg_expect(ADDR_LOOP_DELAY, 16'(lag));
    reg_expect(ADDR_DAC_GAIN, 16'(gain & 12'hFFF));
    ring.idle(30);
    reg_expect(ADDR_GAIN_TERM, 16'(gain & 12'hFFF));
    reg_expect(ADDR_LOOP_DELAY + 8'd2, 16'd8);

    $display("meter: restarted measurement on pair C at negative full scale");
    measure(2, 8, 1, -64, lag_c, gain_c);

    $display("meter: gains beyond the range on pairs B and D");
    measure(1, 6, 0, 0, lag_c, gain_c);
    if (gain_c != 2047)
      fail($sformatf("METER_GAIN of pair B %0d, expected the limit 2047", gain_c));
    measure(3, 6, 0, 2, lag_c, gain_c);
    if (gain_c != -2048)
      fail($sformatf("METER_GAIN of pair D %0d, expected the limit -2048", gain_c));

    $display("meter: loaded result through a core reset");
    dac_mirror = 0;
    core_reset_request = 1;
    wait_edges(60);
    core_reset_request = 0;
    @(posedge core_rst_n);
    wait_edges(400);
    reg_expect(ADDR_LOOP_DELAY, 16'(lag));
    reg_expect(ADDR_DAC_GAIN, 16'(gain & 12'hFFF));
    reg_expect(ADDR_GAIN_TERM, 16'(gain & 12'hFFF));
    reg_expect(ADDR_GAIN_TERM + 8'd2, 16'h0200);
    expect_status(16'h3000, 16'h0000, "meter restarted by the core reset");
    reg_expect_error(1'b1, ADDR_COMMAND, COMMAND_LOAD_METER);
    reg_expect(ADDR_DAC_GAIN + 8'd2, 16'h0200);
  endtask

  task automatic write_far_taps(input int q, input int tap_a, input int value_a, input int tap_b, input int value_b,
                                input int tap_c, input int value_c);
    for (int p = 0; p < 4; p++) begin
      coef_write(4, 2 * q + tap_a / 5, p, tap_a % 5, value_a);
      coef_write(4, 2 * q + tap_b / 5, p, tap_b % 5, value_b);
      coef_write(4, 2 * q + tap_c / 5, p, tap_c % 5, value_c);
    end
    coef_expect(4, 2 * q + tap_c / 5, 3, tap_c % 5, value_c);
  endtask

  task automatic clear_far_table(input int q);
    for (int p = 0; p < 4; p++)
      for (int j = 0; j < 10; j++)
        far_table[q][p][j] = 0;
  endtask

  // Symbols sent at edges after first up to last
  function automatic int symbols_between(input int first, input int last);
    return log_symbols[last & LOG_MASK] - log_symbols[first & LOG_MASK];
  endfunction

  // Send symbols until the slices have taken the given number since the core reset, then stop
  task automatic symbols_after_reset(input int count);
    traffic_on = 1;
    while (taken_late < count)
      wait_edges(1);
    traffic_on = 0;
    if (taken_late != count || taken_early != count)
      fail($sformatf("bench: %0d or %0d symbols sent after the core reset, expected %0d", taken_early, taken_late, count));
  endtask

  task automatic run_far_window();
    int value;
    int move_sample;
    int on_sample;
    int count_after;
    int count_with;
    default_channel();
    noise_amplitude = 3;
    add_setup_pairs(ADDR_DAC_GAIN, 16'h0000);
    bring_up();
    start_traffic();
    for (int q = 0; q < 4; q++)
      far_mode[q] = 1;
    wait_edges(300);
    reg_expect(ADDR_STATUS, STATUS_STEADY);

    $display("far_window: far-echo taps of pair A at offset 16");
    far_mode[0] = 0;
    write_far_taps(0, 0, 512, 4, 128, 9, 64);
    wait_edges(20);
    far_mode[0] = 2;
    wait_edges(300);
    reg_write(ADDR_FAR_OFFSET, 16'd16);
    wait_edges(300);
    if (far_mode[0] != 2)
      fail("bench: far-echo mirror left its mode");

    $display("far_window: window moved to offset 2000");
    far_mode[0] = 3;
    reg_write(ADDR_FAR_OFFSET, 16'd2000);
    wait_edges(200);
    if (far_mode[0] != 1)
      fail("far-echo estimate of pair A not cleared by the window move");
    move_sample = far_switch_sample[0];
    wait_status(16'h0F00, 16'h0E00, 20, "window of pair A invalid after the move");
    clear_far_table(0);
    far_window_offset[0] = 2000;
    write_far_taps(0, 0, 256, 5, 384, 7, 192);
    if (far_mode[0] != 1)
      fail("bench: far-echo mirror left its mode");
    far_mode[0] = 4;
    wait_edges(3200);
    if (far_mode[0] != 2)
      fail("far-echo estimate of pair A did not return after the move to 2000");
    on_sample = far_switch_sample[0];
    count_after = symbols_between(move_sample - 4, on_sample - 4);
    count_with = count_after + int'(log_sym_valid[(move_sample - 4) & LOG_MASK]);
    $display("far_window: estimate held for %0d symbols", count_after);
    if (count_after != 2019 && count_with != 2019)
      fail($sformatf("estimate held for %0d symbols, expected 2019", count_after));
    reg_expect(ADDR_STATUS, STATUS_STEADY);

    $display("far_window: window moved back to offset 16");
    far_mode[0] = 3;
    reg_write(ADDR_FAR_OFFSET, 16'd16);
    wait_edges(200);
    if (far_mode[0] != 1)
      fail("far-echo estimate of pair A not cleared by the move to 16");
    clear_far_table(0);
    far_window_offset[0] = 16;
    wait_status(16'h0F00, 16'h0F00, 20, "window of pair A valid again");
    wait_edges(300);
    reg_expect(ADDR_FAR_OFFSET, 16'd16);

    // Channel tap beyond the coefficient range; 2,600 / 64 LSB a level clips the ADC at the top levels.
    $display("far_window: far-echo tap 7 of pair A driven past +2047");
    for (int q = 0; q < 4; q++)
      far_mode[q] = 0;
    for (int p = 0; p < 4; p++)
      far_tap[0][p][7] = 2600;
    reg_write(ADDR_STEP_FAR, 16'h00A7);
    reg_write(ADDR_ADAPT_ENABLE, 16'h0010);
    wait_edges(2500);
    for (int p = 0; p < 4; p++) begin
      coef_read(4, 1, p, 2, value);
      $display("far_window: tap 7 of pair A in phase %0d reads %0d", p, value);
      if (value < 2047 - 64)
        fail($sformatf("far-echo tap 7 of pair A in phase %0d reads %0d, expected at the limit 2047", p, value));
    end
    reg_write(ADDR_ADAPT_ENABLE, 16'h0000);

    // A reset counts as a move, so every window at offset 16 turns valid at the 35th symbol taken
    // after the clear. The release falls on a gap, so the first symbol taken is that of edge 9.
    $display("far_window: core reset in mid-traffic, windows valid after 35 symbols");
    core_reset_request = 1;
    wait_edges(8);
    ring.idle(4);
    release_aligned = 1;
    core_reset_request = 0;
    @(posedge core_rst_n);
    #1ps;
    for (int q = 0; q < 4; q++)
      far_mode[q] = 1;
    symbols_after_reset(34);
    ring.idle(20);
    expect_status(16'h0FF9, 16'h0080, "34 symbols after the core reset");
    symbols_after_reset(35);
    ring.idle(20);
    expect_status(16'h0FF9, 16'h0F80, "35 symbols after the core reset");
    traffic_on = 1;
    wait_status(16'h0FF9, 16'h0FF8, 20, "slices ready after the core reset");
    wait_edges(300);
  endtask

  task automatic run_adapt_control();
    logic [4:0] changed;
    logic [7:0] enables [4];
    int f1;
    int f2;
    int g1;
    int g2;
    int e1;
    int e2;
    default_channel();
    noise_amplitude = 2;
    add_setup(ADDR_ADAPT_ENABLE, 16'h001F);
    add_setup(ADDR_STEP, 16'h888E);
    bring_up();
    start_traffic();
    wait_edges(1500);
    take_snapshot();
    wait_edges(600);
    snapshot_changes(changed);
    if (changed[3:0] == 4'b0000)
      fail("no coefficient adapts with every unit enabled");

    $display("adapt_control: adaptation off in mid-traffic");
    reg_write(ADDR_ADAPT_ENABLE, 16'h0000);
    ring.idle(20);
    take_snapshot();
    wait_edges(800);
    snapshot_changes(changed);
    if (changed != 5'b00000)
      fail("coefficients moved with adaptation off");

    $display("adapt_control: one unit at a time");
    enables = '{8'h01, 8'h02, 8'h04, 8'h10};
    for (int u = 0; u < 4; u++) begin
      reg_write(ADDR_ADAPT_ENABLE, 16'(enables[u]));
      ring.idle(20);
      take_snapshot();
      wait_edges(1000);
      snapshot_changes(changed);
      if (changed != 5'(1 << u))
        fail($sformatf("ADAPT_ENABLE %02h moved units %b, expected %b", enables[u], changed, 5'(1 << u)));
    end

    $display("adapt_control: gain term held while coarse or truncation adaptation is off");
    for (int q = 0; q < 4; q++)
      reg_write(ADDR_DAC_GAIN + 8'(q), 16'(12'h1E0 + 12'h010 * q));
    reg_write(ADDR_ADAPT_ENABLE, 16'h000E);
    ring.idle(20);
    take_snapshot();
    wait_edges(1500);
    snapshot_changes(changed);
    if (changed[4])
      fail("gain term moved with coarse adaptation off");
    reg_write(ADDR_ADAPT_ENABLE, 16'h000D);
    ring.idle(20);
    take_snapshot();
    wait_edges(1500);
    snapshot_changes(changed);
    if (changed[4])
      fail("gain term moved with truncation adaptation off");
    expect_gain_terms(12'h1E0, 12'h1F0, 12'h200, 12'h210);

    $display("adapt_control: gain term tracks with coarse and truncation adaptation");
    reg_write(ADDR_ADAPT_ENABLE, 16'h000B);
    wait_edges(3000);
    snapshot_changes(changed);
    if (!changed[4])
      fail("gain term did not track");

    $display("adapt_control: fine step changes");
    // Start the tap far from its value, so that step shift 0 must move it.
    reg_write(ADDR_ADAPT_ENABLE, 16'h0000);
    reg_write(ADDR_STEP, 16'h808E);
    ring.idle(20);
    coef_write(0, 5, 0, 2, 1500);
    f1 = 1500;
    reg_write(ADDR_ADAPT_ENABLE, 16'h0004);
    e1 = edge_next;
    wait_edges(400);
    coef_read(0, 5, 0, 2, f2);
    e2 = edge_next;
    $display("adapt_control: fine step 0 moved a tap from %0d to %0d", f1, f2);
    if (f2 - f1 <= 64 && f1 - f2 <= 64)
      fail("fine tap moved too little with step shift 0");
    // At L' = 8 own tap 2 and tap 4 of the next pair do not leak, so each update moves them by 1 at most.
    reg_write(ADDR_STEP, 16'h8F8E);
    ring.idle(20);
    coef_read(0, 4, 0, 2, f1);
    coef_read(0, 6, 0, 4, g1);
    e1 = edge_next;
    wait_edges(400);
    coef_read(0, 4, 0, 2, f2);
    coef_read(0, 6, 0, 4, g2);
    e2 = edge_next;
    $display("adapt_control: fine step 15 moved two taps from %0d to %0d and from %0d to %0d in %0d cycles",
             f1, f2, g1, g2, e2 - e1);
    if (f2 - f1 > (e2 - e1 + 64) / 4 + 4 || f1 - f2 > (e2 - e1 + 64) / 4 + 4
        || g2 - g1 > (e2 - e1 + 64) / 4 + 4 || g1 - g2 > (e2 - e1 + 64) / 4 + 4)
      fail("fine tap moved too far with step shift 15");
    check_leak_set(8);
    check_leak_set(2);
    reg_write(ADDR_LOOP_DELAY, 16'd8);
    reg_write(ADDR_STEP, 16'h888E);
    reg_write(ADDR_STEP_FAR, 16'h00AA);
    reg_write(ADDR_ADAPT_ENABLE, 16'h0000);
  endtask

  // Fine taps of slice A at the lags of its coarse taps leak, the others keep their value
  task automatic check_leak_set(input int delay);
    int first;
    int value;
    int macro;
    int tap;
    bit leaks;
    string pair_name;
    first = (3 * (delay + 1) + 2) >> 2;
    $display("adapt_control: fine leak at L' = %0d from tap %0d", delay, first);
    reg_write(ADDR_ADAPT_ENABLE, 16'h0000);
    reg_write(ADDR_LOOP_DELAY, 16'(delay));
    reg_write(ADDR_STEP, 16'h8F8E);
    reg_write(ADDR_STEP_FAR, 16'h002A);
    ring.idle(20);
    for (int i = 0; i < 15; i++)
      coef_write(0, 4 + i / 5, 0, i % 5, 1000);
    reg_write(ADDR_ADAPT_ENABLE, 16'h0004);
    wait_edges(400);
    reg_write(ADDR_ADAPT_ENABLE, 16'h0000);
    ring.idle(20);
    for (int i = 0; i < 15; i++) begin
      macro = 4 + i / 5;
      tap = i < 10 ? i : i - 10;
      leaks = tap >= first && tap < first + (i < 10 ? 12 : 4);
      coef_read(0, macro, 0, i % 5, value);
      pair_name = i < 10 ? "own" : "next";
      if (leaks && (value > 64 || value < -64))
        fail($sformatf("fine tap %0d of the %s pair at L' = %0d reads %0d, expected to leak to near 0", tap,
                       pair_name, delay, value));
      if (!leaks && (value > 1300 || value < 700))
        fail($sformatf("fine tap %0d of the %s pair at L' = %0d reads %0d, expected near 1000 with no leak", tap,
                       pair_name, delay, value));
    end
  endtask

  // With the channel matched by the taps every error is 0, so no update may move a tap.
  task automatic check_zero_error();
    int value;
    $display("coefficients: taps at their limits stay put with a zero error");
    clear_channel();
    noise_amplitude = 0;
    far_offset[3] = 19;
    far_tap[3][1][5] = 2046;
    for (int q = 0; q < 4; q++)
      reg_write(ADDR_DAC_GAIN + 8'(q), 16'h0000);
    coef_write(3, 4, 0, 0, 0);
    coef_write(2, 8, 3, 4, 0);
    coef_write(4, 7, 1, 0, 2046);
    for (int i = 0; i < 24; i++)
      coef_write(0, i / 8, 0, i % 8, 126);
    wait_edges(100);
    reg_write(ADDR_STEP, 16'h0000);
    reg_write(ADDR_STEP_FAR, 16'h00F0);
    reg_write(ADDR_ADAPT_ENABLE, 16'h001F);
    wait_edges(400);
    reg_write(ADDR_ADAPT_ENABLE, 16'h0000);
    ring.idle(20);
    for (int i = 0; i < 24; i++)
      coef_expect(0, i / 8, 0, i % 8, 126);
    // The words in flight when adaptation stopped were written back unchanged.
    for (int q = 0; q < 4; q++)
      for (int p = 0; p < 4; p++)
        if (q != 0 || p != 0)
          coef_expect(q, 0, p, 0, 16 + 8 * p - 4 * q);
    coef_expect(4, 7, 1, 0, 2046);
    coef_expect(1, 4, 1, 0, 0);
    coef_expect(3, 3, 2, 0, 0);
    coef_write(4, 7, 1, 0, 0);
    far_tap[3][1][5] = 0;
  endtask

  // Leak at shift 9 and L' = 2 of own tap 9 and tap 3 of pair q+2: each update takes 1/512 of the tap on average
  task automatic check_leak_rate();
    int first_edge;
    int updates;
    int value;
    int macro;
    int tap;
    real low;
    real high;
    $display("coefficients: fine leak rate at leak shift 9");
    for (int q = 0; q < 4; q++) begin
      reg_write(ADDR_LOOP_DELAY + 8'(q), 16'd2);
      coef_write(q, 5, 1, 4, 2000);
      coef_write(q, 7, 1, 3, 2000);
    end
    reg_write(ADDR_STEP, 16'h0F00);
    reg_write(ADDR_STEP_FAR, 16'h0090);
    reg_write(ADDR_ADAPT_ENABLE, 16'h0004);
    first_edge = edge_next;
    wait_edges(400);
    reg_write(ADDR_ADAPT_ENABLE, 16'h0000);
    updates = (edge_next - first_edge) / 4;
    ring.idle(20);
    low = 2000.0;
    high = 2000.0;
    for (int n = 0; n < updates + 8; n++)
      low = low * (1.0 - 1.0 / 512.0);
    for (int n = 0; n < updates - 8; n++)
      high = high * (1.0 - 1.0 / 512.0);
    for (int i = 0; i < 8; i++) begin
      macro = i < 4 ? 5 : 7;
      tap = i < 4 ? 4 : 3;
      coef_read(i % 4, macro, 1, tap, value);
      $display("coefficients: slice %0d macro %0d tap %0d leaked from 2000 to %0d in about %0d updates, expected %0.0f to %0.0f",
               i % 4, macro, tap, value, updates, low - 40.0, high + 40.0);
      if (real'(value) < low - 40.0 || real'(value) > high + 40.0)
        fail($sformatf("fine tap %0d of macro %0d of slice %0d leaked to %0d, expected %0.0f to %0.0f", tap, macro, i % 4,
                       value, low - 40.0, high + 40.0));
      coef_write(i % 4, macro, 1, tap, 0);
    end
    for (int q = 0; q < 4; q++)
      reg_write(ADDR_LOOP_DELAY + 8'(q), 16'd8);
  endtask

  task automatic run_coefficients();
    int value;
    logic [15:0] earlier;
    logic [15:0] now;
    default_channel();
    noise_amplitude = 2;
    add_setup(ADDR_DAC_GAIN + 8'd1, 16'h07FF);
    add_setup(ADDR_DAC_GAIN + 8'd3, 16'h0E00);
    bring_up();
    start_traffic();
    wait_edges(200);

    $display("coefficients: truncation tap 0 from the gain load");
    coef_expect(0, 3, 0, 0, 32);
    coef_expect(0, 3, 2, 0, 32);
    coef_expect(1, 3, 1, 0, 127);
    coef_expect(3, 3, 3, 0, -32);
    coef_expect(0, 3, 1, 1, 0);
    reg_write(ADDR_DAC_GAIN + 8'd2, 16'h0155);
    ring.idle(20);
    coef_expect(2, 3, 2, 0, 21);
    reg_expect(ADDR_GAIN_TERM + 8'd2, 16'h0155);

    $display("coefficients: writes and reads of each unit");
    coef_write(0, 0, 1, 3, 16'h5A);
    coef_expect(0, 0, 1, 3, 16'h5A);
    coef_expect(0, 0, 1, 2, 0);
    coef_expect(0, 0, 1, 4, 0);
    coef_expect(0, 0, 0, 3, 0);
    coef_expect(1, 0, 1, 3, 0);
    coef_write(1, 3, 2, 7, -100);
    coef_expect(1, 3, 2, 7, -100);
    coef_write(2, 8, 3, 4, -2048);
    coef_expect(2, 8, 3, 4, -2048);
    coef_expect(2, 8, 3, 3, 0);
    coef_write(3, 4, 0, 0, 2047);
    coef_expect(3, 4, 0, 0, 2047);
    coef_write(4, 7, 0, 4, 2047);
    coef_expect(4, 7, 0, 4, 2047);
    coef_write(4, 0, 2, 0, -2047);
    coef_expect(4, 0, 2, 0, -2047);
    coef_expect(4, 1, 2, 0, 0);
    coef_write(0, 2, 3, 7, 12'hF80);
    coef_expect(0, 2, 3, 7, -128);
    for (int m = 4; m < 9; m++) begin
      coef_write(0, m, 2, 4, -1366);
      coef_expect(0, m, 2, 4, -1366);
      coef_write(0, m, 2, 4, 1365);
      coef_expect(0, m, 2, 4, 1365);
      coef_write(0, m, 2, 4, 0);
    end
    coef_write(0, 2, 3, 7, 0);
    coef_write(0, 0, 1, 3, 0);
    coef_write(1, 3, 2, 7, 0);
    coef_write(4, 7, 0, 4, 0);
    coef_write(4, 0, 2, 0, 0);

    $display("coefficients: commands to the unused unit numbers 5 to 7 and macro numbers");
    reg_read(ADDR_COEF_READ, earlier);
    coef_write(5, 0, 1, 3, 16'h5A);
    coef_write(6, 3, 1, 3, 16'h5A);
    coef_write(1, 9, 1, 3, 16'h5A);
    coef_write(2, 15, 1, 3, 16'h5A);
    coef_write(4, 8, 1, 3, 16'h5A);
    reg_read(ADDR_COEF_READ, now);
    if (now[15] != earlier[15])
      fail("COEF_READ toggled after a write command");
    coef_expect(0, 0, 1, 3, 0);
    coef_expect(1, 0, 1, 3, 0);
    coef_expect(2, 3, 1, 3, 0);
    coef_expect(4, 0, 1, 3, 0);
    coef_expect(2, 0, 1, 3, 0);
    coef_read(7, 4, 2, 1, value);
    coef_read(1, 12, 2, 1, value);
    coef_read(4, 9, 2, 1, value);
    coef_expect(1, 0, 2, 1, 0);
    coef_expect(4, 0, 2, 1, 0);

    $display("coefficients: coarse taps on the DAC code");
    for (int q = 0; q < 4; q++) begin
      for (int p = 0; p < 4; p++)
        coef_write(q, 0, p, 0, 16 + 8 * p - 4 * q);
      coef_write(q, 1, 1, 3, 8 + q);
      coef_write(q, 1, 2, 7, -24 + q);
      coef_write(q, 2, 0, 0, 40 - 2 * q);
      coef_write(q, 2, 3, 7, 12 + 3 * q);
    end
    coef_expect(3, 2, 3, 7, 21);
    dac_mirror = 1;
    wait_edges(600);
    dac_mirror = 0;

    check_zero_error();
    check_leak_rate();
    default_channel();
    noise_amplitude = 2;

    $display("coefficients: write against an update in flight");
    reg_write(ADDR_STEP, 16'h8C86);
    reg_write(ADDR_ADAPT_ENABLE, 16'h0004);
    wait_edges(400);
    coef_write(0, 5, 1, 1, 1500);
    coef_read(0, 5, 1, 1, value);
    $display("coefficients: tap written 1500 during adaptation reads %0d", value);
    if (value < 1400 || value > 1600)
      fail($sformatf("tap written 1500 during adaptation reads %0d", value));
    coef_write(2, 8, 3, 4, -1500);
    coef_read(2, 8, 3, 4, value);
    $display("coefficients: tap written -1500 during adaptation reads %0d", value);
    if (value < -1600 || value > -1400)
      fail($sformatf("tap written -1500 during adaptation reads %0d", value));
    reg_write(ADDR_ADAPT_ENABLE, 16'h0000);
    check_same_set_reads();
    check_command_times();
  endtask

  // Write and read commands at every unit, each timed from the command write to STATUS [2] low
  task automatic check_command_times();
    int units [6];
    int macros [6];
    int value;
    int write_cycles;
    int read_cycles;
    $display("coefficients: command times");
    units = '{0, 0, 1, 2, 3, 4};
    macros = '{0, 6, 3, 8, 4, 5};
    for (int k = 0; k < 6; k++) begin
      coef_read(units[k], macros[k], k % 4, 2, value);
      reg_write(ADDR_COEF_DATA, 16'(value & 12'hFFF));
      command_time(COMMAND_WRITE_COEF, write_cycles);
      command_time(COMMAND_READ_COEF, read_cycles);
      $display("coefficients: unit %0d macro %0d, write command ends after %0d ring cycles, read after %0d",
               units[k], macros[k], write_cycles, read_cycles);
      if (write_cycles > COMMAND_RING_CYCLES || read_cycles > COMMAND_RING_CYCLES)
        fail($sformatf("command at unit %0d macro %0d pending for %0d and %0d ring cycles, at most %0d allowed",
                       units[k], macros[k], write_cycles, read_cycles, COMMAND_RING_CYCLES));
      coef_expect(units[k], macros[k], k % 4, 2, value);
    end
  endtask

  // Reads whose select changes in the same set as the command, far-echo unit against a slice
  task automatic check_same_set_reads();
    int macros [2][4];
    int phases [4];
    int taps [4];
    int values [4];
    int value;
    int cycles;
    int total [2];
    $display("coefficients: reads with the select in the command's set");
    macros = '{'{5, 6, 7, 8}, '{2, 3, 6, 5}};
    phases = '{0, 1, 2, 3};
    taps = '{1, 3, 0, 4};
    values = '{300, -500, 700, -900};
    ring.idle(20);
    for (int k = 0; k < 4; k++) begin
      coef_write(1, macros[0][k], phases[k], taps[k], values[k]);
      coef_write(4, macros[1][k], phases[k], taps[k], values[k]);
    end
    total = '{0, 0};
    for (int n = 0; n < 16; n++) begin
      for (int u = 0; u < 2; u++) begin
        same_set_read(u == 0 ? 1 : 4, macros[u][n % 4], phases[n % 4], taps[n % 4], value, cycles);
        if (value != values[n % 4])
          fail($sformatf("unit %0d macro %0d phase %0d tap %0d reads %0d with its select in the command's set, expected %0d",
                         u == 0 ? 1 : 4, macros[u][n % 4], phases[n % 4], taps[n % 4], value, values[n % 4]));
        total[u] += cycles;
      end
    end
    // Every unit ends a command within eight core cycles, less than one ring cycle.
    $display("coefficients: 16 reads taken after %0d ring cycles from slice B, %0d from the far-echo unit",
             total[0], total[1]);
    if (total[1] > total[0] + 16)
      fail($sformatf("far-echo reads took %0d ring cycles against %0d for slice B", total[1], total[0]));
  endtask

  task automatic run_adc_gaps();
    logic [4:0] changed;
    load_case(0);
    if (case_pending) begin
      run_case();
    end else begin
      default_channel();
      add_setup(ADDR_ADAPT_ENABLE, 16'h001F);
      bring_up();
    end
    noise_amplitude = 2;
    start_traffic();
    reg_write(ADDR_ADAPT_ENABLE, 16'h001F);
    wait_edges(1500);

    $display("adc_gaps: long gap in adc_valid");
    adc_on = 0;
    wait_edges(100);
    take_snapshot();
    wait_edges(1500);
    snapshot_changes(changed);
    if (changed != 5'b00000)
      fail("coefficients or gain terms moved with no valid ADC sample");
    adc_on = 1;
    wait_edges(1500);
    snapshot_changes(changed);
    if (changed[3:0] == 4'b0000)
      fail("no coefficient adapts after the gap");

    $display("adc_gaps: single-cycle gaps");
    adc_drop_period = 7;
    wait_edges(700);
    adc_drop_period = 0;
    wait_edges(50);
  endtask

  // run selection and watchdog

  initial begin
    int watchdog_us;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    if (!$value$plusargs("then=%s", then_name))
      then_name = "";
    case_folder = {"tests/cases/", test_name};
    void'($value$plusargs("case=%s", case_folder));
    watchdog_us = test_name == "reset_operands" || then_name == "reset_operands" ? 400 : 100;
    fork
      begin
        #(watchdog_us * 1us);
        fail("watchdog");
      end
    join_none
    $display("%s: started", test_name);
    run_requested = 1;
    wait (run_done);
    if (then_name != "") begin
      $display("%s: done, %s follows", test_name, then_name);
      then_requested = 1;
      wait (then_done);
    end
    wait_edges(4);
    $display("BENCH PASS");
    $finish;
  end

  // Each run sits in its own process, which keeps the compiled processes small.
  initial begin
    wait (run_requested);
    if (test_name == "workload") begin
      run_workload();
      run_done = 1;
    end
  end

  initial begin
    wait (run_requested);
    if (test_name == "converge" || test_name == "fullscale") begin
      run_case_only(test_name);
      run_done = 1;
    end
  end

  initial begin
    wait (run_requested);
    if (test_name == "adc_gaps") begin
      run_adc_gaps();
      run_done = 1;
    end
  end

  initial begin
    wait (run_requested);
    if (test_name == "registers") begin
      run_registers();
      run_done = 1;
    end
  end

  initial begin
    wait (run_requested);
    if (test_name == "core_reset") begin
      run_core_reset();
      run_done = 1;
    end
  end

  initial begin
    wait (run_requested);
    if (test_name == "ring_reset") begin
      run_ring_reset();
      run_done = 1;
    end
  end

  initial begin
    wait (run_requested);
    if (test_name == "cadence") begin
      run_cadence();
      run_done = 1;
    end
  end

  initial begin
    wait (run_requested);
    if (test_name == "meter") begin
      run_meter();
      run_done = 1;
    end
  end

  initial begin
    wait (run_requested);
    if (test_name == "far_window") begin
      run_far_window();
      run_done = 1;
    end
  end

  initial begin
    wait (run_requested);
    if (test_name == "adapt_control") begin
      run_adapt_control();
      run_done = 1;
    end
  end

  initial begin
    wait (run_requested);
    if (test_name == "coefficients") begin
      run_coefficients();
      run_done = 1;
    end
  end

  // Runs that can also follow another run, named by +then=
  initial begin
    wait (run_requested);
    if (test_name == "settings_reset") begin
      run_settings_reset();
      run_done = 1;
    end else if (then_name == "settings_reset") begin
      wait (then_requested);
      run_settings_reset();
      then_done = 1;
    end
  end

  initial begin
    wait (run_requested);
    if (test_name == "coarse_delay") begin
      run_coarse_delay();
      run_done = 1;
    end else if (then_name == "coarse_delay") begin
      wait (then_requested);
      run_coarse_delay();
      then_done = 1;
    end
  end

  initial begin
    wait (run_requested);
    if (test_name == "reset_command") begin
      run_reset_command();
      run_done = 1;
    end else if (then_name == "reset_command") begin
      wait (then_requested);
      run_reset_command();
      then_done = 1;
    end
  end

  initial begin
    wait (run_requested);
    if (test_name == "reset_operands") begin
      run_reset_operands();
      run_done = 1;
    end else if (then_name == "reset_operands") begin
      wait (then_requested);
      run_reset_operands();
      then_done = 1;
    end
  end

  initial begin
    wait (run_requested);
    if (test_name == "reset_settings") begin
      run_reset_settings();
      run_done = 1;
    end else if (then_name == "reset_settings") begin
      wait (then_requested);
      run_reset_settings();
      then_done = 1;
    end
  end

  initial begin
    wait (run_requested);
    if (!(then_name inside {"", "settings_reset", "coarse_delay", "reset_command", "reset_settings", "reset_operands"}))
      fail($sformatf("unknown follow-on run '%s'", then_name));
  end

  initial begin
    wait (run_requested);
    if (!(test_name inside {"workload", "converge", "fullscale", "adc_gaps", "registers", "core_reset", "ring_reset",
                            "cadence", "meter", "far_window", "adapt_control", "coefficients", "settings_reset",
                            "coarse_delay", "reset_command", "reset_settings", "reset_operands"}))
      fail($sformatf("unknown run '%s'", test_name));
  end

  // runs that can follow another

  // A core reset returns the core's settings to their reset values, and the ring's values come back
  // with the first set sent after the node sees the core out of reset. A far-echo offset other than
  // 16 therefore moves the window again when that set arrives, and the window stays invalid until
  // offset + 19 symbols after it. The bound counts from the last STATUS read that still showed the
  // core in reset, taken when the read was sent.
  task automatic run_settings_reset();
    logic [15:0] status;
    int before_send;
    int polls;
    if (test_name == "settings_reset") begin
      default_channel();
      noise_amplitude = 2;
      bring_up();
    end
    for (int q = 0; q < 4; q++)
      far_mode[q] = 0;
    start_traffic();
    wait_edges(100);

    $display("settings_reset: offset 17 for pair A, written before a core reset in mid-traffic");
    reg_write(ADDR_FAR_OFFSET, 16'd17);
    wait_status(16'h0FF9, 16'h0FF8, 100, "window of pair A valid at offset 17");
    core_reset_request = 1;
    wait_edges(8);
    ring.idle(4);
    release_aligned = 1;
    core_reset_request = 0;
    @(posedge core_rst_n);
    #1ps;
    before_send = 0;
    status = 16'h0001;
    for (polls = 0; polls < 40 && status[0]; polls++) begin
      before_send = taken_late;
      reg_read(ADDR_STATUS, status);
    end
    if (status[0])
      fail("STATUS still shows the core in reset 40 reads after the release");
    $display("settings_reset: %0d symbols taken before the last read that showed the core in reset", before_send);
    symbols_after_reset(before_send + 35);
    ring.idle(20);
    expect_status(16'h0100, 16'h0000,
                  $sformatf("%0d symbols after the core reset, offset 17 sent after the release", before_send + 35));
    traffic_on = 1;
    wait_status(16'h0FF9, 16'h0FF8, 40, "window of pair A valid after the set");
    reg_expect(ADDR_FAR_OFFSET, 16'd17);
    reg_write(ADDR_FAR_OFFSET, 16'd16);
    wait_status(16'h0FF9, 16'h0FF8, 100, "window of pair A valid at offset 16");
    wait_edges(100);
  endtask

  // With one symbol on every pair, the twelve own coarse taps of a phase see the same level in every
  // update and stay equal. Loop-delay changes must keep them so: the regressors that the changed
  // delay selects between symbols are the same symbol.
  task automatic run_coarse_delay();
    int first;
    int value;
    int nonzero;
    if (test_name == "coarse_delay") begin
      default_channel();
      bring_up();
    end
    // Coarse step shift 8 with this noise keeps the loop stable and most updates away from zero.
    noise_amplitude = 6;
    reg_write(ADDR_ADAPT_ENABLE, 16'h0000);
    reg_write(ADDR_STEP, 16'hE788);
    reg_write(ADDR_LOOP_DELAY, 16'd8);

    $display("coarse_delay: core reset, then one symbol on every pair");
    start_traffic();
    core_reset_request = 1;
    wait_edges(8);
    constant_symbols = 1;
    constant_data = 16'h0000;
    core_reset_request = 0;
    @(posedge core_rst_n);
    wait_status(16'h0FF9, 16'h0FF8, 100, "slices ready with one symbol");
    reg_write(ADDR_ADAPT_ENABLE, 16'h0001);
    wait_edges(200);

    $display("coarse_delay: loop delay of pair A between 12 and 8 with coarse adaptation");
    for (int i = 0; i < 24; i++) begin
      reg_write(ADDR_LOOP_DELAY, 16'd12);
      ring.idle(3);
      reg_write(ADDR_LOOP_DELAY, 16'd8);
      ring.idle(3 + i % 3);
    end
    reg_write(ADDR_ADAPT_ENABLE, 16'h0000);
    ring.idle(20);

    nonzero = 0;
    for (int p = 0; p < 4; p++) begin
      coef_read(0, 0, p, 0, first);
      nonzero |= first;
      for (int tap = 1; tap < 12; tap++) begin
        coef_read(0, tap / 8, p, tap % 8, value);
        if (value != first)
          fail($sformatf("coarse tap %0d of slice A in phase %0d reads %0d, tap 0 reads %0d", tap, p, value, first));
      end
      $display("coarse_delay: own coarse taps of slice A in phase %0d all read %0d", p, first);
    end
    if (nonzero == 0)
      fail("no coarse tap of slice A adapted");
    constant_symbols = 0;
    reg_write(ADDR_STEP, 16'hE78E);
    wait_edges(100);
  endtask

  // Put the bench's own checks and stimulus back to plain traffic before a follow-on run
  task automatic plain_traffic();
    dac_mirror = 0;
    for (int q = 0; q < 4; q++)
      far_mode[q] = 0;
    constant_symbols = 0;
    adc_on = 1;
    adc_drop_period = 0;
    start_traffic();
  endtask

  // Write a command in ring cycle w, read STATUS in every ring cycle after it, and let core_rst_n fall
  // phase_ps after the edge of ring cycle w + d, for four ring cycles. The node answers a read at the
  // edge that takes it, from the registers as they stood before that edge. What software last saw
  // before the reset is the read answered at the last edge before the fall, or the command write
  // itself when d is 0.
  task automatic command_against_reset(input logic [15:0] code, input int d, input int phase_ps,
                                       output logic [15:0] prior, output logic [15:0] at_fall);
    wait_status(16'h0006, 16'h0000, 100, "settings or command pending before the command");
    agent_word = ring.request(1'b1, 2'd0, ADDR_COMMAND, code);
    fork
      agent(OP_STATUS_TRACE);
      begin
        wait (ring_in_valid);
        repeat (d + 1) @(posedge ring_clk);
        #(phase_ps * 1ps);
        core_reset_request = 1;
        begin_core_reset(edge_next);
        #40ns;
        core_reset_request = 0;
      end
    join
    if (agent_word[24])
      fail($sformatf("command %0d refused", code));
    prior = d > 0 ? status_trace[d - 1] : 16'h0004;
    at_fall = status_trace[d];
    wait (core_rst_n);
    ring.idle(10);
    wait_status(16'h00F8, 16'h00F8, 100, "slices and far echo ready after the core reset");
    wait_status(16'h0004, 16'h0000, 100, "command still pending after the core reset");
  endtask

  function automatic string status_text(input logic [15:0] status, input bit taken);
    if (!taken)
      return "none, the write itself";
    return $sformatf("%04h", status);
  endfunction

  function automatic string verdict(input bit wrong);
    if (wrong)
      return ", wrong";
    return "";
  endfunction

  // A command that the last STATUS read before a core reset showed pending runs after the reset, and
  // one that it showed finished does not run again
  task automatic run_reset_command();
    int phases [3];
    int value;
    int expected;
    int wrong;
    int resets;
    bit busy;
    bit result;
    bit missed;
    string outcome;
    logic [15:0] prior;
    logic [15:0] at_fall;
    logic [15:0] status;
    if (test_name == "reset_command") begin
      default_channel();
      noise_amplitude = 2;
      bring_up();
    end
    plain_traffic();
    reg_write(ADDR_ADAPT_ENABLE, 16'h0000);
    wait_status(16'h00FE, 16'h00F8, 100, "slices and far echo ready before the resets");
    phases = '{1300, 4900, 8700};
    wrong = 0;
    resets = 0;

    $display("reset_command: coefficient write 103 to slice D, macro 4, phase 0, tap 3 against a core reset");
    reg_write(ADDR_COEF_SELECT, coef_select(3, 4, 0, 3));
    reg_write(ADDR_COEF_DATA, 16'h0103);
    for (int d = 0; d <= 10; d++) begin
      foreach (phases[k]) begin
        command_against_reset(COMMAND_WRITE_COEF, d, phases[k], prior, at_fall);
        coef_read(3, 4, 0, 3, value);
        expected = prior[2] ? 16'h103 : 0;
        resets++;
        if (value != expected)
          wrong++;
        $display("reset_command: write, d %0d, fall %0.1f ns into the cycle, STATUS %s before the fall and %04h at it, tap reads %03h, expected %03h%s",
                 d, real'(phases[k]) / 1000.0, status_text(prior, d > 0), at_fall, value & 12'hFFF, expected,
                 verdict(value != expected));
      end
    end

    $display("reset_command: meter start on pair B, k = 6, against a core reset");
    reg_write(ADDR_METER_CONTROL, 16'h0061);
    for (int d = 0; d <= 10; d++) begin
      foreach (phases[k]) begin
        command_against_reset(COMMAND_START_METER, d, phases[k], prior, at_fall);
        busy = 0;
        result = 0;
        for (int i = 0; i < 40 && !result; i++) begin
          reg_read(ADDR_STATUS, status);
          busy |= status[12];
          result |= status[13];
        end
        resets++;
        missed = prior[2] ? !result : busy || result;
        wrong += missed;
        if (result)
          outcome = "a meter result";
        else if (busy)
          outcome = "the meter busy with no result";
        else
          outcome = "no meter run";
        $display("reset_command: meter, d %0d, fall %0.1f ns into the cycle, STATUS %s before the fall and %04h at it, %s after the reset%s",
                 d, real'(phases[k]) / 1000.0, status_text(prior, d > 0), at_fall, outcome, verdict(missed));
      end
    end
    if (wrong > 0)
      fail($sformatf("%0d of %0d commands met by a core reset ran against the last STATUS read before it",
                     wrong, resets));
    else
      $display("reset_command: %0d commands met by a core reset, each ran as the last STATUS read before it showed", resets);
  endtask

  // Write a command in ring cycle w and let core_rst_n fall phase_ps after the edge of ring cycle
  // w + d; the reset lasts 22 ring cycles. Software reads STATUS in every ring cycle and, once a read
  // shows [2:0] = 0 (or at once, when operand_blind is set), writes operand_words. The reads
  // answered before the fall are those answered at edges up to w + d. The command is pending at
  // the fall unless one of them shows [2] = 0. A second command among operand_words, when taken,
  // is pending at the fall unless it was written before it and the last of those reads after it
  // shows [2] = 0.
  task automatic operands_against_reset(input logic [15:0] code, input int d, input int phase_ps,
                                        output logic [15:0] prior, output bit first_pending,
                                        output bit second_pending);
    wait_status(16'h0006, 16'h0000, 100, "settings or command pending before the command");
    agent_word = ring.request(1'b1, 2'd0, ADDR_COMMAND, code);
    fork
      agent(OP_OPERAND_TRACE);
      begin
        wait (ring_in_valid);
        repeat (d + 1) @(posedge ring_clk);
        #(phase_ps * 1ps);
        core_reset_request = 1;
        begin_core_reset(edge_next);
        #220ns;
        core_reset_request = 0;
      end
    join
    if (agent_word[24])
      fail($sformatf("command %0d refused", code));
    prior = 16'h0004;
    first_pending = 1;
    for (int i = 0; i < d; i++) begin
      if (operand_slot_read[i]) begin
        prior = operand_trace[i];
        first_pending &= operand_trace[i][2];
      end
    end
    second_pending = 1;
    if (operand_count > 2) begin
      for (int i = operand_slot[2] + 1; i < d; i++)
        if (operand_slot_read[i])
          second_pending = operand_trace[i][2];
    end
    wait (core_rst_n);
    ring.idle(10);
    wait_status(16'h00F8, 16'h00F8, 100, "slices and far echo ready after the core reset");
    wait_status(16'h0006, 16'h0000, 100, "settings or command still pending after the core reset");
  endtask

  // A command run again after a core reset takes the operands that it was written with, and operands
  // written once STATUS [2:0] reads 0 go with the next command, for each command that takes operands
  task automatic run_reset_operands();
    int phases [3];
    int tap1;
    int tap2;
    int expected1;
    int expected2;
    int wrong;
    int resets;
    int codes_b;
    int codes_c;
    bit busy;
    bit result;
    bit missed;
    bit first_pending;
    bit second_pending;
    string outcome;
    logic [15:0] prior;
    logic [15:0] status;
    logic [15:0] meter_after [3];
    bit second;
    if (test_name == "reset_operands") begin
      default_channel();
      noise_amplitude = 2;
      bring_up();
    end
    plain_traffic();
    reg_write(ADDR_ADAPT_ENABLE, 16'h0000);
    wait_status(16'h00FE, 16'h00F8, 100, "slices and far echo ready before the resets");
    phases = '{1300, 4900, 6800};
    wrong = 0;
    resets = 0;

    // Write 113 to tap 1 of slice D, macro 4, phase 0; once STATUS shows no command, the operands
    // of a write of 224 to tap 2, alone or followed by that command; then the same operands written
    // in the two ring cycles after the command, after its set was sent
    for (int sweep = 0; sweep < 3; sweep++) begin
      second = sweep == 1;
      operand_blind = sweep == 2;
      $display("reset_operands: coefficient write 113 to slice D, macro 4, phase 0, tap 1 against a core reset, then the operands of tap 2%s",
               second ? " and a command" : operand_blind ? ", written in the next two ring cycles" : "");
      operand_words[0] = ring.request(1'b1, 2'd0, ADDR_COEF_SELECT, coef_select(3, 4, 0, 2));
      operand_words[1] = ring.request(1'b1, 2'd0, ADDR_COEF_DATA, 16'h0224);
      operand_words[2] = ring.request(1'b1, 2'd0, ADDR_COMMAND, COMMAND_WRITE_COEF);
      operand_count = second ? 3 : 2;
      for (int d = 0; d <= 10; d++) begin
        foreach (phases[k]) begin
          reg_write(ADDR_COEF_SELECT, coef_select(3, 4, 0, 1));
          reg_write(ADDR_COEF_DATA, 16'h0113);
          operands_against_reset(COMMAND_WRITE_COEF, d, phases[k], prior, first_pending, second_pending);
          coef_read(3, 4, 0, 1, tap1);
          coef_read(3, 4, 0, 2, tap2);
          expected1 = first_pending ? 16'h113 : 0;
          expected2 = second && !operand_refused[2] && second_pending ? 16'h224 : 0;
          resets++;
          missed = tap1 != expected1 || tap2 != expected2;
          wrong += missed;
          $display("reset_operands: write, d %0d, fall %0.1f ns into the cycle, STATUS %s before the fall, %s, taps 1 and 2 read %03h %03h, expected %03h %03h%s",
                   d, real'(phases[k]) / 1000.0, status_text(prior, prior !== 16'h0004),
                   !second ? "operands written" :
                   operand_refused[2] ? "second command refused" :
                   $sformatf("second command taken %0d ring cycles after the first", operand_slot[2] + 1),
                   tap1 & 12'hFFF, tap2 & 12'hFFF, expected1, expected2, verdict(missed));
        end
      end
    end

    // Meter start on pair B with k = 6; once STATUS shows no command, METER_CONTROL names pair C
    // (k = 6) or k = 15 (pair B). With every coefficient cleared by the reset and adaptation off, a
    // pair's DAC codes after the reset are 0 unless the meter probes it, and a window of 2^15 cycles
    // gives no result within the 40 reads below.
    meter_after = '{16'h0062, 16'h00F1, 16'h0062};
    foreach (meter_after[m]) begin
      operand_blind = m == 2;
      $display("reset_operands: meter start on pair B, k = 6, against a core reset, then METER_CONTROL %04h%s", meter_after[m],
               operand_blind ? " in the next ring cycle" : "");
      operand_words[0] = ring.request(1'b1, 2'd0, ADDR_METER_CONTROL, meter_after[m]);
      operand_count = 1;
      for (int d = 0; d <= 10; d++) begin
        foreach (phases[k]) begin
          reg_write(ADDR_METER_CONTROL, 16'h0061);
          operands_against_reset(COMMAND_START_METER, d, phases[k], prior, first_pending, second_pending);
          busy = 0;
          result = 0;
          for (int i = 0; i < 40 && !result; i++) begin
            reg_read(ADDR_STATUS, status);
            busy |= status[12];
            result |= status[13];
          end
          wait_past(release_edge + 600);
          codes_b = 0;
          codes_c = 0;
          for (int e = release_edge; e < release_edge + 600; e++) begin
            if (log_dac_valid[e & LOG_MASK]) begin
              codes_b += signed_field(64'(log_dac_data[e & LOG_MASK]), 7, 7) != 0;
              codes_c += signed_field(64'(log_dac_data[e & LOG_MASK]), 14, 7) != 0;
            end
          end
          resets++;
          missed = first_pending ? !result || codes_b == 0 || codes_c != 0 : busy || result || codes_b != 0 || codes_c != 0;
          wrong += missed;
          if (result)
            outcome = "a meter result";
          else if (busy)
            outcome = "the meter busy with no result";
          else
            outcome = "no meter run";
          $display("reset_operands: meter, d %0d, fall %0.1f ns into the cycle, STATUS %s before the fall, %s after the reset, %0d and %0d codes of pairs B and C not 0 in 600 cycles from it%s",
                   d, real'(phases[k]) / 1000.0, status_text(prior, prior !== 16'h0004), outcome,
                   codes_b, codes_c, verdict(missed));
        end
      end
    end
    operand_blind = 0;
    if (wrong > 0)
      fail($sformatf("%0d of %0d commands met by a core reset ran with other operands than they were written with",
                     wrong, resets));
    else
      $display("reset_operands: %0d commands met by a core reset, each ran with its own operands or not at all", resets);
  endtask

  task automatic wait_transfer();
    wait_status(16'h0002, 16'h0000, 100, "settings transfer pending");
  endtask

  // Send one more set than the plain variant, with a setting that no case here uses
  task automatic extra_set(input bit extra);
    if (extra) begin
      reg_write(ADDR_STEP_FAR, 16'h00A9);
      wait_transfer();
    end
  endtask

  // Ring reset with nothing in flight, from which both variants of a case count their sets
  task automatic quiet_ring_reset();
    ring.assert_reset();
    ring.idle(2);
    ring.release_reset();
    ring.idle(10);
    wait_status(16'h00FE, 16'h00F8, 100, "slices ready and no transfer pending after a ring reset");
  endtask

  // Ring reset of three ring cycles; gives the core edge at which it was asserted
  task automatic short_ring_reset(output int first_edge);
    ring.assert_reset();
    first_edge = edge_next;
    ring.idle(2);
    ring.release_reset();
    ring.idle(10);
    wait_status(16'h00FE, 16'h00F8, 100, "status back after the ring reset");
  endtask

  task automatic wait_past(input int edge_index);
    while (edge_next <= edge_index)
      wait_edges(1);
  endtask

  // Meter run finished, DAC codes all 0, adc_valid low, then a ring reset
  task automatic reset_settings_meter(input bit extra, output bit wrong);
    logic [15:0] status;
    logic [15:0] status_before;
    logic [15:0] lag_before;
    logic [15:0] gain_before;
    logic [15:0] lag;
    logic [15:0] gain;
    int first_edge;
    int codes;
    bit busy;
    bit result_lost;
    string meter_state;
    quiet_ring_reset();
    core_reset_request = 1;
    wait_edges(8);
    ring.idle(4);
    core_reset_request = 0;
    wait (core_rst_n);
    ring.idle(10);
    wait_status(16'h00FE, 16'h00F8, 100, "slices ready after the core reset");
    reg_write(ADDR_METER_CONTROL, 16'h0061);
    wait_transfer();
    extra_set(extra);
    command(COMMAND_START_METER);
    wait_status(16'h3000, 16'h2000, 200, "meter result before the ring reset");
    reg_read(ADDR_STATUS, status_before);
    reg_read(ADDR_METER_LAG, lag_before);
    reg_read(ADDR_METER_GAIN, gain_before);
    adc_on = 0;
    wait_edges(20);

    short_ring_reset(first_edge);
    busy = 0;
    result_lost = 0;
    for (int i = 0; i < 30; i++) begin
      reg_read(ADDR_STATUS, status);
      busy |= status[12];
      result_lost |= status[13] != status_before[13];
    end
    reg_read(ADDR_METER_LAG, lag);
    reg_read(ADDR_METER_GAIN, gain);
    wait_past(first_edge + 200);
    codes = 0;
    for (int e = first_edge; e < first_edge + 200; e++)
      if (signed_field(64'(log_dac_data[e & LOG_MASK]), 7, 7) != 0 || !log_dac_valid[e & LOG_MASK])
        codes++;
    wrong = codes > 0 || busy || result_lost || lag != lag_before || gain != gain_before;
    meter_state = "idle";
    if (busy)
      meter_state = "busy again";
    $display("reset_settings: meter, %0d extra set, %0d codes of pair B not 0 in 200 cycles from the reset, meter %s, METER_LAG %0d then %0d, METER_GAIN %03h then %03h%s",
             extra, codes, meter_state, lag_before, lag, gain_before, gain, verdict(wrong));
    adc_on = 1;
  endtask

  // Fine adaptation on, a coefficient read of slice A, adc_valid low, then a ring reset
  task automatic reset_settings_read(input bit extra, output bit wrong);
    logic [15:0] earlier;
    logic [15:0] prior;
    logic [15:0] now;
    logic [15:0] changed;
    int first_edge;
    bit done;
    quiet_ring_reset();
    reg_write(ADDR_ADAPT_ENABLE, 16'h0004);
    wait_transfer();
    reg_write(ADDR_COEF_SELECT, coef_select(0, 4, 0, 0));
    wait_transfer();
    extra_set(extra);
    reg_read(ADDR_COEF_READ, earlier);
    command(COMMAND_READ_COEF);
    wait_command_idle();
    done = 0;
    for (int i = 0; i < 40 && !done; i++) begin
      reg_read(ADDR_COEF_READ, now);
      done = now[15] != earlier[15];
    end
    if (!done)
      fail("COEF_READ did not toggle after the read command");
    wait_edges(3000);
    adc_on = 0;
    wait_edges(20);
    reg_read(ADDR_COEF_READ, prior);

    short_ring_reset(first_edge);
    changed = prior;
    for (int i = 0; i < 30; i++) begin
      reg_read(ADDR_COEF_READ, now);
      if (now != prior && changed == prior)
        changed = now;
    end
    wrong = changed != prior;
    $display("reset_settings: read, %0d extra set, COEF_READ %04h before the reset and %04h after it%s",
             extra, prior, changed, verdict(wrong));
    adc_on = 1;
  endtask

  // Coarse adaptation on, a coefficient write to slice D that adapts away, adc_valid low, then a ring reset
  task automatic reset_settings_write(input bit extra, output bit wrong);
    int reference [4];
    int first_edge;
    int jumps;
    int code;
    int value;
    quiet_ring_reset();
    reg_write(ADDR_ADAPT_ENABLE, 16'h0001);
    wait_transfer();
    reg_write(ADDR_COEF_SELECT, coef_select(3, 1, 0, 1));
    wait_transfer();
    reg_write(ADDR_COEF_DATA, 16'(-74 & 12'hFFF));
    wait_transfer();
    extra_set(extra);
    command(COMMAND_WRITE_COEF);
    wait_command_idle();
    wait_edges(4000);

    // Freeze the taps and hold every symbol, so that the codes of pair D repeat in every frame.
    // Level 15 on pair D puts a change of two or more in tap 9 on its code.
    adc_on = 0;
    constant_symbols = 1;
    constant_data = 16'h7000;
    wait_edges(100);
    for (int e = edge_next - 34; e < edge_next - 2; e++) begin
      code = signed_field(64'(log_dac_data[e & LOG_MASK]), 21, 7);
      if (e < edge_next - 30)
        reference[e % 4] = code;
      else if (code != reference[e % 4])
        fail($sformatf("bench: DAC code %0d of pair D at edge %0d, %0d four edges before with frozen taps",
                       code, e - release_edge, reference[e % 4]));
    end

    short_ring_reset(first_edge);
    wait_past(first_edge + 200);
    jumps = 0;
    for (int e = first_edge; e < first_edge + 200; e++)
      if (signed_field(64'(log_dac_data[e & LOG_MASK]), 21, 7) != reference[e % 4] || !log_dac_valid[e & LOG_MASK])
        jumps++;
    coef_read(3, 1, 0, 1, value);
    wrong = jumps > 0 || value == -74;
    $display("reset_settings: write, %0d extra set, codes of pair D %0d %0d %0d %0d in each frame before the reset, %0d other codes in 200 cycles from it, tap reads %0d after it%s",
             extra, reference[0], reference[1], reference[2], reference[3], jumps, value, verdict(wrong));
    constant_symbols = 0;
    adc_on = 1;
  endtask

  // A ring reset runs no command and applies no earlier setting, whatever the count of sets before it
  task automatic run_reset_settings();
    bit wrong;
    int misses;
    if (test_name == "reset_settings") begin
      default_channel();
      noise_amplitude = 2;
      bring_up();
    end
    plain_traffic();
    wait_edges(100);
    misses = 0;

    $display("reset_settings: meter result before a ring reset");
    for (int extra = 0; extra < 2; extra++) begin
      reset_settings_meter(extra[0], wrong);
      misses += wrong;
    end

    $display("reset_settings: coefficient read before a ring reset");
    for (int extra = 0; extra < 2; extra++) begin
      reset_settings_read(extra[0], wrong);
      misses += wrong;
    end

    $display("reset_settings: coefficient write before a ring reset");
    for (int extra = 0; extra < 2; extra++) begin
      reset_settings_write(extra[0], wrong);
      misses += wrong;
    end
    if (misses > 0)
      fail($sformatf("%0d of 6 ring resets ran a command or setting sent before them", misses));
    else
      wait_edges(100);
  endtask

endmodule
