// Symbol history

module symbol_history #(
  parameter int FINE_TAPS = 25
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  accepting,
  input  logic                  symbol_valid,
  input  logic [15:0]           symbol_data,
  input  logic [2:0]            regressor_delay,
  input  logic                  regressor_delay_changed,
  output logic [FINE_TAPS-10:0][3:0] own_symbols,
  output logic [2:0][10:0][3:0] other_symbols,
  output logic [23:0][3:0]      coarse_regressor,
  output logic                  ready
);

  logic [41:0][3:0]      own_history;
  logic [2:0][33:0][3:0] other_history;
  logic                take;
  logic [5:0]          taken_count;
  logic [23:0][3:0]    regressor_stay;
  logic [23:0][3:0]    regressor_move;
  logic                history_clock;
  logic                regressor_clock;

  assign take = symbol_valid & accepting;

  // Gate the history registers between symbols
  clock_gate u_history_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (history_clock)
  );

  // Shift all four pairs
  always_ff @(posedge history_clock) begin
    own_history <= {own_history[40:0], symbol_data[3:0]};
    for (int pair = 0; pair < 3; pair++) begin
      other_history[pair] <= {other_history[pair][32:0], symbol_data[4*pair+4 +: 4]};
    end
  end

  // Count taken symbols
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken_count <= '0;
      ready <= 1'b0;
    end else if (take && !ready) begin
      taken_count <= taken_count + 6'd1;
      if (taken_count == 6'd41) begin
        ready <= 1'b1;
      end
    end
  end

  // Pick coarse regressors 3Dc/4 back
  always_comb begin
    for (int tap = 0; tap < 24; tap++) begin
      regressor_stay[tap] = '0;
      regressor_move[tap] = '0;
      for (int delay = 0; delay < 8; delay++) begin
        if (regressor_delay == 3'(delay)) begin
          if (tap < 12) begin
            regressor_stay[tap] = own_history[tap + 9 + 3 * delay];
            regressor_move[tap] = own_history[tap + 8 + 3 * delay];
          end else begin
            regressor_stay[tap] = other_history[(tap - 12) / 4][(tap % 4) + 9 + 3 * delay];
            regressor_move[tap] = other_history[(tap - 12) / 4][(tap % 4) + 8 + 3 * delay];
          end
        end
      end
    end
  end

  // Taps that the filters and fine updates use
  always_comb begin
    own_symbols = own_history[FINE_TAPS-10:0];
    for (int pair = 0; pair < 3; pair++) begin
      other_symbols[pair] = other_history[pair][10:0];
    end
  end

  // Gate the coarse regressors while the history and the delay hold.
  // Between symbols they hold the taps of the previous delay, so the gate
  // opens for one edge after the delay changes.
  clock_gate u_regressor_gate (
    .clk         (clk),
    .enable      (take | regressor_delay_changed),
    .test_enable (scan_en),
    .gated_clk   (regressor_clock)
  );

  // Register them as after this edge; only the last mux waits for the port
  always_ff @(posedge regressor_clock) begin
    coarse_regressor <= take ? regressor_move : regressor_stay;
  end

endmodule
