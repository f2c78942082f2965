// =============================================================================
// rmap_sram_64x256.v
// Single-port 64x256 SRAM with its own clock gate
// =============================================================================

module rmap_sram_64x256 (
  input  wire         clk,
  input  wire         scan_en,
  input  wire         ce,
  input  wire         we,
  input  wire [5:0]   addr,
  input  wire [255:0]  wdata,
  output wire [255:0]  rdata
);

  wire ram_clk;

  // The macro clock runs only in cycles with an access
  rmap_icg u_gate (
    .clk     (clk),
    .enable  (ce),
    .scan_en (scan_en),
    .gclk    (ram_clk)
  );

  fakeram7_64x256 u_ram (
    .clk     (ram_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
