// Handshake capture timing
`timescale 1ns / 1fs

module handshake_tb;

  localparam real CORE_PERIOD = 0.937;
  localparam real RING_PERIOD = 10.0;
  localparam real RING_OFFSET = 3.1415926536;
  localparam real BOUND = 0.937;  // set_max_delay of both crossings
  localparam real SAMPLE_DELAY = 0.001;
  localparam int HANDSHAKES = 2;
  localparam int SWEEPS = 4;
  localparam int WORST = 5;
  localparam int DEFAULTS_CYCLES = 4;  // ring cycles from a ring reset's end to the defaults in the core
  localparam int SHOWN = 10;
  localparam int ROUND_CYCLES = 12;
  localparam int STATUS = 0;
  localparam int SETTINGS = 1;
  localparam int POWER_UP = 0;
  localparam int CORE_SWEEP = 1;
  localparam int RING_SWEEP = 2;
  localparam int BOTH_SWEEP = 3;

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
  logic        ring_in_valid;
  logic [31:0] ring_in_data;
  logic        ring_out_valid;
  logic [31:0] ring_out_data;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [11:0] scan_in = '0;
  logic [11:0] scan_out;

  echo_canceller dut (.*);

  // Run both clocks, the ring clock from an offset that shares no ratio with the core period
  initial forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    #(RING_OFFSET);
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  // Change the status in every core cycle and the settings in every ring cycle
  logic [31:0] core_count = '0;
  logic [31:0] ring_count = '0;

  always @(posedge core_clk) core_count <= core_count + 32'd1;
  always @(posedge ring_clk) ring_count <= ring_count + 32'd1;

  initial begin
    force dut.u_status_transfer.core_status = {core_count[24:0], {3{core_count}}};
    force dut.u_settings_transfer.ring_settings = {ring_count[10:0], {5{ring_count}}};
    force dut.u_settings_transfer.ring_settings_written = 1'b1;
  end

  // Send every set of the ring sweep with a coefficient read of slice A, macro 0, so that a set in
  // flight at the reset also holds back its acknowledgement while the command runs
  initial begin
    wait (sweep == RING_SWEEP);
    force dut.u_settings_transfer.ring_settings = {ring_count[10:0], {5{ring_count}}} & ~(171'hFFF << 147);
    force dut.u_settings_transfer.ring_command_pending = 1'b1;
    force dut.u_settings_transfer.ring_command = 3'b100;
    wait (sweep != RING_SWEEP);
    force dut.u_settings_transfer.ring_settings = {ring_count[10:0], {5{ring_count}}};
    release dut.u_settings_transfer.ring_command_pending;
    release dut.u_settings_transfer.ring_command;
  end

  // Time the last change of each held bus
  realtime status_change = 0.0;
  realtime status_change_before = 0.0;
  realtime settings_change = 0.0;
  realtime settings_change_before = 0.0;

  always @(dut.u_status_transfer.held) begin
    status_change_before = status_change;
    status_change = $realtime;
  end

  always @(dut.u_settings_transfer.held) begin
    settings_change_before = settings_change;
    settings_change = $realtime;
  end

  string handshake_names [HANDSHAKES] = '{"status", "settings"};
  string sweep_names [SWEEPS] = '{"power-up", "core_rst_n", "ring_rst_n", "both resets"};

  // Pulse under way, to which each capture is counted
  int sweep = POWER_UP;
  int core_width = 0;
  int ring_width = 0;
  int phase = 0;

  // Results by handshake and sweep, and the closest captures of each
  int      captures [HANDSHAKES][SWEEPS];
  int      under [HANDSHAKES][SWEEPS];
  int      under_width_low [HANDSHAKES][SWEEPS];
  int      under_width_high [HANDSHAKES][SWEEPS];
  realtime worst_gap [HANDSHAKES][SWEEPS][WORST];
  int      worst_core_width [HANDSHAKES][SWEEPS][WORST];
  int      worst_ring_width [HANDSHAKES][SWEEPS][WORST];
  int      worst_phase [HANDSHAKES][SWEEPS][WORST];
  int      worst_count [HANDSHAKES][SWEEPS];

  function automatic string pulse_name(input int which, input int core_ns, input int ring_ns,
                                       input int at_phase);
    case (which)
      POWER_UP:   return "at power-up";
      CORE_SWEEP: return $sformatf("core %0d ns phase %0d", core_ns, at_phase);
      RING_SWEEP: return $sformatf("ring %0d ns phase %0d", ring_ns, at_phase);
      default:    return $sformatf("core %0d ns, ring %0d ns phase %0d", core_ns, ring_ns, at_phase);
    endcase
  endfunction

  function automatic int pulse_width();
    return sweep == RING_SWEEP ? ring_width : core_width;
  endfunction

  function automatic void record(input int handshake, input realtime gap);
    int slot;
    captures[handshake][sweep]++;
    if (gap < BOUND) begin
      if (under[handshake][sweep] == 0 || pulse_width() < under_width_low[handshake][sweep]) begin
        under_width_low[handshake][sweep] = pulse_width();
      end
      if (under[handshake][sweep] == 0 || pulse_width() > under_width_high[handshake][sweep]) begin
        under_width_high[handshake][sweep] = pulse_width();
      end
      under[handshake][sweep]++;
      if (under[handshake][sweep] <= SHOWN) begin
        $display("handshake-check: %s captured %0.0f ps after a change (%s) at %0.3f us",
                 handshake_names[handshake], gap * 1000.0, pulse_name(sweep, core_width, ring_width, phase),
                 $realtime / 1000.0);
      end
    end

    // Keep the closest captures in order, the closest first
    slot = worst_count[handshake][sweep];
    while (slot > 0 && gap < worst_gap[handshake][sweep][slot - 1]) begin
      if (slot < WORST) begin
        worst_gap[handshake][sweep][slot] = worst_gap[handshake][sweep][slot - 1];
        worst_core_width[handshake][sweep][slot] = worst_core_width[handshake][sweep][slot - 1];
        worst_ring_width[handshake][sweep][slot] = worst_ring_width[handshake][sweep][slot - 1];
        worst_phase[handshake][sweep][slot] = worst_phase[handshake][sweep][slot - 1];
      end
      slot--;
    end
    if (slot < WORST) begin
      worst_gap[handshake][sweep][slot] = gap;
      worst_core_width[handshake][sweep][slot] = core_width;
      worst_ring_width[handshake][sweep][slot] = ring_width;
      worst_phase[handshake][sweep][slot] = phase;
      if (worst_count[handshake][sweep] < WORST) begin
        worst_count[handshake][sweep]++;
      end
    end
  endfunction

  // Capture the status on a ring edge with a new toggle, the ring side out of reset. Decide on
  // the values before the edge, and measure only after the edge's own updates, so that a change
  // of the held bus at the edge itself counts as none.
  always @(posedge ring_clk) begin
    realtime now;
    if (dut.u_status_transfer.ring_rst_n
        && dut.u_status_transfer.request_ring != dut.u_status_transfer.acknowledge) begin
      now = $realtime;
      #(SAMPLE_DELAY);
      record(STATUS, now - (status_change <= now ? status_change : status_change_before));
    end
  end

  // Time a ring reset's end, the second ring edge that samples ring_rst_n high
  realtime ring_reset_end = 0.0;
  bit      defaults_waiting = 0;
  realtime defaults_worst = 0.0;
  int      defaults_worst_width = 0;
  int      defaults_worst_phase = 0;
  int      defaults_count = 0;
  int      ring_high_edges = 0;

  always @(negedge ring_rst_n) ring_high_edges = 0;

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_high_edges = 0;
    end else if (ring_high_edges < 2) begin
      ring_high_edges++;
      if (ring_high_edges == 2 && sweep == RING_SWEEP) begin
        ring_reset_end = $realtime;
        defaults_waiting = 1;
      end
    end
  end

  // Take the settings on a core edge with a new toggle, the core side out of reset. In the ring
  // sweep, time the first set sent after the reset's end, which carries the defaults or follows them.
  always @(posedge core_clk) begin
    realtime now;
    realtime changed;
    if (dut.u_settings_transfer.take && dut.u_settings_transfer.core_rst_n) begin
      now = $realtime;
      #(SAMPLE_DELAY);
      changed = settings_change <= now ? settings_change : settings_change_before;
      record(SETTINGS, now - changed);
      if (defaults_waiting && changed > ring_reset_end) begin
        defaults_waiting = 0;
        defaults_count++;
        if (now - ring_reset_end > defaults_worst) begin
          defaults_worst = now - ring_reset_end;
          defaults_worst_width = ring_width;
          defaults_worst_phase = phase;
        end
      end
    end
  end

  // Sweep sizes and the wait after each pulse
  int widths = 60;
  int phases = 40;
  real settle = 200.0;
  real power_up = 200.0;

  // Pulse one or both resets at a phase against the ring clock, then let the handshakes run
  task automatic pulse(input int core_ns, input int ring_ns, input int at_phase);
    core_width = core_ns;
    ring_width = ring_ns;
    phase = at_phase;

    // Start the phases in different ring cycles of the handshake rounds, which last three ring
    // cycles for the status and four for the settings, so the pulses meet every point of a round
    @(posedge ring_clk);
    repeat (at_phase % ROUND_CYCLES) @(posedge ring_clk);
    #((at_phase + 0.5) * RING_PERIOD / phases);
    if (core_ns > 0 && ring_ns > 0) begin
      fork
        begin
          core_rst_n = 1'b0;
          #(core_ns);
          core_rst_n = 1'b1;
        end
        begin
          #(core_ns / 2.0);
          ring_rst_n = 1'b0;
          #(ring_ns);
          ring_rst_n = 1'b1;
        end
      join
    end else if (core_ns > 0) begin
      core_rst_n = 1'b0;
      #(core_ns);
      core_rst_n = 1'b1;
    end else begin
      ring_rst_n = 1'b0;
      #(ring_ns);
      ring_rst_n = 1'b1;
    end
    #(settle);
  endtask

  task automatic run_sweep(input int which, input string name);
    sweep = which;
    $display("handshake-check: %s sweep, widths 1 to %0d ns at %0d phases %0.0f ps apart, at %0.1f us", name,
             widths, phases, RING_PERIOD / phases * 1000.0, $realtime / 1000.0);
    for (int width = 1; width <= widths; width++) begin
      for (int at_phase = 0; at_phase < phases; at_phase++) begin
        case (which)
          CORE_SWEEP: pulse(width, 0, at_phase);
          RING_SWEEP: pulse(0, width, at_phase);
          default:    pulse(width, widths + 1 - width, at_phase);
        endcase
      end
    end
    $display("handshake-check: %s sweep done, %0d status and %0d settings captures, %0d and %0d under %0.0f ps",
             name, captures[STATUS][which], captures[SETTINGS][which], under[STATUS][which],
             under[SETTINGS][which], BOUND * 1000.0);
  endtask

  function automatic string pulse_text(input int handshake, input int which, input int slot);
    return $sformatf("%0.0f ps (%s)", worst_gap[handshake][which][slot] * 1000.0,
                     pulse_name(which, worst_core_width[handshake][which][slot],
                                worst_ring_width[handshake][which][slot], worst_phase[handshake][which][slot]));
  endfunction

  // Print one line a handshake and sweep, and list what fails
  function automatic string summarize();
    string line;
    string failures = "";
    for (int handshake = 0; handshake < HANDSHAKES; handshake++) begin
      for (int which = 0; which < SWEEPS; which++) begin
        line = $sformatf("handshake-check: %s, %s: %0d captures", handshake_names[handshake],
                         sweep_names[which], captures[handshake][which]);
        if (captures[handshake][which] == 0) begin
          $display("%s, none to measure", line);
          failures = {failures, $sformatf(", %s %s without captures", handshake_names[handshake],
                                          sweep_names[which])};
          continue;
        end
        line = $sformatf("%s, closest %s, %0d under %0.0f ps", line, pulse_text(handshake, which, 0),
                         under[handshake][which], BOUND * 1000.0);
        if (under[handshake][which] > 0) begin
          failures = {failures, $sformatf(", %s %s %0d under the bound", handshake_names[handshake],
                                          sweep_names[which], under[handshake][which])};
          if (which != POWER_UP) begin
            line = $sformatf("%s, %s pulses of %0d to %0d ns", line, which == RING_SWEEP ? "ring" : "core",
                             under_width_low[handshake][which], under_width_high[handshake][which]);
          end
          line = {line, ", closest:"};
          for (int slot = 0; slot < worst_count[handshake][which]; slot++) begin
            if (worst_gap[handshake][which][slot] < BOUND) begin
              line = {line, slot == 0 ? " " : ", ", pulse_text(handshake, which, slot)};
            end
          end
        end
        $display("%s", line);
      end
    end
    return failures;
  endfunction

  initial begin
    string failures;
    real limit;
    void'($value$plusargs("widths=%d", widths));
    void'($value$plusargs("phases=%d", phases));
    void'($value$plusargs("settle_ns=%f", settle));

    // Stop a hung run at twice the longest the sweeps can take
    limit = 2.0 * (3.0 * widths * phases * (widths + ROUND_CYCLES * RING_PERIOD + settle) + 2.0 * power_up
             + 5.0 * settle);
    fork
      begin
        #(limit);
        $display("handshake-check: FAIL, watchdog at %0.1f us", $realtime / 1000.0);
        $fatal(1, "handshake-check: watchdog");
      end
    join_none

    // Keep the ring idle from a process. Ring inputs tied off as constants make the simulator's
    // build stop with an internal error in its gate optimization.
    ring_in_valid = 1'b0;
    ring_in_data = '0;

    // Hold both resets at power-up, release the ring side first
    $display("handshake-check: power-up, both resets for %0.0f ns", power_up);
    #(power_up);
    ring_rst_n = 1'b1;
    #(power_up / 2.0);
    core_rst_n = 1'b1;
    #(4.0 * settle);

    run_sweep(CORE_SWEEP, "core_rst_n");
    run_sweep(RING_SWEEP, "ring_rst_n");
    run_sweep(BOTH_SWEEP, "both resets");

    failures = summarize();
    $display("handshake-check: settings, ring_rst_n: %0d first sets after the reset's end, the latest %0.0f ps after it (%s), bound %0d ring cycles",
             defaults_count, defaults_worst * 1000.0, pulse_name(RING_SWEEP, 0, defaults_worst_width, defaults_worst_phase),
             DEFAULTS_CYCLES);
    if (defaults_count == 0) begin
      failures = {failures, ", no set after a ring reset's end"};
    end else if (defaults_worst > DEFAULTS_CYCLES * RING_PERIOD) begin
      failures = {failures, $sformatf(", a set reached the core %0.0f ps after a ring reset's end", defaults_worst * 1000.0)};
    end
    if (failures == "") begin
      $display("handshake-check: PASS");
    end else begin
      $display("handshake-check: FAIL%s", failures);
    end
    $finish;
  end

endmodule
