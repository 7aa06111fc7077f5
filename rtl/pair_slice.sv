// Pair slice

module pair_slice #(
  parameter int FINE_TAPS = 25,
  localparam int OWN_TAPS = FINE_TAPS - 15,
  localparam int FINE_MACROS = OWN_TAPS / 5 + 3,
  localparam int MACROS = FINE_MACROS + 4
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        test_mode,
  output logic [1:0]  scan_out,
  input  logic        sym_valid,
  input  logic [15:0] sym_data,
  input  logic [1:0]  sym_phase,
  input  logic        sym_hold,
  input  logic        adc_valid,
  input  logic [9:0]  adc_data,
  input  logic [13:0] far_data,
  output logic        dac_valid,
  output logic [6:0]  dac_data,
  output logic        rx_valid,
  output logic [11:0] rx_data,
  input  logic        cfg_coarse_enable,
  input  logic        cfg_truncation_enable,
  input  logic        cfg_fine_enable,
  input  logic        cfg_gain_enable,
  input  logic [3:0]  cfg_coarse_step,
  input  logic [3:0]  cfg_truncation_step,
  input  logic [3:0]  cfg_fine_step,
  input  logic [3:0]  cfg_gain_step,
  input  logic [3:0]  cfg_leak_step,
  input  logic [4:0]  cfg_loop_delay,
  input  logic [11:0] cfg_gain,
  input  logic        cfg_gain_load,
  input  logic        cfg_probe,
  input  logic        cfg_coef_write,
  input  logic        cfg_coef_read,
  input  logic [3:0]  cfg_coef_macro,
  input  logic [1:0]  cfg_coef_phase,
  input  logic [2:0]  cfg_coef_tap,
  input  logic [11:0] cfg_coef_data,
  output logic        sts_ready,
  output logic        sts_coef_done,
  output logic [11:0] sts_coef_data,
  output logic [11:0] sts_gain
);

  // Chains are stitched after placement
  assign scan_out = 2'b00;

  // Reset input register
  logic rst_n;

  always_ff @(posedge core_clk) begin
    rst_n <= core_rst_n;
  end

  // Control input registers
  logic       hold;
  logic [1:0] phase;
  logic       coarse_enable;
  logic       truncation_enable;
  logic       fine_enable;
  logic       gain_enable;
  logic       gain_load;
  logic       probe;
  logic       coef_write;
  logic       coef_read;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      hold <= 1'b0;
      phase <= '0;
      coarse_enable <= 1'b0;
      truncation_enable <= 1'b0;
      fine_enable <= 1'b0;
      gain_enable <= 1'b0;
      gain_load <= 1'b0;
      probe <= 1'b0;
      coef_write <= 1'b0;
      coef_read <= 1'b0;
    end else begin
      hold <= sym_hold;
      phase <= sym_phase;
      coarse_enable <= cfg_coarse_enable;
      truncation_enable <= cfg_truncation_enable;
      fine_enable <= cfg_fine_enable;
      gain_enable <= cfg_gain_enable;
      gain_load <= cfg_gain_load;
      probe <= cfg_probe;
      coef_write <= cfg_coef_write;
      coef_read <= cfg_coef_read;
    end
  end

  // Setting input registers
  logic [3:0]  coarse_step;
  logic [3:0]  truncation_step;
  logic [3:0]  fine_step;
  logic [3:0]  gain_step;
  logic [3:0]  leak_step;
  logic [4:0]  loop_delay;
  logic [11:0] gain_value;
  logic [3:0]  coef_macro;
  logic [1:0]  coef_phase;
  logic [2:0]  coef_tap;
  logic [11:0] coef_data;

  always_ff @(posedge core_clk) begin
    coarse_step <= cfg_coarse_step;
    truncation_step <= cfg_truncation_step;
    fine_step <= cfg_fine_step;
    gain_step <= cfg_gain_step;
    leak_step <= cfg_leak_step;
    loop_delay <= cfg_loop_delay;
    gain_value <= cfg_gain;
    coef_macro <= cfg_coef_macro;
    coef_phase <= cfg_coef_phase;
    coef_tap <= cfg_coef_tap;
    coef_data <= cfg_coef_data;
  end

  // Clear words 0 to 3 after reset, then take symbols
  logic [2:0] clear_count;
  logic       clearing;
  logic       accepting;

  assign clearing = clear_count != 3'd4;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      clear_count <= '0;
      accepting <= 1'b0;
    end else begin
      if (clearing) begin
        clear_count <= clear_count + 3'd1;
      end
      accepting <= !clearing;
    end
  end

  // Loop delay of the coming samples
  logic [4:0] delay_ahead;
  logic [4:0] delay_next;
  logic [4:0] filter_offset;
  logic [1:0] error_delay;
  logic [2:0] regressor_delay;
  logic       regressor_delay_changed;
  logic [4:0] update_wait;
  logic [4:0] leak_offset;

  // Delay of sample n is the value captured at edge n - 2. Every term of the
  // update of sample n takes that value, whichever edge computes it.
  assign delay_ahead = (loop_delay < 5'd2) ? 5'd2 : loop_delay;
  assign update_wait = 5'((6'(delay_ahead) + 6'd11) >> 2);
  assign error_delay = 2'(5'd0 - delay_ahead);

  always_ff @(posedge core_clk) begin
    delay_next <= delay_ahead;
    filter_offset <= delay_next - 5'd2;
    regressor_delay <= 3'(update_wait - 5'd3);
    regressor_delay_changed <= 3'(update_wait - 5'd3) != regressor_delay;
    leak_offset <= 5'((7'd3 * (7'(delay_next) + 7'd1) + 7'd2) >> 2);
  end

  // Sample ready pipeline
  logic       ready;
  logic [4:1] ready_delayed;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      ready_delayed <= '0;
    end else begin
      ready_delayed <= {ready_delayed[3:1], ready};
    end
  end

  assign sts_ready = ready;

  // Symbol history
  logic [FINE_TAPS-10:0][3:0] own_history;
  logic [2:0][10:0][3:0]      other_history;
  logic [23:0][3:0]      coarse_regressor;

  symbol_history #(
    .FINE_TAPS (FINE_TAPS)
  ) u_symbol_history (
    .clk                     (core_clk),
    .rst_n                   (rst_n),
    .scan_en                 (scan_en),
    .accepting               (accepting),
    .symbol_valid            (sym_valid),
    .symbol_data             (sym_data),
    .regressor_delay         (regressor_delay),
    .regressor_delay_changed (regressor_delay_changed),
    .own_symbols             (own_history),
    .other_symbols           (other_history),
    .coarse_regressor        (coarse_regressor),
    .ready                   (ready)
  );

  // Coefficient macros, read one edge ahead at ph(n-2) + 2
  logic [1:0]              read_address;
  logic [1:0]              read_address_taken;
  logic [1:0]              word_address;
  logic [MACROS-1:0][63:0] read_data;
  logic [MACROS-1:0][63:0] coefficient_words;
  logic [MACROS-1:0]       write_enable;
  logic [1:0]              write_address;
  logic [MACROS-1:0][63:0] write_data;

  assign read_address = phase + 2'd2;

  always_ff @(posedge core_clk) begin
    read_address_taken <= read_address;
    word_address <= read_address_taken;
  end

  for (genvar macro = 0; macro < MACROS; macro++) begin : g_macro
    coefficient_ram u_ram (
      .clk           (core_clk),
      .read_address  (read_address),
      .read_data     (read_data[macro]),
      .write_enable  (write_enable[macro]),
      .write_address (write_address),
      .write_data    (write_data[macro])
    );
  end

  // Coefficient register C
  always_ff @(posedge core_clk) begin
    coefficient_words <= read_data;
  end

  // Gate the adder trees of both filters while the slice is not ready.
  // Their sums then go stale, but they reach the ports only through the
  // sample-ready multiplexers, which pass zeros in those cycles.
  logic sum_clock;

  clock_gate u_sum_gate (
    .clk         (core_clk),
    .enable      (ready),
    .test_enable (scan_en),
    .gated_clk   (sum_clock)
  );

  // Coarse replica
  logic [2:0][3:0][3:0] coarse_other_symbols;
  logic [7:0]           truncation_error;

  always_comb begin
    for (int pair = 0; pair < 3; pair++) begin
      coarse_other_symbols[pair] = other_history[pair][3:0];
    end
  end

  coarse_replica u_coarse_replica (
    .clk               (core_clk),
    .sum_clk           (sum_clock),
    .rst_n             (rst_n),
    .coefficient_words (coefficient_words[2:0]),
    .own_symbols       (own_history[11:0]),
    .other_symbols     (coarse_other_symbols),
    .sample_ready      (ready_delayed[2]),
    .probe             (probe),
    .dac_valid         (dac_valid),
    .dac_code          (dac_data),
    .truncation_error  (truncation_error)
  );

  // Truncation filter
  logic [7:0][7:0] truncation_regressor;
  logic [12:0]     truncation_estimate;

  truncation_filter u_truncation_filter (
    .clk              (core_clk),
    .scan_en          (scan_en),
    .coefficient_word (coefficient_words[3]),
    .truncation_error (truncation_error),
    .filter_offset    (filter_offset),
    .update_delay     (delay_ahead),
    .update_regressor (truncation_regressor),
    .estimate         (truncation_estimate)
  );

  // Fine canceller
  logic [FINE_MACROS-1:0][59:0] fine_words;
  logic [2:0][4:0][3:0]         fine_other_symbols;
  logic [2:0][4:0][3:0]         fine_other_regressor;
  logic [15:0]                  fine_estimate;

  always_comb begin
    for (int macro = 0; macro < FINE_MACROS; macro++) begin
      fine_words[macro] = coefficient_words[4 + macro][59:0];
    end
    for (int pair = 0; pair < 3; pair++) begin
      fine_other_symbols[pair] = other_history[pair][4:0];
      fine_other_regressor[pair] = other_history[pair][10:6];
    end
  end

  fine_canceller #(
    .FINE_TAPS (FINE_TAPS)
  ) u_fine_canceller (
    .clk               (sum_clock),
    .coefficient_words (fine_words),
    .own_symbols       (own_history[OWN_TAPS-1:0]),
    .other_symbols     (fine_other_symbols),
    .estimate          (fine_estimate)
  );

  // Estimate and cancelled sample
  output_stage u_output_stage (
    .clk                 (core_clk),
    .rst_n               (rst_n),
    .fine_estimate       (fine_estimate),
    .truncation_estimate (truncation_estimate),
    .far_data            (far_data),
    .adc_valid           (adc_valid),
    .adc_data            (adc_data),
    .sample_ready        (ready_delayed[4]),
    .rx_valid            (rx_valid),
    .rx_data             (rx_data)
  );

  // Check that no stale sum reaches a sample-ready multiplexer. Each stage behind the
  // gate records the core cycle whose products it holds; a stage k deep is current only
  // when that is the cycle k edges back. Synthesis leaves the check out.
