// =============================================================================
// rmap_hash.v
// Slice hash of a page and PASID
// =============================================================================

module rmap_hash (
  input  wire [35:0] page,
  input  wire [19:0] pasid,
  output wire [1:0]  slice
);

  wire [25:0] tag = page[35:10];

  // Fold of the tag and PASID bit pairs
  wire [1:0] tag_fold = tag[1:0]   ^ tag[3:2]   ^ tag[5:4]   ^ tag[7:6]   ^
                        tag[9:8]   ^ tag[11:10] ^ tag[13:12] ^ tag[15:14] ^
                        tag[17:16] ^ tag[19:18] ^ tag[21:20] ^ tag[23:22] ^
                        tag[25:24];

  wire [1:0] pasid_fold = pasid[1:0]   ^ pasid[3:2]   ^ pasid[5:4]   ^
                          pasid[7:6]   ^ pasid[9:8]   ^ pasid[11:10] ^
                          pasid[13:12] ^ pasid[15:14] ^ pasid[17:16] ^
                          pasid[19:18];

  assign slice = page[1:0] ^ tag_fold ^ pasid_fold;

endmodule
