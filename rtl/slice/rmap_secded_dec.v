// =============================================================================
// rmap_secded_dec.v
// Hsiao SEC-DED syndrome and correction
// =============================================================================

module rmap_secded_dec #(
  parameter DATA_WIDTH = 56
) (
  input  wire [DATA_WIDTH+6:0] codeword,
  output wire [DATA_WIDTH-1:0] data,
  output wire                  corrected,
  output wire                  uncorrectable
);

  // ---------------------------------------------------------------------------
  // Columns, as in rmap_secded_enc
  // ---------------------------------------------------------------------------

  function [6:0] column;
    input integer data_bit;
    integer weight;
    integer value;
    integer ones;
    integer position;
    integer bit_index;
    begin
      column = 7'd0;
      position = 0;
      for (weight = 3; weight <= 5; weight = weight + 2) begin
        for (value = 0; value < 128; value = value + 1) begin
          ones = 0;
          for (bit_index = 0; bit_index < 7; bit_index = bit_index + 1) begin
            ones = ones + ((value >> bit_index) & 1);
          end
          if (ones == weight) begin
            if (position == data_bit) begin
              column = value[6:0];
            end
            position = position + 1;
          end
        end
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Syndrome
  // ---------------------------------------------------------------------------

  wire [6:0] expected;
  wire [6:0] syndrome;

  rmap_secded_enc #(
    .DATA_WIDTH (DATA_WIDTH)
  ) u_check (
    .data  (codeword[DATA_WIDTH-1:0]),
    .check (expected)
  );

  assign syndrome = expected ^ codeword[DATA_WIDTH+6:DATA_WIDTH];

  // ---------------------------------------------------------------------------
  // Correction
  // ---------------------------------------------------------------------------

  wire [DATA_WIDTH-1:0] flip;
  wire                  check_bit_error;

  genvar data_bit;
  generate
    for (data_bit = 0; data_bit < DATA_WIDTH; data_bit = data_bit + 1) begin : locate
      localparam [6:0] COLUMN = column(data_bit);
      assign flip[data_bit] = (syndrome == COLUMN);
    end
  endgenerate

  // A syndrome of weight one is an error in a check bit
  assign check_bit_error = (syndrome != 7'd0) && ((syndrome & (syndrome - 7'd1)) == 7'd0);

  assign data          = codeword[DATA_WIDTH-1:0] ^ flip;
  assign corrected     = (|flip) | check_bit_error;
  assign uncorrectable = (syndrome != 7'd0) & ~corrected;

endmodule
