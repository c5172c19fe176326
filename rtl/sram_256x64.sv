module sram_256x64 (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata,
  input  logic        scan_en,
  input  logic        bist_mode,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic        bist_check,
  input  logic [7:0]  bist_addr,
  input  logic [1:0]  bist_pattern,
  input  logic        bist_clear,
  output logic        bist_fail
);

  localparam int DEPTH = 256;
  localparam int ADDR_WIDTH = 8;
  localparam int WIDTH = 64;

  logic                  in_range;
  logic                  command_ce;
  logic                  command_we;
  logic                  command_check;
  logic [ADDR_WIDTH-1:0] command_addr;
  logic [1:0]            command_pattern;
  logic                  command_clear;
  logic                  even_bit;
  logic                  odd_bit;
  logic [WIDTH-1:0]      bist_word;
  logic                  macro_ce;
  logic                  macro_clock;
  logic                  macro_we;
  logic [ADDR_WIDTH-1:0] macro_addr;
  logic [WIDTH-1:0]      macro_wdata;
  logic                  read_check;
  logic                  expect_even;
  logic                  expect_odd;
  logic [WIDTH/2-1:0]    even_read;
  logic [WIDTH/2-1:0]    odd_read;
  logic                  even_miss;
  logic                  odd_miss;

  // bist command stage
  assign in_range = int'(bist_addr) < DEPTH;

  always_ff @(posedge clk) begin
    command_ce <= bist_ce & in_range;
    command_we <= bist_we;
    command_check <= bist_check & in_range;
    command_addr <= bist_addr[ADDR_WIDTH-1:0];
    command_pattern <= bist_pattern;
    command_clear <= bist_clear;
  end

  // background word
  assign even_bit = command_pattern[0] ^ (command_pattern[1] & command_addr[0]);
  assign odd_bit = command_pattern[0] ^ (command_pattern[1] & ~command_addr[0]);
  assign bist_word = {(WIDTH / 2){odd_bit, even_bit}};

  // input multiplexers
  assign macro_ce = bist_mode ? command_ce : ce;
  assign macro_we = bist_mode ? command_we : we;
  assign macro_addr = bist_mode ? command_addr : addr;
  assign macro_wdata = bist_mode ? bist_word : wdata;

  // the macro is clocked only in cycles that select it
  cta_macro_clock_gate u_clock_gate (
    .clk(clk),
    .en(macro_ce),
    .se(scan_en),
    .gclk(macro_clock)
  );

  // in the high phase the gated clock is high exactly when the cycle selected the macro
  assert property (@(negedge clk) disable iff (scan_en !== 1'b0)
    !$isunknown($past(macro_ce)) |-> $past(macro_ce) == macro_clock);

  fakeram_256x64 u_macro (
    .clk(macro_clock),
    .ce_in(macro_ce),
    .we_in(macro_we),
    .addr_in(macro_addr),
    .wd_in(macro_wdata),
    .rd_out(rdata)
  );

  // read compare
  always_ff @(posedge clk) begin
    read_check <= command_check;
    expect_even <= even_bit;
    expect_odd <= odd_bit;
  end

  always_comb begin
    for (int pair = 0; pair < WIDTH / 2; pair++) begin
      even_read[pair] = rdata[2 * pair];
      odd_read[pair] = rdata[2 * pair + 1];
    end
  end

  // every even bit expects one value and every odd bit the other, so each
  // half compares as an and or an or, and the expected bits drive two gates
  // instead of an xor on every bit
  assign even_miss = expect_even ? !(&even_read) : |even_read;
  assign odd_miss = expect_odd ? !(&odd_read) : |odd_read;

  always_ff @(posedge clk) begin
    if (command_clear) begin
      bist_fail <= 1'b0;
    end else if (read_check && (even_miss || odd_miss)) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
