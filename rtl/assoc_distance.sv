module assoc_distance (
  input  logic        clk,
  input  logic        valid_in,
  input  logic        usable_in,
  input  logic [14:0] blob_x,
  input  logic [14:0] blob_y,
  input  logic [14:0] track_x,
  input  logic [14:0] track_y,
  input  logic [24:0] gate,
  output logic        valid_out,
  output logic        candidate,
  output logic [24:0] distance
);

  logic        offset_valid;
  logic        offset_usable;
  logic [11:0] offset_x;
  logic [11:0] offset_y;
  logic        square_valid;
  logic        square_usable;
  logic [23:0] square_x;
  logic [23:0] square_y;
  logic [24:0] sum;

  // both differences are formed at once so that the magnitude needs no
  // negation after the borrow is known
  function automatic logic [11:0] saturated_offset(input logic [14:0] a, input logic [14:0] b);
    logic [15:0] forward;
    logic [14:0] backward;
    logic [14:0] magnitude;
    forward = {1'b0, a} - {1'b0, b};
    backward = b - a;
    magnitude = forward[15] ? backward : forward[14:0];
    return |magnitude[14:12] ? 12'hfff : magnitude[11:0];
  endfunction

  // offsets
  always_ff @(posedge clk) begin
    offset_valid <= valid_in;
    offset_usable <= usable_in;
    offset_x <= saturated_offset(blob_x, track_x);
    offset_y <= saturated_offset(blob_y, track_y);
  end

  // squares
  always_ff @(posedge clk) begin
    square_valid <= offset_valid;
    square_usable <= offset_usable;
    square_x <= offset_x * offset_x;
    square_y <= offset_y * offset_y;
  end

  // sum and gate
  assign sum = {1'b0, square_x} + {1'b0, square_y};

  always_ff @(posedge clk) begin
    valid_out <= square_valid;
    candidate <= square_valid & square_usable & (sum < gate);
    distance <= sum;
  end

endmodule
