// Echo and NEXT canceller top

module echo_canceller (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        sym_valid,
  input  logic [15:0] sym_data,
  input  logic        adc_valid,
  input  logic [39:0] adc_data,
  output logic        dac_valid,
  output logic [27:0] dac_data,
  output logic        rx_valid,
  output logic [47:0] rx_data,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [31:0] ring_out_data,
  input  logic        scan_en,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [11:0] scan_out
);

  localparam int SETTINGS_WIDTH = 171;
  localparam int STATUS_WIDTH = 121;
  localparam logic [SETTINGS_WIDTH-1:0] SETTINGS_DEFAULTS = {12'h000, 12'h000, 4'hA, 2'd0, {4{11'd16}},
                                                             {4{12'h200}}, {4{5'd8}}, 8'hAA, 16'hE78E,
                                                             5'h00};
  // COEF_DATA, COEF_SELECT and METER_CONTROL, the operands of the commands, at the top of the set
  localparam int COMMAND_OPERAND_WIDTH = 30;

  // Resets
  logic core_reset_n;
  logic ring_reset_n;
  logic partition_reset_n;
  logic core_reset_ring_n;
  logic ring_reset_core_n;
  logic core_running_ring;
  logic core_in_reset_ring;
  logic [2:0] start_count;
  logic core_started;

  // Port registers
  logic        sym_valid_register;
  logic [15:0] sym_data_register;
  logic        adc_valid_register;
  logic [39:0] adc_data_register;

  // Phase tracker
  logic [1:0]  sym_phase;
  logic        sym_hold;
  logic [15:0] cadence_errors;
  logic [15:0] realignments;

  // Slice signals, pair A first
  logic [3:0][15:0] slice_sym_data;
  logic [3:0]       slice_dac_valid;
  logic [3:0][6:0]  slice_dac_data;
  logic [3:0]       slice_rx_valid;
  logic [3:0][11:0] slice_rx_data;
  logic [3:0][13:0] slice_far_data;
  logic [3:0]       slice_ready;
  logic [3:0]       slice_coef_done;
  logic [3:0][11:0] slice_coef_data;
  logic [3:0][11:0] slice_gain;
  logic [3:0]       slice_probe;

  // Far-echo signals
  logic [55:0] far_data;
  logic        far_ready;
  logic [3:0]  far_window_valid;
  logic        far_coef_done;
  logic [11:0] far_coef_data;

  // Pipeline registers between the partitions
  logic [3:0]       error_valid_first;
  logic [3:0][11:0] error_data_first;
  logic [3:0]       error_valid_second;
  logic [3:0][11:0] error_data_second;
  logic [55:0]      far_data_first;
  logic [55:0]      far_data_second;

  // Settings in the core
  logic [SETTINGS_WIDTH-1:0] settings;
  logic [2:0]       command;
  logic [3:0]       gain_load;
  logic [4:0]       adapt_enable;
  logic [15:0]      step;
  logic [7:0]       step_far;
  logic [3:0][4:0]  loop_delay;
  logic [3:0][11:0] dac_gain;
  logic [43:0]      far_offset;
  logic [1:0]       meter_pair;
  logic [3:0]       meter_exponent;
  logic [11:0]      coef_select;
  logic [11:0]      coef_data;

  // Commands and meter
  logic        command_done;
  logic        meter_start;
  logic [4:0]  coef_write;
  logic [4:0]  coef_read;
  logic [11:0] coef_read_value;
  logic        coef_read_toggle;
  logic [3:0]  probe_enable;
  logic        probe_negative;
  logic        meter_busy;
  logic        meter_result_valid;
  logic [4:0]  meter_lag;
  logic [11:0] meter_gain;

  // DAC output stage
  logic            dac_valid_next;
  logic [3:0][6:0] dac_code_next;

  // Status
  logic [STATUS_WIDTH-1:0] core_status;
  logic [STATUS_WIDTH-1:0] ring_status;

  // Ring side
  logic [SETTINGS_WIDTH-1:0] ring_settings;
  logic        ring_settings_written;
  logic [3:0]  ring_gain_load_request;
  logic        ring_command_pending;
  logic [2:0]  ring_command;
  logic        ring_command_taken;
  logic        ring_command_retry;
  logic        ring_transfer_pending;
  logic        access;
  logic        access_write;
  logic [7:0]  access_address;
  logic [15:0] access_data;
  logic [15:0] response_data;
  logic        response_error;

  // Synchronize both resets
  reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .async_rst_n (core_rst_n),
    .sync_rst_n  (core_reset_n)
  );

  reset_sync u_ring_reset_sync (
    .clk         (ring_clk),
    .async_rst_n (ring_rst_n),
    .sync_rst_n  (ring_reset_n)
  );

  // Ring reset as seen by the core domain, for the status handshake's toggle
  reset_sync u_ring_reset_core_sync (
    .clk         (core_clk),
    .async_rst_n (ring_rst_n),
    .sync_rst_n  (ring_reset_core_n)
  );

  // Core reset as seen by the ring domain; the asynchronous assertion catches even a short pulse
  reset_sync u_core_reset_ring_sync (
    .clk         (ring_clk),
    .async_rst_n (core_rst_n),
    .sync_rst_n  (core_reset_ring_n)
  );

  sync_cell u_core_running_sync (
    .clk      (ring_clk),
    .data_in  (core_reset_ring_n),
    .data_out (core_running_ring)
  );

  assign core_in_reset_ring = !core_running_ring;

  // Distribute the core reset to the partitions
  always_ff @(posedge core_clk) begin
    partition_reset_n <= core_reset_n;
  end

  // Take no set before the partitions have cleared their coefficients
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      start_count <= 3'd0;
    end else if (start_count != 3'd7) begin
      start_count <= start_count + 3'd1;
    end
  end

  assign core_started = start_count == 3'd7;

  // Input port registers
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      sym_valid_register <= 1'b0;
      adc_valid_register <= 1'b0;
    end else begin
      sym_valid_register <= sym_valid;
      adc_valid_register <= adc_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    sym_data_register <= sym_data;
    adc_data_register <= adc_data;
  end

  // Phase of each sample
  phase_tracker u_phase_tracker (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .sym_valid      (sym_valid_register),
    .phase          (sym_phase),
    .hold           (sym_hold),
    .cadence_errors (cadence_errors),
    .realignments   (realignments)
  );

  // Rotate the symbols so that each slice sees its own pair first
  assign slice_sym_data[0] = sym_data_register;
  assign slice_sym_data[1] = {sym_data_register[3:0], sym_data_register[15:4]};
  assign slice_sym_data[2] = {sym_data_register[7:0], sym_data_register[15:8]};
  assign slice_sym_data[3] = {sym_data_register[11:0], sym_data_register[15:12]};

  // Settings fields
  assign adapt_enable = settings[4:0];
  assign step = settings[20:5];
  assign step_far = settings[28:21];
  assign loop_delay = settings[48:29];
  assign dac_gain = settings[96:49];
  assign far_offset = settings[140:97];
  assign meter_pair = settings[142:141];
  assign meter_exponent = settings[146:143];
  assign coef_select = settings[158:147];
  assign coef_data = settings[170:159];

  // Pair slices
  pair_slice u_slice_a (
    .core_clk              (core_clk),
    .core_rst_n            (partition_reset_n),
    .scan_en               (scan_en),
    .test_mode             (test_mode),
    .scan_in               (scan_in[1:0]),
    .scan_out              (scan_out[1:0]),
    .sym_valid             (sym_valid_register),
    .sym_data              (slice_sym_data[0]),
    .sym_phase             (sym_phase),
    .sym_hold              (sym_hold),
    .adc_valid             (adc_valid_register),
    .adc_data              (adc_data_register[9:0]),
    .far_data              (slice_far_data[0]),
    .dac_valid             (slice_dac_valid[0]),
    .dac_data              (slice_dac_data[0]),
    .rx_valid              (slice_rx_valid[0]),
    .rx_data               (slice_rx_data[0]),
    .cfg_coarse_enable     (adapt_enable[0]),
    .cfg_truncation_enable (adapt_enable[1]),
    .cfg_fine_enable       (adapt_enable[2]),
    .cfg_gain_enable       (adapt_enable[3]),
    .cfg_coarse_step       (step[3:0]),
    .cfg_truncation_step   (step[7:4]),
    .cfg_fine_step         (step[11:8]),
    .cfg_gain_step         (step[15:12]),
    .cfg_leak_step         (step_far[7:4]),
    .cfg_loop_delay        (loop_delay[0]),
    .cfg_gain              (dac_gain[0]),
    .cfg_gain_load         (gain_load[0]),
    .cfg_probe             (slice_probe[0]),
    .cfg_coef_write        (coef_write[0]),
    .cfg_coef_read         (coef_read[0]),
    .cfg_coef_macro        (coef_select[6:3]),
    .cfg_coef_phase        (coef_select[8:7]),
    .cfg_coef_tap          (coef_select[11:9]),
    .cfg_coef_data         (coef_data),
    .sts_ready             (slice_ready[0]),
    .sts_coef_done         (slice_coef_done[0]),
    .sts_coef_data         (slice_coef_data[0]),
    .sts_gain              (slice_gain[0])
  );

  pair_slice u_slice_b (
    .core_clk              (core_clk),
    .core_rst_n            (partition_reset_n),
    .scan_en               (scan_en),
    .test_mode             (test_mode),
    .scan_in               (scan_in[3:2]),
    .scan_out              (scan_out[3:2]),
    .sym_valid             (sym_valid_register),
    .sym_data              (slice_sym_data[1]),
    .sym_phase             (sym_phase),
    .sym_hold              (sym_hold),
    .adc_valid             (adc_valid_register),
    .adc_data              (adc_data_register[19:10]),
    .far_data              (slice_far_data[1]),
    .dac_valid             (slice_dac_valid[1]),
    .dac_data              (slice_dac_data[1]),
    .rx_valid              (slice_rx_valid[1]),
    .rx_data               (slice_rx_data[1]),
    .cfg_coarse_enable     (adapt_enable[0]),
    .cfg_truncation_enable (adapt_enable[1]),
    .cfg_fine_enable       (adapt_enable[2]),
    .cfg_gain_enable       (adapt_enable[3]),
    .cfg_coarse_step       (step[3:0]),
    .cfg_truncation_step   (step[7:4]),
    .cfg_fine_step         (step[11:8]),
    .cfg_gain_step         (step[15:12]),
    .cfg_leak_step         (step_far[7:4]),
    .cfg_loop_delay        (loop_delay[1]),
    .cfg_gain              (dac_gain[1]),
    .cfg_gain_load         (gain_load[1]),
    .cfg_probe             (slice_probe[1]),
    .cfg_coef_write        (coef_write[1]),
    .cfg_coef_read         (coef_read[1]),
    .cfg_coef_macro        (coef_select[6:3]),
    .cfg_coef_phase        (coef_select[8:7]),
    .cfg_coef_tap          (coef_select[11:9]),
    .cfg_coef_data         (coef_data),
    .sts_ready             (slice_ready[1]),
    .sts_coef_done         (slice_coef_done[1]),
    .sts_coef_data         (slice_coef_data[1]),
    .sts_gain              (slice_gain[1])
  );

  pair_slice u_slice_c (
    .core_clk              (core_clk),
    .core_rst_n            (partition_reset_n),
    .scan_en               (scan_en),
    .test_mode             (test_mode),
    .scan_in               (scan_in[5:4]),
    .scan_out              (scan_out[5:4]),
    .sym_valid             (sym_valid_register),
    .sym_data              (slice_sym_data[2]),
    .sym_phase             (sym_phase),
    .sym_hold              (sym_hold),
    .adc_valid             (adc_valid_register),
    .adc_data              (adc_data_register[29:20]),
    .far_data              (slice_far_data[2]),
    .dac_valid             (slice_dac_valid[2]),
    .dac_data              (slice_dac_data[2]),
    .rx_valid              (slice_rx_valid[2]),
    .rx_data               (slice_rx_data[2]),
    .cfg_coarse_enable     (adapt_enable[0]),
    .cfg_truncation_enable (adapt_enable[1]),
    .cfg_fine_enable       (adapt_enable[2]),
    .cfg_gain_enable       (adapt_enable[3]),
    .cfg_coarse_step       (step[3:0]),
    .cfg_truncation_step   (step[7:4]),
    .cfg_fine_step         (step[11:8]),
    .cfg_gain_step         (step[15:12]),
    .cfg_leak_step         (step_far[7:4]),
    .cfg_loop_delay        (loop_delay[2]),
    .cfg_gain              (dac_gain[2]),
    .cfg_gain_load         (gain_load[2]),
    .cfg_probe             (slice_probe[2]),
    .cfg_coef_write        (coef_write[2]),
    .cfg_coef_read         (coef_read[2]),
    .cfg_coef_macro        (coef_select[6:3]),
    .cfg_coef_phase        (coef_select[8:7]),
    .cfg_coef_tap          (coef_select[11:9]),
    .cfg_coef_data         (coef_data),
    .sts_ready             (slice_ready[2]),
    .sts_coef_done         (slice_coef_done[2]),
    .sts_coef_data         (slice_coef_data[2]),
    .sts_gain              (slice_gain[2])
  );

  pair_slice u_slice_d (
    .core_clk              (core_clk),
    .core_rst_n            (partition_reset_n),
    .scan_en               (scan_en),
    .test_mode             (test_mode),
    .scan_in               (scan_in[7:6]),
    .scan_out              (scan_out[7:6]),
    .sym_valid             (sym_valid_register),
    .sym_data              (slice_sym_data[3]),
    .sym_phase             (sym_phase),
    .sym_hold              (sym_hold),
    .adc_valid             (adc_valid_register),
    .adc_data              (adc_data_register[39:30]),
    .far_data              (slice_far_data[3]),
    .dac_valid             (slice_dac_valid[3]),
    .dac_data              (slice_dac_data[3]),
    .rx_valid              (slice_rx_valid[3]),
    .rx_data               (slice_rx_data[3]),
    .cfg_coarse_enable     (adapt_enable[0]),
    .cfg_truncation_enable (adapt_enable[1]),
    .cfg_fine_enable       (adapt_enable[2]),
    .cfg_gain_enable       (adapt_enable[3]),
    .cfg_coarse_step       (step[3:0]),
    .cfg_truncation_step   (step[7:4]),
    .cfg_fine_step         (step[11:8]),
    .cfg_gain_step         (step[15:12]),
    .cfg_leak_step         (step_far[7:4]),
    .cfg_loop_delay        (loop_delay[3]),
    .cfg_gain              (dac_gain[3]),
    .cfg_gain_load         (gain_load[3]),
    .cfg_probe             (slice_probe[3]),
    .cfg_coef_write        (coef_write[3]),
    .cfg_coef_read         (coef_read[3]),
    .cfg_coef_macro        (coef_select[6:3]),
    .cfg_coef_phase        (coef_select[8:7]),
    .cfg_coef_tap          (coef_select[11:9]),
    .cfg_coef_data         (coef_data),
    .sts_ready             (slice_ready[3]),
    .sts_coef_done         (slice_coef_done[3]),
    .sts_coef_data         (slice_coef_data[3]),
    .sts_gain              (slice_gain[3])
  );

  // Far-echo partition
  far_echo u_far_echo (
    .core_clk         (core_clk),
    .core_rst_n       (partition_reset_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[9:8]),
    .scan_out         (scan_out[9:8]),
    .sym_valid        (sym_valid_register),
    .sym_data         (sym_data_register),
    .sym_phase        (sym_phase),
    .sym_hold         (sym_hold),
    .err_valid        (error_valid_second),
    .err_data         (error_data_second),
    .far_data         (far_data),
    .cfg_far_enable   (adapt_enable[4]),
    .cfg_far_step     (step_far[3:0]),
    .cfg_far_offset   (far_offset),
    .cfg_coef_write   (coef_write[4]),
    .cfg_coef_read    (coef_read[4]),
    .cfg_coef_macro   (coef_select[6:3]),
    .cfg_coef_phase   (coef_select[8:7]),
    .cfg_coef_tap     (coef_select[11:9]),
    .cfg_coef_data    (coef_data),
    .sts_ready        (far_ready),
    .sts_window_valid (far_window_valid),
    .sts_coef_done    (far_coef_done),
    .sts_coef_data    (far_coef_data)
  );

  // The top's own scan chains are stitched after placement
  assign scan_out[11:10] = 2'b00;

  // Errors to the far-echo partition, two stages
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      error_valid_first <= 4'd0;
      error_valid_second <= 4'd0;
    end else begin
      error_valid_first <= slice_rx_valid;
      error_valid_second <= error_valid_first;
    end
  end

  always_ff @(posedge core_clk) begin
    error_data_first <= slice_rx_data;
    error_data_second <= error_data_first;
  end

  // Far-echo estimates to the slices, two stages
  always_ff @(posedge core_clk) begin
    far_data_first <= far_data;
    far_data_second <= far_data_first;
  end

  assign slice_far_data = far_data_second;

  // DAC output register with the meter's probe
  assign dac_valid_next = &slice_dac_valid;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      if (!probe_enable[q]) begin
        dac_code_next[q] = slice_dac_data[q];
      end else if (probe_negative) begin
        dac_code_next[q] = slice_dac_data[q] - 7'd1;
      end else begin
        dac_code_next[q] = slice_dac_data[q] + 7'd1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      dac_valid <= 1'b0;
      dac_data <= 28'd0;
    end else begin
      dac_valid <= dac_valid_next;
      dac_data <= dac_valid_next ? dac_code_next : 28'd0;
    end
  end

  // Cancelled sample output register
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      rx_valid <= 1'b0;
      rx_data <= 48'd0;
    end else begin
      rx_valid <= &slice_rx_valid;
      rx_data <= &slice_rx_valid ? slice_rx_data : 48'd0;
    end
  end

  // Loop-delay meter
  loop_delay_meter u_loop_delay_meter (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .start          (meter_start),
    .start_pair     (meter_pair),
    .start_exponent (meter_exponent),
    .adc_valid      (adc_valid_register),
    .adc_data       (adc_data_register),
    .dac_valid      (dac_valid_next),
    .probe_enable   (probe_enable),
    .probe_negative (probe_negative),
    .probe_limit    (slice_probe),
    .busy           (meter_busy),
    .result_valid   (meter_result_valid),
    .lag            (meter_lag),
    .gain           (meter_gain)
  );

  // Commands from the ring
  command_control u_command_control (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .command      (command),
    .coef_unit    (coef_select[2:0]),
    .coef_macro   (coef_select[6:3]),
    .command_done (command_done),
    .meter_start  (meter_start),
    .coef_write   (coef_write),
    .coef_read    (coef_read),
    .coef_done    ({far_coef_done, slice_coef_done}),
    .coef_data    ({far_coef_data, slice_coef_data}),
    .read_value   (coef_read_value),
    .read_toggle  (coef_read_toggle)
  );

  // Settings from the ring domain
  settings_transfer #(
    .WIDTH         (SETTINGS_WIDTH),
    .DEFAULTS      (SETTINGS_DEFAULTS),
    .OPERAND_WIDTH (COMMAND_OPERAND_WIDTH)
  ) u_settings_transfer (
    .ring_clk               (ring_clk),
    .ring_rst_n             (ring_reset_n),
    .ring_core_in_reset     (core_in_reset_ring),
    .ring_settings          (ring_settings),
    .ring_settings_written  (ring_settings_written),
    .ring_gain_load_request (ring_gain_load_request),
    .ring_command_pending   (ring_command_pending),
    .ring_command           (ring_command),
    .ring_command_retry     (ring_command_retry),
    .ring_command_taken     (ring_command_taken),
    .ring_transfer_pending  (ring_transfer_pending),
    .core_clk               (core_clk),
    .core_rst_n             (core_started),
    .scan_en                (scan_en),
    .core_command_done      (command_done),
    .core_settings          (settings),
    .core_command           (command),
    .core_gain_load         (gain_load)
  );

  // Status to the ring domain
  assign core_status = {slice_gain, coef_read_toggle, coef_read_value, meter_gain, meter_lag, realignments,
                        cadence_errors, meter_result_valid, meter_busy, far_window_valid, far_ready,
                        slice_ready};

  status_transfer #(
    .WIDTH (STATUS_WIDTH)
  ) u_status_transfer (
    .core_clk        (core_clk),
    .core_rst_n      (core_reset_n),
    .core_ring_rst_n (ring_reset_core_n),
    .scan_en         (scan_en),
    .core_status     (core_status),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_reset_n),
    .ring_status     (ring_status)
  );

  // Register ring
  ring_node u_ring_node (
    .clk            (ring_clk),
    .rst_n          (ring_reset_n),
    .in_valid       (ring_in_valid),
    .in_data        (ring_in_data),
    .out_valid      (ring_out_valid),
    .out_data       (ring_out_data),
    .access         (access),
    .access_write   (access_write),
    .access_address (access_address),
    .access_data    (access_data),
    .response_data  (response_data),
    .response_error (response_error)
  );

  ring_registers u_ring_registers (
    .clk               (ring_clk),
    .rst_n             (ring_reset_n),
    .access            (access),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_data       (access_data),
    .response_data     (response_data),
    .response_error    (response_error),
    .core_in_reset     (core_in_reset_ring),
    .transfer_pending  (ring_transfer_pending),
    .command_taken     (ring_command_taken),
    .status            (ring_status),
    .settings          (ring_settings),
    .settings_written  (ring_settings_written),
    .gain_load_request (ring_gain_load_request),
    .command_pending   (ring_command_pending),
    .command           (ring_command),
    .command_retry     (ring_command_retry)
  );

endmodule
