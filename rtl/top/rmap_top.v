// =============================================================================
// rmap_top.v
// Top level of the ATS reverse-lookup index
// =============================================================================

module rmap_top (
  // Clocks and resets
  input  wire         clk_core,
  input  wire         rst_core_n,
  input  wire         clk_reg,
  input  wire         rst_reg_n,

  // Invalidate request in
  input  wire         pcie_req_valid,
  output wire         pcie_req_ready,
  input  wire [127:0] pcie_req_data,
  input  wire         pcie_req_last,

  // Invalidate completion out
  output wire         pcie_cpl_valid,
  input  wire         pcie_cpl_ready,
  output wire [127:0] pcie_cpl_data,

  // Owner records out
  output wire         own0_rec_valid,
  input  wire         own0_rec_ready,
  output wire [79:0]  own0_rec_data,
  output wire         own1_rec_valid,
  input  wire         own1_rec_ready,
  output wire [79:0]  own1_rec_data,
  output wire         own2_rec_valid,
  input  wire         own2_rec_ready,
  output wire [79:0]  own2_rec_data,

  // Owner commands in
  input  wire         own_ins_valid,
  output wire         own_ins_ready,
  input  wire [95:0]  own_ins_data,

  // Register port
  input  wire         reg_req,
  input  wire         reg_we,
  input  wire [7:0]   reg_addr,
  input  wire [31:0]  reg_wdata,
  output wire         reg_ack,
  output wire [31:0]  reg_rdata,
  output wire         reg_irq,

  // Test
  input  wire         scan_en,
  input  wire         test_mode,
  input  wire [8:0]   scan_in,
  output wire [8:0]   scan_out
);

  // ---------------------------------------------------------------------------
  // Reset synchronizers
  // ---------------------------------------------------------------------------

  wire core_rst_n;
  wire reg_rst_n;

  rmap_reset_sync u_rst_core (
    .clk        (clk_core),
    .rst_n_raw  (rst_core_n),
    .test_mode  (test_mode),
    .rst_n_sync (core_rst_n)
  );

  rmap_reset_sync u_rst_reg (
    .clk        (clk_reg),
    .rst_n_raw  (rst_reg_n),
    .test_mode  (test_mode),
    .rst_n_sync (reg_rst_n)
  );

  // ---------------------------------------------------------------------------
  // Register port and register block
  // ---------------------------------------------------------------------------

  wire        cross_req;
  wire        cross_we;
  wire [7:0]  cross_addr;
  wire [31:0] cross_wdata;
  wire        cross_ack;
  wire [31:0] cross_rdata;
  wire        cross_irq;

  rmap_regport u_regport (
    .clk_reg     (clk_reg),
    .rst_n       (reg_rst_n),
    .reg_req     (reg_req),
    .reg_we      (reg_we),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .reg_irq     (reg_irq),
    .cross_req   (cross_req),
    .cross_we    (cross_we),
    .cross_addr  (cross_addr),
    .cross_wdata (cross_wdata),
    .cross_ack   (cross_ack),
    .cross_rdata (cross_rdata),
    .cross_irq   (cross_irq)
  );

  wire [7:0]  err_corrected;
  wire [7:0]  err_uncorrectable;
  wire        completion_sent;
  wire        insert_rejected;
  wire        command_dropped;
  wire        ack_dropped;
  wire        command_unexpected;
  wire        beat_malformed;
  wire        init_pending;
  wire [2:0]  flush_owners;
  wire        buffer_empty;
  wire [7:0]  slots_busy;
  wire [11:0] slice_inject;

  rmap_regs u_regs (
    .clk                 (clk_core),
    .rst_n               (core_rst_n),
    .cross_req           (cross_req),
    .cross_we            (cross_we),
    .cross_addr          (cross_addr),
    .cross_wdata         (cross_wdata),
    .cross_ack           (cross_ack),
    .cross_rdata         (cross_rdata),
    .cross_irq           (cross_irq),
    .slice_corrected     (err_corrected),
    .slice_uncorrectable (err_uncorrectable),
    .completion_sent     (completion_sent),
    .insert_rejected     (insert_rejected),
    .command_dropped     (command_dropped),
    .ack_dropped         (ack_dropped),
    .command_unexpected  (command_unexpected),
    .beat_malformed      (beat_malformed),
    .init_pending        (init_pending),
    .flush_owners        (flush_owners),
    .buffer_empty        (buffer_empty),
    .slots_busy          (slots_busy),
    .slice_inject        (slice_inject)
  );

  // ---------------------------------------------------------------------------
  // Initialisation and the FLUSH after a core reset
  // ---------------------------------------------------------------------------

  wire [3:0] lane_init_done;
  wire       reset_flush_pending;
  reg        init_done;
  reg        requests_enabled;

  // Requests open once every slice is up and every owner has answered the
  // FLUSH that follows the reset
  always @(posedge clk_core) begin
    if (!core_rst_n) begin
      init_done        <= 1'b0;
      requests_enabled <= 1'b0;
    end else begin
      init_done        <= &lane_init_done;
      requests_enabled <= init_done & ~reset_flush_pending;
    end
  end

  assign init_pending = ~init_done;

  // ---------------------------------------------------------------------------
  // West strip: request intake, splitter and completion output
  // ---------------------------------------------------------------------------

  wire        head_valid;
  wire [99:0] head_word;
  wire        head_take;

  rmap_intake u_intake (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .enable         (requests_enabled),
    .pcie_req_valid (pcie_req_valid),
    .pcie_req_ready (pcie_req_ready),
    .pcie_req_data  (pcie_req_data),
    .pcie_req_last  (pcie_req_last),
    .head_valid     (head_valid),
    .head_word      (head_word),
    .head_take      (head_take),
    .buffer_empty   (buffer_empty),
    .beat_malformed (beat_malformed)
  );

  wire         take_valid;
  wire [2:0]   take_slot;
  wire [36:0]  take_fields;
  wire         free_valid;
  wire [2:0]   free_slot;
  wire         act_valid;
  wire [65:0]  act_request;
  wire [3:0]   split_valid;
  wire [67:0]  split_command;
  wire [3:0]   split_credit;

  rmap_splitter u_splitter (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .head_valid   (head_valid),
    .head_word    (head_word),
    .head_take    (head_take),
    .take_valid   (take_valid),
    .take_slot    (take_slot),
    .take_fields  (take_fields),
    .free_valid   (free_valid),
    .free_slot    (free_slot),
    .act_valid    (act_valid),
    .act_request  (act_request),
    .lane_valid   (split_valid),
    .lane_command (split_command),
    .lane_credit  (split_credit),
    .slots_busy   (slots_busy)
  );

  wire       done_valid;
  wire [2:0] done_slot;

  rmap_cpl u_cpl (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .take_valid     (take_valid),
    .take_slot      (take_slot),
    .take_fields    (take_fields),
    .done_valid     (done_valid),
    .done_slot      (done_slot),
    .pcie_cpl_valid (pcie_cpl_valid),
    .pcie_cpl_ready (pcie_cpl_ready),
    .pcie_cpl_data  (pcie_cpl_data),
    .free_valid     (free_valid),
    .free_slot      (free_slot)
  );

  assign completion_sent = free_valid;

  // ---------------------------------------------------------------------------
  // Slice lanes
  // ---------------------------------------------------------------------------

  wire [3:0]   insert_valid;
  wire [106:0] insert_entry;
  wire [3:0]   insert_credit;

  wire [3:0]   cmd_valid;
  wire [3:0]   cmd_ready;
  wire [11:0]  cmd_op;
  wire [15:0]  cmd_tag;
  wire [143:0] cmd_page;
  wire [79:0]  cmd_pasid;
  wire [143:0] cmd_mask;
  wire [3:0]   cmd_global;
  wire [7:0]   cmd_owner;
  wire [3:0]   cmd_kind;
  wire [63:0]  cmd_struct;
  wire [47:0]  cmd_field;
  wire [3:0]   dep_valid;
  wire [3:0]   dep_ready;
  wire [287:0] dep_data;
  wire [11:0]  err_inject;

  genvar k;
  generate
    for (k = 0; k < 4; k = k + 1) begin : g_slice
      localparam [1:0] SLICE = k;

      rmap_lane #(
        .LANE (SLICE)
      ) u_lane (
        .clk           (clk_core),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .split_valid   (split_valid[k]),
        .split_command (split_command),
        .split_credit  (split_credit[k]),
        .insert_valid  (insert_valid[k]),
        .insert_entry  (insert_entry),
        .insert_credit (insert_credit[k]),
        .cmd_valid     (cmd_valid[k]),
        .cmd_ready     (cmd_ready[k]),
        .cmd_op        (cmd_op[k*3 +: 3]),
        .cmd_tag       (cmd_tag[k*4 +: 4]),
        .cmd_page      (cmd_page[k*36 +: 36]),
        .cmd_pasid     (cmd_pasid[k*20 +: 20]),
        .cmd_mask      (cmd_mask[k*36 +: 36]),
        .cmd_global    (cmd_global[k]),
        .cmd_owner     (cmd_owner[k*2 +: 2]),
        .cmd_kind      (cmd_kind[k]),
        .cmd_struct    (cmd_struct[k*16 +: 16]),
        .cmd_field     (cmd_field[k*12 +: 12]),
        .inject        (slice_inject[k*3 +: 3]),
        .err_inject    (err_inject[k*3 +: 3]),
        .init_done     (lane_init_done[k])
      );
    end
  endgenerate

  // ---------------------------------------------------------------------------
  // Slices
  // ---------------------------------------------------------------------------

  // Each slice chain k follows the one before it. The flow stitches the
  // top's own segments ahead of u_slice0.
  wire [39:0] chain;

  assign chain[7:0]    = scan_in[7:0];
  assign scan_out[7:0] = chain[39:32];
  assign scan_out[8]   = 1'b0;

  rmap_slice u_slice0 (
    .clk_core          (clk_core),
    .rst_core_n        (core_rst_n),
    .slice_id          (2'd0),
    .cmd_valid         (cmd_valid[0]),
    .cmd_ready         (cmd_ready[0]),
    .cmd_op            (cmd_op[2:0]),
    .cmd_tag           (cmd_tag[3:0]),
    .cmd_page          (cmd_page[35:0]),
    .cmd_pasid         (cmd_pasid[19:0]),
    .cmd_mask          (cmd_mask[35:0]),
    .cmd_global        (cmd_global[0]),
    .cmd_owner         (cmd_owner[1:0]),
    .cmd_kind          (cmd_kind[0]),
    .cmd_struct        (cmd_struct[15:0]),
    .cmd_field         (cmd_field[11:0]),
    .res_valid         (),
    .res_op            (),
    .res_tag           (),
    .res_hit           (),
    .res_status        (),
    .dep_valid         (dep_valid[0]),
    .dep_ready         (dep_ready[0]),
    .dep_data          (dep_data[71:0]),
    .err_corrected     (err_corrected[1:0]),
    .err_uncorrectable (err_uncorrectable[1:0]),
    .err_inject        (err_inject[2:0]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (chain[7:0]),
    .scan_out          (chain[15:8])
  );

  rmap_slice u_slice1 (
    .clk_core          (clk_core),
    .rst_core_n        (core_rst_n),
    .slice_id          (2'd1),
    .cmd_valid         (cmd_valid[1]),
    .cmd_ready         (cmd_ready[1]),
    .cmd_op            (cmd_op[5:3]),
    .cmd_tag           (cmd_tag[7:4]),
    .cmd_page          (cmd_page[71:36]),
    .cmd_pasid         (cmd_pasid[39:20]),
    .cmd_mask          (cmd_mask[71:36]),
    .cmd_global        (cmd_global[1]),
    .cmd_owner         (cmd_owner[3:2]),
    .cmd_kind          (cmd_kind[1]),
    .cmd_struct        (cmd_struct[31:16]),
    .cmd_field         (cmd_field[23:12]),
    .res_valid         (),
    .res_op            (),
    .res_tag           (),
    .res_hit           (),
    .res_status        (),
    .dep_valid         (dep_valid[1]),
    .dep_ready         (dep_ready[1]),
    .dep_data          (dep_data[143:72]),
    .err_corrected     (err_corrected[3:2]),
    .err_uncorrectable (err_uncorrectable[3:2]),
    .err_inject        (err_inject[5:3]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (chain[15:8]),
    .scan_out          (chain[23:16])
  );

  rmap_slice u_slice2 (
    .clk_core          (clk_core),
    .rst_core_n        (core_rst_n),
    .slice_id          (2'd2),
    .cmd_valid         (cmd_valid[2]),
    .cmd_ready         (cmd_ready[2]),
    .cmd_op            (cmd_op[8:6]),
    .cmd_tag           (cmd_tag[11:8]),
    .cmd_page          (cmd_page[107:72]),
    .cmd_pasid         (cmd_pasid[59:40]),
    .cmd_mask          (cmd_mask[107:72]),
    .cmd_global        (cmd_global[2]),
    .cmd_owner         (cmd_owner[5:4]),
    .cmd_kind          (cmd_kind[2]),
    .cmd_struct        (cmd_struct[47:32]),
    .cmd_field         (cmd_field[35:24]),
    .res_valid         (),
    .res_op            (),
    .res_tag           (),
    .res_hit           (),
    .res_status        (),
    .dep_valid         (dep_valid[2]),
    .dep_ready         (dep_ready[2]),
    .dep_data          (dep_data[215:144]),
    .err_corrected     (err_corrected[5:4]),
    .err_uncorrectable (err_uncorrectable[5:4]),
    .err_inject        (err_inject[8:6]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (chain[23:16]),
    .scan_out          (chain[31:24])
  );

  rmap_slice u_slice3 (
    .clk_core          (clk_core),
    .rst_core_n        (core_rst_n),
    .slice_id          (2'd3),
    .cmd_valid         (cmd_valid[3]),
    .cmd_ready         (cmd_ready[3]),
    .cmd_op            (cmd_op[11:9]),
    .cmd_tag           (cmd_tag[15:12]),
    .cmd_page          (cmd_page[143:108]),
    .cmd_pasid         (cmd_pasid[79:60]),
    .cmd_mask          (cmd_mask[143:108]),
    .cmd_global        (cmd_global[3]),
    .cmd_owner         (cmd_owner[7:6]),
    .cmd_kind          (cmd_kind[3]),
    .cmd_struct        (cmd_struct[63:48]),
    .cmd_field         (cmd_field[47:36]),
    .res_valid         (),
    .res_op            (),
    .res_tag           (),
    .res_hit           (),
    .res_status        (),
    .dep_valid         (dep_valid[3]),
    .dep_ready         (dep_ready[3]),
    .dep_data          (dep_data[287:216]),
    .err_corrected     (err_corrected[7:6]),
    .err_uncorrectable (err_uncorrectable[7:6]),
    .err_inject        (err_inject[11:9]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (chain[31:24]),
    .scan_out          (chain[39:32])
  );

  // ---------------------------------------------------------------------------
  // East strip: owner commands, tracker, gather and patch queues
  // ---------------------------------------------------------------------------

  wire [7:0]   slot_active;
  wire [503:0] slot_range;
  wire         barrier_valid;
  wire [2:0]   barrier_slot;
  wire         mark_valid;
  wire [2:0]   mark_slot;
  wire         ack_valid;
  wire [1:0]   ack_owner;
  wire [3:0]   ack_tag;
  wire [2:0]   flush_entered;
  wire [2:0]   sent_valid;
  wire [17:0]  sent_header;

  rmap_owncmd u_owncmd (
    .clk                 (clk_core),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .init_done           (init_done),
    .own_ins_valid       (own_ins_valid),
    .own_ins_ready       (own_ins_ready),
    .own_ins_data        (own_ins_data),
    .slot_active         (slot_active),
    .slot_range          (slot_range),
    .barrier_valid       (barrier_valid),
    .barrier_slot        (barrier_slot),
    .mark_valid          (mark_valid),
    .mark_slot           (mark_slot),
    .ack_valid           (ack_valid),
    .ack_owner           (ack_owner),
    .ack_tag             (ack_tag),
    .flush_entered       (flush_entered),
    .sent_valid          (sent_valid),
    .sent_header         (sent_header),
    .bus_valid           (insert_valid),
    .bus_entry           (insert_entry),
    .bus_credit          (insert_credit),
    .reset_flush_pending (reset_flush_pending),
    .flush_owners        (flush_owners),
    .command_dropped     (command_dropped),
    .insert_rejected     (insert_rejected),
    .command_unexpected  (command_unexpected)
  );

  rmap_tracker u_tracker (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .act_valid     (act_valid),
    .act_request   (act_request),
    .free_valid    (free_valid),
    .free_slot     (free_slot),
    .ack_valid     (ack_valid),
    .ack_owner     (ack_owner),
    .ack_tag       (ack_tag),
    .sent_valid    (sent_valid),
    .sent_header   (sent_header),
    .slot_active   (slot_active),
    .slot_range    (slot_range),
    .barrier_valid (barrier_valid),
    .barrier_slot  (barrier_slot),
    .mark_valid    (mark_valid),
    .mark_slot     (mark_slot),
    .done_valid    (done_valid),
    .done_slot     (done_slot),
    .ack_dropped   (ack_dropped)
  );

  wire [2:0]   queue_push;
  wire [209:0] queue_record;
  wire [2:0]   queue_room;

  rmap_gather u_gather (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .init_done     (init_done),
    .dep_valid     (dep_valid),
    .dep_ready     (dep_ready),
    .dep_data      (dep_data),
    .queue_push    (queue_push),
    .queue_record  (queue_record),
    .queue_room    (queue_room),
    .flush_entered (flush_entered)
  );

  rmap_patchq u_patchq0 (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .push        (queue_push[0]),
    .push_record (queue_record[69:0]),
    .room        (queue_room[0]),
    .slot_range  (slot_range),
    .rec_valid   (own0_rec_valid),
    .rec_ready   (own0_rec_ready),
    .rec_data    (own0_rec_data),
    .sent_valid  (sent_valid[0]),
    .sent_header (sent_header[5:0])
  );

  rmap_patchq u_patchq1 (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .push        (queue_push[1]),
    .push_record (queue_record[139:70]),
    .room        (queue_room[1]),
    .slot_range  (slot_range),
    .rec_valid   (own1_rec_valid),
    .rec_ready   (own1_rec_ready),
    .rec_data    (own1_rec_data),
    .sent_valid  (sent_valid[1]),
    .sent_header (sent_header[11:6])
  );

  rmap_patchq u_patchq2 (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .push        (queue_push[2]),
    .push_record (queue_record[209:140]),
    .room        (queue_room[2]),
    .slot_range  (slot_range),
    .rec_valid   (own2_rec_valid),
    .rec_ready   (own2_rec_ready),
    .rec_data    (own2_rec_data),
    .sent_valid  (sent_valid[2]),
    .sent_header (sent_header[17:12])
  );

endmodule
