// Truncation error filter

module truncation_filter (
  input  logic             clk,
  input  logic             scan_en,
  input  logic [63:0]      coefficient_word,
  input  logic [7:0]       truncation_error,
  input  logic [4:0]       filter_offset,
  input  logic [4:0]       update_delay,
  output logic [7:0][7:0]  update_regressor,
  output logic [12:0]      estimate
);

  // The update taps are taken one edge early, so 43 entries cover L' + 6 + j
  logic [42:0][7:0]   history;
  logic [42:1][7:0]   history_older;
  logic [63:0]        coefficient_held;
  logic signed [7:0]  coefficient [8];
  logic signed [7:0]  filter_error [8];
  logic signed [15:0] product [8];
  logic signed [16:0] pair_sum [4];
  logic signed [18:0] total;
  logic               history_clock;

  assign history = {history_older, truncation_error};

  // Gate the error history while every entry is zero, since a shift then
  // changes nothing
  clock_gate u_history_gate (
    .clk         (clk),
    .enable      (|history),
    .test_enable (scan_en),
    .gated_clk   (history_clock)
  );

  // Shift the error history
  always_ff @(posedge history_clock) begin
    history_older <= history[41:0];
  end

  // Select the update taps for the next sample
  always_ff @(posedge clk) begin
    for (int tap = 0; tap < 8; tap++) begin
      update_regressor[tap] <= history[6'(update_delay) + 6'(tap + 4)];
    end
  end

  // Error taps at the loop delay
  always_ff @(posedge clk) begin
    for (int tap = 0; tap < 8; tap++) begin
      filter_error[tap] <= history[6'(filter_offset) + 6'(tap)];
    end
  end

  // Products and sum, with the words of C one edge older
  always_ff @(posedge clk) begin
    coefficient_held <= coefficient_word;
  end

  always_comb begin
    for (int tap = 0; tap < 8; tap++) begin
      coefficient[tap] = coefficient_held[8 * tap +: 8];
      product[tap] = coefficient[tap] * filter_error[tap];
    end
  end

  always_ff @(posedge clk) begin
    for (int pair = 0; pair < 4; pair++) begin
      pair_sum[pair] <= 17'(product[2 * pair]) + 17'(product[2 * pair + 1]);
    end
  end

  // Sum and round
  assign total = 19'(pair_sum[0]) + 19'(pair_sum[1]) + 19'(pair_sum[2]) + 19'(pair_sum[3]) + 19'sd32;

  always_ff @(posedge clk) begin
    estimate <= 13'(total >>> 6);
  end

endmodule
