// Fine canceller

module fine_canceller #(
  parameter int FINE_TAPS = 25,
  localparam int OWN_TAPS = FINE_TAPS - 15,
  localparam int OWN_MACROS = OWN_TAPS / 5,
  localparam int MACROS = OWN_MACROS + 3
) (
  input  logic                          clk,
  input  logic [MACROS-1:0][59:0]       coefficient_words,
  input  logic [OWN_TAPS-1:0][3:0]      own_symbols,
  input  logic [2:0][4:0][3:0]          other_symbols,
  output logic [15:0]                   estimate
);

  logic signed [11:0] coefficient [MACROS][5];
  logic [3:0]         symbol [MACROS][5];
  logic signed [16:0] product [MACROS][5];
  logic signed [17:0] part_sum [MACROS][3];
  logic signed [19:0] word_sum [MACROS];
  logic signed [21:0] total;

  // Own pair first, then one word for each other pair
  always_comb begin
    for (int macro = 0; macro < MACROS; macro++) begin
      for (int tap = 0; tap < 5; tap++) begin
        coefficient[macro][tap] = coefficient_words[macro][12 * tap +: 12];
        if (macro < OWN_MACROS) begin
          symbol[macro][tap] = own_symbols[5 * macro + tap];
        end else begin
          symbol[macro][tap] = other_symbols[macro - OWN_MACROS][tap];
        end
        product[macro][tap] = coefficient[macro][tap] * $signed({symbol[macro][tap], 1'b1});
      end
    end
  end

  // Products and first compression, three sums a word
  always_ff @(posedge clk) begin
    for (int macro = 0; macro < MACROS; macro++) begin
      part_sum[macro][0] <= 18'(product[macro][0]) + 18'(product[macro][1]);
      part_sum[macro][1] <= 18'(product[macro][2]) + 18'(product[macro][3]);
      part_sum[macro][2] <= 18'(product[macro][4]);
    end
  end

  // Adder tree, a sum a word
  always_ff @(posedge clk) begin
    for (int macro = 0; macro < MACROS; macro++) begin
      word_sum[macro] <= 20'(part_sum[macro][0]) + 20'(part_sum[macro][1]) + 20'(part_sum[macro][2]);
    end
  end

  // Sum and round
  always_comb begin
    total = 22'sd32;
    for (int macro = 0; macro < MACROS; macro++) begin
      total = total + 22'(word_sum[macro]);
    end
  end

  always_ff @(posedge clk) begin
    estimate <= 16'(total >>> 6);
  end

endmodule
