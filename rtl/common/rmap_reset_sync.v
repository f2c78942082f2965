// =============================================================================
// rmap_reset_sync.v
// Reset synchronizer, assertion and release on the clock
// =============================================================================

module rmap_reset_sync (
  input  wire clk,
  input  wire rst_n_raw,
  input  wire test_mode,
  output wire rst_n_sync
);

  reg meta;
  reg stable;

  // Assertion is synchronized too, so that port valid and ready fall on a
  // clock edge and never inside a neighbour's setup window.
  always @(posedge clk) begin
    meta   <= rst_n_raw;
    stable <= meta;
  end

  // Scan shift must never reset the logic
  assign rst_n_sync = stable | test_mode;

endmodule
