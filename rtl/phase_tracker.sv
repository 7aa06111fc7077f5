// Symbol phase tracker

module phase_tracker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sym_valid,
  output logic [1:0]  phase,
  output logic        hold,
  output logic [15:0] cadence_errors,
  output logic [15:0] realignments
);

  logic       previous_valid;
  logic       aligned;
  logic [2:0] gap_distance;
  logic [1:0] run_length;
  logic [1:0] hold_count;

  logic       gap;
  logic       off_phase;
  logic       first_alignment;
  logic       run_continues;
  logic       realign;
  logic       cadence_error;

  // Classify the sample in the input register
  assign gap = !sym_valid && previous_valid;
  assign off_phase = phase != 2'd3;
  assign first_alignment = gap && !aligned;
  assign run_continues = gap_distance == 3'd4 && run_length != 2'd0;
  assign realign = aligned && gap && off_phase && run_continues && run_length == 2'd3;
  assign cadence_error = aligned && ((sym_valid && !off_phase) || (gap && off_phase));

  // Phase of the next sample
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 2'd0;
      aligned <= 1'b0;
      previous_valid <= 1'b0;
    end else begin
      previous_valid <= sym_valid;
      if (first_alignment || realign) begin
        phase <= 2'd0;
      end else begin
        phase <= phase + 2'd1;
      end
      if (gap) begin
        aligned <= 1'b1;
      end
    end
  end

  // Gaps in the same other phase, one frame apart
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gap_distance <= 3'd7;
      run_length <= 2'd0;
    end else begin
      if (gap) begin
        gap_distance <= 3'd1;
      end else if (gap_distance != 3'd7) begin
        gap_distance <= gap_distance + 3'd1;
      end
      if (aligned && gap) begin
        if (!off_phase || realign) begin
          run_length <= 2'd0;
        end else if (run_continues) begin
          run_length <= run_length + 2'd1;
        end else begin
          run_length <= 2'd1;
        end
      end
    end
  end

  // Update hold for four samples after a realignment
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold <= 1'b0;
      hold_count <= 2'd0;
    end else begin
      hold <= realign || hold_count != 2'd0;
      if (realign) begin
        hold_count <= 2'd3;
      end else if (hold_count != 2'd0) begin
        hold_count <= hold_count - 2'd1;
      end
    end
  end

  // Saturating counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cadence_errors <= 16'd0;
      realignments <= 16'd0;
    end else begin
      if (cadence_error && cadence_errors != 16'hFFFF) begin
        cadence_errors <= cadence_errors + 16'd1;
      end
      if (realign && realignments != 16'hFFFF) begin
        realignments <= realignments + 16'd1;
      end
    end
  end

endmodule
