// =============================================================================
// rmap_index.v
// Two-way index in four banks with bank select
// =============================================================================

module rmap_index (
  input  wire        clk,
  input  wire        scan_en,

  input  wire        read_enable,
  input  wire [7:0]  read_set,

  input  wire [1:0]  write_enable,
  input  wire [7:0]  write_set,
  input  wire [63:0] write_word0,
  input  wire [63:0] write_word1,

  input  wire        clear_enable,
  input  wire [6:0]  clear_address,

  output wire [63:0] read_word0,
  output wire [63:0] read_word1
);

  // ---------------------------------------------------------------------------
  // Pair nets
  // ---------------------------------------------------------------------------

  // The banks of a way face each other across a channel, and each pair's
  // address, write enable and write data are one net into both banks. A
  // write therefore holds the pair's address, and the pipeline never reads
  // in a cycle with an index write.
  wire [6:0]  address0;
  wire [6:0]  address1;
  wire        write0;
  wire        write1;
  wire [63:0] data0;
  wire [63:0] data1;

  assign address0 = clear_enable ? clear_address : (write_enable[0] ? write_set[6:0] : read_set[6:0]);
  assign address1 = clear_enable ? clear_address : (write_enable[1] ? write_set[6:0] : read_set[6:0]);
  assign write0   = clear_enable | write_enable[0];
  assign write1   = clear_enable | write_enable[1];
  assign data0    = clear_enable ? 64'd0 : write_word0;
  assign data1    = clear_enable ? 64'd0 : write_word1;

  // ---------------------------------------------------------------------------
  // Bank enables
  // ---------------------------------------------------------------------------

  wire read_bank0;
  wire read_bank1;
  wire enable_w0_b0;
  wire enable_w0_b1;
  wire enable_w1_b0;
  wire enable_w1_b1;

  assign read_bank0 = read_enable & ~read_set[7];
  assign read_bank1 = read_enable &  read_set[7];

  assign enable_w0_b0 = clear_enable | read_bank0 | (write_enable[0] & ~write_set[7]);
  assign enable_w0_b1 = clear_enable | read_bank1 | (write_enable[0] &  write_set[7]);
  assign enable_w1_b0 = clear_enable | read_bank0 | (write_enable[1] & ~write_set[7]);
  assign enable_w1_b1 = clear_enable | read_bank1 | (write_enable[1] &  write_set[7]);

  // ---------------------------------------------------------------------------
  // Macros
  // ---------------------------------------------------------------------------

  wire [63:0] rdata_w0_b0;
  wire [63:0] rdata_w0_b1;
  wire [63:0] rdata_w1_b0;
  wire [63:0] rdata_w1_b1;

  rmap_sram_128x64 u_index_w0_b0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (enable_w0_b0),
    .we      (write0),
    .addr    (address0),
    .wdata   (data0),
    .rdata   (rdata_w0_b0)
  );

  rmap_sram_128x64 u_index_w0_b1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (enable_w0_b1),
    .we      (write0),
    .addr    (address0),
    .wdata   (data0),
    .rdata   (rdata_w0_b1)
  );

  rmap_sram_128x64 u_index_w1_b0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (enable_w1_b0),
    .we      (write1),
    .addr    (address1),
    .wdata   (data1),
    .rdata   (rdata_w1_b0)
  );

  rmap_sram_128x64 u_index_w1_b1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (enable_w1_b1),
    .we      (write1),
    .addr    (address1),
    .wdata   (data1),
    .rdata   (rdata_w1_b1)
  );

  // ---------------------------------------------------------------------------
  // Bank select
  // ---------------------------------------------------------------------------

  // The bank of the last read picks each way's word in the read cycle.
  reg read_bank;

  always @(posedge clk) begin
    if (read_enable) begin
      read_bank <= read_set[7];
    end
  end

  assign read_word0 = read_bank ? rdata_w0_b1 : rdata_w0_b0;
  assign read_word1 = read_bank ? rdata_w1_b1 : rdata_w1_b0;

endmodule
