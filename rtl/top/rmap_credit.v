// =============================================================================
// rmap_credit.v
// Credit counter for a link into a remote FIFO
// =============================================================================

module rmap_credit #(
  parameter DEPTH = 4,
  parameter BITS  = 3
) (
  input  wire clk,
  input  wire rst_n,
  input  wire take,
  input  wire give,
  output wire available
);

  localparam [BITS-1:0] FULL = DEPTH[BITS-1:0];
  localparam [BITS-1:0] ONE  = 1;

  reg [BITS-1:0] credits;
  reg            nonzero;

  // The flag is kept as its own flop, so that the sender's grant logic
  // starts from a register and not from a compare.
  always @(posedge clk) begin
    if (!rst_n) begin
      credits <= FULL;
      nonzero <= 1'b1;
    end else if (take && !give) begin
      credits <= credits - 1'b1;
      nonzero <= (credits != ONE);
    end else if (give && !take) begin
      credits <= credits + 1'b1;
      nonzero <= 1'b1;
    end
  end

  assign available = nonzero;

endmodule
