// =============================================================================
// rmap_sync2.v
// Two-flop synchronizer for one level signal
// =============================================================================

module rmap_sync2 (
  input  wire clk,
  input  wire rst_n,
  input  wire async_in,
  output wire sync_out
);

  reg meta;
  reg stable;

  always @(posedge clk) begin
    if (!rst_n) begin
      meta   <= 1'b0;
      stable <= 1'b0;
    end else begin
      meta   <= async_in;
      stable <= meta;
    end
  end

  assign sync_out = stable;

endmodule
