// =============================================================================
// rmap_find_first.v
// Lowest set bit of the 512-bit free map
// =============================================================================

module rmap_find_first (
  input  wire [511:0] map,
  output wire         found,
  output wire [8:0]   index
);

  // Lowest set bit of eight, and whether there is one
  function [3:0] first_of_eight;
    input [7:0] bits;
    begin
      casez (bits)
        8'b???????1: first_of_eight = 4'b1000;
        8'b??????10: first_of_eight = 4'b1001;
        8'b?????100: first_of_eight = 4'b1010;
        8'b????1000: first_of_eight = 4'b1011;
        8'b???10000: first_of_eight = 4'b1100;
        8'b??100000: first_of_eight = 4'b1101;
        8'b?1000000: first_of_eight = 4'b1110;
        8'b10000000: first_of_eight = 4'b1111;
        default:     first_of_eight = 4'b0000;
      endcase
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Groups of 8
  // ---------------------------------------------------------------------------

  wire [63:0]  group_any;
  wire [191:0] group_index;

  genvar group;
  generate
    for (group = 0; group < 64; group = group + 1) begin : level0
      wire [3:0] first;
      assign first                        = first_of_eight(map[group*8 +: 8]);
      assign group_any[group]             = first[3];
      assign group_index[group*3 +: 3]    = first[2:0];
    end
  endgenerate

  // ---------------------------------------------------------------------------
  // Groups of 64
  // ---------------------------------------------------------------------------

  wire [7:0]  block_any;
  wire [47:0] block_index;

  genvar block;
  generate
    for (block = 0; block < 8; block = block + 1) begin : level1
      wire [3:0] first;
      wire [2:0] bit_index;
      assign first     = first_of_eight(group_any[block*8 +: 8]);
      assign bit_index = group_index[(block*8 + first[2:0])*3 +: 3];
      assign block_any[block]          = first[3];
      assign block_index[block*6 +: 6] = {first[2:0], bit_index};
    end
  endgenerate

  // ---------------------------------------------------------------------------
  // Whole map
  // ---------------------------------------------------------------------------

  wire [3:0] first_block;

  assign first_block = first_of_eight(block_any);
  assign found       = first_block[3];
  assign index       = {first_block[2:0], block_index[first_block[2:0]*6 +: 6]};

endmodule
