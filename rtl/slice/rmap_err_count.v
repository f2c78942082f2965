// =============================================================================
// rmap_err_count.v
// SEC-DED event counts and injection mode
// =============================================================================

module rmap_err_count (
  input  wire       clk,
  input  wire       rst_n,

  input  wire [2:0] corrected_events,
  input  wire [2:0] uncorrectable_events,
  output reg  [1:0] err_corrected,
  output reg  [1:0] err_uncorrectable,

  input  wire [2:0] err_inject,
  output wire [1:0] inject_flips,
  output wire       inject_record
);

  // ---------------------------------------------------------------------------
  // Counts
  // ---------------------------------------------------------------------------

  wire [1:0] corrected_sum;
  wire [1:0] uncorrectable_sum;

  assign corrected_sum     = {1'b0, corrected_events[0]} + {1'b0, corrected_events[1]}
                           + {1'b0, corrected_events[2]};
  assign uncorrectable_sum = {1'b0, uncorrectable_events[0]} + {1'b0, uncorrectable_events[1]}
                           + {1'b0, uncorrectable_events[2]};

  always @(posedge clk) begin
    if (!rst_n) begin
      err_corrected     <= 2'd0;
      err_uncorrectable <= 2'd0;
    end else begin
      err_corrected     <= corrected_sum;
      err_uncorrectable <= uncorrectable_sum;
    end
  end

  // ---------------------------------------------------------------------------
  // Injection
  // ---------------------------------------------------------------------------

  // Registered at the pin. Mode 3 is no injection, like mode 0.
  reg [2:0] inject;

  always @(posedge clk) begin
    if (!rst_n) begin
      inject <= 3'd0;
    end else begin
      inject <= err_inject;
    end
  end

  assign inject_flips[0] = inject[1:0] == 2'd1 || inject[1:0] == 2'd2;
  assign inject_flips[1] = inject[1:0] == 2'd2;
  assign inject_record   = inject[2];

endmodule
