// =============================================================================
// rmap_walker.v
// Chain walker, two cycles a record
// =============================================================================

module rmap_walker (
  input  wire        clk,
  input  wire        rst_n,

  // Head of the hazard table
  input  wire        item_valid,
  input  wire [72:0] item,
  output wire        item_pop,

  // Dependent table
  output wire        read_enable,
  output wire [8:0]  read_pointer,
  input  wire [63:0] read_word,
  input  wire        write_busy,

  // Free list
  output wire        release_valid,
  output wire [8:0]  release_pointer,

  // dep_ output buffer
  input  wire        out_ready,
  output wire        out_push,
  output wire [71:0] out_word,

  // Events
  output wire        corrected,
  output wire        uncorrectable,
  output wire        error,
  output wire        idle
);

  localparam LAST_RECORD = 9'd511;

  reg        decoding;
  reg        in_chain;
  reg [8:0]  next_pointer;
  reg [8:0]  reading_pointer;
  reg [8:0]  position;
  reg [35:0] chain_page;
  reg [3:0]  chain_tag;

  wire chain_item;

  assign chain_item = item[72];

  // ---------------------------------------------------------------------------
  // Read
  // ---------------------------------------------------------------------------

  // The record is read only when dep_ will have room for it in the next
  // cycle, and never while P5 writes the table. A hit entry leaves the
  // hazard table when its head record is read, and the walker keeps its
  // page and tag, so that the end of a chain does not drive the table.
  wire start_chain;
  wire start_read;

  assign start_chain  = ~decoding & ~in_chain & item_valid & chain_item & out_ready & ~write_busy;
  assign start_read   = start_chain | (~decoding & in_chain & out_ready & ~write_busy);
  assign read_pointer = in_chain ? next_pointer : item[16:8];
  assign read_enable  = start_read;

  // ---------------------------------------------------------------------------
  // Correct and emit
  // ---------------------------------------------------------------------------

  wire [40:0] record;
  wire        record_corrected;
  wire        record_bad;

  rmap_secded_dec #(
    .DATA_WIDTH (41)
  ) u_record_dec (
    .codeword      (read_word[47:0]),
    .data          (record),
    .corrected     (record_corrected),
    .uncorrectable (record_bad)
  );

  // Record word: [40:29] field, [28:13] structure, [12:11] owner, [10] kind,
  // [9:1] next, [0] last
  wire        record_last;
  wire [8:0]  record_next;
  wire [71:0] record_out;
  wire        chain_error;
  wire        chain_end;

  assign record_last = record[0];
  assign record_next = record[9:1];
  assign record_out  = {chain_page, record[40:29], record[28:13], chain_tag, record[12:11],
                        1'b0, record[10]};

  // A chain of 512 records must end at the last one. A bad record ends the
  // chain, which is not followed further.
  assign chain_error = decoding & ~record_bad & (position == LAST_RECORD) & ~record_last;
  assign chain_end   = decoding & (record_bad | record_last | (position == LAST_RECORD));

  // The record is freed whatever its contents, since a recovery clears the
  // free list anyway.
  assign release_valid   = decoding;
  assign release_pointer = reading_pointer;

  // MARK, FLUSH and poisons leave in one cycle
  wire pass_item;

  assign pass_item = ~decoding & ~in_chain & item_valid & ~chain_item & out_ready;

  assign out_push = pass_item | (decoding & ~record_bad);
  assign out_word = decoding ? record_out : item[71:0];
  assign item_pop = pass_item | start_chain;

  assign corrected     = decoding & record_corrected;
  assign uncorrectable = (decoding & record_bad) | chain_error;
  assign error         = uncorrectable;
  assign idle          = ~decoding & ~in_chain & ~item_valid;

  // ---------------------------------------------------------------------------
  // State
  // ---------------------------------------------------------------------------

  always @(posedge clk) begin
    if (!rst_n) begin
      decoding <= 1'b0;
      in_chain <= 1'b0;
      position <= 9'd0;
    end else begin
      decoding <= start_read;
      if (start_chain) begin
        in_chain <= 1'b1;
      end else if (chain_end) begin
        in_chain <= 1'b0;
      end
      if (chain_end) begin
        position <= 9'd0;
      end else if (decoding) begin
        position <= position + 9'd1;
      end
    end
  end

  always @(posedge clk) begin
    if (start_chain) begin
      chain_page <= item[71:36];
      chain_tag  <= item[7:4];
    end
    if (start_read) begin
      reading_pointer <= read_pointer;
    end
    if (decoding) begin
      next_pointer <= record_next;
    end
  end

endmodule
