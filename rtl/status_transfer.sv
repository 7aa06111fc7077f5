// Status handshake, core to ring

module status_transfer #(
  parameter int WIDTH = 121
) (
  // Core side
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             core_ring_rst_n,
  input  logic             scan_en,
  input  logic [WIDTH-1:0] core_status,

  // Ring side
  input  logic             ring_clk,
  input  logic             ring_rst_n,
  output logic [WIDTH-1:0] ring_status
);

  logic             request;
  logic             acknowledge;
  logic             request_ring;
  logic             acknowledge_core;
  logic [WIDTH-1:0] held;
  logic             send;
  logic             held_clock;

  // Synchronize both toggles
  sync_cell u_request_sync (
    .clk      (ring_clk),
    .data_in  (request),
    .data_out (request_ring)
  );

  sync_cell u_acknowledge_sync (
    .clk      (core_clk),
    .data_in  (acknowledge),
    .data_out (acknowledge_core)
  );

  // Take a new snapshot as soon as the last one is acknowledged, with neither side in reset
  assign send = core_rst_n && core_ring_rst_n && request == acknowledge_core;

  // Restart the toggle at a ring reset, which also clears the acknowledgement. A core reset keeps
  // it, as it keeps the snapshot, because a toggle still on its way to the ring side must meet a
  // held bus that stays still until the ring side answers it.
  always_ff @(posedge core_clk) begin
    if (!core_ring_rst_n) begin
      request <= 1'b0;
    end else if (send) begin
      request <= !request;
    end
  end

  // Keep the last snapshot through a core reset, with the clock gated between snapshots
  clock_gate u_held_gate (
    .clk         (core_clk),
    .enable      (send),
    .test_enable (scan_en),
    .gated_clk   (held_clock)
  );

  always_ff @(posedge held_clock) begin
    held <= core_status;
  end

  // Capture on a new toggle
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      acknowledge <= 1'b0;
      ring_status <= '0;
    end else if (request_ring != acknowledge) begin
      acknowledge <= request_ring;
      ring_status <= held;
    end
  end

endmodule
