// =============================================================================
// rmap_regs.v
// Control and status registers in clk_core
// =============================================================================

module rmap_regs (
  input  wire        clk,
  input  wire        rst_n,

  // Crossing from clk_reg
  input  wire        cross_req,
  input  wire        cross_we,
  input  wire [7:0]  cross_addr,
  input  wire [31:0] cross_wdata,
  output wire        cross_ack,
  output wire [31:0] cross_rdata,
  output wire        cross_irq,

  // Events
  input  wire [7:0]  slice_corrected,
  input  wire [7:0]  slice_uncorrectable,
  input  wire        completion_sent,
  input  wire        insert_rejected,
  input  wire        command_dropped,
  input  wire        ack_dropped,
  input  wire        command_unexpected,
  input  wire        beat_malformed,

  // Status
  input  wire        init_pending,
  input  wire [2:0]  flush_owners,
  input  wire        buffer_empty,
  input  wire [7:0]  slots_busy,

  // Error injection, per slice
  output wire [11:0] slice_inject
);

  localparam [7:0]  ADDR_ID            = 8'h00;
  localparam [7:0]  ADDR_STATUS        = 8'h01;
  localparam [7:0]  ADDR_IRQ_STATUS    = 8'h02;
  localparam [7:0]  ADDR_IRQ_MASK      = 8'h03;
  localparam [7:0]  ADDR_CORRECTED     = 8'h04;
  localparam [7:0]  ADDR_UNCORRECTABLE = 8'h05;
  localparam [7:0]  ADDR_ERR_LOG       = 8'h06;
  localparam [7:0]  ADDR_COMPLETIONS   = 8'h07;
  localparam [7:0]  ADDR_REJECTS       = 8'h08;
  localparam [7:0]  ADDR_DROPPED       = 8'h09;
  localparam [7:0]  ADDR_ERR_INJECT    = 8'h0A;

  localparam [31:0] BLOCK_ID           = 32'h524D0100;
  localparam [32:0] SATURATED          = 33'h0FFFFFFFF;

  // ---------------------------------------------------------------------------
  // Handshake
  // ---------------------------------------------------------------------------

  wire req_sync;

  // The request synchronizer and the acknowledge keep their state through
  // a core reset. An access that the core has performed is then acknowledged
  // once and never repeated, and one still waiting is performed after the
  // reset on the reset values.
  rmap_sync2 u_sync_req (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (cross_req),
    .sync_out (req_sync)
  );

  reg        ack_level;
  reg [31:0] hold_rdata;

  wire perform = req_sync & ~ack_level & rst_n;
  wire write   = perform & cross_we;

  always @(posedge clk) begin
    if (perform) begin
      ack_level <= 1'b1;
    end else if (!req_sync) begin
      ack_level <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Event registers
  // ---------------------------------------------------------------------------

  reg [7:0] corrected_in;
  reg [7:0] uncorrectable_in;
  reg       completion_in;
  reg       reject_in;
  reg [1:0] drop_in;
  reg       malformed_in;
  reg       unexpected_in;

  always @(posedge clk) begin
    if (!rst_n) begin
      corrected_in     <= 8'd0;
      uncorrectable_in <= 8'd0;
      completion_in    <= 1'b0;
      reject_in        <= 1'b0;
      drop_in          <= 2'd0;
      malformed_in     <= 1'b0;
      unexpected_in    <= 1'b0;
    end else begin
      corrected_in     <= slice_corrected;
      uncorrectable_in <= slice_uncorrectable;
      completion_in    <= completion_sent;
      reject_in        <= insert_rejected;
      drop_in          <= {1'b0, command_dropped} + {1'b0, ack_dropped};
      malformed_in     <= beat_malformed;
      unexpected_in    <= ack_dropped | command_unexpected;
    end
  end

  reg       init_pending_in;
  reg [2:0] flush_owners_in;
  reg       buffer_empty_in;
  reg [7:0] slots_busy_in;

  always @(posedge clk) begin
    init_pending_in <= init_pending;
    flush_owners_in <= flush_owners;
    buffer_empty_in <= buffer_empty;
    slots_busy_in   <= slots_busy;
  end

  // Sums over the four slices
  reg [3:0] corrected_sum;
  reg [3:0] uncorrectable_sum;
  reg [1:0] uncorrectable_slice;
  reg       uncorrectable_any;

  always @(posedge clk) begin
    if (!rst_n) begin
      corrected_sum       <= 4'd0;
      uncorrectable_sum   <= 4'd0;
      uncorrectable_slice <= 2'd0;
      uncorrectable_any   <= 1'b0;
    end else begin
      corrected_sum     <= {2'b00, corrected_in[1:0]} + {2'b00, corrected_in[3:2]} +
                           {2'b00, corrected_in[5:4]} + {2'b00, corrected_in[7:6]};
      uncorrectable_sum <= {2'b00, uncorrectable_in[1:0]} + {2'b00, uncorrectable_in[3:2]} +
                           {2'b00, uncorrectable_in[5:4]} + {2'b00, uncorrectable_in[7:6]};
      uncorrectable_any <= (uncorrectable_in != 8'd0);
      if (uncorrectable_in[7:6] != 2'd0) begin
        uncorrectable_slice <= 2'd3;
      end else if (uncorrectable_in[5:4] != 2'd0) begin
        uncorrectable_slice <= 2'd2;
      end else if (uncorrectable_in[3:2] != 2'd0) begin
        uncorrectable_slice <= 2'd1;
      end else begin
        uncorrectable_slice <= 2'd0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------

  reg [3:0]  irq_status;
  reg [3:0]  irq_mask;
  reg [31:0] corrected;
  reg [31:0] uncorrectable;
  reg [1:0]  log_slice;
  reg        log_valid;
  reg [31:0] completions;
  reg [31:0] rejects;
  reg [31:0] dropped;
  reg [2:0]  inject_mode;
  reg [3:0]  inject_mask;
  reg        irq_level;

  wire write_irq_status    = write & (cross_addr == ADDR_IRQ_STATUS);
  wire write_irq_mask      = write & (cross_addr == ADDR_IRQ_MASK);
  wire write_corrected     = write & (cross_addr == ADDR_CORRECTED);
  wire write_uncorrectable = write & (cross_addr == ADDR_UNCORRECTABLE);
  wire write_err_log       = write & (cross_addr == ADDR_ERR_LOG);
  wire write_completions   = write & (cross_addr == ADDR_COMPLETIONS);
  wire write_rejects       = write & (cross_addr == ADDR_REJECTS);
  wire write_dropped       = write & (cross_addr == ADDR_DROPPED);
  wire write_err_inject    = write & (cross_addr == ADDR_ERR_INJECT);

  wire [32:0] corrected_next     = {1'b0, corrected}     + {29'd0, corrected_sum};
  wire [32:0] uncorrectable_next = {1'b0, uncorrectable} + {29'd0, uncorrectable_sum};
  wire [32:0] completions_next   = {1'b0, completions}   + {32'd0, completion_in};
  wire [32:0] rejects_next       = {1'b0, rejects}       + {32'd0, reject_in};
  wire [32:0] dropped_next       = {1'b0, dropped}       + {31'd0, drop_in};

  wire [3:0]  irq_set = {unexpected_in, malformed_in, uncorrectable_any, corrected_sum != 4'd0};

  always @(posedge clk) begin
    if (!rst_n) begin
      irq_status    <= 4'd0;
      irq_mask      <= 4'd0;
      corrected     <= 32'd0;
      uncorrectable <= 32'd0;
      log_slice     <= 2'd0;
      log_valid     <= 1'b0;
      completions   <= 32'd0;
      rejects       <= 32'd0;
      dropped       <= 32'd0;
      inject_mode   <= 3'd0;
      inject_mask   <= 4'd0;
      irq_level     <= 1'b0;
    end else begin
      // Set wins over a clear in the same cycle
      if (write_irq_status) begin
        irq_status <= (irq_status & ~cross_wdata[3:0]) | irq_set;
      end else begin
        irq_status <= irq_status | irq_set;
      end

      if (write_irq_mask) begin
        irq_mask <= cross_wdata[3:0];
      end

      if (write_corrected) begin
        corrected <= 32'd0;
      end else begin
        corrected <= corrected_next[32] ? SATURATED[31:0] : corrected_next[31:0];
      end

      if (write_uncorrectable) begin
        uncorrectable <= 32'd0;
      end else begin
        uncorrectable <= uncorrectable_next[32] ? SATURATED[31:0] : uncorrectable_next[31:0];
      end

      if (uncorrectable_any) begin
        log_slice <= uncorrectable_slice;
        log_valid <= 1'b1;
      end else if (write_err_log) begin
        log_slice <= 2'd0;
        log_valid <= 1'b0;
      end

      if (write_completions) begin
        completions <= 32'd0;
      end else begin
        completions <= completions_next[32] ? SATURATED[31:0] : completions_next[31:0];
      end

      if (write_rejects) begin
        rejects <= 32'd0;
      end else begin
        rejects <= rejects_next[32] ? SATURATED[31:0] : rejects_next[31:0];
      end

      if (write_dropped) begin
        dropped <= 32'd0;
      end else begin
        dropped <= dropped_next[32] ? SATURATED[31:0] : dropped_next[31:0];
      end

      if (write_err_inject) begin
        inject_mode <= cross_wdata[2:0];
        inject_mask <= cross_wdata[7:4];
      end

      irq_level <= ((irq_status & irq_mask) != 4'd0);
    end
  end

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------

  reg [31:0] read_value;

  always @(*) begin
    case (cross_addr)
      ADDR_ID:            read_value = BLOCK_ID;
      ADDR_STATUS:        read_value = {13'd0, flush_owners_in, slots_busy_in, 5'd0,
                                        buffer_empty_in, flush_owners_in != 3'd0, init_pending_in};
      ADDR_IRQ_STATUS:    read_value = {28'd0, irq_status};
      ADDR_IRQ_MASK:      read_value = {28'd0, irq_mask};
      ADDR_CORRECTED:     read_value = corrected;
      ADDR_UNCORRECTABLE: read_value = uncorrectable;
      ADDR_ERR_LOG:       read_value = {log_valid, 29'd0, log_slice};
      ADDR_COMPLETIONS:   read_value = completions;
      ADDR_REJECTS:       read_value = rejects;
      ADDR_DROPPED:       read_value = dropped;
      ADDR_ERR_INJECT:    read_value = {24'd0, inject_mask, 1'b0, inject_mode};
      default:            read_value = 32'd0;
    endcase
  end

  // Held across the crossing, so never reset
  always @(posedge clk) begin
    if (perform) begin
      hold_rdata <= read_value;
    end
  end

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------

  reg [11:0] inject_out;

  always @(posedge clk) begin
    if (!rst_n) begin
      inject_out <= 12'd0;
    end else begin
      inject_out[2:0]  <= inject_mask[0] ? inject_mode : 3'd0;
      inject_out[5:3]  <= inject_mask[1] ? inject_mode : 3'd0;
      inject_out[8:6]  <= inject_mask[2] ? inject_mode : 3'd0;
      inject_out[11:9] <= inject_mask[3] ? inject_mode : 3'd0;
    end
  end

  assign cross_ack    = ack_level;
  assign cross_rdata  = hold_rdata;
  assign cross_irq    = irq_level;
  assign slice_inject = inject_out;

endmodule
