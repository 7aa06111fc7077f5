// Far-echo canceller of one pair

module far_pair (
  input  logic                 clk,
  input  logic                 update_clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 take,
  input  logic [3:0]           code,
  input  logic [10:0]          count,
  input  logic [10:0]          offset,
  input  logic [1:0]           read_address,
  input  logic [1:0]           coefficient_address,
  input  logic                 update_enable,
  input  logic                 error_valid,
  input  logic signed [11:0]   error,
  input  logic [14:0]          scaled_dither,
  input  logic [3:0]           step,
  input  logic [1:0]           substitute,
  input  logic [4:0]           substitute_tap,
  input  logic [11:0]          substitute_data,
  output logic [1:0][59:0]     coefficients,
  output logic signed [13:0]   estimate,
  output logic                 window_valid,
  output logic                 clearing,
  output logic                 clear_idle
);

  logic [18:0][3:0]  window;
  logic [10:0]       previous_offset;
  logic              move;
  logic [2:0]        clear_phase;
  logic [11:0]       taken;
  logic [11:0]       limit;
  logic [11:0]       limit_less;
  logic              update;
  logic [1:0][63:0]  read_data;
  logic [1:0][4:0][11:0] update_word;
  logic [1:0][4:0][11:0] next_word;
  logic [1:0][3:0]   shift;
  logic [1:0][26:0]  scaled_error;
  logic [9:0][11:0]  updated;
  logic [1:0]        write_enable;
  logic [1:0]        write_address;
  logic              offset_clk;
  logic              taken_clk;

  // Transmit history and window
  far_window u_window (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .take      (take),
    .code      (code),
    .count     (count),
    .offset    (offset),
    .window    (window)
  );

  // Detect a window move
  assign move = (offset != previous_offset);

  // Gate the offset registers while the offset holds.
  // The limits load together with previous_offset and the gate is open in reset, so they always match it.
  clock_gate u_offset_gate (
    .clk         (clk),
    .enable      (!rst_n || move),
    .test_enable (scan_en),
    .gated_clk   (offset_clk)
  );

  always_ff @(posedge offset_clk) begin
    previous_offset <= offset;
  end

  // Clear words 0 to 3, then wait until reads see the cleared words
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_phase <= 3'd0;
    end else if (move) begin
      clear_phase <= 3'd0;
    end else if (clear_phase != 3'd7) begin
      clear_phase <= clear_phase + 3'd1;
    end
  end

  assign clearing = !clear_phase[2];
  assign clear_idle = (clear_phase == 3'd7);

  // Gate the symbol count except at a symbol, a move or a reset
  clock_gate u_taken_gate (
    .clk         (clk),
    .enable      (!rst_n || move || (take && (taken != 12'hFFF))),
    .test_enable (scan_en),
    .gated_clk   (taken_clk)
  );

  // Count symbols taken since the move
  always_ff @(posedge taken_clk) begin
    if (!rst_n) begin
      taken <= '0;
    end else if (move) begin
      taken <= '0;
    end else begin
      taken <= taken + 12'd1;
    end
  end

  always_ff @(posedge offset_clk) begin
    limit <= 12'(offset) + 12'd19;
    limit_less <= 12'(offset) + 12'd18;
  end

  assign window_valid = !move && ((taken >= limit) || (take && (taken >= limit_less)));

  // Coefficient macros, taps 0 to 4 and 5 to 9
  for (genvar half = 0; half < 2; half++) begin : g_macro
    coefficient_ram u_coefficients (
      .clk           (clk),
      .read_address  (read_address),
      .read_data     (read_data[half]),
      .write_enable  (write_enable[half]),
      .write_address (write_address),
      .write_data    ({4'b0000, update_word[half]})
    );
  end

  always_ff @(posedge clk) begin
    coefficients[0] <= read_data[0][59:0];
    coefficients[1] <= read_data[1][59:0];
  end

  // Keep the step of the word read as the scale 15 - step, a copy a macro
  always_ff @(posedge clk) begin
    shift <= {2{~step}};
  end

  // Tap updates, with the error scaled by 2^(15 - step), a copy a macro
  assign update = update_enable && error_valid && window_valid;

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      scaled_error[half] = 27'(error) <<< shift[half];
    end
  end

  for (genvar tap = 0; tap < 10; tap++) begin : g_tap
    far_update u_update (
      .tap           (coefficients[tap / 5][(tap % 5) * 12 +: 12]),
      .scaled_error  (scaled_error[tap / 5]),
      .code          (window[9 + tap]),
      .scaled_dither (scaled_dither),
      .updated       (updated[tap])
    );
  end

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      for (int tap = 0; tap < 5; tap++) begin
        if (clearing) begin
          next_word[half][tap] = '0;
        end else if (substitute[half] && substitute_tap[tap]) begin
          next_word[half][tap] = substitute_data;
        end else if (update) begin
          next_word[half][tap] = updated[half * 5 + tap];
        end else begin
          next_word[half][tap] = coefficients[half][tap * 12 +: 12];
        end
      end
    end
  end

  always_ff @(posedge update_clk) begin
    update_word <= next_word;
  end

  // Write back at the read address, or clear
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable <= 2'b00;
    end else if (clearing) begin
      write_enable <= 2'b11;
    end else begin
      write_enable[0] <= update || substitute[0];
      write_enable[1] <= update || substitute[1];
    end
  end

  always_ff @(posedge clk) begin
    if (clearing) begin
      write_address <= clear_phase[1:0];
    end else begin
      write_address <= coefficient_address;
    end
  end

  // Estimate from the newest ten window symbols
  far_filter u_filter (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .taps      (coefficients),
    .codes     (window[9:0]),
    .valid     (window_valid),
    .estimate  (estimate)
  );

endmodule
