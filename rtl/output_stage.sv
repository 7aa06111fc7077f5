// Estimate and cancelled sample

module output_stage (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] fine_estimate,
  input  logic [12:0] truncation_estimate,
  input  logic [13:0] far_data,
  input  logic        adc_valid,
  input  logic [9:0]  adc_data,
  input  logic        sample_ready,
  output logic        rx_valid,
  output logic [11:0] rx_data
);

  logic [13:0]        far_input;
  logic [13:0]        far_delayed;
  logic signed [17:0] estimate;
  logic               sample_valid;
  logic signed [9:0]  sample;
  logic signed [18:0] difference;
  logic [11:0]        cancelled;

  // Far-echo estimate, captured two edges ahead of the sum
  always_ff @(posedge clk) begin
    far_input <= far_data;
    far_delayed <= far_input;
  end

  // Estimate
  always_ff @(posedge clk) begin
    estimate <= 18'($signed(fine_estimate)) + 18'($signed(truncation_estimate))
              + 18'($signed(far_delayed));
  end

  // ADC input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= adc_valid;
    end
  end

  always_ff @(posedge clk) begin
    sample <= adc_data;
  end

  // Cancel and limit
  always_comb begin
    difference = 19'(sample) - 19'(estimate);
    if (difference > 19'sd2047) begin
      cancelled = 12'h7FF;
    end else if (difference < -19'sd2048) begin
      cancelled = 12'h800;
    end else begin
      cancelled = difference[11:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_valid <= 1'b0;
    end else begin
      rx_valid <= sample_ready & sample_valid;
    end
  end

  always_ff @(posedge clk) begin
    rx_data <= (sample_ready & sample_valid) ? cancelled : '0;
  end

endmodule
