// Far-echo history and window

module far_window (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             take,
  input  logic [3:0]       code,
  input  logic [10:0]      count,
  input  logic [10:0]      offset,
  output logic [18:0][3:0] window
);

  logic [7:0][3:0]  write_buffer;
  logic [7:0][3:0]  staging;
  logic [7:0][3:0]  current;
  logic [18:0][3:0] window_register;
  logic [31:0]      read_data;
  logic             ram_enable;
  logic             ram_write;
  logic [7:0]       ram_address;
  logic             read_issued;
  logic [10:0]      window_index;
  logic [2:0]       window_slot;
  logic [2:0]       read_slot;
  logic [7:0]       read_word;
  logic             write_request;
  logic             read_request;
  logic [3:0]       next_code;
  logic             shift_clk;
  logic             staging_clk;
  logic             current_clk;

  // Locate the symbol entering the window
  assign window_index = count - offset;
  assign window_slot = window_index[2:0];
  assign read_word = window_index[10:3] + 8'd1;
  assign next_code = current[window_slot];

  // Schedule one write and one read in every eight symbols.
  // The read moves one slot later for offsets where it would meet the write.
  assign read_slot = (offset[2:0] == 3'd6) ? 3'd2 : 3'd1;
  assign write_request = take && (count[2:0] == 3'd7);
  assign read_request = take && (window_slot == read_slot);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_enable <= 1'b0;
      ram_write <= 1'b0;
      read_issued <= 1'b0;
    end else begin
      ram_enable <= write_request || read_request;
      ram_write <= write_request;
      read_issued <= ram_enable && !ram_write;
    end
  end

  always_ff @(posedge clk) begin
    if (write_request) begin
      ram_address <= count[10:3];
    end else begin
      ram_address <= read_word;
    end
  end

  // Gate the buffer and the window between symbols
  clock_gate u_shift_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (shift_clk)
  );

  // Collect eight codes, oldest in the low bits
  always_ff @(posedge shift_clk) begin
    write_buffer[count[2:0]] <= code;
  end

  history_ram u_history (
    .clk          (clk),
    .enable       (ram_enable),
    .write_enable (ram_write),
    .address      (ram_address),
    .write_data   (write_buffer),
    .read_data    (read_data)
  );

  // Gate the staging word except when a read word arrives
  clock_gate u_staging_gate (
    .clk         (clk),
    .enable      (read_issued),
    .test_enable (scan_en),
    .gated_clk   (staging_clk)
  );

  // Gate the current word except at the word boundary
  clock_gate u_current_gate (
    .clk         (clk),
    .enable      (take && (window_slot == 3'd7)),
    .test_enable (scan_en),
    .gated_clk   (current_clk)
  );

  // Capture the word read and pass it on at the word boundary
  always_ff @(posedge staging_clk) begin
    staging <= read_data;
  end

  always_ff @(posedge current_clk) begin
    current <= staging;
  end

  // Shift the window on every symbol taken
  always_ff @(posedge shift_clk) begin
    window_register <= {window_register[17:0], next_code};
  end

  // Window as after the sample of the symbol now in the input register
  assign window = take ? {window_register[17:0], next_code} : window_register;

endmodule
