// Core command sequencer

module command_control (
  input  logic        clk,
  input  logic        rst_n,

  // Command from the settings set: [0] start meter, [1] coefficient write, [2] coefficient read
  input  logic [2:0]  command,
  input  logic [2:0]  coef_unit,
  input  logic [3:0]  coef_macro,
  output logic        command_done,

  // Meter and coefficient units (0 to 3 slices, 4 far echo)
  output logic        meter_start,
  output logic [4:0]  coef_write,
  output logic [4:0]  coef_read,
  input  logic [4:0]  coef_done,
  input  logic [59:0] coef_data,

  // Last coefficient read
  output logic [11:0] read_value,
  output logic        read_toggle
);

  logic        unit_present;
  logic        waiting;
  logic        reading;
  logic [4:0]  timer;
  logic        unit_done;
  logic [11:0] unit_data;
  logic [11:0] extended_data;

  assign unit_present = coef_unit <= 3'd4;

  // Answer of the unit named
  always_comb begin
    unit_done = 1'b0;
    unit_data = 12'd0;
    for (int u = 0; u < 5; u++) begin
      if (coef_unit == 3'(u)) begin
        unit_done = coef_done[u];
        unit_data = coef_data[12*u +: 12];
      end
    end
  end

  // Sign-extend the 8-bit coarse and truncation taps
  assign extended_data = (coef_unit <= 3'd3 && coef_macro <= 4'd3) ? {{4{unit_data[7]}}, unit_data[7:0]} : unit_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_done <= 1'b0;
      meter_start <= 1'b0;
      coef_write <= 5'd0;
      coef_read <= 5'd0;
      waiting <= 1'b0;
      reading <= 1'b0;
      timer <= 5'd0;
      read_value <= 12'd0;
      read_toggle <= 1'b0;
    end else begin
      command_done <= 1'b0;
      meter_start <= 1'b0;
      coef_write <= 5'd0;
      coef_read <= 5'd0;

      // Start a command
      if (command[0]) begin
        meter_start <= 1'b1;
        command_done <= 1'b1;
      end else if (command[1] || command[2]) begin
        if (unit_present) begin
          coef_write[coef_unit] <= command[1];
          coef_read[coef_unit] <= command[2];
          waiting <= 1'b1;
          reading <= command[2];
          timer <= 5'd0;
        end else begin
          command_done <= 1'b1;
          if (command[2]) begin
            read_value <= 12'd0;
            read_toggle <= !read_toggle;
          end
        end
      end

      // Wait for the unit; a unit that never answers is let go after 31 cycles so the ring is not blocked
      if (waiting) begin
        timer <= timer + 5'd1;
        if (unit_done || timer == 5'd31) begin
          waiting <= 1'b0;
          command_done <= 1'b1;
          if (reading) begin
            read_value <= extended_data;
            read_toggle <= !read_toggle;
          end
        end
      end
    end
  end

endmodule
