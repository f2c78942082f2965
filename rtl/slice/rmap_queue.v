// =============================================================================
// rmap_queue.v
// In-order queue, two pushes and one pop a cycle
// =============================================================================

module rmap_queue #(
  parameter DEPTH       = 8,
  parameter WIDTH       = 8,
  parameter COUNT_WIDTH = 4
) (
  input  wire                   clk,
  input  wire                   rst_n,
  input  wire                   scan_en,

  input  wire                   push_first,
  input  wire [WIDTH-1:0]       data_first,
  input  wire                   push_second,
  input  wire [WIDTH-1:0]       data_second,

  input  wire                   pop,
  output wire                   out_valid,
  output wire [WIDTH-1:0]       out_data,
  output reg  [COUNT_WIDTH-1:0] count
);

  // push_second is only ever raised together with push_first. The pusher
  // keeps count below DEPTH, and nothing pops an empty queue.

  reg [COUNT_WIDTH-1:0] write_place;
  reg [COUNT_WIDTH-1:0] read_place;

  // ---------------------------------------------------------------------------
  // Pointers
  // ---------------------------------------------------------------------------

  function [COUNT_WIDTH-1:0] next_place;
    input [COUNT_WIDTH-1:0] place;
    begin
      if (place == DEPTH - 1) begin
        next_place = {COUNT_WIDTH{1'b0}};
      end else begin
        next_place = place + 1'b1;
      end
    end
  endfunction

  wire [COUNT_WIDTH-1:0] second_place;
  wire [COUNT_WIDTH-1:0] pushes;
  wire [COUNT_WIDTH-1:0] count_pushed;

  assign second_place = next_place(write_place);
  assign pushes       = {{(COUNT_WIDTH-1){1'b0}}, push_first} + {{(COUNT_WIDTH-1){1'b0}}, push_second};
  assign count_pushed = count + pushes;

  always @(posedge clk) begin
    if (!rst_n) begin
      write_place <= {COUNT_WIDTH{1'b0}};
      read_place  <= {COUNT_WIDTH{1'b0}};
      count       <= {COUNT_WIDTH{1'b0}};
    end else begin
      if (push_second) begin
        write_place <= next_place(second_place);
      end else if (push_first) begin
        write_place <= second_place;
      end
      if (pop) begin
        read_place <= next_place(read_place);
      end
      count <= pop ? count_pushed - 1'b1 : count_pushed;
    end
  end

  // ---------------------------------------------------------------------------
  // Places
  // ---------------------------------------------------------------------------

  // The read side is an AND-OR select of the places.
  wire [(DEPTH+1)*WIDTH-1:0] selected;

  assign selected[WIDTH-1:0] = {WIDTH{1'b0}};

  genvar place;
  generate
    for (place = 0; place < DEPTH; place = place + 1) begin : store
      reg  [WIDTH-1:0] value;
      wire             take_first;
      wire             take_second;
      wire             place_clock;

      assign take_first  = push_first & (write_place == place);
      assign take_second = push_second & (second_place == place);

      rmap_icg u_gate (
        .clk     (clk),
        .enable  (take_first | take_second),
        .scan_en (scan_en),
        .gclk    (place_clock)
      );

      always @(posedge place_clock) begin
        value <= take_first ? data_first : data_second;
      end

      assign selected[(place+1)*WIDTH +: WIDTH] = selected[place*WIDTH +: WIDTH]
                                                | ({WIDTH{read_place == place}} & value);
    end
  endgenerate

  assign out_valid = count != {COUNT_WIDTH{1'b0}};
  assign out_data  = selected[DEPTH*WIDTH +: WIDTH];

endmodule
