// =============================================================================
// rmap_init.v
// Index clear sequencer after reset and recovery
// =============================================================================

module rmap_init (
  input  wire       clk,
  input  wire       rst_n,
  input  wire       start,
  output reg        active,
  output reg  [6:0] address
);

  // Reset starts the clear, so the index holds no entry after 128 cycles.
  always @(posedge clk) begin
    if (!rst_n) begin
      active  <= 1'b1;
      address <= 7'd0;
    end else if (start) begin
      active  <= 1'b1;
      address <= 7'd0;
    end else if (active) begin
      active  <= address != 7'd127;
      address <= address + 7'd1;
    end
  end

endmodule
