// =============================================================================
// rmap_free_list.v
// Free record map with pointer prefetch
// =============================================================================

module rmap_free_list (
  input  wire       clk,
  input  wire       rst_n,

  input  wire       clear,

  input  wire       take,
  output wire       available,
  output wire [8:0] pointer,

  input  wire       release_valid,
  input  wire [8:0] release_pointer
);

  localparam PREFETCH = 4;

  reg [511:0] map;
  reg [8:0]   prefetch [0:PREFETCH-1];
  reg [2:0]   count;

  // ---------------------------------------------------------------------------
  // Take
  // ---------------------------------------------------------------------------

  // A record released by the walker can be taken in the same cycle when the
  // prefetch is empty, so a slice with one free record never reports
  // NO_RECORD for it.
  wire take_prefetch;
  wire take_release;

  assign available     = (count != 3'd0) | release_valid;
  assign pointer       = (count != 3'd0) ? prefetch[0] : release_pointer;
  assign take_prefetch = take & (count != 3'd0);
  assign take_release  = take & (count == 3'd0);

  // ---------------------------------------------------------------------------
  // Refill
  // ---------------------------------------------------------------------------

  // A released record goes straight into the prefetch when there is room,
  // so the prefetch is empty only while the map is empty too. One place is
  // filled a cycle, from the release or else from the map.
  wire       found;
  wire [8:0] found_index;
  wire [2:0] count_after_take;
  wire       room;
  wire       fill_release;
  wire       fill_map;
  wire       store_release;
  wire [8:0] fill_pointer;

  rmap_find_first u_find (
    .map   (map),
    .found (found),
    .index (found_index)
  );

  assign count_after_take = count - {2'b00, take_prefetch};
  assign room             = count_after_take != PREFETCH;
  assign fill_release     = release_valid & ~take_release & room;
  assign store_release    = release_valid & ~take_release & ~room;
  assign fill_map         = found & room & ~fill_release;
  assign fill_pointer     = fill_release ? release_pointer : found_index;

  // ---------------------------------------------------------------------------
  // Map
  // ---------------------------------------------------------------------------

  wire [511:0] taken_bit;
  wire [511:0] stored_bit;

  assign taken_bit  = {511'd0, fill_map} << found_index;
  assign stored_bit = {511'd0, store_release} << release_pointer;

  always @(posedge clk) begin
    if (!rst_n || clear) begin
      map <= {512{1'b1}};
    end else begin
      map <= (map & ~taken_bit) | stored_bit;
    end
  end

  // ---------------------------------------------------------------------------
  // Prefetch
  // ---------------------------------------------------------------------------

  // Places shift down on a take, and a fill lands behind the last one.
  integer place;

  always @(posedge clk) begin
    for (place = 0; place < PREFETCH; place = place + 1) begin
      if ((fill_release || fill_map) && count_after_take == place[2:0]) begin
        prefetch[place] <= fill_pointer;
      end else if (take_prefetch && place < PREFETCH - 1) begin
        prefetch[place] <= prefetch[place+1];
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n || clear) begin
      count <= 3'd0;
    end else begin
      count <= count_after_take + {2'b00, fill_release | fill_map};
    end
  end

endmodule
