// Ring register map

module ring_registers (
  input  logic         clk,
  input  logic         rst_n,

  // Access from the node
  input  logic         access,
  input  logic         access_write,
  input  logic [7:0]   access_address,
  input  logic [15:0]  access_data,
  output logic [15:0]  response_data,
  output logic         response_error,

  // Core state as seen in the ring domain
  input  logic         core_in_reset,
  input  logic         transfer_pending,
  input  logic         command_taken,
  input  logic [120:0] status,

  // Settings for the core
  output logic [170:0] settings,
  output logic         settings_written,
  output logic [3:0]   gain_load_request,
  output logic         command_pending,
  output logic [2:0]   command,
  output logic         command_retry
);

  logic [4:0]       adapt_enable;
  logic [15:0]      step;
  logic [7:0]       step_far;
  logic [3:0][4:0]  loop_delay;
  logic [3:0][11:0] dac_gain;
  logic [3:0][10:0] far_offset;
  logic [1:0]       meter_pair;
  logic [3:0]       meter_exponent;
  logic [11:0]      coef_select;
  logic [11:0]      coef_data;

  logic             write_access;
  logic [1:0]       pair;
  logic [4:0]       written_loop_delay;
  logic [10:0]      written_far_offset;
  logic [3:0]       written_exponent;
  logic [3:0]       command_code;
  logic             command_known;
  logic             command_refused;
  logic             command_accepted;
  logic             command_queued;
  logic [2:0]       queued_command;
  logic [2:0]       taken_recently;
  logic [2:0]       taken_command;
  logic             retry_pending;
  logic             meter_load;
  logic             setting_address;
  logic [4:0]       loaded_loop_delay;

  logic             meter_result_valid;
  logic [4:0]       meter_lag;
  logic [11:0]      meter_gain;
  logic [15:0]      status_word;

  assign write_access = access && access_write;
  assign pair = access_address[1:0];

  // Limits on write
  assign written_loop_delay = access_data[4:0] < 5'd2 ? 5'd2 : access_data[4:0];
  assign written_far_offset = access_data[10:0] < 11'd16 ? 11'd16 :
                              access_data[10:0] > 11'd2000 ? 11'd2000 : access_data[10:0];
  assign written_exponent = access_data[7:4] < 4'd6 ? 4'd6 : access_data[7:4];

  // Status fields from the core
  assign meter_result_valid = status[10];
  assign meter_lag = status[47:43];
  assign meter_gain = status[59:48];
  assign status_word = {2'd0, status[10:0], command_pending, transfer_pending, core_in_reset};
  assign loaded_loop_delay = meter_lag < 5'd2 ? 5'd2 : meter_lag;

  // Command checks
  assign command_code = access_data[3:0];
  assign command_known = command_code >= 4'd1 && command_code <= 4'd4;
  assign command_refused = command_pending || !command_known || (command_code == 4'd2 && !meter_result_valid);
  assign command_accepted = write_access && access_address == 8'h11 && !command_refused;
  assign meter_load = command_accepted && command_code == 4'd2;

  // Writes that change the settings set
  assign setting_address = (access_address >= 8'h01 && access_address <= 8'h10) ||
                           access_address == 8'h12 || access_address == 8'h13;
  assign settings_written = (write_access && setting_address) || meter_load;

  always_comb begin
    gain_load_request = 4'd0;
    if (write_access && access_address[7:2] == 6'b000010) begin
      gain_load_request[pair] = 1'b1;
    end
    if (meter_load) begin
      gain_load_request[meter_pair] = 1'b1;
    end
  end

  // Response data and error
  always_comb begin
    response_data = 16'd0;
    response_error = 1'b0;
    case (access_address)
      8'h00: begin
        response_data = 16'hEC01;
        response_error = access_write;
      end
      8'h01: begin
        response_data = {11'd0, access_write ? access_data[4:0] : adapt_enable};
      end
      8'h02: begin
        response_data = access_write ? access_data : step;
      end
      8'h03: begin
        response_data = {8'd0, access_write ? access_data[7:0] : step_far};
      end
      8'h04, 8'h05, 8'h06, 8'h07: begin
        response_data = {11'd0, access_write ? written_loop_delay : loop_delay[pair]};
      end
      8'h08, 8'h09, 8'h0A, 8'h0B: begin
        response_data = {4'd0, access_write ? access_data[11:0] : dac_gain[pair]};
      end
      8'h0C, 8'h0D, 8'h0E, 8'h0F: begin
        response_data = {5'd0, access_write ? written_far_offset : far_offset[pair]};
      end
      8'h10: begin
        response_data = {8'd0, access_write ? written_exponent : meter_exponent, 2'd0,
                         access_write ? access_data[1:0] : meter_pair};
      end
      8'h11: begin
        response_error = access_write && command_refused;
      end
      8'h12: begin
        response_data = {4'd0, access_write ? access_data[11:0] : coef_select};
      end
      8'h13: begin
        response_data = {4'd0, access_write ? access_data[11:0] : coef_data};
      end
      8'h20: begin
        response_data = status_word;
        response_error = access_write;
      end
      8'h21: begin
        response_data = status[26:11];
        response_error = access_write;
      end
      8'h22: begin
        response_data = status[42:27];
        response_error = access_write;
      end
      8'h23: begin
        response_data = {11'd0, meter_lag};
        response_error = access_write;
      end
      8'h24: begin
        response_data = {4'd0, meter_gain};
        response_error = access_write;
      end
      8'h25: begin
        response_data = {status[72], 3'd0, status[71:60]};
        response_error = access_write;
      end
      8'h26: begin
        response_data = {4'd0, status[84:73]};
        response_error = access_write;
      end
      8'h27: begin
        response_data = {4'd0, status[96:85]};
        response_error = access_write;
      end
      8'h28: begin
        response_data = {4'd0, status[108:97]};
        response_error = access_write;
      end
      8'h29: begin
        response_data = {4'd0, status[120:109]};
        response_error = access_write;
      end
      default: begin
        response_error = 1'b1;
      end
    endcase
  end

  // Setting registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      adapt_enable <= 5'h00;
      step <= 16'hE78E;
      step_far <= 8'hAA;
      loop_delay <= {4{5'd8}};
      dac_gain <= {4{12'h200}};
      far_offset <= {4{11'd16}};
      meter_pair <= 2'd0;
      meter_exponent <= 4'd10;
      coef_select <= 12'd0;
      coef_data <= 12'd0;
    end else begin
      if (write_access) begin
        case (access_address)
          8'h01: begin
            adapt_enable <= access_data[4:0];
          end
          8'h02: begin
            step <= access_data;
          end
          8'h03: begin
            step_far <= access_data[7:0];
          end
          8'h04, 8'h05, 8'h06, 8'h07: begin
            loop_delay[pair] <= written_loop_delay;
          end
          8'h08, 8'h09, 8'h0A, 8'h0B: begin
            dac_gain[pair] <= access_data[11:0];
          end
          8'h0C, 8'h0D, 8'h0E, 8'h0F: begin
            far_offset[pair] <= written_far_offset;
          end
          8'h10: begin
            meter_pair <= access_data[1:0];
            meter_exponent <= written_exponent;
          end
          8'h12: begin
            coef_select <= access_data[11:0];
          end
          8'h13: begin
            coef_data <= access_data[11:0];
          end
          default: begin
          end
        endcase
      end
      if (meter_load) begin
        loop_delay[meter_pair] <= loaded_loop_delay;
        dac_gain[meter_pair] <= meter_gain;
      end
    end
  end

  // Command queue of one
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_queued <= 1'b0;
      queued_command <= 3'd0;
    end else begin
      if (command_accepted && command_code != 4'd2) begin
        command_queued <= 1'b1;
        queued_command <= {command_code == 4'd4, command_code == 4'd3, command_code == 4'd1};
      end else if (command_taken && !retry_pending) begin
        command_queued <= 1'b0;
      end
    end
  end

  // The node sees a core reset two or three ring cycles after it begins, so a command taken in the
  // three ring cycles before may have been cleared by that reset while the last STATUS read ahead
  // of it still showed the command pending. Run such a command again after the reset, ahead of any
  // command queued since; the settings transfer sends it with the operands that it went with.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken_recently <= 3'd0;
      retry_pending <= 1'b0;
    end else begin
      taken_recently <= {taken_recently[1:0], command_taken};
      if (core_in_reset && |taken_recently) begin
        retry_pending <= 1'b1;
      end else if (command_taken) begin
        retry_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (command_taken && !retry_pending) begin
      taken_command <= queued_command;
    end
  end

  assign command_pending = command_queued || retry_pending;
  assign command = retry_pending ? taken_command : queued_command;
  assign command_retry = retry_pending;

  assign settings = {coef_data, coef_select, meter_exponent, meter_pair, far_offset, dac_gain,
                     loop_delay, step_far, step, adapt_enable};

endmodule
