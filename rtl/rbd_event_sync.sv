// Toggle receiver that turns a foreign toggle into a one-cycle event.
module rbd_event_sync (
  input  logic clk,
  input  logic realign,      // own reset or sender reset, synchronized
  input  logic toggle_in,    // sender toggle flop, other domain
  output logic event_pulse
);

  logic toggle_sync;
  logic toggle_seen;

  rbd_sync u_sync (
    .clk      (clk),
    .async_in (toggle_in),
    .sync_out (toggle_sync)
  );

  // The receiver follows the toggle without an event while either side
  // is in reset, so a sender reset that clears its toggle is not taken
  // as a command.
  always_ff @(posedge clk) begin
    toggle_seen <= toggle_sync;
  end

  assign event_pulse = !realign && (toggle_sync != toggle_seen);

endmodule
