// =============================================================================
// rmap_decide.v
// P4 compare, way select and command outcome
// =============================================================================

module rmap_decide (
  input  wire        clk,
  input  wire        rst_n,

  // Command at P4
  input  wire        valid,
  input  wire        kill,
  input  wire        read,
  input  wire        final_beat,
  input  wire [2:0]  op,
  input  wire [35:0] page,
  input  wire [19:0] pasid,
  input  wire [35:0] mask,
  input  wire        global_match,
  input  wire [1:0]  owner,
  input  wire        kind,
  input  wire [15:0] structure,
  input  wire [11:0] field,

  // Both ways after forwarding
  input  wire [55:0] word0,
  input  wire [55:0] word1,
  input  wire [9:0]  low0,
  input  wire [9:0]  low1,
  input  wire [1:0]  corrected_read,
  input  wire [1:0]  corrected,
  input  wire [1:0]  uncorrectable,

  input  wire        record_available,
  input  wire [8:0]  record_pointer,
  input  wire        flush_pushed,

  // Outcome
  output wire        error_now,
  output wire        record_take,
  output wire        result_valid,
  output wire        result_hit,
  output wire [1:0]  result_status,
  output wire [1:0]  write,
  output wire [55:0] write_word0,
  output wire [55:0] write_word1,
  output wire [9:0]  write_low0,
  output wire [9:0]  write_low1,
  output wire [1:0]  insert_way,
  output wire        record_write,
  output wire [40:0] record_word,
  output wire        push_flush,
  output wire        push_hit0,
  output wire        push_hit1,
  output wire        push_poison,
  output wire        push_mark,
  output wire [35:0] entry_page0,
  output wire [35:0] entry_page1,
  output wire [1:0]  corrected_events,
  output wire [1:0]  uncorrectable_events
);

  localparam OP_LOOKUP = 3'd0;
  localparam OP_INSERT = 3'd1;
  localparam OP_REJECT = 3'd2;
  localparam OP_WALK   = 3'd3;
  localparam OP_MARK   = 3'd4;

  localparam STATUS_OK        = 2'd0;
  localparam STATUS_SET_FULL  = 2'd1;
  localparam STATUS_NO_RECORD = 2'd2;
  localparam STATUS_ERROR     = 2'd3;

  // Entry word: [55:30] tag, [29:10] PASID, [9:1] head, [0] valid
  wire        valid0;
  wire        valid1;
  wire [19:0] pasid0;
  wire [19:0] pasid1;
  wire [8:0]  head0;
  wire [8:0]  head1;

  assign valid0 = word0[0];
  assign valid1 = word1[0];
  assign pasid0 = word0[29:10];
  assign pasid1 = word1[29:10];
  assign head0  = word0[9:1];
  assign head1  = word1[9:1];

  assign entry_page0 = (op == OP_WALK) ? {word0[55:30], low0} : page;
  assign entry_page1 = (op == OP_WALK) ? {word1[55:30], low1} : page;

  // ---------------------------------------------------------------------------
  // Errors
  // ---------------------------------------------------------------------------

  // A killed command, or one that met an uncorrectable word, finishes as a
  // miss with status ERROR and changes nothing.
  wire reading;
  wire dead;
  wire live;

  assign reading   = valid & read & ~kill;
  assign error_now = reading & (uncorrectable != 2'b00);
  assign dead      = kill | error_now;
  assign live      = reading & ~error_now;

  // Every corrected word read is counted, even when forwarding replaces it
  assign corrected_events     = reading ? corrected_read : 2'b00;
  assign uncorrectable_events = reading ? uncorrectable : 2'b00;

  // ---------------------------------------------------------------------------
  // Compare
  // ---------------------------------------------------------------------------

  wire match0;
  wire match1;
  wire walk_match0;
  wire walk_match1;

  assign match0 = valid0 & (word0[55:30] == page[35:10]) & (pasid0 == pasid);
  assign match1 = valid1 & (word1[55:30] == page[35:10]) & (pasid1 == pasid);

  assign walk_match0 = valid0 & ((({word0[55:30], low0} ^ page) & mask) == 36'd0)
                     & (global_match | (pasid0 == pasid));
  assign walk_match1 = valid1 & ((({word1[55:30], low1} ^ page) & mask) == 36'd0)
                     & (global_match | (pasid1 == pasid));

  // ---------------------------------------------------------------------------
  // LOOKUP and WALK
  // ---------------------------------------------------------------------------

  wire is_lookup;
  wire is_insert;
  wire is_walk;
  wire lookup_hit0;
  wire lookup_hit1;
  wire walk_hit0;
  wire walk_hit1;
  wire clear0;
  wire clear1;

  assign is_lookup = op == OP_LOOKUP;
  assign is_insert = op == OP_INSERT;
  assign is_walk   = op == OP_WALK;

  assign lookup_hit0 = live & is_lookup & match0;
  assign lookup_hit1 = live & is_lookup & match1 & ~match0;
  assign walk_hit0   = live & is_walk & walk_match0;
  assign walk_hit1   = live & is_walk & walk_match1;

  assign clear0 = lookup_hit0 | walk_hit0;
  assign clear1 = lookup_hit1 | walk_hit1;

  // A WALK's result covers all of its sets, which reach P4 back to back
  reg walk_any;

  always @(posedge clk) begin
    if (!rst_n) begin
      walk_any <= 1'b0;
    end else if (valid && is_walk) begin
      walk_any <= final_beat ? 1'b0 : (walk_any | walk_hit0 | walk_hit1);
    end
  end

  // ---------------------------------------------------------------------------
  // INSERT
  // ---------------------------------------------------------------------------

  wire append;
  wire append0;
  wire append1;
  wire new0;
  wire new1;
  wire set_full;
  wire store;
  wire no_record;
  wire [8:0] old_head;

  assign append0    = match0;
  assign append1    = match1 & ~match0;
  assign append     = match0 | match1;
  assign new0     = ~append & ~valid0;
  assign new1     = ~append & valid0 & ~valid1;
  assign set_full = ~append & valid0 & valid1;

  assign store     = live & is_insert & ~set_full & record_available;
  assign no_record = live & is_insert & ~set_full & ~record_available;
  assign old_head  = append0 ? head0 : head1;

  assign insert_way[0] = store & (append0 | new0);
  assign insert_way[1] = store & (append1 | new1);
  assign record_take   = store;

  // Record word: [40:29] field, [28:13] structure, [12:11] owner, [10] kind,
  // [9:1] next, [0] last
  assign record_write = store;
  assign record_word  = {field, structure, owner, kind, append ? old_head : 9'd0, ~append};

  // ---------------------------------------------------------------------------
  // Index writes
  // ---------------------------------------------------------------------------

  // A corrected way that the command does not change is written back as it
  // was read. A way replaced by forwarding has no correction to write.
  wire [55:0] inserted;
  wire        scrub0;
  wire        scrub1;

  assign inserted = {page[35:10], pasid, record_pointer, 1'b1};
  assign scrub0   = live & corrected[0] & ~clear0 & ~insert_way[0];
  assign scrub1   = live & corrected[1] & ~clear1 & ~insert_way[1];

  assign write[0] = clear0 | insert_way[0] | scrub0;
  assign write[1] = clear1 | insert_way[1] | scrub1;

  assign write_word0 = insert_way[0] ? inserted : (clear0 ? 56'd0 : word0);
  assign write_word1 = insert_way[1] ? inserted : (clear1 ? 56'd0 : word1);
  assign write_low0  = insert_way[0] ? page[9:0] : low0;
  assign write_low1  = insert_way[1] ? page[9:0] : low1;

  // ---------------------------------------------------------------------------
  // Result
  // ---------------------------------------------------------------------------

  assign result_valid = valid & (is_lookup | is_insert | (is_walk & final_beat));

  assign result_hit = ~dead & ((is_lookup & (lookup_hit0 | lookup_hit1))
                             | (is_insert & store & append)
                             | (is_walk & (walk_any | walk_hit0 | walk_hit1)));

  assign result_status = dead                  ? STATUS_ERROR     :
                         (is_insert & set_full) ? STATUS_SET_FULL  :
                         no_record              ? STATUS_NO_RECORD : STATUS_OK;

  // ---------------------------------------------------------------------------
  // Hit buffer
  // ---------------------------------------------------------------------------

  // The first command that a recovery finishes carries the FLUSH, so the
  // FLUSH sits right behind the entries of every command ahead of it. MARKs
  // are kept through the recovery and leave behind it.
  assign push_flush  = valid & dead & ~flush_pushed;
  assign push_hit0   = clear0;
  assign push_hit1   = clear1;
  assign push_poison = (live & is_insert & (set_full | no_record))
                     | (valid & ~kill & (op == OP_REJECT));
  assign push_mark   = valid & (op == OP_MARK);

endmodule
