// =============================================================================
// rmap_lane.v
// Slice command lane with its insert queue
// =============================================================================

module rmap_lane #(
  parameter [1:0] LANE = 2'd0
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  // Splitter commands
  input  wire         split_valid,
  input  wire [67:0]  split_command,
  output wire         split_credit,

  // Insert bus
  input  wire         insert_valid,
  input  wire [106:0] insert_entry,
  output wire         insert_credit,

  // Slice command port
  output wire         cmd_valid,
  input  wire         cmd_ready,
  output wire [2:0]   cmd_op,
  output wire [3:0]   cmd_tag,
  output wire [35:0]  cmd_page,
  output wire [19:0]  cmd_pasid,
  output wire [35:0]  cmd_mask,
  output wire         cmd_global,
  output wire [1:0]   cmd_owner,
  output wire         cmd_kind,
  output wire [15:0]  cmd_struct,
  output wire [11:0]  cmd_field,

  // Error injection
  input  wire [2:0]   inject,
  output wire [2:0]   err_inject,

  output wire         init_done
);

  // Splitter command ops
  localparam [1:0] SPLIT_LOOKUP = 2'd0;
  localparam [1:0] SPLIT_WALK   = 2'd1;

  // Slice command ops
  localparam [2:0] OP_LOOKUP        = 3'd0;
  localparam [2:0] OP_INSERT        = 3'd1;
  localparam [2:0] OP_INSERT_REJECT = 3'd2;
  localparam [2:0] OP_WALK          = 3'd3;
  localparam [2:0] OP_MARK          = 3'd4;

  // ---------------------------------------------------------------------------
  // Queues
  // ---------------------------------------------------------------------------

  wire        split_head_valid;
  wire [67:0] split_head;
  wire        split_pop;

  // A LOOKUP's page bits 1:0 arrive as the group's fold
  wire [1:0]  split_low = (split_command[1:0] == SPLIT_LOOKUP) ? (split_command[6:5] ^ LANE)
                                                               : split_command[6:5];
  wire [67:0] split_in  = {split_command[67:7], split_low, split_command[4:0]};

  rmap_fifo #(
    .WIDTH      (68),
    .DEPTH      (4),
    .COUNT_BITS (3)
  ) u_commands (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (split_valid),
    .push_data  (split_in),
    .pop        (split_pop),
    .head_valid (split_head_valid),
    .head_data  (split_head),
    .count      (),
    .full       ()
  );

  // The insert queue keeps only this slice's inserts, and every barrier and
  // second-round MARK
  wire [104:0] entry_in = {insert_entry[106:91], insert_entry[88:1],
                           insert_entry[0] & (insert_entry[90:89] == LANE)};

  wire         entry_valid;
  wire [104:0] entry;
  wire         entry_pop;

  rmap_fifo #(
    .WIDTH      (105),
    .DEPTH      (2),
    .COUNT_BITS (2)
  ) u_inserts (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (insert_valid),
    .push_data  (entry_in),
    .pop        (entry_pop),
    .head_valid (entry_valid),
    .head_data  (entry),
    .count      (),
    .full       ()
  );

  // ---------------------------------------------------------------------------
  // Insert queue head
  // ---------------------------------------------------------------------------

  // Entry fields
  wire        entry_insert  = entry[0];
  wire        entry_reject  = entry[1];
  wire [1:0]  entry_owner   = entry[3:2];
  wire        entry_kind    = entry[4];
  wire [15:0] entry_struct  = entry[20:5];
  wire [11:0] entry_field   = entry[32:21];
  wire [19:0] entry_pasid   = entry[52:33];
  wire [35:0] entry_page    = entry[88:53];
  wire [7:0]  entry_barrier = entry[96:89];
  wire [7:0]  entry_marks   = entry[104:97];

  // The insert of an entry goes first, then its second-round MARKs. Its
  // barriers take effect when the entry leaves.
  reg        insert_sent;
  reg  [7:0] marks_sent;
  reg  [2:0] mark_slot;
  integer    i;

  wire [7:0] marks_left     = entry_marks & ~marks_sent;
  wire       insert_pending = entry_valid & entry_insert & ~insert_sent;
  wire       mark_pending   = entry_valid & ~insert_pending & (marks_left != 8'd0);
  wire [7:0] mark_bit       = marks_left & (~marks_left + 1'b1);
  wire       marks_after    = insert_pending ? (marks_left != 8'd0)
                                             : ((marks_left & ~mark_bit) != 8'd0);

  always @(*) begin
    mark_slot = 3'd0;
    for (i = 7; i >= 0; i = i - 1) begin
      if (marks_left[i]) begin
        mark_slot = i[2:0];
      end
    end
  end

  wire entry_ready = insert_pending | mark_pending;

  // ---------------------------------------------------------------------------
  // Splitter head
  // ---------------------------------------------------------------------------

  reg  [7:0]  cleared;

  wire [1:0]  split_op     = split_head[1:0];
  wire [2:0]  split_slot   = split_head[4:2];
  wire [35:0] split_page   = split_head[40:5];
  wire [19:0] split_pasid  = split_head[60:41];
  wire [5:0]  split_log2   = split_head[66:61];
  wire        split_global = split_head[67];

  // A request's commands wait for the barrier that follows every insert
  // accepted before the request became active
  wire split_ready = split_head_valid & cleared[split_slot];

  // ---------------------------------------------------------------------------
  // Arbitration and command register
  // ---------------------------------------------------------------------------

  reg        out_valid;
  reg [2:0]  out_op;
  reg [3:0]  out_tag;
  reg [35:0] out_page;
  reg [19:0] out_pasid;
  reg [35:0] out_mask;
  reg        out_global;
  reg [1:0]  out_owner;
  reg        out_kind;
  reg [15:0] out_struct;
  reg [11:0] out_field;
  reg        prefer_split;

  wire load       = ~out_valid | cmd_ready;
  wire take_entry = load & entry_ready & (~split_ready | ~prefer_split);
  wire take_split = load & split_ready & ~take_entry;
  wire entry_done = take_entry & ~marks_after;

  assign split_pop = take_split;
  assign entry_pop = entry_done | (entry_valid & ~entry_ready);

  always @(posedge clk) begin
    if (!rst_n) begin
      out_valid    <= 1'b0;
      prefer_split <= 1'b0;
      insert_sent  <= 1'b0;
      marks_sent   <= 8'd0;
      cleared      <= 8'd0;
    end else begin
      if (take_entry || take_split) begin
        out_valid <= 1'b1;
      end else if (cmd_ready) begin
        out_valid <= 1'b0;
      end

      if (take_entry && split_ready) begin
        prefer_split <= 1'b1;
      end else if (take_split && entry_ready) begin
        prefer_split <= 1'b0;
      end

      if (entry_pop) begin
        insert_sent <= 1'b0;
        marks_sent  <= 8'd0;
      end else if (take_entry) begin
        if (insert_pending) begin
          insert_sent <= 1'b1;
        end else begin
          marks_sent <= marks_sent | mark_bit;
        end
      end

      cleared <= (cleared | ({8{entry_pop}} & entry_barrier))
                          & ~((take_split && split_op == 2'd2) ? (8'd1 << split_slot) : 8'd0);
    end
  end

  always @(posedge clk) begin
    if (take_entry) begin
      out_op     <= insert_pending ? (entry_reject ? OP_INSERT_REJECT : OP_INSERT) : OP_MARK;
      out_tag    <= insert_pending ? 4'd0 : {1'b1, mark_slot};
      out_page   <= entry_page;
      out_pasid  <= entry_pasid;
      out_mask   <= {36{1'b1}};
      out_global <= 1'b0;
      out_owner  <= entry_owner;
      out_kind   <= entry_kind;
      out_struct <= entry_struct;
      out_field  <= entry_field;
    end else if (take_split) begin
      out_op     <= (split_op == SPLIT_LOOKUP) ? OP_LOOKUP :
                    (split_op == SPLIT_WALK)   ? OP_WALK   : OP_MARK;
      out_tag    <= {1'b0, split_slot};
      out_page   <= split_page;
      out_pasid  <= split_pasid;
      out_mask   <= {36{1'b1}} << split_log2;
      out_global <= split_global;
    end
  end

  // ---------------------------------------------------------------------------
  // Credits, injection and initialisation
  // ---------------------------------------------------------------------------

  reg       split_returned;
  reg       entry_returned;
  reg [2:0] inject_out;
  reg       ready_seen;

  always @(posedge clk) begin
    if (!rst_n) begin
      split_returned <= 1'b0;
      entry_returned <= 1'b0;
      inject_out     <= 3'd0;
      ready_seen     <= 1'b0;
    end else begin
      split_returned <= split_pop;
      entry_returned <= entry_pop;
      inject_out     <= inject;
      ready_seen     <= ready_seen | cmd_ready;
    end
  end

  assign split_credit  = split_returned;
  assign insert_credit = entry_returned;
  assign err_inject    = inject_out;
  assign init_done     = ready_seen;

  // The slice's ready is a plain register, so this side holds the port
  // quiet in every cycle of a core reset
  assign cmd_valid  = out_valid & rst_n;
  assign cmd_op     = out_op;
  assign cmd_tag    = out_tag;
  assign cmd_page   = out_page;
  assign cmd_pasid  = out_pasid;
  assign cmd_mask   = out_mask;
  assign cmd_global = out_global;
  assign cmd_owner  = out_owner;
  assign cmd_kind   = out_kind;
  assign cmd_struct = out_struct;
  assign cmd_field  = out_field;

endmodule
