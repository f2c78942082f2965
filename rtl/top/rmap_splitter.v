// =============================================================================
// rmap_splitter.v
// Splits each request into slice commands
// =============================================================================

module rmap_splitter (
  input  wire         clk,
  input  wire         rst_n,

  // Oldest request
  input  wire         head_valid,
  input  wire [99:0]  head_word,
  output wire         head_take,

  // Request taken, to the completion fields
  output wire         take_valid,
  output wire [2:0]   take_slot,
  output wire [36:0]  take_fields,

  // Slot freed by an accepted completion
  input  wire         free_valid,
  input  wire [2:0]   free_slot,

  // Activation, to the tracker
  output wire         act_valid,
  output wire [65:0]  act_request,

  // Commands to the four slice lanes
  output wire [3:0]   lane_valid,
  output wire [67:0]  lane_command,
  input  wire [3:0]   lane_credit,

  output wire [7:0]   slots_busy
);

  // Lane command fields
  //   [1:0] op   [4:2] slot   [6:5] fold   [40:7] page 35:2   [60:41] PASID
  //   [66:61] log2   [67] global
  localparam [1:0] OP_LOOKUP = 2'd0;
  localparam [1:0] OP_WALK   = 2'd1;
  localparam [1:0] OP_MARK   = 2'd2;

  // Largest range sent as page lookups
  localparam [5:0] LOOKUP_LOG2 = 6'd10;

  // ---------------------------------------------------------------------------
  // Slot allocation and take
  // ---------------------------------------------------------------------------

  reg  [7:0] busy;
  reg  [2:0] free_first;
  integer    i;

  reg         current_valid;
  reg  [2:0]  current_slot;
  reg  [35:0] current_base;
  reg  [5:0]  current_log2;
  reg  [19:0] current_pasid;
  reg         current_global;
  reg         current_walk;
  reg         current_marking;
  reg  [1:0]  current_fold;
  reg  [7:0]  group;
  reg  [7:0]  last_group;

  always @(*) begin
    free_first = 3'd0;
    for (i = 7; i >= 0; i = i - 1) begin
      if (!busy[i]) begin
        free_first = i[2:0];
      end
    end
  end

  wire        finish;

  // Requests are taken one at a time. The next is taken in the cycle in
  // which the last command of the current one leaves.
  wire take = head_valid & (busy != 8'hFF) & (~current_valid | finish);

  always @(posedge clk) begin
    if (!rst_n) begin
      busy <= 8'd0;
    end else begin
      busy <= (busy | (take ? (8'd1 << free_first) : 8'd0))
                    & ~(free_valid ? (8'd1 << free_slot) : 8'd0);
    end
  end

  // ---------------------------------------------------------------------------
  // Activation
  // ---------------------------------------------------------------------------

  reg        act_out;
  reg [65:0] act_out_request;

  always @(posedge clk) begin
    if (!rst_n) begin
      act_out <= 1'b0;
    end else begin
      act_out <= take;
    end
  end

  always @(posedge clk) begin
    if (take) begin
      act_out_request <= {free_first, head_word[99:37]};
    end
  end

  // ---------------------------------------------------------------------------
  // Current request
  // ---------------------------------------------------------------------------

  wire [35:0] head_base   = head_word[72:37];
  wire [5:0]  head_log2   = head_word[78:73];
  wire [19:0] head_pasid  = head_word[98:79];
  wire        head_global = head_word[99];
  wire [1:0]  head_fold;

  rmap_hash u_hash (
    .page  ({head_base[35:2], 2'b00}),
    .pasid (head_pasid),
    .slice (head_fold)
  );

  wire [8:0] head_groups = (head_log2 < 6'd2) ? 9'd1 : (9'd1 << (head_log2 - 6'd2));

  wire [3:0] lane_ready;

  wire credits_ok = &lane_ready;
  wire issue      = current_valid & credits_ok;

  assign finish = issue & current_marking;

  always @(posedge clk) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
    end else if (take) begin
      current_valid <= 1'b1;
    end else if (finish) begin
      current_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (take) begin
      current_slot    <= free_first;
      current_base    <= head_base;
      current_log2    <= head_log2;
      current_pasid   <= head_pasid;
      current_global  <= head_global;
      current_walk    <= head_global | (head_log2 > LOOKUP_LOG2);
      current_marking <= 1'b0;
      current_fold    <= head_fold;
      group           <= 8'd0;
      last_group      <= head_groups[7:0] - 1'b1;
    end else if (issue) begin
      if (current_walk || group == last_group) begin
        current_marking <= 1'b1;
      end
      group <= group + 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Lane commands
  // ---------------------------------------------------------------------------

  // All four lanes share one command bus. A LOOKUP carries the fold in page
  // bits 1:0 and each lane adds its own number. A WALK carries its base.
  wire [1:0]  op   = current_marking ? OP_MARK : (current_walk ? OP_WALK : OP_LOOKUP);
  wire [1:0]  low  = current_walk ? current_base[1:0] : current_fold;
  wire [33:0] high = (current_log2 < 6'd2) ? current_base[35:2]
                                           : {current_base[35:10], current_base[9:2] | group};

  reg [67:0] out_command;

  always @(posedge clk) begin
    if (issue) begin
      out_command <= {current_global, current_log2, current_pasid, high, low,
                      current_slot, op};
    end
  end

  wire [3:0] out_valid;

  genvar l;
  generate
    for (l = 0; l < 4; l = l + 1) begin : g_lane
      localparam [1:0] LANE = l;

      wire [1:0] page_low = LANE ^ current_fold;

      // Ranges of one or two pages leave some lanes without a page
      wire in_range = (current_log2 >= 6'd2) |
                      ((current_log2 == 6'd1) & (page_low[1] == current_base[1])) |
                      (page_low == current_base[1:0]);

      wire send = issue & (current_marking | current_walk | in_range);

      reg sent;

      always @(posedge clk) begin
        if (!rst_n) begin
          sent <= 1'b0;
        end else begin
          sent <= send;
        end
      end

      assign out_valid[l] = sent;

      // The lane's return strobe is a flop, so the counter is the register at
      // this end of the crossing
      rmap_credit #(
        .DEPTH (4),
        .BITS  (3)
      ) u_credit (
        .clk       (clk),
        .rst_n     (rst_n),
        .take      (send),
        .give      (lane_credit[l]),
        .available (lane_ready[l])
      );
    end
  endgenerate

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------

  assign head_take    = take;
  assign take_valid   = take;
  assign take_slot    = free_first;
  assign take_fields  = head_word[36:0];
  assign act_valid    = act_out;
  assign act_request  = act_out_request;
  assign lane_valid   = out_valid;
  assign lane_command = out_command;
  assign slots_busy   = busy;

endmodule
