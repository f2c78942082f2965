// =============================================================================
// rmap_patchq.v
// Owner record queue and owner record port
// =============================================================================

module rmap_patchq (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,

  // Records from the gather
  input  wire        push,
  input  wire [69:0] push_record,
  output wire        room,

  // Request ranges for the FENCE records
  input  wire [503:0] slot_range,

  // Owner record pins
  output wire        rec_valid,
  input  wire        rec_ready,
  output wire [79:0] rec_data,

  // Record accepted by the owner
  output wire        sent_valid,
  output wire [5:0]  sent_header
);

  localparam [4:0] SPILL_LEVEL = 5'd14;
  localparam [1:0] KIND_FENCE  = 2'd2;
  localparam [8:0] SRAM_PLACES = 9'd256;

  // ---------------------------------------------------------------------------
  // Flip-flop FIFO ahead of the SRAM
  // ---------------------------------------------------------------------------

  wire        front_valid;
  wire [69:0] front_record;
  wire [4:0]  front_count;
  wire        front_pop;

  rmap_fifo #(
    .WIDTH      (70),
    .DEPTH      (16),
    .COUNT_BITS (5)
  ) u_front (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (push),
    .push_data  (push_record),
    .pop        (front_pop),
    .head_valid (front_valid),
    .head_data  (front_record),
    .count      (front_count),
    .full       ()
  );

  // ---------------------------------------------------------------------------
  // SRAM backlog
  // ---------------------------------------------------------------------------

  reg  [7:0]   write_ptr;
  reg  [7:0]   read_ptr;
  reg  [8:0]   stored;
  reg          read_pending;
  reg          read_last;
  wire [127:0] sram_rdata;
  wire [1:0]   back_count;

  wire backlog    = (stored != 9'd0) | read_pending;
  wire back_space = ({1'b0, back_count} + {2'b00, read_pending}) < 3'd2;

  // Records bypass the SRAM while it is empty. Once it holds a backlog,
  // reads and writes take turns on the single port.
  wire bypass     = ~backlog & front_valid & (back_count != 2'd2);
  wire want_read  = (stored != 9'd0) & back_space;
  wire want_write = front_valid & (stored != SRAM_PLACES) &
                    ((stored != 9'd0) | (front_count >= SPILL_LEVEL));
  wire do_read    = want_read  & (~want_write | ~read_last);
  wire do_write   = want_write & ~do_read & ~bypass;

  assign front_pop = bypass | do_write;

  rmap_sram_256x128 u_sram (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (do_read | do_write),
    .we      (do_write),
    .addr    (do_write ? write_ptr : read_ptr),
    .wdata   ({58'd0, front_record}),
    .rdata   (sram_rdata)
  );

  always @(posedge clk) begin
    if (!rst_n) begin
      write_ptr    <= 8'd0;
      read_ptr     <= 8'd0;
      stored       <= 9'd0;
      read_pending <= 1'b0;
      read_last    <= 1'b0;
    end else begin
      read_pending <= do_read;
      if (do_read || do_write) begin
        read_last <= do_read;
      end
      if (do_write) begin
        write_ptr <= write_ptr + 1'b1;
        stored    <= stored + 1'b1;
      end
      if (do_read) begin
        read_ptr <= read_ptr + 1'b1;
        stored   <= stored - 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Prefetch behind the SRAM
  // ---------------------------------------------------------------------------

  wire        back_valid;
  wire [69:0] back_record;
  wire        back_pop;

  rmap_fifo #(
    .WIDTH      (70),
    .DEPTH      (2),
    .COUNT_BITS (2)
  ) u_back (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (bypass | read_pending),
    .push_data  (read_pending ? sram_rdata[69:0] : front_record),
    .pop        (back_pop),
    .head_valid (back_valid),
    .head_data  (back_record),
    .count      (back_count),
    .full       ()
  );

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------

  reg        out_valid;
  reg [69:0] out_record;
  reg        sent;
  reg [5:0]  sent_kind_tag;

  wire accepted = out_valid & rec_ready;

  assign back_pop = back_valid & (~out_valid | rec_ready);

  always @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      sent      <= 1'b0;
    end else begin
      sent <= accepted;
      if (back_pop) begin
        out_valid <= 1'b1;
      end else if (accepted) begin
        out_valid <= 1'b0;
      end
    end
  end

  // A FENCE is queued as its tag and takes its request's range here. The
  // slot cannot be freed before the owner acknowledges this FENCE.
  reg  [62:0] range;

  always @(*) begin
    case (back_record[4:2])
      3'd0:    range = slot_range[62:0];
      3'd1:    range = slot_range[125:63];
      3'd2:    range = slot_range[188:126];
      3'd3:    range = slot_range[251:189];
      3'd4:    range = slot_range[314:252];
      3'd5:    range = slot_range[377:315];
      3'd6:    range = slot_range[440:378];
      default: range = slot_range[503:441];
    endcase
  end

  wire [69:0] fence = {1'b0, range[41:36], range[62], range[61:42], range[35:0], back_record[5:0]};

  always @(posedge clk) begin
    if (back_pop) begin
      out_record <= (back_record[1:0] == KIND_FENCE) ? fence : back_record;
    end
    if (accepted) begin
      sent_kind_tag <= out_record[5:0];
    end
  end

  assign room        = (front_count != 5'd16);
  assign rec_valid   = out_valid & rst_n;
  assign rec_data    = {10'd0, out_record};
  assign sent_valid  = sent;
  assign sent_header = sent_kind_tag;

endmodule
