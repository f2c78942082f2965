// =============================================================================
// rmap_range.v
// Invalidate range from the address and S bit
// =============================================================================

module rmap_range (
  input  wire [35:0] page,
  input  wire        size,
  output reg  [35:0] base,
  output reg  [5:0]  log2
);

  reg [35:0] ones;
  integer    i;

  // ones[i] is high when page bits i down to 0 are all one
  always @(*) begin
    ones[0] = page[0];
    for (i = 1; i < 36; i = i + 1) begin
      ones[i] = ones[i-1] & page[i];
    end
  end

  // Page count 2^(n+1) for n trailing ones, limited to every page
  always @(*) begin
    if (!size) begin
      base = page;
      log2 = 6'd0;
    end else begin
      base[0] = 1'b0;
      for (i = 1; i < 36; i = i + 1) begin
        base[i] = page[i] & ~ones[i-1];
      end
      log2 = 6'd1;
      for (i = 0; i < 35; i = i + 1) begin
        if (ones[i]) begin
          log2 = i[5:0] + 6'd2;
        end
      end
    end
  end

endmodule
