// =============================================================================
// rmap_top.v
// Top level of the ATS reverse-lookup index
// =============================================================================

module rmap_top (
  // Clocks and resets
  input  wire         clk_core,
  input  wire         rst_core_n,
  input  wire         clk_reg,
  input  wire         rst_reg_n,

  // Invalidate request in
  input  wire         pcie_req_valid,
  output wire         pcie_req_ready,
  input  wire [127:0] pcie_req_data,
  input  wire         pcie_req_last,

  // Invalidate completion out
  output wire         pcie_cpl_valid,
  input  wire         pcie_cpl_ready,
  output wire [127:0] pcie_cpl_data,

  // Owner records out
  output wire         own0_rec_valid,
  input  wire         own0_rec_ready,
  output wire [79:0]  own0_rec_data,
  output wire         own1_rec_valid,
  input  wire         own1_rec_ready,
  output wire [79:0]  own1_rec_data,
  output wire         own2_rec_valid,
  input  wire         own2_rec_ready,
  output wire [79:0]  own2_rec_data,

  // Owner commands in
  input  wire         own_ins_valid,
  output wire         own_ins_ready,
  input  wire [95:0]  own_ins_data,

  // Register port
  input  wire         reg_req,
  input  wire         reg_we,
  input  wire [7:0]   reg_addr,
  input  wire [31:0]  reg_wdata,
  output wire         reg_ack,
  output wire [31:0]  reg_rdata,
  output wire         reg_irq,

  // Test
  input  wire         scan_en,
  input  wire         test_mode,
  input  wire [8:0]   scan_in,
  output wire [8:0]   scan_out
);

endmodule
