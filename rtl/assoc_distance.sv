module assoc_distance (
  input  logic        clk,
  input  logic        valid_in,
  input  logic        usable_in,
  input  logic [14:0] blob_x,
  input  logic [14:0] blob_y,
  input  logic [14:0] track_x,
  input  logic [14:0] track_y,
  output logic        valid_out,
  output logic        usable_out,
  output logic [24:0] distance
);

  logic        offset_valid;
  logic        offset_usable;
  logic [11:0] offset_x;
  logic [11:0] offset_y;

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

  // a square needs only the partial products on and above the diagonal:
  // bit i contributes 2^(2i) and twice every product with a higher bit
  function automatic logic [24:0] square(input logic [11:0] value);
    logic [24:0] total;
    total = '0;
    for (int i = 0; i < 12; i++) begin
      total = total + ((((25'(value) >> (i + 1)) << 2) | 25'd1) << (2 * i) & {25{value[i]}});
    end
    return total;
  endfunction

  // offsets
  always_ff @(posedge clk) begin
    offset_valid <= valid_in;
    offset_usable <= usable_in;
    offset_x <= saturated_offset(blob_x, track_x);
    offset_y <= saturated_offset(blob_y, track_y);
  end

  // sum of squares in one tree
  always_ff @(posedge clk) begin
    valid_out <= offset_valid;
    usable_out <= offset_usable;
    distance <= square(offset_x) + square(offset_y);
  end

endmodule
