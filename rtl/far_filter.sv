// Far-echo estimate

module far_filter (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [9:0][11:0]       taps,
  input  logic [9:0][3:0]        codes,
  input  logic                   valid,
  output logic signed [13:0]     estimate
);

  logic signed [15:0] products [10];
  logic               product_valid;
  logic signed [19:0] sum;
  logic               product_clk;

  // Gate the products while the window is not valid.
  // They then hold stale values, which are never summed because product_valid follows valid.
  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (valid),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  // Tap products
  always_ff @(posedge product_clk) begin
    for (int j = 0; j < 10; j++) begin
      products[j] <= $signed(taps[j]) * $signed({codes[j], 1'b1});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= valid;
    end
  end

  // Sum with the rounding constant
  always_comb begin
    sum = 20'sd32;
    for (int j = 0; j < 10; j++) begin
      sum = sum + 20'(products[j]);
    end
  end

  // Round, and hold at zero while the window is not valid
  always_ff @(posedge clk) begin
    if (product_valid) begin
      estimate <= sum[19:6];
    end else begin
      estimate <= '0;
    end
  end

endmodule
