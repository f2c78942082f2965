// =============================================================================
// rmap_owncmd.v
// Owner command intake, insert check and insert bus
// =============================================================================

module rmap_owncmd (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         init_done,

  // Owner command pins
  input  wire         own_ins_valid,
  output wire         own_ins_ready,
  input  wire [95:0]  own_ins_data,

  // Tracker slots
  input  wire [7:0]   slot_active,
  input  wire [503:0] slot_range,
  input  wire         barrier_valid,
  input  wire [2:0]   barrier_slot,
  input  wire         mark_valid,
  input  wire [2:0]   mark_slot,

  // ACK to the tracker
  output wire         ack_valid,
  output wire [1:0]   ack_owner,
  output wire [3:0]   ack_tag,

  // FLUSH records entering an owner lane and accepted by an owner
  input  wire [2:0]   flush_entered,
  input  wire [2:0]   sent_valid,
  input  wire [17:0]  sent_header,

  // Insert bus to the four lanes
  output wire [3:0]   bus_valid,
  output wire [106:0] bus_entry,
  input  wire [3:0]   bus_credit,

  // Status and events
  output wire         reset_flush_pending,
  output wire [2:0]   flush_owners,
  output wire         command_dropped,
  output wire         insert_rejected,
  output wire         command_unexpected
);

  localparam [1:0] CMD_INSERT    = 2'd0;
  localparam [1:0] CMD_ACK       = 2'd1;
  localparam [1:0] CMD_FLUSH_ACK = 2'd2;
  localparam [1:0] KIND_FLUSH    = 2'd3;

  localparam [2:0] FIFO_DEPTH    = 3'd5;

  // ---------------------------------------------------------------------------
  // Pin register
  // ---------------------------------------------------------------------------

  reg        ready_pin;
  reg        pin_valid;
  reg [88:0] pin_command;

  wire accept = own_ins_valid & ready_pin;

  always @(posedge clk) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= accept;
    end
  end

  // The command register loads whenever own_ins_valid is high, so that its
  // enable comes from the pin alone and the register can stand beside its
  // readers, 250 to 350 um west of the pins. Its readers act on it in the
  // cycle after acceptance. Barrier and MARK entries copy it in other
  // cycles, into fields that the slices ignore.
  always @(posedge clk) begin
    if (own_ins_valid) begin
      pin_command <= own_ins_data[88:0];
    end
  end

  wire [1:0] slice;

  rmap_hash u_hash (
    .page  (pin_command[88:53]),
    .pasid (pin_command[52:33]),
    .slice (slice)
  );

  // ---------------------------------------------------------------------------
  // Check in the cycle after acceptance
  // ---------------------------------------------------------------------------

  wire [1:0]  command = pin_command[1:0];
  wire [1:0]  owner   = pin_command[3:2];
  wire [19:0] pasid   = pin_command[52:33];
  wire [35:0] page    = pin_command[88:53];

  // The slot table shows a request from the cycle in which its barrier joins
  // the entry stream, and drops it in the cycle after its completion is
  // accepted. A command accepted at edge N therefore meets every request
  // whose barrier is not ahead of it, and every request completed at N or
  // later.
  wire [7:0] covers;

  genvar s;
  generate
    for (s = 0; s < 8; s = s + 1) begin : g_range
      wire [35:0] base   = slot_range[s*63 +: 36];
      wire [5:0]  log2   = slot_range[s*63+36 +: 6];
      wire [19:0] rpasid = slot_range[s*63+42 +: 20];
      wire        global = slot_range[s*63+62];
      wire [35:0] mask   = {36{1'b1}} << log2;

      assign covers[s] = slot_active[s] & (((page ^ base) & mask) == 36'd0) &
                         (global | (pasid == rpasid));
    end
  endgenerate

  // FLUSH accounting, per owner. A FLUSH_ACK answers a FLUSH only when it is
  // accepted after the owner took that FLUSH. The take reaches the count at
  // the edge after it, so an answer accepted at the edge of the take itself
  // is not counted.
  reg  [8:0] flush_pending [0:2];
  reg  [8:0] flush_taken   [0:2];
  reg  [2:0] reset_wait;
  integer    k;

  wire [2:0] taken = sent_valid & {sent_header[13:12] == KIND_FLUSH,
                                   sent_header[7:6]   == KIND_FLUSH,
                                   sent_header[1:0]   == KIND_FLUSH};

  wire owner_valid    = (owner != 2'd3) & (command != 2'd3);
  wire is_insert      = pin_valid & owner_valid & (command == CMD_INSERT);
  wire is_ack         = pin_valid & owner_valid & (command == CMD_ACK);
  wire is_flush_ack   = pin_valid & owner_valid & (command == CMD_FLUSH_ACK);
  wire owner_flushing = owner_valid && (flush_pending[owner] != 9'd0);
  wire owner_resetting = owner_valid && reset_wait[owner];
  wire flush_answered = is_flush_ack && (flush_taken[owner] != 9'd0);

  // An INSERT meeting an active range or an unanswered FLUSH is never
  // stored, and returns to its owner as a POISON record
  wire insert_reject  = is_insert & (owner_flushing | (covers != 8'd0));

  // ACKs from before a core reset would reach free or reused slots, so every
  // ACK of an owner is dropped until it answers the reset's FLUSH. It is
  // counted but does not raise UNEXPECTED.
  wire ack_forward    = is_ack & ~owner_resetting;

  wire unexpected = is_flush_ack & ~flush_answered;
  wire dropped    = (pin_valid & ~owner_valid) | (is_ack & owner_resetting) | unexpected;

  // The FLUSH after a core reset enters every lane with the reset itself
  always @(posedge clk) begin
    if (!rst_n) begin
      for (k = 0; k < 3; k = k + 1) begin
        flush_pending[k] <= 9'd1;
        flush_taken[k]   <= 9'd0;
      end
      reset_wait <= 3'b111;
    end else begin
      for (k = 0; k < 3; k = k + 1) begin
        flush_pending[k] <= flush_pending[k] + {8'd0, flush_entered[k]}
                                             - {8'd0, flush_answered && owner == k[1:0]};
        flush_taken[k]   <= flush_taken[k] + {8'd0, taken[k]}
                                           - {8'd0, flush_answered && owner == k[1:0]};
        if (flush_answered && owner == k[1:0]) begin
          reset_wait[k] <= 1'b0;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Entry FIFO ahead of the insert bus
  // ---------------------------------------------------------------------------

  // Barriers and second-round MARKs may ride later than their cycle but never
  // earlier, so while the FIFO is short of room they wait in these masks and
  // join the next entry.
  reg  [7:0] barrier_waiting;
  reg  [7:0] marks_waiting;

  wire [7:0] barrier_now = barrier_waiting | (barrier_valid ? (8'd1 << barrier_slot) : 8'd0);
  wire [7:0] marks_now   = marks_waiting   | (mark_valid    ? (8'd1 << mark_slot)    : 8'd0);
  wire       control_now = (barrier_now != 8'd0) | (marks_now != 8'd0);

  wire         fifo_valid;
  wire [106:0] fifo_head;
  wire [2:0]   fifo_count;
  wire         fifo_pop;

  wire       control_fit = ({1'b0, fifo_count} + {3'd0, pin_valid} + 4'd2) <= {1'b0, FIFO_DEPTH};
  wire       push_insert = is_insert;
  wire       push_control = ~push_insert & control_now & control_fit;
  wire       fifo_push   = push_insert | push_control;

  wire [106:0] fifo_entry = {marks_now, barrier_now, slice, pin_command[88:2],
                             insert_reject, push_insert};

  always @(posedge clk) begin
    if (!rst_n) begin
      barrier_waiting <= 8'd0;
      marks_waiting   <= 8'd0;
    end else if (fifo_push) begin
      barrier_waiting <= 8'd0;
      marks_waiting   <= 8'd0;
    end else begin
      barrier_waiting <= barrier_now;
      marks_waiting   <= marks_now;
    end
  end

  rmap_fifo #(
    .WIDTH      (107),
    .DEPTH      (FIFO_DEPTH),
    .COUNT_BITS (3)
  ) u_entries (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (fifo_push),
    .push_data  (fifo_entry),
    .pop        (fifo_pop),
    .head_valid (fifo_valid),
    .head_data  (fifo_head),
    .count      (fifo_count),
    .full       ()
  );

  // ---------------------------------------------------------------------------
  // Insert bus
  // ---------------------------------------------------------------------------

  // An entry with a barrier or MARK goes to all four lanes in one cycle
  wire [3:0] lane_credit;
  wire       head_control = (fifo_head[106:91] != 16'd0);
  wire [3:0] head_lanes   = head_control ? 4'b1111
                                         : (fifo_head[0] ? (4'd1 << fifo_head[90:89]) : 4'd0);
  wire       bus_send     = fifo_valid & ((head_lanes & ~lane_credit) == 4'd0);

  assign fifo_pop = bus_send;

  reg  [3:0]   bus_out;
  reg  [106:0] bus_out_entry;

  always @(posedge clk) begin
    if (!rst_n) begin
      bus_out <= 4'd0;
    end else begin
      bus_out <= {4{bus_send}} & head_lanes;
    end
  end

  always @(posedge clk) begin
    if (bus_send) begin
      bus_out_entry <= fifo_head;
    end
  end

  genvar l;
  generate
    for (l = 0; l < 4; l = l + 1) begin : g_credit
      rmap_credit #(
        .DEPTH (2),
        .BITS  (2)
      ) u_credit (
        .clk       (clk),
        .rst_n     (rst_n),
        .take      (bus_send & head_lanes[l]),
        .give      (bus_credit[l]),
        .available (lane_credit[l])
      );
    end
  endgenerate

  // ---------------------------------------------------------------------------
  // Ready, events and status
  // ---------------------------------------------------------------------------

  reg dropped_out;
  reg rejected_out;
  reg unexpected_out;

  wire [3:0] count_next = {1'b0, fifo_count} + {3'd0, fifo_push} - {3'd0, fifo_pop};

  // ready_pin reads registers alone, so that own_ins_valid at the east pins
  // does not reach the count in the west. It allows for a command accepted
  // in this cycle whether or not one is, and the fifth entry keeps the room
  // that the four-entry FIFO had when ready also read own_ins_valid.
  always @(posedge clk) begin
    if (!rst_n) begin
      ready_pin             <= 1'b0;
      dropped_out           <= 1'b0;
      rejected_out          <= 1'b0;
      unexpected_out        <= 1'b0;
    end else begin
      ready_pin             <= init_done & ((count_next + 4'd2) <= {1'b0, FIFO_DEPTH});
      dropped_out           <= dropped;
      rejected_out          <= insert_reject;
      unexpected_out        <= unexpected;
    end
  end

  assign own_ins_ready = ready_pin & rst_n;

  assign ack_valid = ack_forward;
  assign ack_owner = owner;
  assign ack_tag   = pin_command[7:4];

  assign bus_valid = bus_out;
  assign bus_entry = bus_out_entry;

  assign reset_flush_pending = (reset_wait != 3'd0);
  assign flush_owners        = {flush_pending[2] != 9'd0, flush_pending[1] != 9'd0,
                                flush_pending[0] != 9'd0};
  assign command_dropped     = dropped_out;
  assign insert_rejected     = rejected_out;
  assign command_unexpected  = unexpected_out;

endmodule