`ifndef SYNTHESIS
  // Trace none of the check, so that the power trace stays as it was.
  /* verilator tracing_off */
  if (1) begin : g_sum_check
    int unsigned core_cycle;
    int unsigned sum_cycle [1:3];

    always_ff @(posedge core_clk) begin
      core_cycle <= core_cycle + 1;
    end

    always_ff @(posedge sum_clock) begin
      sum_cycle[1] <= core_cycle;
      sum_cycle[2] <= sum_cycle[1];
      sum_cycle[3] <= sum_cycle[2];
    end

    // The DAC code takes the coarse sum (two stages) in a cycle with ready_delayed[2]; the
    // output stage registers the fine estimate (three stages) one cycle before it selects it
    // with ready_delayed[4].
    // Checked only once a reset has been seen: before it the ready pipeline holds whatever
    // the simulator starts it with (unknown, or random in the netlist simulations).
    bit reset_seen;

    initial reset_seen = 1'b0;

    always @(posedge core_clk) begin
      if (rst_n === 1'b0) begin
        reset_seen <= 1'b1;
      end
    end

    always @(posedge core_clk) begin
      if (reset_seen && !$isunknown({rst_n, ready_delayed[3:2]})) begin
        assert (!ready_delayed[2] || sum_cycle[2] == core_cycle - 2)
          else $error("pair_slice: stale coarse sum selected for the DAC code");
        assert (!(rst_n && ready_delayed[3]) || sum_cycle[3] == core_cycle - 3)
          else $error("pair_slice: stale fine estimate selected for the cancelled sample");
      end
    end
  end
  /* verilator tracing_on */
`endif

  // Coefficient update
  coefficient_update #(
    .FINE_TAPS (FINE_TAPS)
  ) u_coefficient_update (
    .clk                  (core_clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .clearing             (clearing),
    .clear_address        (clear_count[1:0]),
    .word_address         (word_address),
    .coefficient_words    (coefficient_words),
    .coarse_regressor     (coarse_regressor),
    .truncation_regressor (truncation_regressor),
    .own_fine_regressor   (own_history[OWN_TAPS+5:6]),
    .other_fine_regressor (fine_other_regressor),
    .error                (rx_data),
    .error_valid          (rx_valid),
    .error_delay          (error_delay),
    .hold                 (hold),
    .coarse_enable        (coarse_enable),
    .truncation_enable    (truncation_enable),
    .fine_enable          (fine_enable),
    .gain_enable          (gain_enable),
    .coarse_step          (coarse_step),
    .truncation_step      (truncation_step),
    .fine_step            (fine_step),
    .gain_step            (gain_step),
    .leak_step            (leak_step),
    .leak_offset          (leak_offset),
    .gain_value           (gain_value),
    .gain_load            (gain_load),
    .command_write        (coef_write),
    .command_read         (coef_read),
    .command_macro        (coef_macro),
    .command_phase        (coef_phase),
    .command_tap          (coef_tap),
    .command_data         (coef_data),
    .write_enable         (write_enable),
    .write_address        (write_address),
    .write_data           (write_data),
    .gain_term            (sts_gain),
    .command_done         (sts_coef_done),
    .command_result       (sts_coef_data)
  );

endmodule
