// =============================================================================
// rmap_sram_128x64.v
// Single-port 128x64 SRAM with its own clock gate
// =============================================================================

module rmap_sram_128x64 (
  input  wire         clk,
  input  wire         scan_en,
  input  wire         ce,
  input  wire         we,
  input  wire [6:0]   addr,
  input  wire [63:0]  wdata,
  output wire [63:0]  rdata
);

  wire ram_clk;

  // The macro clock runs only in cycles with an access
  rmap_icg u_gate (
    .clk     (clk),
    .enable  (ce),
    .scan_en (scan_en),
    .gclk    (ram_clk)
  );

  fakeram7_128x64 u_ram (
    .clk     (ram_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
