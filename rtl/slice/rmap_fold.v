// =============================================================================
// rmap_fold.v
// Set and slice folds of tag and PASID
// =============================================================================

module rmap_fold (
  input  wire [25:0] tag,
  input  wire [19:0] pasid,
  output wire [7:0]  set_fold,
  output wire [1:0]  slice_fold
);

  // The set is page[9:2] XOR set_fold and the slice page[1:0] XOR
  // slice_fold, so the same folds recover a page from its entry.
  assign set_fold = tag[7:0] ^ tag[15:8] ^ tag[23:16] ^ {6'b0, tag[25:24]}
                  ^ pasid[7:0] ^ pasid[15:8] ^ {4'b0, pasid[19:16]};

  assign slice_fold = tag[1:0] ^ tag[3:2] ^ tag[5:4] ^ tag[7:6] ^ tag[9:8]
                    ^ tag[11:10] ^ tag[13:12] ^ tag[15:14] ^ tag[17:16]
                    ^ tag[19:18] ^ tag[21:20] ^ tag[23:22] ^ tag[25:24]
                    ^ pasid[1:0] ^ pasid[3:2] ^ pasid[5:4] ^ pasid[7:6]
                    ^ pasid[9:8] ^ pasid[11:10] ^ pasid[13:12] ^ pasid[15:14]
                    ^ pasid[17:16] ^ pasid[19:18];

endmodule
