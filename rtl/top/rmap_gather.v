// =============================================================================
// rmap_gather.v
// Four-slice to three-owner record gather with fences
// =============================================================================

module rmap_gather (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         init_done,

  // Slice record ports
  input  wire [3:0]   dep_valid,
  output wire [3:0]   dep_ready,
  input  wire [287:0] dep_data,

  // Owner lanes into the patch queues
  output wire [2:0]   queue_push,
  output wire [209:0] queue_record,
  input  wire [2:0]   queue_room,

  output wire [2:0]   flush_entered
);

  localparam [1:0] KIND_MARK  = 2'd2;
  localparam [1:0] KIND_FLUSH = 2'd3;

  // ---------------------------------------------------------------------------
  // Slice input FIFOs
  // ---------------------------------------------------------------------------

  wire [3:0]   head_valid;
  wire [287:0] head;
  wire [3:0]   pop;
  wire [3:0]   full;

  // Each FIFO is the register at this end of its slice's record port, so
  // dep_ready comes from its own fill count
  genvar i;
  generate
    for (i = 0; i < 4; i = i + 1) begin : g_slice
      rmap_fifo #(
        .WIDTH      (72),
        .DEPTH      (2),
        .COUNT_BITS (2)
      ) u_records (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .push       (dep_valid[i] & dep_ready[i]),
        .push_data  (dep_data[i*72 +: 72]),
        .pop        (pop[i]),
        .head_valid (head_valid[i]),
        .head_data  (head[i*72 +: 72]),
        .count      (),
        .full       (full[i])
      );
    end
  endgenerate

  // The slice's valid is a plain register, so this side holds the port
  // quiet in every cycle of a core reset
  assign dep_ready = ~full & {4{rst_n}};

  // ---------------------------------------------------------------------------
  // Owner lanes
  // ---------------------------------------------------------------------------

  // taken[k*4+i] is set once lane k has its copy of slice i's MARK or FLUSH
  reg  [11:0] taken;
  wire [11:0] grant;
  reg  [2:0]  reset_flush;

  genvar k;
  generate
    for (k = 0; k < 3; k = k + 1) begin : g_lane
      localparam [1:0] OWNER = k;

      reg  [1:0]  last;
      reg  [3:0]  lane_grant;
      reg  [1:0]  granted;
      reg  [1:0]  index;
      reg  [31:0] marks;
      integer     j;

      wire [3:0] want;
      wire       room = queue_room[k] & ~reset_flush[k];

      genvar m;
      for (m = 0; m < 4; m = m + 1) begin : g_want
        wire [1:0] kind  = head[m*72 +: 2];
        wire [1:0] owner = head[m*72+2 +: 2];

        assign want[m] = head_valid[m] & room &
                         ((~kind[1] & (owner == OWNER)) | (kind[1] & ~taken[k*4+m]));
      end

      // Round robin from the slice after the last grant
      always @(*) begin
        lane_grant = 4'd0;
        granted    = last;
        for (j = 4; j >= 1; j = j - 1) begin
          index = last + j[1:0];
          if (want[index]) begin
            lane_grant = 4'd1 << index;
            granted    = index;
          end
        end
      end

      wire [71:0] selected  = head[granted*72 +: 72];
      wire [1:0]  kind      = selected[1:0];
      wire [3:0]  tag       = selected[7:4];
      wire        any       = (lane_grant != 4'd0);
      wire [1:0]  count     = marks[tag*2 +: 2];
      wire        is_mark   = any & (kind == KIND_MARK);
      wire        is_flush  = any & (kind == KIND_FLUSH);
      wire        fence     = is_mark & (count == 2'd3);
      wire        is_record = any & ~kind[1];

      // Each lane takes a MARK on its own, and the fourth of a tag makes a FENCE
      always @(posedge clk) begin
        if (!rst_n) begin
          last  <= 2'd0;
          marks <= 32'd0;
        end else begin
          if (any) begin
            last <= granted;
          end
          if (is_mark) begin
            marks[tag*2 +: 2] <= count + 2'd1;
          end
        end
      end

      // The FENCE enters the queue as its tag alone and takes its range at
      // the owner port
      wire reset_push = reset_flush[k] & init_done & queue_room[k];

      assign queue_push[k]            = reset_push | is_record | is_flush | fence;
      assign queue_record[k*70 +: 70] = is_record ? {selected[71:8], tag, kind}
                                      : fence     ? {64'd0, tag, KIND_MARK}
                                      :             {68'd0, KIND_FLUSH};
      assign flush_entered[k]         = is_flush;

      assign grant[k*4 +: 4] = lane_grant;
    end
  endgenerate

  // ---------------------------------------------------------------------------
  // Slice pops and the FLUSH after reset
  // ---------------------------------------------------------------------------

  integer n;

  generate
    for (i = 0; i < 4; i = i + 1) begin : g_pop
      wire [1:0] kind    = head[i*72 +: 2];
      wire [1:0] owner   = head[i*72+2 +: 2];
      wire [2:0] granted = {grant[8+i], grant[4+i], grant[i]};
      wire [2:0] copies  = {taken[8+i], taken[4+i], taken[i]} | granted;

      // A record of owner 3 has no lane and is dropped
      assign pop[i] = head_valid[i] & (kind[1] ? (&copies)
                                               : ((granted != 3'd0) | (owner == 2'd3)));
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      taken       <= 12'd0;
      reset_flush <= 3'b111;
    end else begin
      for (n = 0; n < 4; n = n + 1) begin
        if (pop[n]) begin
          taken[n]     <= 1'b0;
          taken[4+n]   <= 1'b0;
          taken[8+n]   <= 1'b0;
        end else begin
          taken[n]     <= taken[n]   | (grant[n]   & head[n*72+1]);
          taken[4+n]   <= taken[4+n] | (grant[4+n] & head[n*72+1]);
          taken[8+n]   <= taken[8+n] | (grant[8+n] & head[n*72+1]);
        end
      end
      for (n = 0; n < 3; n = n + 1) begin
        if (init_done && queue_room[n]) begin
          reset_flush[n] <= 1'b0;
        end
      end
    end
  end

endmodule
