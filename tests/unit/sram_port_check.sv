module sram_port_check #(
  parameter int ADDR_WIDTH = 8,
  parameter int WIDTH = 64,
  parameter int SEED = 1
) (
  input  logic                  clk,
  input  logic                  enable,
  output logic                  ce,
  output logic                  we,
  output logic [ADDR_WIDTH-1:0] addr,
  output logic [WIDTH-1:0]      wdata,
  input  logic [WIDTH-1:0]      rdata,
  output int                    reads,
  output int                    errors
);

  localparam int DEPTH = 1 << ADDR_WIDTH;

  logic [WIDTH-1:0] reference [DEPTH];
  logic [DEPTH-1:0] written;
  logic [WIDTH-1:0] expected;
  logic             expected_known;

  function automatic logic [WIDTH-1:0] random_word();
    logic [WIDTH-1:0] word;
    for (int part = 0; part < WIDTH; part += 32) begin
      word[part +: 32] = $urandom;
    end
    return word;
  endfunction

  initial begin
    int seed_value;
    seed_value = $urandom(SEED);
    written = '0;
    ce = 1'b0;
    we = 1'b0;
    addr = '0;
    wdata = '0;
    expected_known = 1'b0;
    reads = 0;
    errors = 0;
  end

  // read data must follow the last read and hold through writes and idle
  // cycles
  always @(posedge clk) begin
    if (expected_known && rdata !== expected) begin
      errors <= errors + 1;
      $display("%m: read %h, expected %h", rdata, expected);
    end

    if (ce && !we) begin
      expected_known <= written[addr];
      expected <= reference[addr];
      reads <= reads + 1;
    end
    if (ce && we) begin
      reference[addr] <= wdata;
      written[addr] <= 1'b1;
    end

    if (enable) begin
      ce <= $urandom_range(3) != 0;
      we <= $urandom_range(2) == 0;
      addr <= ADDR_WIDTH'($urandom_range(DEPTH - 1));
      wdata <= random_word();
    end else begin
      ce <= 1'b0;
    end
  end

endmodule
