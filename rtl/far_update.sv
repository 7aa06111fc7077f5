// Far-echo tap update

module far_update (
  input  logic signed [11:0] tap,
  input  logic signed [26:0] scaled_error,
  input  logic        [3:0]  code,
  input  logic        [14:0] scaled_dither,
  output logic signed [11:0] updated
);

  logic signed [4:0]  level;
  logic signed [33:0] total;
  logic signed [17:0] result;

  // The error and dither come scaled by 2^(15 - step), so the step shift is a fixed
  // cut at bit 15 and the tap joins the dither in one row above it. The floor of the
  // dithered product is kept because the scaling leaves its low bits zero.
  assign level = {code, 1'b1};
  assign total = 34'($signed({tap, scaled_dither})) + 34'(scaled_error) * 34'(level);
  assign result = 18'(total >>> 15);

  // Saturate to 12 bits
  always_comb begin
    if (result > 18'sd2047) begin
      updated = 12'sd2047;
    end else if (result < -18'sd2048) begin
      updated = -12'sd2048;
    end else begin
      updated = result[11:0];
    end
  end

endmodule
