// Settings handshake, ring to core

module settings_transfer #(
  parameter int               WIDTH = 171,
  parameter logic [WIDTH-1:0] DEFAULTS = '0,
  // The operands of a command are the top OPERAND_WIDTH bits of the set
  parameter int               OPERAND_WIDTH = 30
) (
  // Ring side
  input  logic             ring_clk,
  input  logic             ring_rst_n,
  input  logic             ring_core_in_reset,
  input  logic [WIDTH-1:0] ring_settings,
  input  logic             ring_settings_written,
  input  logic [3:0]       ring_gain_load_request,
  input  logic             ring_command_pending,
  input  logic [2:0]       ring_command,
  input  logic             ring_command_retry,
  output logic             ring_command_taken,
  output logic             ring_transfer_pending,

  // Core side
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             scan_en,
  input  logic             core_command_done,
  output logic [WIDTH-1:0] core_settings,
  output logic [2:0]       core_command,
  output logic [3:0]       core_gain_load
);

  localparam int HELD_WIDTH = WIDTH + 7;
  localparam int OPERAND_LSB = WIDTH - OPERAND_WIDTH;

  logic                  request;
  logic                  acknowledge;
  logic                  request_core;
  logic                  acknowledge_ring;
  logic [HELD_WIDTH-1:0] held;

  logic                  dirty;
  logic                  in_flight;
  logic                  in_flight_previous;
  logic                  acknowledged;
  logic                  sent_command;
  logic                  send;
  logic [3:0]            gain_load_pending;
  logic [OPERAND_WIDTH-1:0] queued_operands;
  logic                  queued_operands_kept;
  logic [OPERAND_WIDTH-1:0] taken_operands;
  logic [OPERAND_WIDTH-1:0] operands_sent;
  logic [WIDTH-1:0]      settings_sent;

  logic                  seen;
  logic                  first_set;
  logic                  command_running;
  logic                  take;
  logic                  settings_clock;

  // Synchronize both toggles
  sync_cell u_request_sync (
    .clk      (core_clk),
    .data_in  (request),
    .data_out (request_core)
  );

  sync_cell u_acknowledge_sync (
    .clk      (ring_clk),
    .data_in  (acknowledge),
    .data_out (acknowledge_ring)
  );

  // Send a set once the previous one is acknowledged
  assign in_flight = request != acknowledge_ring;
  assign acknowledged = in_flight_previous && !in_flight;
  assign send = !in_flight && !in_flight_previous && !ring_core_in_reset && (dirty || ring_command_pending);
  assign ring_command_taken = acknowledged && sent_command && !ring_core_in_reset;
  assign ring_transfer_pending = dirty || in_flight;

  // A command keeps the operands of the first set that carries it when it is sent again after a
  // core reset: the queued command those of its first send, a command run again those of the set
  // that carried it when it was taken, which the held set still is at that acknowledgement.
  // Operands written since stay unsent, and go with the next set.
  assign operands_sent = ring_command_retry ? taken_operands :
                         ring_command_pending && queued_operands_kept ? queued_operands :
                         ring_settings[WIDTH-1:OPERAND_LSB];
  assign settings_sent = {operands_sent, ring_settings[OPERAND_LSB-1:0]};

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      queued_operands_kept <= 1'b0;
    end else if (ring_command_taken && !ring_command_retry) begin
      queued_operands_kept <= 1'b0;
    end else if (send && ring_command_pending && !ring_command_retry) begin
      queued_operands_kept <= 1'b1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (send && ring_command_pending && !ring_command_retry && !queued_operands_kept) begin
      queued_operands <= ring_settings[WIDTH-1:OPERAND_LSB];
    end
    if (ring_command_taken && !ring_command_retry) begin
      taken_operands <= held[WIDTH-1:OPERAND_LSB];
    end
  end

  // Acknowledgements that come back during a core reset count for nothing, so the whole set is sent again
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      request <= 1'b0;
      dirty <= 1'b1;
      in_flight_previous <= 1'b0;
      sent_command <= 1'b0;
      gain_load_pending <= 4'd0;
    end else begin
      in_flight_previous <= in_flight;
      if (send) begin
        request <= !request;
        dirty <= ring_settings_written || operands_sent != ring_settings[WIDTH-1:OPERAND_LSB];
        sent_command <= ring_command_pending;
        gain_load_pending <= ring_gain_load_request;
      end else begin
        if (ring_settings_written || ring_core_in_reset) begin
          dirty <= 1'b1;
        end
        if (acknowledged || ring_core_in_reset) begin
          sent_command <= 1'b0;
        end
        gain_load_pending <= gain_load_pending | ring_gain_load_request;
      end
    end
  end

  // Hold the set until the next send. A ring reset that returns the request to 0 is a toggle when
  // the request was 1, and the core takes that toggle as a set: hold the defaults from the reset
  // on, with no command and no gain load, so that what the core takes then is what it would get next.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      held <= {7'd0, DEFAULTS};
    end else if (send) begin
      held <= {gain_load_pending, ring_command_pending ? ring_command : 3'd0, settings_sent};
    end
  end

  // Take a set on a new toggle
  assign take = request_core != seen;

  // While in reset the seen bit follows the ring toggle, so no stale set is taken
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      seen <= request_core;
      acknowledge <= request_core;
      first_set <= 1'b1;
      command_running <= 1'b0;
      core_command <= 3'd0;
      core_gain_load <= 4'd0;
    end else begin
      core_command <= 3'd0;
      core_gain_load <= 4'd0;
      if (take) begin
        seen <= request_core;
        first_set <= 1'b0;
        command_running <= |held[WIDTH+2:WIDTH];
        core_command <= held[WIDTH+2:WIDTH];
        core_gain_load <= held[WIDTH+6:WIDTH+3] | {4{first_set}};
      end else if (command_running) begin
        if (core_command_done) begin
          command_running <= 1'b0;
        end
      end else begin
        acknowledge <= seen;
      end
    end
  end

  // Gate the settings register between sets
  clock_gate u_settings_gate (
    .clk         (core_clk),
    .enable      (take || !core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (settings_clock)
  );

  always_ff @(posedge settings_clock) begin
    if (!core_rst_n) begin
      core_settings <= DEFAULTS;
    end else begin
      core_settings <= held[WIDTH-1:0];
    end
  end

endmodule
