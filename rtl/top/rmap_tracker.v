// =============================================================================
// rmap_tracker.v
// Tracker slots, fence rounds and completion strobe
// =============================================================================

module rmap_tracker (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  // Activation from the splitter
  input  wire         act_valid,
  input  wire [65:0]  act_request,

  // Slot freed by an accepted completion
  input  wire         free_valid,
  input  wire [2:0]   free_slot,

  // ACK from the owner command intake
  input  wire         ack_valid,
  input  wire [1:0]   ack_owner,
  input  wire [3:0]   ack_tag,

  // Records accepted by the owners
  input  wire [2:0]   sent_valid,
  input  wire [17:0]  sent_header,

  // Slot table
  output wire [7:0]   slot_active,
  output wire [503:0] slot_range,
  output wire         barrier_valid,
  output wire [2:0]   barrier_slot,

  // Second-round MARK and completion
  output wire         mark_valid,
  output wire [2:0]   mark_slot,
  output wire         done_valid,
  output wire [2:0]   done_slot,

  output wire         ack_dropped
);

  localparam [1:0] KIND_FENCE = 2'd2;

  // ---------------------------------------------------------------------------
  // Receive registers
  // ---------------------------------------------------------------------------

  // The free strobe and the owners' accepts are flops at their source, so
  // they act here directly. The activation is taken into a register first
  // because the range fans out to the insert check and the FENCE fill.
  reg        act_in;
  reg [65:0] act_in_request;
  reg        applied;
  reg [2:0]  applied_slot;

  wire [2:0] act_slot = act_in_request[65:63];

  always @(posedge clk) begin
    if (!rst_n) begin
      act_in  <= 1'b0;
      applied <= 1'b0;
    end else begin
      act_in  <= act_valid;
      applied <= act_in;
    end
  end

  always @(posedge clk) begin
    if (act_valid) begin
      act_in_request <= act_request;
    end
    if (act_in) begin
      applied_slot <= act_slot;
    end
  end

  // ---------------------------------------------------------------------------
  // Slot table, one clock gate a slot
  // ---------------------------------------------------------------------------

  reg [7:0] active;

  genvar s;
  generate
    for (s = 0; s < 8; s = s + 1) begin : g_slot
      localparam [2:0] SLOT = s;

      wire        slot_clk;
      reg  [62:0] word;

      rmap_icg u_gate (
        .clk     (clk),
        .enable  (act_in && act_slot == SLOT),
        .scan_en (scan_en),
        .gclk    (slot_clk)
      );

      always @(posedge slot_clk) begin
        word <= act_in_request[62:0];
      end

      assign slot_range[s*63 +: 63] = word;
    end
  endgenerate

  // A request stays active until its completion is accepted, so that an
  // INSERT of its range is rejected up to that cycle
  always @(posedge clk) begin
    if (!rst_n) begin
      active <= 8'd0;
    end else begin
      active <= (active | (act_in ? (8'd1 << act_slot) : 8'd0))
                       & ~(free_valid ? (8'd1 << free_slot) : 8'd0);
    end
  end

  // ---------------------------------------------------------------------------
  // Fences awaiting an ACK, per owner and tag
  // ---------------------------------------------------------------------------

  reg  [15:0] awaiting [0:2];
  reg  [7:0]  acked0 [0:2];
  reg  [7:0]  acked1 [0:2];
  integer     k;

  wire [2:0] ack_slot  = ack_tag[2:0];
  wire       ack_round = ack_tag[3];
  wire       expected  = ack_valid & (ack_owner != 2'd3) & awaiting[ack_owner][ack_tag];
  wire       unexpected = ack_valid & ~expected;

  // The ACK completes its round when the other two owners have already
  // acknowledged the same tag
  reg [2:0] others;

  always @(*) begin
    for (k = 0; k < 3; k = k + 1) begin
      others[k] = (ack_owner == k[1:0]) | (ack_round ? acked1[k][ack_slot] : acked0[k][ack_slot]);
    end
  end

  wire round_done = expected & (&others);

  always @(posedge clk) begin
    if (!rst_n) begin
      for (k = 0; k < 3; k = k + 1) begin
        awaiting[k] <= 16'd0;
        acked0[k]   <= 8'd0;
        acked1[k]   <= 8'd0;
      end
    end else begin
      for (k = 0; k < 3; k = k + 1) begin
        if (sent_valid[k] && sent_header[k*6 +: 2] == KIND_FENCE) begin
          awaiting[k][sent_header[k*6+2 +: 4]] <= 1'b1;
        end
        if (expected && ack_owner == k[1:0]) begin
          awaiting[k][ack_tag] <= 1'b0;
          if (ack_round) begin
            acked1[k][ack_slot] <= 1'b1;
          end else begin
            acked0[k][ack_slot] <= 1'b1;
          end
        end
        if (act_in) begin
          acked0[k][act_slot] <= 1'b0;
          acked1[k][act_slot] <= 1'b0;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------

  reg       mark_out;
  reg [2:0] mark_out_slot;
  reg       done_out;
  reg [2:0] done_out_slot;
  reg       dropped_out;

  always @(posedge clk) begin
    if (!rst_n) begin
      mark_out    <= 1'b0;
      done_out    <= 1'b0;
      dropped_out <= 1'b0;
    end else begin
      mark_out    <= round_done & ~ack_round;
      done_out    <= round_done &  ack_round;
      dropped_out <= unexpected;
    end
  end

  always @(posedge clk) begin
    if (round_done) begin
      mark_out_slot <= ack_slot;
      done_out_slot <= ack_slot;
    end
  end

  assign slot_active   = active;
  assign barrier_valid = applied;
  assign barrier_slot  = applied_slot;
  assign mark_valid    = mark_out;
  assign mark_slot     = mark_out_slot;
  assign done_valid    = done_out;
  assign done_slot     = done_out_slot;
  assign ack_dropped   = dropped_out;

endmodule
