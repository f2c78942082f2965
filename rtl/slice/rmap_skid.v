// =============================================================================
// rmap_skid.v
// Two-place skid buffer with registered ready
// =============================================================================

module rmap_skid #(
  parameter WIDTH = 8
) (
  input  wire             clk,
  input  wire             rst_n,
  input  wire             scan_en,

  input  wire             block,
  input  wire             in_valid,
  output wire             in_ready,
  input  wire [WIDTH-1:0] in_data,

  output wire             out_valid,
  output wire [WIDTH-1:0] out_data,
  input  wire             out_take
);

  reg             head_valid;
  reg             spare_valid;
  reg             ready;
  reg [WIDTH-1:0] head_data;
  reg [WIDTH-1:0] spare_data;

  wire push;
  wire pop;
  wire head_load;
  wire spare_load;
  wire head_valid_next;
  wire spare_valid_next;
  wire head_clock;
  wire spare_clock;

  assign push = in_valid & ready;
  assign pop  = out_take & head_valid;

  // ---------------------------------------------------------------------------
  // Places
  // ---------------------------------------------------------------------------

  // ready is high only while at most one place is taken, so a push always
  // finds room.
  assign head_load  = (~head_valid & push) | (pop & (spare_valid | push));
  assign spare_load = push & head_valid & (~pop | spare_valid);

  assign head_valid_next  = (head_valid & ~pop) | spare_valid | push;
  assign spare_valid_next = spare_load | (spare_valid & ~pop);

  rmap_icg u_head_gate (
    .clk     (clk),
    .enable  (head_load),
    .scan_en (scan_en),
    .gclk    (head_clock)
  );

  rmap_icg u_spare_gate (
    .clk     (clk),
    .enable  (spare_load),
    .scan_en (scan_en),
    .gclk    (spare_clock)
  );

  always @(posedge head_clock) begin
    head_data <= spare_valid ? spare_data : in_data;
  end

  always @(posedge spare_clock) begin
    spare_data <= in_data;
  end

  // ---------------------------------------------------------------------------
  // Valid flags and ready
  // ---------------------------------------------------------------------------

  always @(posedge clk) begin
    if (!rst_n) begin
      head_valid  <= 1'b0;
      spare_valid <= 1'b0;
      ready       <= 1'b0;
    end else begin
      head_valid  <= head_valid_next;
      spare_valid <= spare_valid_next;
      ready       <= ~spare_valid_next & ~block;
    end
  end

  assign in_ready  = ready;
  assign out_valid = head_valid;
  assign out_data  = head_data;

endmodule
