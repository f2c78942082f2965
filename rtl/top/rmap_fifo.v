// =============================================================================
// rmap_fifo.v
// Flip-flop FIFO with clock-gated entries
// =============================================================================

module rmap_fifo #(
  parameter WIDTH      = 8,
  parameter DEPTH      = 4,
  parameter COUNT_BITS = 3
) (
  input  wire                  clk,
  input  wire                  rst_n,
  input  wire                  scan_en,

  input  wire                  push,
  input  wire [WIDTH-1:0]      push_data,
  input  wire                  pop,

  output wire                  head_valid,
  output wire [WIDTH-1:0]      head_data,
  output wire [COUNT_BITS-1:0] count,
  output wire                  full
);

  localparam [COUNT_BITS-1:0] FULL_COUNT = DEPTH[COUNT_BITS-1:0];
  localparam [DEPTH-1:0]      FIRST      = 1;

  // Both pointers are one-hot, so the read mux is a single AND-OR level
  reg  [DEPTH-1:0]       write_select;
  reg  [DEPTH-1:0]       read_select;
  reg  [COUNT_BITS-1:0]  used;
  wire [DEPTH*WIDTH-1:0] storage;

  // ---------------------------------------------------------------------------
  // Storage, one clock gate an entry
  // ---------------------------------------------------------------------------

  genvar i;
  generate
    for (i = 0; i < DEPTH; i = i + 1) begin : g_entry
      wire            entry_clk;
      reg [WIDTH-1:0] word;

      rmap_icg u_gate (
        .clk     (clk),
        .enable  (push & write_select[i]),
        .scan_en (scan_en),
        .gclk    (entry_clk)
      );

      always @(posedge entry_clk) begin
        word <= push_data;
      end

      assign storage[i*WIDTH +: WIDTH] = word;
    end
  endgenerate

  // ---------------------------------------------------------------------------
  // Read mux
  // ---------------------------------------------------------------------------

  reg [WIDTH-1:0] head_word;
  integer         n;

  always @(*) begin
    head_word = {WIDTH{1'b0}};
    for (n = 0; n < DEPTH; n = n + 1) begin
      head_word = head_word | (storage[n*WIDTH +: WIDTH] & {WIDTH{read_select[n]}});
    end
  end

  // ---------------------------------------------------------------------------
  // Pointers
  // ---------------------------------------------------------------------------

  always @(posedge clk) begin
    if (!rst_n) begin
      write_select <= FIRST;
      read_select  <= FIRST;
      used         <= {COUNT_BITS{1'b0}};
    end else begin
      if (push) begin
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end
      if (pop) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      if (push && !pop) begin
        used <= used + 1'b1;
      end else if (pop && !push) begin
        used <= used - 1'b1;
      end
    end
  end

  assign head_valid = (used != {COUNT_BITS{1'b0}});
  assign head_data  = head_word;
  assign count      = used;
  assign full       = (used == FULL_COUNT);

endmodule
