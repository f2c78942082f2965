// =============================================================================
// rmap_admit.v
// P1 admission, port rule and WALK sets
// =============================================================================

module rmap_admit (
  input  wire       clk,
  input  wire       rst_n,

  input  wire       head_valid,
  input  wire [2:0] head_op,
  input  wire [7:0] head_set,
  input  wire       push_walk,

  input  wire       draining,
  input  wire       clearing,
  input  wire       flush_op_pending,
  input  wire       error_now,
  input  wire       index_write,

  input  wire [3:0] buffer_count,
  input  wire       buffer_move,
  input  wire [1:0] p5_pushes,
  input  wire [1:0] p2_reserve,
  input  wire [1:0] p3_reserve,
  input  wire [1:0] p4_reserve,

  output wire       issue,
  output wire       pop,
  output wire       issue_read,
  output wire [7:0] issue_set,
  output wire [2:0] issue_op,
  output wire       issue_final,
  output wire       issue_kill,
  output wire [1:0] issue_reserve,
  output wire       flush_op_taken,
  output wire       walk_block_next
);

  localparam OP_LOOKUP = 3'd0;
  localparam OP_INSERT = 3'd1;
  localparam OP_WALK   = 3'd3;
  localparam OP_FLUSH  = 3'd7;

  localparam BUFFER_PLACES = 10;

  reg       walk_active;
  reg [7:0] walk_set;
  reg [1:0] walks_waiting;

  // ---------------------------------------------------------------------------
  // Candidate
  // ---------------------------------------------------------------------------

  // While a recovery drains, every command already accepted leaves P0
  // killed, behind the FLUSH of a record error. A WALK then ends with one
  // killed set.
  wire take_flush;
  wire take_head;
  wire candidate;
  wire head_walk;
  wire candidate_walk;
  wire candidate_read;
  wire [7:0] beat_set;

  assign take_flush     = draining & flush_op_pending;
  assign take_head      = ~clearing & head_valid & ~take_flush;
  assign candidate      = take_flush | take_head;

  assign head_walk      = head_op == OP_WALK;
  assign candidate_walk = take_head & head_walk;
  assign candidate_read = take_head & ~draining & (head_op == OP_LOOKUP || head_op == OP_INSERT || head_walk);
  assign beat_set       = walk_active ? walk_set : 8'd0;

  // ---------------------------------------------------------------------------
  // Hit-buffer room
  // ---------------------------------------------------------------------------

  // Entries after this cycle's push and move, and the reservations of the
  // commands that will be in P2 to P5 next cycle, this one included.
  wire [4:0] entries_after;
  wire [4:0] reserved;

  assign issue_reserve = candidate_walk ? 2'd2 : 2'd1;

  assign entries_after = {1'b0, buffer_count} + {3'b000, p5_pushes} - {4'd0, buffer_move};
  assign reserved      = entries_after + {3'b000, p2_reserve} + {3'b000, p3_reserve}
                       + {3'b000, p4_reserve} + {3'b000, issue_reserve};

  // ---------------------------------------------------------------------------
  // Issue
  // ---------------------------------------------------------------------------

  // Both banks of a way share one address net, so an index write at P5
  // holds every read back for its cycle.
  assign issue       = candidate & (reserved <= BUFFER_PLACES) & ~(candidate_read & index_write);
  assign issue_read  = issue & candidate_read;
  assign issue_set   = candidate_walk ? beat_set : head_set;
  assign issue_op    = take_flush ? OP_FLUSH : head_op;
  assign issue_final = candidate_walk & (draining | (beat_set == 8'd255));
  assign issue_kill  = draining | error_now;

  assign pop            = issue & take_head & (~candidate_walk | issue_final);
  assign flush_op_taken = issue & take_flush;

  // ---------------------------------------------------------------------------
  // WALK sets
  // ---------------------------------------------------------------------------

  wire       walk_issue;
  wire       walk_active_next;
  wire [7:0] walk_set_next;
  wire [1:0] walks_waiting_next;

  assign walk_issue       = issue & candidate_walk;
  assign walk_active_next = walk_issue ? ~issue_final : walk_active;
  assign walk_set_next    = walk_issue ? (issue_final ? 8'd0 : beat_set + 8'd1) : walk_set;

  assign walks_waiting_next = walks_waiting + {1'b0, push_walk} - {1'b0, walk_issue & issue_final};

  always @(posedge clk) begin
    if (!rst_n) begin
      walk_active   <= 1'b0;
      walk_set      <= 8'd0;
      walks_waiting <= 2'd0;
    end else begin
      walk_active   <= walk_active_next;
      walk_set      <= walk_set_next;
      walks_waiting <= walks_waiting_next;
    end
  end

  // cmd_ready stays low from a WALK's acceptance until the cycle in which
  // its last set can enter P1, so that the next command waits in the pins'
  // register and not behind 256 set reads.
  assign walk_block_next = (walks_waiting_next == 2'd2)
                         | ((walks_waiting_next == 2'd1) & ~(walk_active_next & (walk_set_next == 8'd255)));

endmodule
