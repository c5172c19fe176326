module proj_recip (
  input  logic               clk,
  input  logic signed [21:0] depth,
  output logic [4:0]         shift,
  output logic               positive,
  output logic [15:0]        recip
);

  localparam int SEED_ENTRIES = 64;

  function automatic logic [SEED_ENTRIES*16-1:0] seed_table();
    logic [SEED_ENTRIES*16-1:0] table_bits;
    for (int i = 0; i < SEED_ENTRIES; i++) begin
      table_bits[16 * i +: 16] = 16'((32'd1 << 23) / 32'(129 + 2 * i));
    end
    return table_bits;
  endfunction

  // m * y0 - 2^31 for the lowest mantissa of each seed interval, so that only the low nine bits of m
  // need a product
  function automatic logic [SEED_ENTRIES*25-1:0] base_table();
    logic [SEED_ENTRIES*25-1:0] table_bits;
    for (int i = 0; i < SEED_ENTRIES; i++) begin
      table_bits[25 * i +: 25] = 25'(longint'(32768 + 512 * i) * ((longint'(1) << 23) / longint'(129 + 2 * i))
                                     - (longint'(1) << 31));
    end
    return table_bits;
  endfunction

  localparam logic [SEED_ENTRIES*16-1:0] SEED = seed_table();
  localparam logic [SEED_ENTRIES*25-1:0] BASE = base_table();

  logic [4:0]         top_bit;
  logic [14:0]        mantissa;
  logic [8:0]         mantissa_low;
  logic [24:0]        base;
  logic [15:0]        seed;
  logic [15:0]        seed_error;
  logic signed [24:0] error;
  logic [15:0]        seed_newton;
  logic [28:0]        newton_low;
  logic signed [28:0] newton_high;
  logic signed [42:0] correction;
  logic signed [11:0] correction_high;
  logic [15:0]        quotient;

  // normalize
  always_comb begin
    top_bit = 5'd0;
    for (int b = 0; b < 21; b++) begin
      if (depth[b]) begin
        top_bit = 5'(b);
      end
    end
  end

  always_ff @(posedge clk) begin
    mantissa <= 15'((depth[20:0] << (5'd20 - top_bit)) >> 5);
    shift <= top_bit + 5'd2;
    positive <= !depth[21] && |depth[20:0];
  end

  // seed
  always_ff @(posedge clk) begin
    seed <= SEED[16 * mantissa[14:9] +: 16];
    base <= BASE[25 * mantissa[14:9] +: 25];
    mantissa_low <= mantissa[8:0];
  end

  // m * y0 lies within 2^24 of 2^31, so m * y0 - 2^31 fits 25 bits
  always_ff @(posedge clk) begin
    error <= base + 25'(mantissa_low * seed);
    seed_error <= seed;
  end

  // newton step, y0 * error in two halves
  always_ff @(posedge clk) begin
    newton_low <= seed_error * error[12:0];
    newton_high <= $signed({1'b0, seed_error}) * $signed(error[24:13]);
    seed_newton <= seed_error;
  end

  // y1 = y0 - ceil(y0 * error / 2^31)
  assign correction = 43'(newton_low) + (43'(newton_high) <<< 13);
  assign correction_high = correction[42:31];
  assign quotient = seed_newton - 16'(correction_high) - 16'(correction[30:0] != 31'd0);

  always_ff @(posedge clk) begin
    recip <= quotient;
  end

endmodule
