// =============================================================================
// rmap_slice.v
// One hardened slice of the reverse-lookup index
// =============================================================================

module rmap_slice #(
  parameter HAZARD_DEPTH = 8
) (
  // Clock, reset and slice number
  input  wire        clk_core,
  input  wire        rst_core_n,
  input  wire [1:0]  slice_id,

  // Command in
  input  wire        cmd_valid,
  output wire        cmd_ready,
  input  wire [2:0]  cmd_op,
  input  wire [3:0]  cmd_tag,
  input  wire [35:0] cmd_page,
  input  wire [19:0] cmd_pasid,
  input  wire [35:0] cmd_mask,
  input  wire        cmd_global,
  input  wire [1:0]  cmd_owner,
  input  wire        cmd_kind,
  input  wire [15:0] cmd_struct,
  input  wire [11:0] cmd_field,

  // Result out
  output wire        res_valid,
  output wire [2:0]  res_op,
  output wire [3:0]  res_tag,
  output wire        res_hit,
  output wire [1:0]  res_status,

  // Dependent records out
  output wire        dep_valid,
  input  wire        dep_ready,
  output wire [71:0] dep_data,

  // Error counts and injection
  output wire [1:0]  err_corrected,
  output wire [1:0]  err_uncorrectable,
  input  wire [2:0]  err_inject,

  // Test
  input  wire        scan_en,
  input  wire        test_mode,
  input  wire [7:0]  scan_in,
  output wire [7:0]  scan_out
);

endmodule
