// Loop-delay meter

module loop_delay_meter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Start command
  input  logic        start,
  input  logic [1:0]  start_pair,
  input  logic [3:0]  start_exponent,

  // ADC input register and the DAC output register it drives
  input  logic        adc_valid,
  input  logic [39:0] adc_data,
  input  logic        dac_valid,
  output logic [3:0]  probe_enable,
  output logic        probe_negative,
  output logic [3:0]  probe_limit,

  // Result
  output logic        busy,
  output logic        result_valid,
  output logic [4:0]  lag,
  output logic [11:0] gain
);

  typedef enum logic [2:0] {
    IDLE,
    LEAD,
    WINDOW,
    TAIL,
    SCAN,
    FINISH,
    RESULT
  } meter_state_t;

  meter_state_t     state;
  logic [15:0]      count;
  logic [1:0]       pair;
  logic [3:0]       exponent;
  logic [15:0]      window_last;
  logic [14:0]      lfsr;
  logic             window_open;
  logic             second_half;
  logic             half_end;
  logic             accumulating;
  logic             scanning;

  logic [32:0]      history_nonzero;
  logic [32:0]      history_negative;
  logic [10:0]      sample;
  logic [10:0]      sample_negated;
  logic [31:0][12:0] accumulator_low;
  logic [31:0][12:0] accumulator_high;
  logic [31:0]      carry;
  logic [31:0]      borrow;
  logic [25:0]      lag_zero;

  logic [26:0]      candidate_negated;
  logic [25:0]      candidate_magnitude;
  logic [4:0]       candidate_lag;
  logic             candidate_valid;
  logic [26:0]      best_negated;
  logic [25:0]      best_magnitude;
  logic [4:0]       best_lag;

  logic [3:0]       gain_shift;
  logic [26:0]      scaled;
  logic             probe_sent;

  logic             clock_enable;
  logic             meter_clock;

  // Probe of the next DAC edge
  assign probe_enable = window_open ? 4'd1 << pair : 4'd0;
  assign probe_negative = second_half ? lfsr[0] : !lfsr[0];
  assign half_end = window_open && (count == (window_last >> 1));
  assign probe_sent = window_open && dac_valid;
  assign window_last = (16'd1 << exponent) - 16'd1;
  assign busy = state != IDLE;

  // Gate the meter's registers while it is idle
  // The count clears on the first idle cycle, so it keeps the gate open for that edge. The flags are
  // in the enable as well, so that it covers every write even from a state the sequence never reaches.
  assign clock_enable = !rst_n || start || busy || (count != 16'd0) || window_open || accumulating || scanning
                        || candidate_valid;

  clock_gate u_meter_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (meter_clock)
  );

  // Sequence: lead, window, tail, scan
  always_ff @(posedge meter_clock) begin
    if (!rst_n) begin
      state <= IDLE;
      count <= 16'd0;
      window_open <= 1'b0;
      accumulating <= 1'b0;
      scanning <= 1'b0;
      probe_limit <= 4'd0;
    end else if (start) begin
      state <= LEAD;
      count <= 16'd0;
      window_open <= 1'b0;
      accumulating <= 1'b1;
      scanning <= 1'b0;
      probe_limit <= 4'd1 << start_pair;
    end else begin
      count <= count + 16'd1;
      case (state)
        LEAD: begin
          if (count == 16'd6) begin
            state <= WINDOW;
            count <= 16'd0;
            window_open <= 1'b1;
          end
        end
        WINDOW: begin
          if (count == window_last) begin
            state <= TAIL;
            count <= 16'd0;
            window_open <= 1'b0;
          end
        end
        TAIL: begin
          if (count == 16'd7) begin
            probe_limit <= 4'd0;
          end
          if (count == 16'd33) begin
            state <= SCAN;
            count <= 16'd0;
            accumulating <= 1'b0;
            scanning <= 1'b1;
          end
        end
        SCAN: begin
          if (count == 16'd31) begin
            state <= FINISH;
            scanning <= 1'b0;
          end
        end
        FINISH: begin
          state <= RESULT;
        end
        RESULT: begin
          state <= IDLE;
        end
        default: begin
          count <= 16'd0;
        end
      endcase
    end
  end

  // Measurement settings and probe sequence
  // The second half repeats the first half negated, so the probes sum to zero and a steady
  // DAC code adds nothing to any lag.
  always_ff @(posedge meter_clock) begin
    if (start) begin
      pair <= start_pair;
      exponent <= start_exponent;
      lfsr <= 15'd1;
      second_half <= 1'b0;
    end else if (half_end && !second_half) begin
      lfsr <= 15'd1;
      second_half <= 1'b1;
    end else if (window_open) begin
      lfsr <= {lfsr[13:0], lfsr[14] ^ lfsr[13]};
    end
  end

  // Probes sent, newest first
  always_ff @(posedge clk) begin
    if (start) begin
      history_nonzero <= 33'd0;
      history_negative <= 33'd0;
    end else begin
      history_nonzero <= {history_nonzero[31:0], probe_sent};
      history_negative <= {history_negative[31:0], probe_negative};
    end
  end

  // Sample of the pair under measurement and its negative, one edge behind the ADC register
  always_ff @(posedge clk) begin
    if (adc_valid) begin
      sample <= {adc_data[10*pair + 9], adc_data[10*pair +: 10]};
      sample_negated <= -{adc_data[10*pair + 9], adc_data[10*pair +: 10]};
    end else begin
      sample <= 11'd0;
      sample_negated <= 11'd0;
    end
  end

  // Correlate over 32 lags, then rotate through lag 0 for the scan
  // Each accumulator adds in two halves; the upper half takes the carry and sign one edge later,
  // and the extra tail edge with no probe settles the last of them before the scan.
  always_ff @(posedge meter_clock) begin
    for (int l = 0; l < 32; l++) begin
      logic [10:0] term;
      logic [13:0] low_sum;
      term = !history_nonzero[l + 1] ? 11'd0 : history_negative[l + 1] ? sample_negated : sample;
      low_sum = {1'b0, accumulator_low[l]} + {1'b0, {2{term[10]}}, term};
      if (start) begin
        accumulator_low[l] <= 13'd0;
        accumulator_high[l] <= 13'd0;
        carry[l] <= 1'b0;
        borrow[l] <= 1'b0;
      end else if (accumulating) begin
        accumulator_low[l] <= low_sum[12:0];
        accumulator_high[l] <= accumulator_high[l] + {12'd0, carry[l]} - {12'd0, borrow[l]};
        carry[l] <= low_sum[13];
        borrow[l] <= term[10];
      end else if (scanning) begin
        accumulator_low[l] <= accumulator_low[(l + 1) % 32];
        accumulator_high[l] <= accumulator_high[(l + 1) % 32];
      end
    end
  end

  assign lag_zero = {accumulator_high[0], accumulator_low[0]};

  // Scan for the largest magnitude, lowest lag on a tie
  always_ff @(posedge clk) begin
    candidate_negated <= -27'($signed(lag_zero));
    candidate_magnitude <= lag_zero[25] ? -lag_zero : lag_zero;
    candidate_lag <= count[4:0];
  end

  // Keep the best candidate
  always_ff @(posedge meter_clock) begin
    if (candidate_valid && (candidate_lag == 5'd0 || candidate_magnitude > best_magnitude)) begin
      best_negated <= candidate_negated;
      best_magnitude <= candidate_magnitude;
      best_lag <= candidate_lag;
    end
  end

  always_ff @(posedge meter_clock) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
    end else begin
      candidate_valid <= scanning && !start;
    end
  end

  // Gain with 6 fraction bits, negated since the DAC signal is subtracted ahead of the ADC
  assign gain_shift = exponent - 4'd6;
  assign scaled = $signed(best_negated) >>> gain_shift;

  always_ff @(posedge meter_clock) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      lag <= 5'd0;
      gain <= 12'd0;
    end else if (start) begin
      result_valid <= 1'b0;
    end else if (state == RESULT) begin
      result_valid <= 1'b1;
      lag <= best_lag;
      if ($signed(scaled) > 27'sd2047) begin
        gain <= 12'h7FF;
      end else if ($signed(scaled) < -27'sd2048) begin
        gain <= 12'h800;
      end else begin
        gain <= scaled[11:0];
      end
    end
  end

endmodule
