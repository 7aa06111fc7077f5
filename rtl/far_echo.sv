// Far-echo canceller

module far_echo (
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
  input  logic [3:0]  err_valid,
  input  logic [47:0] err_data,
  output logic [55:0] far_data,
  input  logic        cfg_far_enable,
  input  logic [3:0]  cfg_far_step,
  input  logic [43:0] cfg_far_offset,
  input  logic        cfg_coef_write,
  input  logic        cfg_coef_read,
  input  logic [3:0]  cfg_coef_macro,
  input  logic [1:0]  cfg_coef_phase,
  input  logic [2:0]  cfg_coef_tap,
  input  logic [11:0] cfg_coef_data,
  output logic        sts_ready,
  output logic [3:0]  sts_window_valid,
  output logic        sts_coef_done,
  output logic [11:0] sts_coef_data
);

  logic                  reset_q;
  logic [3:0][3:0]       sym_data_q;
  logic                  sym_hold_q;
  logic [3:0]            err_valid_q;
  logic [3:0][11:0]      err_data_q;
  logic                  cfg_far_enable_q;
  logic [3:0]            cfg_far_step_q;
  logic [3:0][10:0]      cfg_far_offset_q;
  logic                  cfg_coef_write_q;
  logic                  cfg_coef_read_q;
  logic [3:0]            cfg_coef_macro_q;
  logic [1:0]            cfg_coef_phase_q;
  logic [2:0]            cfg_coef_tap_q;
  logic [11:0]           cfg_coef_data_q;
  logic [1:0]            read_address;
  logic [3:0][1:0]       pair_read_address;
  logic [1:0]            read_address_used;
  logic [1:0]            coefficient_address;
  logic                  enable_word;
  logic [3:0]            shift_word;
  logic [14:0]           dither_mask;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0]           dither_value;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [14:0]           scaled_dither;
  logic [2:0]            startup;
  logic                  accept;
  logic [3:0]            take;
  logic [10:0]           count;
  logic                  update_enable;
  logic                  write_pending;
  logic                  read_pending;
  logic                  write_done;
  logic                  phase_match;
  logic                  write_fire;
  logic                  read_fire;
  logic [7:0]            substitute;
  logic [4:0]            substitute_tap;
  logic [3:0][1:0][59:0] coefficients;
  logic [59:0]           selected_word;
  logic [11:0]           selected_tap;
  logic [3:0][13:0]      estimate;
  logic [3:0]            window_valid;
  logic [3:0]            clearing;
  logic [3:0]            clear_idle;
  logic [1:0]            drain;
  logic                  gate_enable;
  logic                  update_clk;

  // Scan chains are stitched after placement
  assign scan_out = 2'b00;

  // Reset input register
  always_ff @(posedge core_clk) begin
    reset_q <= core_rst_n;
  end

  // Input registers
  always_ff @(posedge core_clk) begin
    if (!reset_q) begin
      sym_hold_q <= 1'b0;
      err_valid_q <= '0;
      cfg_far_enable_q <= 1'b0;
      cfg_coef_write_q <= 1'b0;
      cfg_coef_read_q <= 1'b0;
    end else begin
      sym_hold_q <= sym_hold;
      err_valid_q <= err_valid;
      cfg_far_enable_q <= cfg_far_enable;
      cfg_coef_write_q <= cfg_coef_write;
      cfg_coef_read_q <= cfg_coef_read;
    end
  end

  always_ff @(posedge core_clk) begin
    sym_data_q <= sym_data;
    err_data_q <= err_data;
    cfg_far_step_q <= cfg_far_step;
    cfg_far_offset_q <= cfg_far_offset;
    cfg_coef_macro_q <= cfg_coef_macro;
    cfg_coef_phase_q <= cfg_coef_phase;
    cfg_coef_tap_q <= cfg_coef_tap;
    cfg_coef_data_q <= cfg_coef_data;
  end

  // Phase input register, kept as the read address ph + 2 of two samples ahead.
  // Each pair's macros get a copy of their own, which the synthesis must keep apart
  // to hold the address fan-out short.
  always_ff @(posedge core_clk) begin
    read_address <= {~sym_phase[1], sym_phase[0]};
    for (int pair = 0; pair < 4; pair++) begin
      pair_read_address[pair] <= {~sym_phase[1], sym_phase[0]};
    end
  end

  // Address of the word in the coefficient registers
  always_ff @(posedge core_clk) begin
    read_address_used <= read_address;
    coefficient_address <= read_address_used;
  end

  // Enable and step, sampled at the read
  always_ff @(posedge core_clk) begin
    if (!reset_q) begin
      enable_word <= 1'b0;
    end else begin
      enable_word <= cfg_far_enable_q;
    end
  end

  // Dither mask and scale 15 - step of the word read
  always_ff @(posedge core_clk) begin
    shift_word <= ~cfg_far_step_q;
    dither_mask <= 15'((16'd1 << cfg_far_step_q) - 16'd1);
  end

  // Update dither
  dither_lfsr u_dither (
    .clk   (core_clk),
    .rst_n (reset_q),
    .value (dither_value)
  );

  assign scaled_dither = (dither_value[14:0] & dither_mask) << shift_word;

  // Take symbols once the clear after reset is done
  always_ff @(posedge core_clk) begin
    if (!reset_q) begin
      startup <= 3'd0;
    end else if (startup != 3'd5) begin
      startup <= startup + 3'd1;
    end
  end

  assign accept = (startup == 3'd5);

  // Symbol valid input register, one copy a pair, cleared until symbols are taken
  always_ff @(posedge core_clk) begin
    if (!reset_q || !accept) begin
      take <= '0;
    end else begin
      take <= {4{sym_valid}};
    end
  end

  always_ff @(posedge core_clk) begin
    if (!reset_q) begin
      count <= '0;
    end else if (take[0]) begin
      count <= count + 11'd1;
    end
  end

  assign update_enable = enable_word && !sym_hold_q;

  // Coefficient commands
  assign phase_match = (coefficient_address == cfg_coef_phase_q);
  assign write_fire = write_pending && phase_match && clear_idle[cfg_coef_macro_q[2:1]];
  assign read_fire = read_pending && phase_match;

  always_ff @(posedge core_clk) begin
    if (!reset_q) begin
      write_pending <= 1'b0;
      read_pending <= 1'b0;
      write_done <= 1'b0;
    end else begin
      write_pending <= cfg_coef_write_q || (write_pending && !write_fire);
      read_pending <= cfg_coef_read_q || (read_pending && !read_fire);
      write_done <= write_fire;
    end
  end

  always_comb begin
    substitute = '0;
    if (write_fire && !cfg_coef_macro_q[3]) begin
      substitute[cfg_coef_macro_q[2:0]] = 1'b1;
    end
  end

  assign substitute_tap = 5'd1 << cfg_coef_tap_q;

  assign selected_word = coefficients[cfg_coef_macro_q[2:1]][cfg_coef_macro_q[0]];

  always_comb begin
    case (cfg_coef_tap_q)
      3'd0: selected_tap = selected_word[11:0];
      3'd1: selected_tap = selected_word[23:12];
      3'd2: selected_tap = selected_word[35:24];
      3'd3: selected_tap = selected_word[47:36];
      3'd4: selected_tap = selected_word[59:48];
      default: selected_tap = '0;
    endcase
    if (cfg_coef_macro_q[3]) begin
      selected_tap = '0;
    end
  end

  // Update clock gate, held open three cycles after the last update is started
  always_ff @(posedge core_clk) begin
    if (!reset_q) begin
      drain <= 2'd0;
    end else if (enable_word || write_pending) begin
      drain <= 2'd3;
    end else if (drain != 2'd0) begin
      drain <= drain - 2'd1;
    end
  end

  assign gate_enable = enable_word || write_pending || (drain != 2'd0) || (|clearing) || !reset_q;

  clock_gate u_update_gate (
    .clk         (core_clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (update_clk)
  );

  // Pairs A to D
  for (genvar pair = 0; pair < 4; pair++) begin : g_pair
    far_pair u_pair (
      .clk                 (core_clk),
      .update_clk          (update_clk),
      .rst_n               (reset_q),
      .scan_en             (scan_en),
      .take                (take[pair]),
      .code                (sym_data_q[pair]),
      .count               (count),
      .offset              (cfg_far_offset_q[pair]),
      .read_address        (pair_read_address[pair]),
      .coefficient_address (coefficient_address),
      .update_enable       (update_enable),
      .error_valid         (err_valid_q[pair]),
      .error               (err_data_q[pair]),
      .scaled_dither       (scaled_dither),
      .step                (cfg_far_step_q),
      .substitute          (substitute[2 * pair +: 2]),
      .substitute_tap      (substitute_tap),
      .substitute_data     (cfg_coef_data_q),
      .coefficients        (coefficients[pair]),
      .estimate            (estimate[pair]),
      .window_valid        (window_valid[pair]),
      .clearing            (clearing[pair]),
      .clear_idle          (clear_idle[pair])
    );
  end

  // Output registers
  always_ff @(posedge core_clk) begin
    far_data <= estimate;
  end

  always_ff @(posedge core_clk) begin
    if (read_fire) begin
      sts_coef_data <= selected_tap;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!reset_q) begin
      sts_ready <= 1'b0;
      sts_window_valid <= '0;
      sts_coef_done <= 1'b0;
    end else begin
      sts_ready <= accept;
      sts_window_valid <= window_valid;
      sts_coef_done <= write_done || read_fire;
    end
  end

endmodule
