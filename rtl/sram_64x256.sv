module sram_64x256 (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [5:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata,
  input  logic         bist_mode,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic         bist_check,
  input  logic [7:0]   bist_addr,
  input  logic [1:0]   bist_pattern,
  input  logic         bist_clear,
  output logic         bist_fail
);

  localparam int DEPTH = 64;
  localparam int ADDR_WIDTH = 6;
  localparam int WIDTH = 256;
  localparam int GROUP_WIDTH = 16;
  localparam int GROUPS = WIDTH / GROUP_WIDTH;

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
  logic                  macro_we;
  logic [ADDR_WIDTH-1:0] macro_addr;
  logic [WIDTH-1:0]      macro_wdata;
  logic                  read_check;
  logic                  expect_even;
  logic                  expect_odd;
  logic [WIDTH-1:0]      expect_word;
  logic [GROUPS-1:0]     group_miss;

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

  fakeram7_64x256 u_macro (
    .clk(clk),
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

  assign expect_word = {(WIDTH / 2){expect_odd, expect_even}};

  // the reduction is split over two cycles so that the macro's access time and
  // the wide xor tree never share one clock period
  always_ff @(posedge clk) begin
    for (int group = 0; group < GROUPS; group++) begin
      group_miss[group] <= read_check & (|(rdata[group * GROUP_WIDTH +: GROUP_WIDTH] ^ expect_word[group * GROUP_WIDTH +: GROUP_WIDTH]));
    end
  end

  always_ff @(posedge clk) begin
    if (command_clear) begin
      bist_fail <= 1'b0;
    end else if (|group_miss) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
