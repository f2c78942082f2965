// =============================================================================
// rmap_deptab.v
// Dependent table in four banks with bank select
// =============================================================================

module rmap_deptab (
  input  wire        clk,
  input  wire        scan_en,

  input  wire        write_enable,
  input  wire [8:0]  write_pointer,
  input  wire [63:0] write_word,

  input  wire        read_enable,
  input  wire [8:0]  read_pointer,

  output wire [63:0] read_word
);

  // ---------------------------------------------------------------------------
  // Pair nets
  // ---------------------------------------------------------------------------

  // Banks 0 and 1 form the north pair and banks 2 and 3 the south pair,
  // each with one address net. A read must not share a cycle with a write
  // to the same pair.
  wire       write_pair0;
  wire       write_pair1;
  wire [6:0] address_pair0;
  wire [6:0] address_pair1;

  assign write_pair0 = write_enable & ~write_pointer[8];
  assign write_pair1 = write_enable &  write_pointer[8];

  assign address_pair0 = write_pair0 ? write_pointer[6:0] : read_pointer[6:0];
  assign address_pair1 = write_pair1 ? write_pointer[6:0] : read_pointer[6:0];

  // ---------------------------------------------------------------------------
  // Bank enables
  // ---------------------------------------------------------------------------

  wire [3:0] write_bank;
  wire [3:0] read_bank;
  wire [3:0] bank_enable;

  assign write_bank[0] = write_pair0 & ~write_pointer[7];
  assign write_bank[1] = write_pair0 &  write_pointer[7];
  assign write_bank[2] = write_pair1 & ~write_pointer[7];
  assign write_bank[3] = write_pair1 &  write_pointer[7];

  assign read_bank[0] = read_enable & (read_pointer[8:7] == 2'd0);
  assign read_bank[1] = read_enable & (read_pointer[8:7] == 2'd1);
  assign read_bank[2] = read_enable & (read_pointer[8:7] == 2'd2);
  assign read_bank[3] = read_enable & (read_pointer[8:7] == 2'd3);

  assign bank_enable = write_bank | read_bank;

  // ---------------------------------------------------------------------------
  // Macros
  // ---------------------------------------------------------------------------

  wire [63:0] rdata_b0;
  wire [63:0] rdata_b1;
  wire [63:0] rdata_b2;
  wire [63:0] rdata_b3;

  rmap_sram_128x64 u_deptab_b0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_enable[0]),
    .we      (write_pair0),
    .addr    (address_pair0),
    .wdata   (write_word),
    .rdata   (rdata_b0)
  );

  rmap_sram_128x64 u_deptab_b1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_enable[1]),
    .we      (write_pair0),
    .addr    (address_pair0),
    .wdata   (write_word),
    .rdata   (rdata_b1)
  );

  rmap_sram_128x64 u_deptab_b2 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_enable[2]),
    .we      (write_pair1),
    .addr    (address_pair1),
    .wdata   (write_word),
    .rdata   (rdata_b2)
  );

  rmap_sram_128x64 u_deptab_b3 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_enable[3]),
    .we      (write_pair1),
    .addr    (address_pair1),
    .wdata   (write_word),
    .rdata   (rdata_b3)
  );

  // ---------------------------------------------------------------------------
  // Bank select
  // ---------------------------------------------------------------------------

  // Each pair's 2:1 select sits in its channel, the pair select after it.
  reg  [1:0]  read_bank_last;
  wire [63:0] rdata_pair0;
  wire [63:0] rdata_pair1;

  always @(posedge clk) begin
    if (read_enable) begin
      read_bank_last <= read_pointer[8:7];
    end
  end

  assign rdata_pair0 = read_bank_last[0] ? rdata_b1 : rdata_b0;
  assign rdata_pair1 = read_bank_last[0] ? rdata_b3 : rdata_b2;
  assign read_word   = read_bank_last[1] ? rdata_pair1 : rdata_pair0;

endmodule
