// =============================================================================
// rmap_regport.v
// Register port handshake on the clk_reg side
// =============================================================================

module rmap_regport (
  input  wire        clk_reg,
  input  wire        rst_n,

  // Register port pins
  input  wire        reg_req,
  input  wire        reg_we,
  input  wire [7:0]  reg_addr,
  input  wire [31:0] reg_wdata,
  output wire        reg_ack,
  output wire [31:0] reg_rdata,
  output wire        reg_irq,

  // Crossing to clk_core
  output wire        cross_req,
  output wire        cross_we,
  output wire [7:0]  cross_addr,
  output wire [31:0] cross_wdata,
  input  wire        cross_ack,
  input  wire [31:0] cross_rdata,
  input  wire        cross_irq
);

  localparam [1:0] IDLE = 2'd0;
  localparam [1:0] WAIT = 2'd1;
  localparam [1:0] DONE = 2'd2;

  reg [1:0]  state;
  reg        req_pin;
  reg        req_level;
  reg        ack_pin;

  // Held across the crossing, so never reset
  reg        hold_we;
  reg [7:0]  hold_addr;
  reg [31:0] hold_wdata;
  reg [31:0] hold_rdata;

  wire ack_sync;
  wire irq_sync;

  // ---------------------------------------------------------------------------
  // Synchronizers from clk_core
  // ---------------------------------------------------------------------------

  rmap_sync2 u_sync_ack (
    .clk      (clk_reg),
    .rst_n    (rst_n),
    .async_in (cross_ack),
    .sync_out (ack_sync)
  );

  rmap_sync2 u_sync_irq (
    .clk      (clk_reg),
    .rst_n    (rst_n),
    .async_in (cross_irq),
    .sync_out (irq_sync)
  );

  // ---------------------------------------------------------------------------
  // Handshake
  // ---------------------------------------------------------------------------

  // A new access waits for the core's acknowledge of the last one to fall,
  // which also covers an acknowledge still high across a clk_reg reset.
  always @(posedge clk_reg) begin
    if (!rst_n) begin
      state     <= IDLE;
      req_pin   <= 1'b0;
      req_level <= 1'b0;
      ack_pin   <= 1'b0;
    end else begin
      req_pin <= reg_req;
      case (state)
        IDLE: begin
          if (req_pin && !ack_sync) begin
            req_level <= 1'b1;
            state     <= WAIT;
          end
        end
        // A request withdrawn before its acknowledge, as when the requester
        // is reset, is never acknowledged. The pin itself is used because
        // its registered copy is a cycle late.
        WAIT: begin
          if (!reg_req) begin
            req_level <= 1'b0;
            state     <= IDLE;
          end else if (ack_sync) begin
            req_level <= 1'b0;
            ack_pin   <= 1'b1;
            state     <= DONE;
          end
        end
        default: begin
          if (!req_pin) begin
            ack_pin <= 1'b0;
            state   <= IDLE;
          end
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Captured access and read data
  // ---------------------------------------------------------------------------

  always @(posedge clk_reg) begin
    if (rst_n && state == IDLE && req_pin && !ack_sync) begin
      hold_we    <= reg_we;
      hold_addr  <= reg_addr;
      hold_wdata <= reg_wdata;
    end
  end

  always @(posedge clk_reg) begin
    if (rst_n && state == WAIT && reg_req && ack_sync) begin
      hold_rdata <= cross_rdata;
    end
  end

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------

  assign cross_req   = req_level;
  assign cross_we    = hold_we;
  assign cross_addr  = hold_addr;
  assign cross_wdata = hold_wdata;

  assign reg_ack   = ack_pin & rst_n;
  assign reg_rdata = hold_rdata;
  assign reg_irq   = irq_sync & rst_n;

endmodule
