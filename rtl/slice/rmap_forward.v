// =============================================================================
// rmap_forward.v
// Index write forwarding to P4
// =============================================================================

module rmap_forward (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,

  input  wire [1:0]  write,
  input  wire [7:0]  write_set,
  input  wire [55:0] write_word0,
  input  wire [55:0] write_word1,
  input  wire [9:0]  write_low0,
  input  wire [9:0]  write_low1,

  input  wire [7:0]  read_set,
  input  wire [55:0] read_word0,
  input  wire [55:0] read_word1,
  input  wire [9:0]  read_low0,
  input  wire [9:0]  read_low1,

  output wire [55:0] word0,
  output wire [55:0] word1,
  output wire [9:0]  low0,
  output wire [9:0]  low1,
  output wire [1:0]  forwarded
);

  // ---------------------------------------------------------------------------
  // History
  // ---------------------------------------------------------------------------

  // A command at P4 read its set three cycles earlier, so it missed the
  // write now at P5 and the writes of the two cycles before.
  reg  [1:0]  older_write;
  reg  [7:0]  older_set;
  reg  [55:0] older_word0;
  reg  [55:0] older_word1;
  reg  [9:0]  older_low0;
  reg  [9:0]  older_low1;
  reg  [1:0]  oldest_write;
  reg  [7:0]  oldest_set;
  reg  [55:0] oldest_word0;
  reg  [55:0] oldest_word1;
  reg  [9:0]  oldest_low0;
  reg  [9:0]  oldest_low1;
  wire        older_clock;
  wire        oldest_clock;

  always @(posedge clk) begin
    if (!rst_n) begin
      older_write  <= 2'b00;
      oldest_write <= 2'b00;
    end else begin
      older_write  <= write;
      oldest_write <= older_write;
    end
  end

  rmap_icg u_older_gate (
    .clk     (clk),
    .enable  (write != 2'b00),
    .scan_en (scan_en),
    .gclk    (older_clock)
  );

  rmap_icg u_oldest_gate (
    .clk     (clk),
    .enable  (older_write != 2'b00),
    .scan_en (scan_en),
    .gclk    (oldest_clock)
  );

  always @(posedge older_clock) begin
    older_set   <= write_set;
    older_word0 <= write_word0;
    older_word1 <= write_word1;
    older_low0  <= write_low0;
    older_low1  <= write_low1;
  end

  always @(posedge oldest_clock) begin
    oldest_set   <= older_set;
    oldest_word0 <= older_word0;
    oldest_word1 <= older_word1;
    oldest_low0  <= older_low0;
    oldest_low1  <= older_low1;
  end

  // ---------------------------------------------------------------------------
  // Select, youngest first
  // ---------------------------------------------------------------------------

  wire [1:0] from_write;
  wire [1:0] from_older;
  wire [1:0] from_oldest;

  assign from_write  = write & {2{write_set == read_set}};
  assign from_older  = older_write & {2{older_set == read_set}} & ~from_write;
  assign from_oldest = oldest_write & {2{oldest_set == read_set}} & ~from_write & ~from_older;

  assign word0 = from_write[0]  ? write_word0  :
                 from_older[0]  ? older_word0  :
                 from_oldest[0] ? oldest_word0 : read_word0;
  assign word1 = from_write[1]  ? write_word1  :
                 from_older[1]  ? older_word1  :
                 from_oldest[1] ? oldest_word1 : read_word1;

  assign low0 = from_write[0]  ? write_low0  :
                from_older[0]  ? older_low0  :
                from_oldest[0] ? oldest_low0 : read_low0;
  assign low1 = from_write[1]  ? write_low1  :
                from_older[1]  ? older_low1  :
                from_oldest[1] ? oldest_low1 : read_low1;

  assign forwarded = from_write | from_older | from_oldest;

endmodule
