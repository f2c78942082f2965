// =============================================================================
// rmap_cpl.v
// Completion fields and Invalidate Completion output
// =============================================================================

module rmap_cpl (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  // Request taken by the splitter
  input  wire         take_valid,
  input  wire [2:0]   take_slot,
  input  wire [36:0]  take_fields,

  // Done strobe from the tracker
  input  wire         done_valid,
  input  wire [2:0]   done_slot,

  // Completion pins
  output wire         pcie_cpl_valid,
  input  wire         pcie_cpl_ready,
  output wire [127:0] pcie_cpl_data,

  // Slot freed by an accepted completion
  output wire         free_valid,
  output wire [2:0]   free_slot
);

  // ---------------------------------------------------------------------------
  // Completion fields, one clock gate a slot
  // ---------------------------------------------------------------------------

  wire [8*37-1:0] fields;

  genvar s;
  generate
    for (s = 0; s < 8; s = s + 1) begin : g_slot
      localparam [2:0] SLOT = s;

      wire        slot_clk;
      reg  [36:0] word;

      rmap_icg u_gate (
        .clk     (clk),
        .enable  (take_valid && take_slot == SLOT),
        .scan_en (scan_en),
        .gclk    (slot_clk)
      );

      always @(posedge slot_clk) begin
        word <= take_fields;
      end

      assign fields[s*37 +: 37] = word;
    end
  endgenerate

  // ---------------------------------------------------------------------------
  // Done slots
  // ---------------------------------------------------------------------------

  reg       done_in;
  reg [2:0] done_in_slot;

  always @(posedge clk) begin
    if (!rst_n) begin
      done_in <= 1'b0;
    end else begin
      done_in <= done_valid;
    end
  end

  always @(posedge clk) begin
    if (done_valid) begin
      done_in_slot <= done_slot;
    end
  end

  // Each slot is done at most once before it is freed, so eight places
  // never overflow.
  wire       pending_valid;
  wire [2:0] pending_slot;
  wire       load;

  rmap_fifo #(
    .WIDTH      (3),
    .DEPTH      (8),
    .COUNT_BITS (4)
  ) u_done (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (done_in),
    .push_data  (done_in_slot),
    .pop        (load),
    .head_valid (pending_valid),
    .head_data  (pending_slot),
    .count      (),
    .full       ()
  );

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------

  reg        out_valid;
  reg [2:0]  out_slot;
  reg [15:0] out_requester;
  reg [15:0] out_device;
  reg [31:0] out_itag;
  reg        freed;
  reg [2:0]  freed_slot;

  wire        accepted = out_valid & pcie_cpl_ready;
  wire [36:0] selected = fields[pending_slot*37 +: 37];

  assign load = pending_valid & (~out_valid | pcie_cpl_ready);

  always @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      freed     <= 1'b0;
    end else begin
      freed <= accepted;
      if (load) begin
        out_valid <= 1'b1;
      end else if (accepted) begin
        out_valid <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (load) begin
      out_slot      <= pending_slot;
      out_requester <= selected[15:0];
      out_device    <= selected[31:16];
      out_itag      <= 32'd1 << selected[36:32];
    end
    if (accepted) begin
      freed_slot <= out_slot;
    end
  end

  assign pcie_cpl_valid = out_valid & rst_n;
  assign pcie_cpl_data  = {32'd0, out_itag, 29'd0, 3'd1, out_device, out_requester};
  assign free_valid     = freed;
  assign free_slot      = freed_slot;

endmodule
