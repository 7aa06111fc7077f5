// Register ring controller
module ring_controller (
  input  logic        ring_clk,
  output logic        ring_rst_n,
  output logic        ring_in_valid,
  output logic [31:0] ring_in_data,
  input  logic        ring_out_valid,
  input  logic [31:0] ring_out_data
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam int QUEUE_DEPTH = 64;
  localparam int RESPONSE_TIMEOUT = 40;

  logic [31:0] sent_word [QUEUE_DEPTH];
  int          sent_cycle [QUEUE_DEPTH];
  bit          sent_droppable [QUEUE_DEPTH];
  int          sent_head;
  int          sent_tail;
  logic [31:0] received_word [QUEUE_DEPTH];
  int          received_head;
  int          received_tail;

  int   cycle;
  int   latency;
  int   reset_edges;
  int   words_sent;
  int   words_received;
  int   words_dropped;
  int   drop_window;
  logic checks_armed;
  bit   verbose;

  initial begin
    ring_rst_n = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    sent_head = 0;
    sent_tail = 0;
    received_head = 0;
    received_tail = 0;
    cycle = 0;
    latency = -1;
    reset_edges = 0;
    words_sent = 0;
    words_received = 0;
    words_dropped = 0;
    drop_window = 0;
    checks_armed = 1'b0;
    verbose = $test$plusargs("verbose");
  end

  bit failed = 0;

  task automatic fail(input string message);
    if (!failed)
      $display("BENCH FAIL ring: %s (ring cycle %0d, %0t)", message, cycle, $time);
    failed = 1;
    $finish;
  endtask

  // Record every word that the node captures
  always @(posedge ring_clk) begin
    if (ring_rst_n) begin
      reset_edges = 0;
      if (ring_in_valid) begin
        if (sent_tail - sent_head >= QUEUE_DEPTH)
          fail("too many words in flight");
        sent_word[sent_tail % QUEUE_DEPTH] = ring_in_data;
        sent_cycle[sent_tail % QUEUE_DEPTH] = cycle;
        sent_droppable[sent_tail % QUEUE_DEPTH] = drop_window > 0;
        sent_tail++;
        words_sent++;
      end
      if (drop_window > 0)
        drop_window--;
    end else begin
      reset_edges++;
      sent_head = sent_tail;
    end
    cycle++;
  end

  // Expected word out of the node for a word that went in
  function automatic logic [31:0] forwarded(input logic [31:0] word);
    logic [31:0] result;
    result = word;
    if (!word[31])
      result[29:28] = word[29:28] - 2'd1;
    return result;
  endfunction

  // Check the output of the node in every ring cycle
  always @(negedge ring_clk) begin
    int age;
    if (checks_armed) begin
      if ($isunknown({ring_out_valid, ring_out_data}))
        fail("ring output is unknown");
      if (!ring_out_valid && ring_out_data != 32'd0)
        fail($sformatf("ring_out_data %08h while ring_out_valid is low", ring_out_data));
      if (reset_edges >= 1 && ring_out_valid)
        fail("ring_out_valid high during a ring reset");
      if (ring_rst_n && reset_edges == 0 && ring_out_valid) begin
        if (sent_head == sent_tail)
          fail($sformatf("unexpected ring word %08h", ring_out_data));
        age = cycle - 1 - sent_cycle[sent_head % QUEUE_DEPTH];
        if (latency < 0) begin
          if (age > 3)
            fail($sformatf("node latency of %0d ring cycles", age));
          latency = age;
          $display("ring: node latency %0d ring cycles after capture", latency);
        end else if (age != latency) begin
          fail($sformatf("word %08h came out after %0d ring cycles, earlier words after %0d",
                         ring_out_data, age, latency));
        end
        if (sent_word[sent_head % QUEUE_DEPTH][29:28] != 2'd0 || sent_word[sent_head % QUEUE_DEPTH][31]) begin
          if (ring_out_data != forwarded(sent_word[sent_head % QUEUE_DEPTH]))
            fail($sformatf("word %08h forwarded as %08h, expected %08h", sent_word[sent_head % QUEUE_DEPTH],
                           ring_out_data, forwarded(sent_word[sent_head % QUEUE_DEPTH])));
        end
        // once the node answers after a ring reset, it must answer every word
        for (int i = sent_head; i < sent_tail; i++)
          sent_droppable[i % QUEUE_DEPTH] = 0;
        drop_window = 0;
        sent_head++;
        received_word[received_tail % QUEUE_DEPTH] = ring_out_data;
        received_tail++;
        words_received++;
      end
      if (ring_rst_n && reset_edges == 0 && !ring_out_valid && sent_head != sent_tail
          && sent_droppable[sent_head % QUEUE_DEPTH] && cycle - 1 - sent_cycle[sent_head % QUEUE_DEPTH] >= latency) begin
        sent_head++;
        words_dropped++;
      end
      if (ring_rst_n && reset_edges == 0 && !ring_out_valid && sent_head != sent_tail) begin
        if (latency >= 0 && cycle - 1 - sent_cycle[sent_head % QUEUE_DEPTH] > latency)
          fail($sformatf("no word out of the node for %08h", sent_word[sent_head % QUEUE_DEPTH]));
        if (cycle - 1 - sent_cycle[sent_head % QUEUE_DEPTH] > 3)
          fail($sformatf("no word out of the node for %08h", sent_word[sent_head % QUEUE_DEPTH]));
      end
    end
  end

  // Assert the ring reset at a falling edge
  task automatic assert_reset();
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
  endtask

  task automatic release_reset();
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    drop_window = 3;
    checks_armed = 1'b1;
  endtask

  // Release the reset with a word in the first ring cycle after it
  task automatic release_with_word(input logic [31:0] word);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    drop_window = 3;
    words_dropped = 0;
    checks_armed = 1'b1;
    ring_in_valid = 1'b1;
    ring_in_data = word;
    @(posedge ring_clk);
    #1ps;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  endtask

  // Drive one word at once, for the coming ring edge
  task automatic send_now(input logic [31:0] word);
    ring_in_valid = 1'b1;
    ring_in_data = word;
    @(posedge ring_clk);
    #1ps;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  endtask

  // Drive one word in the next ring cycle
  task automatic send(input logic [31:0] word);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = word;
    @(posedge ring_clk);
    #1ps;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  endtask

  task automatic receive(output logic [31:0] word);
    int waited;
    waited = 0;
    while (received_head == received_tail) begin
      @(negedge ring_clk);
      #1ps;
      waited++;
      if (waited > RESPONSE_TIMEOUT)
        fail("no ring response");
    end
    word = received_word[received_head % QUEUE_DEPTH];
    received_head++;
    if (verbose)
      $display("ring: received %08h at %0t", word, $time);
  endtask

  // Drop words that nobody waits for, after a ring reset
  task automatic flush();
    received_head = received_tail;
  endtask

  function automatic logic [31:0] request(input logic write, input logic [1:0] hops,
                                          input logic [7:0] address, input logic [15:0] data);
    return {1'b0, write, hops, 3'b000, 1'b0, address, data};
  endfunction

  // Make one access at this node and check the form of the response
  task automatic access(input logic write, input logic [7:0] address, input logic [15:0] data,
                        output logic error, output logic [15:0] value);
    logic [31:0] word;
    logic [31:0] response;
    word = request(write, 2'd0, address, data);
    send(word);
    receive(response);
    check_response(word, response);
    error = response[24];
    value = response[15:0];
  endtask

  task automatic check_response(input logic [31:0] word, input logic [31:0] response);
    if (!response[31] || response[30] != word[30] || response[29:25] != 5'd0 || response[23:16] != word[23:16])
      fail($sformatf("response %08h to request %08h", response, word));
  endtask

  task automatic write_register(input logic [7:0] address, input logic [15:0] data,
                                output logic [15:0] stored);
    logic error;
    access(1'b1, address, data, error, stored);
    if (error)
      fail($sformatf("write of %04h to register %02h refused", data, address));
  endtask

  task automatic read_register(input logic [7:0] address, output logic [15:0] value);
    logic error;
    access(1'b0, address, 16'd0, error, value);
    if (error)
      fail($sformatf("read of register %02h refused", address));
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [15:0] expected);
    logic [15:0] value;
    read_register(address, value);
    if (value !== expected)
      fail($sformatf("register %02h reads %04h, expected %04h", address, value, expected));
  endtask

  task automatic expect_error(input logic write, input logic [7:0] address, input logic [15:0] data);
    logic error;
    logic [15:0] value;
    access(write, address, data, error, value);
    if (!error)
      fail($sformatf("%s of register %02h not refused", write ? "write" : "read", address));
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(negedge ring_clk);
  endtask

endmodule
