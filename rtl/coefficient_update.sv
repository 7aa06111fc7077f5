// Coefficient update

module coefficient_update #(
  parameter int FINE_TAPS = 25,
  localparam int OWN_TAPS = FINE_TAPS - 15,
  localparam int OWN_MACROS = OWN_TAPS / 5,
  localparam int FINE_MACROS = OWN_MACROS + 3,
  localparam int MACROS = FINE_MACROS + 4
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      clearing,
  input  logic [1:0]                clear_address,
  input  logic [1:0]                word_address,
  input  logic [MACROS-1:0][63:0]   coefficient_words,
  input  logic [23:0][3:0]          coarse_regressor,
  input  logic [7:0][7:0]           truncation_regressor,
  input  logic [OWN_TAPS-1:0][3:0]  own_fine_regressor,
  input  logic [2:0][4:0][3:0]      other_fine_regressor,
  input  logic [11:0]               error,
  input  logic                      error_valid,
  input  logic [1:0]                error_delay,
  input  logic                      hold,
  input  logic                      coarse_enable,
  input  logic                      truncation_enable,
  input  logic                      fine_enable,
  input  logic                      gain_enable,
  input  logic [3:0]                coarse_step,
  input  logic [3:0]                truncation_step,
  input  logic [3:0]                fine_step,
  input  logic [3:0]                gain_step,
  input  logic [3:0]                leak_step,
  input  logic [4:0]                leak_offset,
  input  logic [11:0]               gain_value,
  input  logic                      gain_load,
  input  logic                      command_write,
  input  logic                      command_read,
  input  logic [3:0]                command_macro,
  input  logic [1:0]                command_phase,
  input  logic [2:0]                command_tap,
  input  logic [11:0]               command_data,
  output logic [MACROS-1:0]         write_enable,
  output logic [1:0]                write_address,
  output logic [MACROS-1:0][63:0]   write_data,
  output logic [11:0]               gain_term,
  output logic                      command_done,
  output logic [11:0]               command_result
);

  function automatic logic [7:0] saturate_8(input logic signed [21:0] value);
    if (value > 22'sd127) begin
      return 8'h7F;
    end else if (value < -22'sd128) begin
      return 8'h80;
    end
    return value[7:0];
  endfunction

  function automatic logic [11:0] saturate_12(input logic signed [21:0] value);
    if (value > 22'sd2047) begin
      return 12'h7FF;
    end else if (value < -22'sd2048) begin
      return 12'h800;
    end
    return value[11:0];
  endfunction

  function automatic logic [8:0] saturate_9(input logic signed [17:0] value);
    if (value > 18'sd255) begin
      return 9'h0FF;
    end else if (value < -18'sd256) begin
      return 9'h100;
    end
    return value[8:0];
  endfunction

  function automatic logic [13:0] saturate_14(input logic signed [17:0] value);
    if (value > 18'sd8191) begin
      return 14'h1FFF;
    end else if (value < -18'sd8192) begin
      return 14'h2000;
    end
    return value[13:0];
  endfunction

  function automatic logic [15:0] step_mask(input logic [3:0] step);
    return 16'((17'd1 << step) - 17'd1);
  endfunction

  // Error delay line
  logic signed [11:0] error_1;
  logic signed [11:0] error_2;
  logic signed [11:0] error_3;
  logic               error_valid_1;
  logic               error_valid_2;
  logic               error_valid_3;

  always_ff @(posedge clk) begin
    error_1 <= error;
    error_2 <= error_1;
    error_3 <= error_2;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_valid_1 <= 1'b0;
      error_valid_2 <= 1'b0;
      error_valid_3 <= 1'b0;
    end else begin
      error_valid_1 <= error_valid;
      error_valid_2 <= error_valid_1;
      error_valid_3 <= error_valid_2;
    end
  end

  // Coarse error scaled by the gain term, two edges ahead of the update
  logic signed [11:0] coarse_error;
  logic               coarse_error_valid;
  logic signed [23:0] gain_product;
  logic signed [11:0] scaled_error;
  logic               scaled_error_valid;

  always_comb begin
    case (error_delay)
      2'd0: begin
        coarse_error = error;
        coarse_error_valid = error_valid;
      end
      2'd1: begin
        coarse_error = error_1;
        coarse_error_valid = error_valid_1;
      end
      2'd2: begin
        coarse_error = error_2;
        coarse_error_valid = error_valid_2;
      end
      default: begin
        coarse_error = error_3;
        coarse_error_valid = error_valid_3;
      end
    endcase
    gain_product = 24'(coarse_error) * 24'($signed(gain_term));
  end

  always_ff @(posedge clk) begin
    scaled_error <= saturate_12(22'((gain_product + 24'sd32) >>> 6));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scaled_error_valid <= 1'b0;
    end else begin
      scaled_error_valid <= coarse_error_valid;
    end
  end

  // Truncation products, one edge ahead
  logic signed [19:0] truncation_product [8];

  always_ff @(posedge clk) begin
    for (int tap = 0; tap < 8; tap++) begin
      truncation_product[tap] <= 20'(error_2) * 20'($signed(truncation_regressor[tap]));
    end
  end

  // Settings of the words in C, sampled at the read
  logic       coarse_enable_word;
  logic       truncation_enable_word;
  logic       fine_enable_word;
  logic       gain_track_word;
  logic [3:0] truncation_step_word;
  logic [3:0] gain_step_word;
  logic [3:0] leak_step_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coarse_enable_word <= 1'b0;
      truncation_enable_word <= 1'b0;
      fine_enable_word <= 1'b0;
      gain_track_word <= 1'b0;
    end else begin
      coarse_enable_word <= coarse_enable;
      truncation_enable_word <= truncation_enable;
      fine_enable_word <= fine_enable;
      gain_track_word <= gain_enable & coarse_enable & truncation_enable;
    end
  end

  always_ff @(posedge clk) begin
    truncation_step_word <= truncation_step;
    gain_step_word <= gain_step;
    leak_step_word <= leak_step;
  end

  // Dither of the update edge, taken one edge ahead
  logic [15:0] dither;
  logic [15:0] dither_next;
  logic [15:0] dither_next_reversed;
  logic [15:0] truncation_dither;
  logic [15:0] leak_mask;
  logic [15:0] leak_threshold;

  dither_lfsr u_dither (
    .clk   (clk),
    .rst_n (rst_n),
    .value (dither)
  );

  assign dither_next = rst_n ? {dither[14:0], dither[15] ^ dither[13] ^ dither[12] ^ dither[10]} : 16'hACE1;

  always_comb begin
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      dither_next_reversed[bit_index] = dither_next[15 - bit_index];
    end
  end

  always_ff @(posedge clk) begin
    truncation_dither <= dither_next & step_mask(truncation_step);
    leak_mask <= step_mask(leak_step);
    leak_threshold <= ~dither_next_reversed & step_mask(leak_step);
  end

  // Fine step term of each symbol level, shared by all fine taps. It is
  // limited to 14 bits, which leaves every saturated tap unchanged.
  logic signed [17:0] fine_level_sum [16];
  logic signed [17:0] fine_level_shifted [16];
  logic signed [13:0] fine_level_term [16];

  always_comb begin
    for (int code = 0; code < 16; code++) begin
      fine_level_sum[code] = 18'(error_2) * 18'(2 * (code < 8 ? code : code - 16) + 1)
                           + 18'(dither_next & step_mask(fine_step));
      fine_level_shifted[code] = fine_level_sum[code] >>> fine_step;
    end
  end

  always_ff @(posedge clk) begin
    for (int code = 0; code < 16; code++) begin
      fine_level_term[code] <= saturate_14(fine_level_shifted[code]);
    end
  end

  // Coarse step term of each symbol level, shared by all coarse taps. It is
  // limited to 9 bits, which leaves every saturated tap unchanged.
  logic signed [17:0] coarse_level_sum [16];
  logic signed [17:0] coarse_level_shifted [16];
  logic signed [8:0]  coarse_level_term [16];
  logic               coarse_level_valid;

  always_comb begin
    for (int code = 0; code < 16; code++) begin
      coarse_level_sum[code] = 18'(scaled_error) * 18'(2 * (code < 8 ? code : code - 16) + 1)
                             + 18'(dither_next & step_mask(coarse_step));
      coarse_level_shifted[code] = coarse_level_sum[code] >>> coarse_step;
    end
  end

  always_ff @(posedge clk) begin
    for (int code = 0; code < 16; code++) begin
      coarse_level_term[code] <= saturate_9(coarse_level_shifted[code]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coarse_level_valid <= 1'b0;
    end else begin
      coarse_level_valid <= scaled_error_valid;
    end
  end

  // Update conditions
  logic coarse_update;
  logic truncation_update;
  logic fine_update;

  assign coarse_update = coarse_enable_word & coarse_level_valid & ~hold;
  assign truncation_update = truncation_enable_word & error_valid_3 & ~hold;
  assign fine_update = fine_enable_word & error_valid_3 & ~hold;

  // Coarse taps
  logic [2:0][63:0]   coarse_next;
  logic signed [7:0]  coarse_tap [24];

  always_comb begin
    for (int tap = 0; tap < 24; tap++) begin
      coarse_tap[tap] = coefficient_words[tap / 8][8 * (tap % 8) +: 8];
      coarse_next[tap / 8][8 * (tap % 8) +: 8] = saturate_8(22'(coarse_tap[tap])
                                                          + 22'(coarse_level_term[coarse_regressor[tap]]));
    end
  end

  // Truncation taps
  logic [63:0]        truncation_next;
  logic signed [7:0]  truncation_tap [8];
  logic signed [20:0] truncation_sum [8];
  logic signed [20:0] truncation_term [8];

  always_comb begin
    for (int tap = 0; tap < 8; tap++) begin
      truncation_tap[tap] = coefficient_words[3][8 * tap +: 8];
      truncation_sum[tap] = 21'(truncation_product[tap]) + 21'(truncation_dither);
      truncation_term[tap] = truncation_sum[tap] >>> truncation_step_word;
      truncation_next[8 * tap +: 8] = saturate_8(22'(truncation_tap[tap]) + 22'(truncation_term[tap]));
    end
  end

  // Fine taps
  logic [FINE_MACROS-1:0][63:0] fine_next;
  logic [3:0]                   fine_symbol [FINE_MACROS][5];
  logic                         fine_leaks [FINE_MACROS][5];
  logic signed [11:0]           fine_tap [FINE_MACROS][5];
  logic signed [11:0]           leak_shifted [FINE_MACROS][5];
  logic                         leak_carry [FINE_MACROS][5];
  logic signed [12:0]           leak_term [FINE_MACROS][5];

  always_comb begin
    for (int macro = 0; macro < FINE_MACROS; macro++) begin
      fine_next[macro] = '0;
      for (int tap = 0; tap < 5; tap++) begin
        if (macro < OWN_MACROS) begin
          fine_symbol[macro][tap] = own_fine_regressor[5 * macro + tap];
          fine_leaks[macro][tap] = (5'(5 * macro + tap) >= leak_offset) && (6'(5 * macro + tap) <= 6'(leak_offset) + 6'd11);
        end else begin
          fine_symbol[macro][tap] = other_fine_regressor[macro - OWN_MACROS][tap];
          fine_leaks[macro][tap] = (5'(tap) >= leak_offset) && (6'(tap) <= 6'(leak_offset) + 6'd3);
        end

        fine_tap[macro][tap] = coefficient_words[4 + macro][12 * tap +: 12];
        // Split the dithered leak into the shifted tap and the carry of its low bits, to keep
        // the dither sum out of the path: the carry is set when low bits + dither reach 2^sl.
        leak_shifted[macro][tap] = fine_tap[macro][tap] >>> leak_step_word;
        leak_carry[macro][tap] = (16'($signed(fine_tap[macro][tap])) & leak_mask) > leak_threshold;
        leak_term[macro][tap] = fine_leaks[macro][tap] ? 13'(leak_shifted[macro][tap]) + 13'(leak_carry[macro][tap]) : 13'sd0;

        fine_next[macro][12 * tap +: 12] = saturate_12(22'(fine_tap[macro][tap])
                                                     + 22'(fine_level_term[fine_symbol[macro][tap]])
                                                     - 22'(leak_term[macro][tap]));
      end
    end
  end

  // Command state
  logic                write_pending;
  logic                read_pending;
  logic                command_match;
  logic                command_valid;
  logic [MACROS-1:0]   write_hit;
  logic                read_hit;
  logic                command_invalid;
  logic                write_done;
  logic [11:0]         read_value;

  assign command_match = word_address == command_phase;
  assign command_valid = 32'(command_macro) < MACROS;
  assign read_hit = read_pending & command_match & command_valid;
  assign command_invalid = (write_pending | read_pending) & ~command_valid;

  always_comb begin
    for (int macro = 0; macro < MACROS; macro++) begin
      write_hit[macro] = write_pending & command_match & (command_macro == 4'(macro));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      read_pending <= 1'b0;
      write_done <= 1'b0;
      command_done <= 1'b0;
    end else begin
      if (command_write) begin
        write_pending <= 1'b1;
      end else if ((|write_hit) || command_invalid) begin
        write_pending <= 1'b0;
      end
      if (command_read) begin
        read_pending <= 1'b1;
      end else if (read_hit || command_invalid) begin
        read_pending <= 1'b0;
      end
      write_done <= |write_hit;
      command_done <= read_hit | write_done | command_invalid;
    end
  end

  // Taps of C by macro and tap, zero where none exists
  logic [15:0][7:0][11:0] word_taps;

  always_comb begin
    word_taps = '0;
    for (int macro = 0; macro < MACROS; macro++) begin
      if (macro < 4) begin
        for (int tap = 0; tap < 8; tap++) begin
          word_taps[macro][tap] = 12'($signed(coefficient_words[macro][8 * tap +: 8]));
        end
      end else begin
        for (int tap = 0; tap < 5; tap++) begin
          word_taps[macro][tap] = coefficient_words[macro][12 * tap +: 12];
        end
      end
    end
  end

  // Read a tap from C
  assign read_value = word_taps[command_macro][command_tap];

  always_ff @(posedge clk) begin
    if (read_hit || command_invalid) begin
      command_result <= read_value;
    end
  end

  // Gain load marks the four truncation words
  logic [3:0] gain_marks;
  logic       mark_hit;
  logic [7:0] load_tap;
  logic signed [12:0] load_rounded;

  assign load_rounded = (13'($signed(gain_value)) + 13'sd8) >>> 4;

  assign mark_hit = gain_marks[word_address];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gain_marks <= '0;
    end else if (gain_load) begin
      gain_marks <= 4'b1111;
    end else if (mark_hit) begin
      gain_marks[word_address] <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (gain_load) begin
      load_tap <= saturate_8(22'(load_rounded));
    end
  end

  // Next words with substitutions
  logic [MACROS-1:0][63:0] word_next;
  logic [MACROS-1:0]       unit_update;

  always_comb begin
    for (int macro = 0; macro < MACROS; macro++) begin
      if (macro < 3) begin
        unit_update[macro] = coarse_update;
        word_next[macro] = coarse_update ? coarse_next[macro] : coefficient_words[macro];
      end else if (macro == 3) begin
        unit_update[macro] = truncation_update;
        word_next[macro] = truncation_update ? truncation_next : coefficient_words[macro];
        if (mark_hit) begin
          word_next[macro][7:0] = load_tap;
        end
      end else begin
        unit_update[macro] = fine_update;
        word_next[macro] = fine_update ? fine_next[macro - 4] : {4'b0000, coefficient_words[macro][59:0]};
      end

      if (write_hit[macro] && macro < 4) begin
        for (int tap = 0; tap < 8; tap++) begin
          if (command_tap == 3'(tap)) begin
            word_next[macro][8 * tap +: 8] = command_data[7:0];
          end
        end
      end

      if (write_hit[macro] && macro >= 4) begin
        for (int tap = 0; tap < 5; tap++) begin
          if (command_tap == 3'(tap)) begin
            word_next[macro][12 * tap +: 12] = command_data;
          end
        end
      end

      if (clearing) begin
        word_next[macro] = '0;
      end
    end
  end

  // Write enables and address on the free-running clock
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable <= '0;
      write_address <= '0;
    end else begin
      for (int macro = 0; macro < MACROS; macro++) begin
        write_enable[macro] <= clearing | unit_update[macro] | write_hit[macro] | (macro == 3 && mark_hit);
      end
      write_address <= clearing ? clear_address : word_address;
    end
  end

  // Clock gates, held open three cycles after the last request
  logic       coarse_active;
  logic       truncation_active;
  logic       fine_active;
  logic [1:0] coarse_tail;
  logic [1:0] truncation_tail;
  logic [1:0] fine_tail;
  logic       coarse_clock;
  logic       truncation_clock;
  logic       fine_clock;

  assign coarse_active = coarse_enable | (write_pending & (command_macro < 4'd3));
  assign truncation_active = truncation_enable | (write_pending & (command_macro == 4'd3)) | (|gain_marks);
  assign fine_active = fine_enable | (write_pending & (command_macro > 4'd3) & command_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coarse_tail <= '0;
      truncation_tail <= '0;
      fine_tail <= '0;
    end else begin
      coarse_tail <= coarse_active ? 2'd3 : coarse_tail - 2'(coarse_tail != 2'd0);
      truncation_tail <= truncation_active ? 2'd3 : truncation_tail - 2'(truncation_tail != 2'd0);
      fine_tail <= fine_active ? 2'd3 : fine_tail - 2'(fine_tail != 2'd0);
    end
  end

  clock_gate u_coarse_gate (
    .clk         (clk),
    .enable      (~rst_n | clearing | coarse_active | (coarse_tail != 2'd0)),
    .test_enable (scan_en),
    .gated_clk   (coarse_clock)
  );

  clock_gate u_truncation_gate (
    .clk         (clk),
    .enable      (~rst_n | clearing | truncation_active | (truncation_tail != 2'd0)),
    .test_enable (scan_en),
    .gated_clk   (truncation_clock)
  );

  clock_gate u_fine_gate (
    .clk         (clk),
    .enable      (~rst_n | clearing | fine_active | (fine_tail != 2'd0)),
    .test_enable (scan_en),
    .gated_clk   (fine_clock)
  );

  // Update registers U
  logic [2:0][63:0]             coarse_word;
  logic [63:0]                  truncation_word;
  logic [FINE_MACROS-1:0][63:0] fine_word;

  always_ff @(posedge coarse_clock) begin
    coarse_word <= word_next[2:0];
  end

  always_ff @(posedge truncation_clock) begin
    truncation_word <= word_next[3];
  end

  always_ff @(posedge fine_clock) begin
    fine_word <= word_next[MACROS-1:4];
  end

  assign write_data = {fine_word, truncation_word, coarse_word};

  // Gain term
  logic               gain_move;
  logic [3:0]         gain_step_update;
  logic signed [16:0] gain_sum;
  logic signed [16:0] gain_delta;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gain_move <= 1'b0;
    end else begin
      gain_move <= truncation_update & gain_track_word;
    end
  end

  always_ff @(posedge clk) begin
    gain_step_update <= gain_step_word;
  end

  always_comb begin
    gain_sum = (17'($signed(truncation_word[7:0])) <<< 4) - 17'($signed(gain_term))
             + 17'(dither & step_mask(gain_step_update));
    gain_delta = gain_sum >>> gain_step_update;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gain_term <= '0;
    end else if (gain_load) begin
      gain_term <= gain_value;
    end else if (gain_move) begin
      gain_term <= saturate_12(22'($signed(gain_term)) + 22'(gain_delta));
    end
  end

endmodule
