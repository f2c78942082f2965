// =============================================================================
// rmap_slice.v
// One hardened slice of the reverse-lookup index
// =============================================================================

module rmap_slice #(
  parameter HAZARD_DEPTH = 16
) (
  // Clock, reset and slice number
  input  wire        clk_core,
  input  wire        rst_core_n,
  input  wire [1:0]  slice_id,

  // Command in
  input  wire        cmd_valid,
  output wire        cmd_ready,
  input  wire [2:0]  cmd_op,
  input  wire [3:0]  cmd_tag,
  input  wire [35:0] cmd_page,
  input  wire [19:0] cmd_pasid,
  input  wire [35:0] cmd_mask,
  input  wire        cmd_global,
  input  wire [1:0]  cmd_owner,
  input  wire        cmd_kind,
  input  wire [15:0] cmd_struct,
  input  wire [11:0] cmd_field,

  // Result out
  output wire        res_valid,
  output wire [2:0]  res_op,
  output wire [3:0]  res_tag,
  output wire        res_hit,
  output wire [1:0]  res_status,

  // Dependent records out
  output wire        dep_valid,
  input  wire        dep_ready,
  output wire [71:0] dep_data,

  // Error counts and injection
  output wire [1:0]  err_corrected,
  output wire [1:0]  err_uncorrectable,
  input  wire [2:0]  err_inject,

  // Test
  input  wire        scan_en,
  input  wire        test_mode,
  input  wire [7:0]  scan_in,
  output wire [7:0]  scan_out
);

  localparam OP_WALK = 3'd3;

  // Command bundle, as held in P0 and carried down to P4
  localparam CMD_WIDTH = 131;

  wire clk   = clk_core;
  wire rst_n = rst_core_n;

  // The flow stitches the scan chains, and test_mode has no use here
  assign scan_out = 8'd0;

  // ===========================================================================
  // P0, skid buffer at the pins
  // ===========================================================================

  wire                 skid_block;
  wire                 skid_ready;
  wire                 head_valid;
  wire [CMD_WIDTH-1:0] head_command;
  wire                 head_pop;

  wire [CMD_WIDTH-1:0] port_command;

  assign port_command = {cmd_field, cmd_struct, cmd_kind, cmd_owner, cmd_global, cmd_mask,
                         cmd_pasid, cmd_page, cmd_tag, cmd_op};

  rmap_skid #(
    .WIDTH (CMD_WIDTH)
  ) u_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .block     (skid_block),
    .in_valid  (cmd_valid),
    .in_ready  (skid_ready),
    .in_data   (port_command),
    .out_valid (head_valid),
    .out_data  (head_command),
    .out_take  (head_pop)
  );

  assign cmd_ready = skid_ready;

  wire [2:0]  head_op;
  wire [7:0]  head_page_set;
  wire [25:0] head_tag;
  wire [19:0] head_pasid;

  assign head_op       = head_command[2:0];
  assign head_page_set = head_command[16:9];
  assign head_tag      = head_command[42:17];
  assign head_pasid    = head_command[62:43];

  // ===========================================================================
  // P1, hash, admission and index address
  // ===========================================================================

  wire [7:0] head_fold;
  wire [7:0] head_set;

  rmap_fold u_hash (
    .tag        (head_tag),
    .pasid      (head_pasid),
    .set_fold   (head_fold),
    .slice_fold ()
  );

  assign head_set = head_page_set ^ head_fold;

  // Stage registers, declared here for the admission counts
  reg                  p2_valid;
  reg                  p2_kill;
  reg  [1:0]           p2_reserve;
  reg                  p3_valid;
  reg                  p3_kill;
  reg  [1:0]           p3_reserve;
  reg                  p4_valid;
  reg                  p4_kill;
  reg  [1:0]           p4_reserve;

  reg                  p5_valid;
  reg                  p5_result_valid;
  reg  [1:0]           p5_write;
  reg                  p5_record_write;
  reg                  p5_push_flush;
  reg                  p5_push_hit0;
  reg                  p5_push_hit1;
  reg                  p5_push_poison;
  reg                  p5_push_mark;

  wire [3:0]           hit_buffer_count;
  wire                 buffer_move;
  wire [1:0]           p5_pushes;
  wire                 draining;
  wire                 flush_op_pending;
  wire                 init_active;
  wire                 error_now;
  wire                 walker_kill;

  wire                 issue;
  wire                 issue_read;
  wire [7:0]           issue_set;
  wire [2:0]           issue_op;
  wire                 issue_final;
  wire                 issue_kill;
  wire [1:0]           issue_reserve;
  wire                 flush_op_taken;
  wire                 walk_block_next;
  wire                 push_walk;

  assign p5_pushes = {1'b0, p5_push_flush} + {1'b0, p5_push_hit0} + {1'b0, p5_push_hit1}
                   + {1'b0, p5_push_poison} + {1'b0, p5_push_mark};

  assign push_walk = cmd_valid & skid_ready & (cmd_op == OP_WALK);

  rmap_admit u_admit (
    .clk              (clk),
    .rst_n            (rst_n),
    .head_valid       (head_valid),
    .head_op          (head_op),
    .head_set         (head_set),
    .push_walk        (push_walk),
    .draining         (draining),
    .clearing         (init_active),
    .flush_op_pending (flush_op_pending),
    .error_now        (error_now),
    .index_write      (p5_write != 2'b00),
    .buffer_count     (hit_buffer_count),
    .buffer_move      (buffer_move),
    .p5_pushes        (p5_pushes),
    .p2_reserve       (p2_valid ? p2_reserve : 2'd0),
    .p3_reserve       (p3_valid ? p3_reserve : 2'd0),
    .p4_reserve       (p4_valid ? p4_reserve : 2'd0),
    .issue            (issue),
    .pop              (head_pop),
    .issue_read       (issue_read),
    .issue_set        (issue_set),
    .issue_op         (issue_op),
    .issue_final      (issue_final),
    .issue_kill       (issue_kill),
    .issue_reserve    (issue_reserve),
    .flush_op_taken   (flush_op_taken),
    .walk_block_next  (walk_block_next)
  );

  // ===========================================================================
  // P2, macro read and bank select
  // ===========================================================================

  reg  [CMD_WIDTH-1:0] p2_command;
  reg  [7:0]           p2_set;
  reg                  p2_final;
  reg                  p2_read;
  wire                 p2_clock;

  rmap_icg u_p2_gate (
    .clk     (clk),
    .enable  (issue),
    .scan_en (scan_en),
    .gclk    (p2_clock)
  );

  always @(posedge p2_clock) begin
    p2_command <= {head_command[CMD_WIDTH-1:3], issue_op};
    p2_set     <= issue_set;
    p2_final   <= issue_final;
    p2_read    <= issue_read;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      p2_valid   <= 1'b0;
      p2_kill    <= 1'b0;
      p2_reserve <= 2'd0;
    end else begin
      p2_valid   <= issue;
      p2_kill    <= issue_kill;
      p2_reserve <= issue_reserve;
    end
  end

  // Index macros, written at P5 and cleared by the sequencer
  wire [63:0] index_word0;
  wire [63:0] index_word1;
  wire [63:0] write_codeword0;
  wire [63:0] write_codeword1;
  wire [6:0]  init_address;
  reg  [7:0]  p5_set;

  rmap_index u_index (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (issue_read),
    .read_set      (issue_set),
    .write_enable  (p5_write),
    .write_set     (p5_set),
    .write_word0   (write_codeword0),
    .write_word1   (write_codeword1),
    .clear_enable  (init_active),
    .clear_address (init_address),
    .read_word0    (index_word0),
    .read_word1    (index_word1)
  );

  // ===========================================================================
  // P3, SEC-DED of both ways
  // ===========================================================================

  reg  [CMD_WIDTH-1:0] p3_command;
  reg  [7:0]           p3_set;
  reg                  p3_final;
  reg                  p3_read;
  reg  [62:0]          p3_raw0;
  reg  [62:0]          p3_raw1;
  wire                 p3_clock;

  rmap_icg u_p3_gate (
    .clk     (clk),
    .enable  (p2_valid),
    .scan_en (scan_en),
    .gclk    (p3_clock)
  );

  always @(posedge p3_clock) begin
    p3_command <= p2_command;
    p3_set     <= p2_set;
    p3_final   <= p2_final;
    p3_read    <= p2_read;
    p3_raw0    <= index_word0[62:0];
    p3_raw1    <= index_word1[62:0];
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      p3_valid   <= 1'b0;
      p3_kill    <= 1'b0;
      p3_reserve <= 2'd0;
    end else begin
      p3_valid   <= p2_valid;
      p3_kill    <= p2_kill | error_now | walker_kill;
      p3_reserve <= p2_reserve;
    end
  end

  wire [55:0] decoded0;
  wire [55:0] decoded1;
  wire        corrected0;
  wire        corrected1;
  wire        uncorrectable0;
  wire        uncorrectable1;

  rmap_secded_dec #(
    .DATA_WIDTH (56)
  ) u_index_dec0 (
    .codeword      (p3_raw0),
    .data          (decoded0),
    .corrected     (corrected0),
    .uncorrectable (uncorrectable0)
  );

  rmap_secded_dec #(
    .DATA_WIDTH (56)
  ) u_index_dec1 (
    .codeword      (p3_raw1),
    .data          (decoded1),
    .corrected     (corrected1),
    .uncorrectable (uncorrectable1)
  );

  // Low ten page bits of each entry, recovered for the walk compare
  wire [7:0] entry_set_fold0;
  wire [7:0] entry_set_fold1;
  wire [1:0] entry_slice_fold0;
  wire [1:0] entry_slice_fold1;

  rmap_fold u_recover0 (
    .tag        (decoded0[55:30]),
    .pasid      (decoded0[29:10]),
    .set_fold   (entry_set_fold0),
    .slice_fold (entry_slice_fold0)
  );

  rmap_fold u_recover1 (
    .tag        (decoded1[55:30]),
    .pasid      (decoded1[29:10]),
    .set_fold   (entry_set_fold1),
    .slice_fold (entry_slice_fold1)
  );

  // ===========================================================================
  // P4, forwarding, compare and way select
  // ===========================================================================

  reg  [CMD_WIDTH-1:0] p4_command;
  reg  [7:0]           p4_set;
  reg                  p4_final;
  reg                  p4_read;
  reg  [55:0]          p4_data0;
  reg  [55:0]          p4_data1;
  reg  [9:0]           p4_low0;
  reg  [9:0]           p4_low1;
  reg  [1:0]           p4_corrected;
  reg  [1:0]           p4_uncorrectable;
  wire                 p4_clock;

  rmap_icg u_p4_gate (
    .clk     (clk),
    .enable  (p3_valid),
    .scan_en (scan_en),
    .gclk    (p4_clock)
  );

  always @(posedge p4_clock) begin
    p4_command       <= p3_command;
    p4_set           <= p3_set;
    p4_final         <= p3_final;
    p4_read          <= p3_read;
    p4_data0         <= decoded0;
    p4_data1         <= decoded1;
    p4_low0          <= {p3_set ^ entry_set_fold0, slice_id ^ entry_slice_fold0};
    p4_low1          <= {p3_set ^ entry_set_fold1, slice_id ^ entry_slice_fold1};
    p4_corrected     <= {corrected1, corrected0};
    p4_uncorrectable <= {uncorrectable1, uncorrectable0};
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      p4_valid   <= 1'b0;
      p4_kill    <= 1'b0;
      p4_reserve <= 2'd0;
    end else begin
      p4_valid   <= p3_valid;
      p4_kill    <= p3_kill | error_now | walker_kill;
      p4_reserve <= p3_reserve;
    end
  end

  // Forwarding of the writes still in the window
  reg  [55:0] p5_word0;
  reg  [55:0] p5_word1;
  reg  [9:0]  p5_low0;
  reg  [9:0]  p5_low1;

  wire [55:0] entry0;
  wire [55:0] entry1;
  wire [9:0]  entry_low0;
  wire [9:0]  entry_low1;
  wire [1:0]  forwarded;

  rmap_forward u_forward (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .write       (p5_write),
    .write_set   (p5_set),
    .write_word0 (p5_word0),
    .write_word1 (p5_word1),
    .write_low0  (p5_low0),
    .write_low1  (p5_low1),
    .read_set    (p4_set),
    .read_word0  (p4_data0),
    .read_word1  (p4_data1),
    .read_low0   (p4_low0),
    .read_low1   (p4_low1),
    .word0       (entry0),
    .word1       (entry1),
    .low0        (entry_low0),
    .low1        (entry_low1),
    .forwarded   (forwarded)
  );

  // Decision
  wire        record_available;
  wire [8:0]  record_pointer;
  wire        record_take;
  wire        flush_pushed;
  wire [1:0]  inject_flips;
  wire        inject_record;

  wire        decide_result;
  wire        decide_hit;
  wire [1:0]  decide_status;
  wire [1:0]  decide_write;
  wire [55:0] decide_word0;
  wire [55:0] decide_word1;
  wire [9:0]  decide_low0;
  wire [9:0]  decide_low1;
  wire [1:0]  decide_insert_way;
  wire        decide_record_write;
  wire [40:0] decide_record;
  wire        decide_push_flush;
  wire        decide_push_hit0;
  wire        decide_push_hit1;
  wire        decide_push_poison;
  wire        decide_push_mark;
  wire [35:0] decide_entry_page0;
  wire [35:0] decide_entry_page1;
  wire [1:0]  index_corrected;
  wire [1:0]  index_uncorrectable;

  rmap_decide u_decide (
    .clk               (clk),
    .rst_n             (rst_n),
    .valid             (p4_valid),
    .kill              (p4_kill | walker_kill),
    .read              (p4_read),
    .final_beat        (p4_final),
    .op                (p4_command[2:0]),
    .page              (p4_command[42:7]),
    .pasid             (p4_command[62:43]),
    .mask              (p4_command[98:63]),
    .global_match      (p4_command[99]),
    .owner             (p4_command[101:100]),
    .kind              (p4_command[102]),
    .structure         (p4_command[118:103]),
    .field             (p4_command[130:119]),
    .word0             (entry0),
    .word1             (entry1),
    .low0              (entry_low0),
    .low1              (entry_low1),
    .corrected_read    (p4_corrected),
    .corrected         (p4_corrected & ~forwarded),
    .uncorrectable     (p4_uncorrectable & ~forwarded),
    .record_available  (record_available),
    .record_pointer    (record_pointer),
    .flush_pushed      (flush_pushed),
    .error_now         (error_now),
    .record_take       (record_take),
    .result_valid      (decide_result),
    .result_hit        (decide_hit),
    .result_status     (decide_status),
    .write             (decide_write),
    .write_word0       (decide_word0),
    .write_word1       (decide_word1),
    .write_low0        (decide_low0),
    .write_low1        (decide_low1),
    .insert_way        (decide_insert_way),
    .record_write      (decide_record_write),
    .record_word       (decide_record),
    .push_flush        (decide_push_flush),
    .push_hit0         (decide_push_hit0),
    .push_hit1         (decide_push_hit1),
    .push_poison       (decide_push_poison),
    .push_mark         (decide_push_mark),
    .entry_page0       (decide_entry_page0),
    .entry_page1       (decide_entry_page1),
    .corrected_events  (index_corrected),
    .uncorrectable_events (index_uncorrectable)
  );

  // ===========================================================================
  // P5, result, index write and record write
  // ===========================================================================

  reg  [2:0]  p5_op;
  reg  [3:0]  p5_tag;
  reg         p5_hit;
  reg  [1:0]  p5_status;
  reg  [1:0]  p5_insert_way;
  reg  [8:0]  p5_record_pointer;
  reg  [40:0] p5_record;
  reg  [35:0] p5_page;
  reg  [1:0]  p5_owner;
  reg  [15:0] p5_struct;
  reg  [11:0] p5_field;
  reg  [8:0]  p5_head0;
  reg  [8:0]  p5_head1;
  reg  [35:0] p5_entry_page0;
  reg  [35:0] p5_entry_page1;
  wire        p5_clock;

  rmap_icg u_p5_gate (
    .clk     (clk),
    .enable  (p4_valid),
    .scan_en (scan_en),
    .gclk    (p5_clock)
  );

  always @(posedge p5_clock) begin
    p5_op             <= p4_command[2:0];
    p5_tag            <= p4_command[6:3];
    p5_hit            <= decide_hit;
    p5_status         <= decide_status;
    p5_set            <= p4_set;
    p5_word0          <= decide_word0;
    p5_word1          <= decide_word1;
    p5_low0           <= decide_low0;
    p5_low1           <= decide_low1;
    p5_insert_way     <= decide_insert_way;
    p5_record_pointer <= record_pointer;
    p5_record         <= decide_record;
    p5_page           <= p4_command[42:7];
    p5_owner          <= p4_command[101:100];
    p5_struct         <= p4_command[118:103];
    p5_field          <= p4_command[130:119];
    p5_head0          <= entry0[9:1];
    p5_head1          <= entry1[9:1];
    p5_entry_page0    <= decide_entry_page0;
    p5_entry_page1    <= decide_entry_page1;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      p5_valid        <= 1'b0;
      p5_result_valid <= 1'b0;
      p5_write        <= 2'b00;
      p5_record_write <= 1'b0;
      p5_push_flush   <= 1'b0;
      p5_push_hit0    <= 1'b0;
      p5_push_hit1    <= 1'b0;
      p5_push_poison  <= 1'b0;
      p5_push_mark    <= 1'b0;
    end else begin
      p5_valid        <= p4_valid;
      p5_result_valid <= decide_result;
      p5_write        <= decide_write;
      p5_record_write <= decide_record_write;
      p5_push_flush   <= decide_push_flush;
      p5_push_hit0    <= decide_push_hit0;
      p5_push_hit1    <= decide_push_hit1;
      p5_push_poison  <= decide_push_poison;
      p5_push_mark    <= decide_push_mark;
    end
  end

  // Index codewords. Injection corrupts the word of an INSERT after the
  // encoder, so forwarding still carries the clean word.
  wire [6:0] check0;
  wire [6:0] check1;
  wire [1:0] flip0;
  wire [1:0] flip1;

  rmap_secded_enc #(
    .DATA_WIDTH (56)
  ) u_index_enc0 (
    .data  (p5_word0),
    .check (check0)
  );

  rmap_secded_enc #(
    .DATA_WIDTH (56)
  ) u_index_enc1 (
    .data  (p5_word1),
    .check (check1)
  );

  assign flip0 = (p5_insert_way[0] & ~inject_record) ? inject_flips : 2'b00;
  assign flip1 = (p5_insert_way[1] & ~inject_record) ? inject_flips : 2'b00;

  assign write_codeword0 = {1'b0, check0, p5_word0[55:2], p5_word0[1:0] ^ flip0};
  assign write_codeword1 = {1'b0, check1, p5_word1[55:2], p5_word1[1:0] ^ flip1};

  // Record codeword
  wire [6:0]  record_check;
  wire [1:0]  record_flip;
  wire [63:0] record_codeword;

  rmap_secded_enc #(
    .DATA_WIDTH (41)
  ) u_record_enc (
    .data  (p5_record),
    .check (record_check)
  );

  assign record_flip     = inject_record ? inject_flips : 2'b00;
  assign record_codeword = {16'd0, record_check, p5_record[40:2], p5_record[1:0] ^ record_flip};

  // Results
  reg       result_valid;
  reg [2:0] result_op;
  reg [3:0] result_tag;
  reg       result_hit;
  reg [1:0] result_status;

  always @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= p5_result_valid;
    end
  end

  always @(posedge clk) begin
    if (p5_result_valid) begin
      result_op     <= p5_op;
      result_tag    <= p5_tag;
      result_hit    <= p5_hit;
      result_status <= p5_status;
    end
  end

  assign res_valid  = result_valid;
  assign res_op     = result_op;
  assign res_tag    = result_tag;
  assign res_hit    = result_hit;
  assign res_status = result_status;

  // ===========================================================================
  // Dependent table and free list
  // ===========================================================================

  wire        walker_read;
  wire [8:0]  walker_pointer;
  wire [63:0] table_word;
  wire        release_valid;
  wire [8:0]  release_pointer;
  wire        clear_start;

  rmap_deptab u_deptab (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (p5_record_write),
    .write_pointer (p5_record_pointer),
    .write_word    (record_codeword),
    .read_enable   (walker_read),
    .read_pointer  (walker_pointer),
    .read_word     (table_word)
  );

  rmap_free_list u_free_list (
    .clk             (clk),
    .rst_n           (rst_n),
    .clear           (clear_start),
    .take            (record_take),
    .available       (record_available),
    .pointer         (record_pointer),
    .release_valid   (release_valid),
    .release_pointer (release_pointer)
  );

  // ===========================================================================
  // Hit buffer and hazard table
  // ===========================================================================

  // Items are dep_ words, with bit 72 marking a hit entry whose chain the
  // walker reads. A hit entry carries its head pointer in bits 16 to 8.
  wire [72:0] item_flush;
  wire [72:0] item_hit0;
  wire [72:0] item_hit1;
  wire [72:0] item_poison;
  wire [72:0] item_mark;
  wire [72:0] item_first;
  wire [72:0] item_second;
  wire        push_first;
  wire        push_second;

  assign item_flush  = {1'b0, 70'd0, 2'd3};
  assign item_hit0   = {1'b1, p5_entry_page0, 19'd0, p5_head0, p5_tag, 4'd0};
  assign item_hit1   = {1'b1, p5_entry_page1, 19'd0, p5_head1, p5_tag, 4'd0};
  assign item_poison = {1'b0, p5_page, p5_field, p5_struct, 4'd0, p5_owner, 2'd1};
  assign item_mark   = {1'b0, 64'd0, p5_tag, 2'd0, 2'd2};

  // At most two a cycle, from both ways of one walked set
  assign item_first  = p5_push_flush  ? item_flush  :
                       p5_push_hit0   ? item_hit0   :
                       p5_push_hit1   ? item_hit1   :
                       p5_push_poison ? item_poison : item_mark;
  assign item_second = p5_push_hit0 ? item_hit1 : item_mark;

  assign push_first  = p5_pushes != 2'd0;
  assign push_second = p5_pushes == 2'd2;

  wire                  buffer_valid;
  wire [72:0]           buffer_item;
  wire                  table_valid;
  wire [72:0]           table_item;
  wire                  table_pop;
  wire [4:0]            table_count;

  rmap_queue #(
    .DEPTH       (10),
    .WIDTH       (73),
    .COUNT_WIDTH (4)
  ) u_hit_buffer (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .push_first  (push_first),
    .data_first  (item_first),
    .push_second (push_second),
    .data_second (item_second),
    .pop         (buffer_move),
    .out_valid   (buffer_valid),
    .out_data    (buffer_item),
    .count       (hit_buffer_count)
  );

  assign buffer_move = buffer_valid & (table_count != HAZARD_DEPTH);

  rmap_queue #(
    .DEPTH       (HAZARD_DEPTH),
    .WIDTH       (73),
    .COUNT_WIDTH (5)
  ) u_hazard_table (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .push_first  (buffer_move),
    .data_first  (buffer_item),
    .push_second (1'b0),
    .data_second (73'd0),
    .pop         (table_pop),
    .out_valid   (table_valid),
    .out_data    (table_item),
    .count       (table_count)
  );

  // ===========================================================================
  // Chain walker and dep_
  // ===========================================================================

  wire        out_ready;
  wire        out_push;
  wire [71:0] out_word;
  wire        out_valid;
  wire        walker_corrected;
  wire        walker_uncorrectable;
  wire        walker_error;
  wire        walker_idle;

  rmap_walker u_walker (
    .clk             (clk),
    .rst_n           (rst_n),
    .item_valid      (table_valid),
    .item            (table_item),
    .item_pop        (table_pop),
    .read_enable     (walker_read),
    .read_pointer    (walker_pointer),
    .read_word       (table_word),
    .write_busy      (p5_record_write),
    .release_valid   (release_valid),
    .release_pointer (release_pointer),
    .out_ready       (out_ready),
    .out_push        (out_push),
    .out_word        (out_word),
    .corrected       (walker_corrected),
    .uncorrectable   (walker_uncorrectable),
    .error           (walker_error),
    .idle            (walker_idle)
  );

  rmap_skid #(
    .WIDTH (72)
  ) u_dep_out (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .block     (1'b0),
    .in_valid  (out_push),
    .in_ready  (out_ready),
    .in_data   (out_word),
    .out_valid (out_valid),
    .out_data  (dep_data),
    .out_take  (dep_ready)
  );

  assign dep_valid = out_valid;

  // ===========================================================================
  // Recovery, initialisation and error counts
  // ===========================================================================

  wire pipeline_empty;
  wire drain_next;
  wire init_busy_next;

  assign pipeline_empty = ~head_valid & ~p2_valid & ~p3_valid & ~p4_valid & ~p5_valid;

  rmap_recovery u_recovery (
    .clk              (clk),
    .rst_n            (rst_n),
    .index_error      (error_now),
    .walker_error     (walker_error),
    .flush_carried    (decide_push_flush),
    .flush_op_taken   (flush_op_taken),
    .pipeline_empty   (pipeline_empty),
    .queues_empty     ((hit_buffer_count == 4'd0) & ~table_valid & walker_idle & ~out_valid),
    .clearing         (init_active),
    .draining         (draining),
    .drain_next       (drain_next),
    .flush_op_pending (flush_op_pending),
    .flush_pushed     (flush_pushed),
    .walker_kill      (walker_kill),
    .clear_start      (clear_start)
  );

  rmap_init u_init (
    .clk     (clk),
    .rst_n   (rst_n),
    .start   (clear_start),
    .active  (init_active),
    .address (init_address)
  );

  assign init_busy_next = clear_start | (init_active & (init_address != 7'd127));
  assign skid_block     = drain_next | init_busy_next | walk_block_next;

  rmap_err_count u_err_count (
    .clk                  (clk),
    .rst_n                (rst_n),
    .corrected_events     ({walker_corrected, index_corrected}),
    .uncorrectable_events ({walker_uncorrectable, index_uncorrectable}),
    .err_corrected        (err_corrected),
    .err_uncorrectable    (err_uncorrectable),
    .err_inject           (err_inject),
    .inject_flips         (inject_flips),
    .inject_record        (inject_record)
  );

endmodule
