// Coarse replica and DAC code

module coarse_replica (
  input  logic                  clk,
  input  logic                  sum_clk,
  input  logic                  rst_n,
  input  logic [2:0][63:0]      coefficient_words,
  input  logic [11:0][3:0]      own_symbols,
  input  logic [2:0][3:0][3:0]  other_symbols,
  input  logic                  sample_ready,
  input  logic                  probe,
  output logic                  dac_valid,
  output logic [6:0]            dac_code,
  output logic [7:0]            truncation_error
);

  logic signed [7:0]  coefficient [24];
  logic [3:0]         symbol [24];
  logic signed [12:0] product [24];
  logic signed [13:0] pair_sum [12];
  logic signed [15:0] half_sum [2];
  logic signed [16:0] replica;
  logic signed [12:0] rounded;
  logic signed [6:0]  code;
  logic signed [16:0] remainder;
  logic signed [7:0]  error;

  // Tap order of macros 0 to 2
  always_comb begin
    for (int tap = 0; tap < 24; tap++) begin
      coefficient[tap] = coefficient_words[tap / 8][8 * (tap % 8) +: 8];
      if (tap < 12) begin
        symbol[tap] = own_symbols[tap];
      end else begin
        symbol[tap] = other_symbols[(tap - 12) / 4][tap % 4];
      end
    end
  end

  // Products and first compression
  always_comb begin
    for (int tap = 0; tap < 24; tap++) begin
      product[tap] = coefficient[tap] * $signed({symbol[tap], 1'b1});
    end
  end

  always_ff @(posedge sum_clk) begin
    for (int pair = 0; pair < 12; pair++) begin
      pair_sum[pair] <= 14'(product[2 * pair]) + 14'(product[2 * pair + 1]);
    end
  end

  // Adder tree, in two halves
  always_ff @(posedge sum_clk) begin
    for (int half = 0; half < 2; half++) begin
      half_sum[half] <= 16'(pair_sum[6 * half]) + 16'(pair_sum[6 * half + 1]) + 16'(pair_sum[6 * half + 2])
                      + 16'(pair_sum[6 * half + 3]) + 16'(pair_sum[6 * half + 4]) + 16'(pair_sum[6 * half + 5]);
    end
  end

  // Round and limit to the DAC range
  always_comb begin
    replica = 17'(half_sum[0]) + 17'(half_sum[1]);
    rounded = 13'((replica + 17'sd8) >>> 4);
    if (probe) begin
      if (rounded > 13'sd62) begin
        code = 7'sd62;
      end else if (rounded < -13'sd63) begin
        code = -7'sd63;
      end else begin
        code = rounded[6:0];
      end
    end else begin
      if (rounded > 13'sd63) begin
        code = 7'sd63;
      end else if (rounded < -13'sd64) begin
        code = -7'sd64;
      end else begin
        code = rounded[6:0];
      end
    end
  end

  // Truncation error of the code
  always_comb begin
    remainder = replica - (17'(code) <<< 4);
    if (remainder > 17'sd127) begin
      error = 8'sd127;
    end else if (remainder < -17'sd128) begin
      error = -8'sd128;
    end else begin
      error = remainder[7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dac_valid <= 1'b0;
    end else begin
      dac_valid <= sample_ready;
    end
  end

  always_ff @(posedge clk) begin
    dac_code <= sample_ready ? code : '0;
    truncation_error <= sample_ready ? error : '0;
  end

endmodule
