// Analog channel model for the testbench
package test_channel;

  localparam int HISTORY_DEPTH = 4096;
  localparam int DAC_DEPTH = 64;
  localparam int CHANNEL_WORDS = 1224;

  // channel taps in 1/64 ADC LSB
  int echo_tap [4][4][4][16];
  int far_tap [4][4][10];
  int far_offset [4];
  int dac_tap [4][8];
  int loop_delay [4];

  // transmitted symbol levels, newest at symbol_write - 1
  int symbol_history [4][HISTORY_DEPTH];
  int symbol_write;
  int symbol_count;

  // DAC codes just after each edge, newest at dac_write - 1
  int dac_history [4][DAC_DEPTH];
  int dac_write;

  function automatic void clear_channel();
    for (int q = 0; q < 4; q++) begin
      for (int r = 0; r < 4; r++)
        for (int p = 0; p < 4; p++)
          for (int i = 0; i < 16; i++)
            echo_tap[q][r][p][i] = 0;
      for (int p = 0; p < 4; p++)
        for (int i = 0; i < 10; i++)
          far_tap[q][p][i] = 0;
      for (int j = 0; j < 8; j++)
        dac_tap[q][j] = 0;
      far_offset[q] = 16;
      loop_delay[q] = 8;
    end
  endfunction

  function automatic void clear_history();
    for (int q = 0; q < 4; q++) begin
      for (int i = 0; i < HISTORY_DEPTH; i++)
        symbol_history[q][i] = 0;
      for (int i = 0; i < DAC_DEPTH; i++)
        dac_history[q][i] = 0;
    end
    symbol_write = 0;
    symbol_count = 0;
    dac_write = 0;
  endfunction

  // Load one word of channel.mem in file order
  function automatic void load_word(int index, logic [31:0] word);
    int value;
    int rest;
    value = int'(word);
    if (index < 1024) begin
      echo_tap[index / 256][(index / 64) % 4][(index / 16) % 4][index % 16] = value;
    end else if (index < 1184) begin
      rest = index - 1024;
      far_tap[rest / 40][(rest / 10) % 4][rest % 10] = value;
    end else if (index < 1188) begin
      far_offset[index - 1184] = value;
    end else if (index < 1220) begin
      rest = index - 1188;
      dac_tap[rest / 8][rest % 8] = value;
    end else if (index < CHANNEL_WORDS) begin
      loop_delay[index - 1220] = value;
    end
  endfunction

  function automatic int symbol_level(logic [3:0] code);
    return 2 * int'($signed(code)) + 1;
  endfunction

  function automatic void push_symbols(logic [15:0] data);
    for (int q = 0; q < 4; q++)
      symbol_history[q][symbol_write] = symbol_level(data[4*q +: 4]);
    symbol_write = (symbol_write + 1) % HISTORY_DEPTH;
    if (symbol_count < HISTORY_DEPTH)
      symbol_count++;
  endfunction

  // Level of the i-th newest symbol of pair q, 0 where none was sent yet
  function automatic int level(int q, int i);
    if (i >= symbol_count)
      return 0;
    return symbol_history[q][(symbol_write - 1 - i + HISTORY_DEPTH) % HISTORY_DEPTH];
  endfunction

  function automatic void push_dac(logic [27:0] data);
    for (int q = 0; q < 4; q++)
      dac_history[q][dac_write] = int'($signed(data[7*q +: 7]));
    dac_write = (dac_write + 1) % DAC_DEPTH;
  endfunction

  // DAC code of pair q that many edges before the newest one pushed
  function automatic int dac_code(int q, int age);
    if (age < 0 || age >= DAC_DEPTH)
      return 0;
    return dac_history[q][(dac_write - 1 - age + DAC_DEPTH) % DAC_DEPTH];
  endfunction

  function automatic int saturate(longint value, int bits);
    longint high;
    longint low;
    high = (longint'(1) <<< (bits - 1)) - 1;
    low = -(longint'(1) <<< (bits - 1));
    if (value > high)
      return int'(high);
    if (value < low)
      return int'(low);
    return int'(value);
  endfunction

  // ADC sample of pair q at the coming edge t. The symbol history must hold the symbols
  // up to edge t - 4 and the DAC history the codes up to edge t - 1; phase is that of t - 4.
  function automatic int adc_sample(int q, int phase, int noise);
    longint sum;
    sum = 0;
    for (int r = 0; r < 4; r++)
      for (int i = 0; i < 16; i++)
        sum += longint'(echo_tap[q][r][phase][i]) * level(r, i);
    for (int i = 0; i < 10; i++)
      sum += longint'(far_tap[q][phase][i]) * level(q, far_offset[q] + i);
    for (int j = 0; j < 8; j++)
      sum -= longint'(dac_tap[q][j]) * dac_code(q, loop_delay[q] + j - 1);
    sum += 64 * longint'(noise);
    return saturate((sum + 32) >>> 6, 10);
  endfunction

endpackage
