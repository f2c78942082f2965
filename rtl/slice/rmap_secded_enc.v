// =============================================================================
// rmap_secded_enc.v
// Hsiao SEC-DED check bits
// =============================================================================

module rmap_secded_enc #(
  parameter DATA_WIDTH = 56
) (
  input  wire [DATA_WIDTH-1:0] data,
  output wire [6:0]            check
);

  // ---------------------------------------------------------------------------
  // Parity matrix
  // ---------------------------------------------------------------------------

  // Data bit i takes the i-th odd-weight column: every weight-3 column first,
  // then the weight-5 columns, each in increasing order. The code is linear,
  // so an all-zero word is a valid code word.
  function [DATA_WIDTH-1:0] row_mask;
    input integer row;
    integer weight;
    integer value;
    integer ones;
    integer position;
    integer bit_index;
    begin
      row_mask = {DATA_WIDTH{1'b0}};
      position = 0;
      for (weight = 3; weight <= 5; weight = weight + 2) begin
        for (value = 0; value < 128; value = value + 1) begin
          ones = 0;
          for (bit_index = 0; bit_index < 7; bit_index = bit_index + 1) begin
            ones = ones + ((value >> bit_index) & 1);
          end
          if (ones == weight && position < DATA_WIDTH) begin
            row_mask[position] = ((value >> row) & 1) == 1;
            position = position + 1;
          end
        end
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Check bits
  // ---------------------------------------------------------------------------

  genvar row;
  generate
    for (row = 0; row < 7; row = row + 1) begin : parity
      localparam [DATA_WIDTH-1:0] MASK = row_mask(row);
      assign check[row] = ^(data & MASK);
    end
  endgenerate

endmodule
