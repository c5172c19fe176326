module sram_unit_tb;

  localparam int CYCLES = 4000;

  logic       clk = 1'b0;
  logic       enable = 1'b0;
  logic       bist_ce;
  logic       bist_we;
  logic       bist_check;
  logic [7:0] bist_addr;
  logic [1:0] bist_pattern;
  logic       bist_clear;
  int         reads [4];
  int         errors [4];

  always #0.625 clk = ~clk;

  // bist inputs toggle at random, and must not reach a macro
  always @(posedge clk) begin
    bist_ce <= 1'($urandom);
    bist_we <= 1'($urandom);
    bist_check <= 1'($urandom);
    bist_addr <= 8'($urandom);
    bist_pattern <= 2'($urandom);
    bist_clear <= 1'($urandom);
  end

  // wrappers
  logic         ce_256x64, we_256x64;
  logic [7:0]   addr_256x64;
  logic [63:0]  wdata_256x64, rdata_256x64;
  logic         ce_128x64, we_128x64;
  logic [6:0]   addr_128x64;
  logic [63:0]  wdata_128x64, rdata_128x64;
  logic         ce_256x32, we_256x32;
  logic [7:0]   addr_256x32;
  logic [31:0]  wdata_256x32, rdata_256x32;
  logic         ce_64x256, we_64x256;
  logic [5:0]   addr_64x256;
  logic [255:0] wdata_64x256, rdata_64x256;

  sram_256x64 u_blob (
    .clk(clk), .ce(ce_256x64), .we(we_256x64), .addr(addr_256x64), .wdata(wdata_256x64), .rdata(rdata_256x64),
    .scan_en(1'b0),
    .bist_mode(1'b0), .bist_ce(bist_ce), .bist_we(bist_we), .bist_check(bist_check), .bist_addr(bist_addr),
    .bist_pattern(bist_pattern), .bist_clear(bist_clear), .bist_fail()
  );

  sram_128x64 u_track (
    .clk(clk), .ce(ce_128x64), .we(we_128x64), .addr(addr_128x64), .wdata(wdata_128x64), .rdata(rdata_128x64),
    .scan_en(1'b0),
    .bist_mode(1'b0), .bist_ce(bist_ce), .bist_we(bist_we), .bist_check(bist_check), .bist_addr(bist_addr),
    .bist_pattern(bist_pattern), .bist_clear(bist_clear), .bist_fail()
  );

  sram_256x32 u_history (
    .clk(clk), .ce(ce_256x32), .we(we_256x32), .addr(addr_256x32), .wdata(wdata_256x32), .rdata(rdata_256x32),
    .scan_en(1'b0),
    .bist_mode(1'b0), .bist_ce(bist_ce), .bist_we(bist_we), .bist_check(bist_check), .bist_addr(bist_addr),
    .bist_pattern(bist_pattern), .bist_clear(bist_clear), .bist_fail()
  );

  sram_64x256 u_queue (
    .clk(clk), .ce(ce_64x256), .we(we_64x256), .addr(addr_64x256), .wdata(wdata_64x256), .rdata(rdata_64x256),
    .scan_en(1'b0),
    .bist_mode(1'b0), .bist_ce(bist_ce), .bist_we(bist_we), .bist_check(bist_check), .bist_addr(bist_addr),
    .bist_pattern(bist_pattern), .bist_clear(bist_clear), .bist_fail()
  );

  // port checkers
  sram_port_check #(.ADDR_WIDTH(8), .WIDTH(64), .SEED(11)) u_check_blob (
    .clk(clk), .enable(enable), .ce(ce_256x64), .we(we_256x64), .addr(addr_256x64), .wdata(wdata_256x64),
    .rdata(rdata_256x64), .reads(reads[0]), .errors(errors[0])
  );

  sram_port_check #(.ADDR_WIDTH(7), .WIDTH(64), .SEED(12)) u_check_track (
    .clk(clk), .enable(enable), .ce(ce_128x64), .we(we_128x64), .addr(addr_128x64), .wdata(wdata_128x64),
    .rdata(rdata_128x64), .reads(reads[1]), .errors(errors[1])
  );

  sram_port_check #(.ADDR_WIDTH(8), .WIDTH(32), .SEED(13)) u_check_history (
    .clk(clk), .enable(enable), .ce(ce_256x32), .we(we_256x32), .addr(addr_256x32), .wdata(wdata_256x32),
    .rdata(rdata_256x32), .reads(reads[2]), .errors(errors[2])
  );

  sram_port_check #(.ADDR_WIDTH(6), .WIDTH(256), .SEED(14)) u_check_queue (
    .clk(clk), .enable(enable), .ce(ce_64x256), .we(we_64x256), .addr(addr_64x256), .wdata(wdata_64x256),
    .rdata(rdata_64x256), .reads(reads[3]), .errors(errors[3])
  );

  // watchdog
  initial begin
    #100000;
    $fatal(1, "FAIL: watchdog");
  end

  initial begin
    int total_errors;
    repeat (4) @(posedge clk);
    enable = 1'b1;
    repeat (CYCLES) @(posedge clk);
    enable = 1'b0;
    repeat (4) @(posedge clk);

    total_errors = 0;
    foreach (errors[port]) begin
      $display("port %0d: %0d reads, %0d errors", port, reads[port], errors[port]);
      total_errors += errors[port];
      if (reads[port] < CYCLES / 4) begin
        total_errors++;
        $display("port %0d: too few reads", port);
      end
    end
    if (total_errors != 0) begin
      $fatal(1, "FAIL: sram_unit_tb, %0d errors", total_errors);
    end
    $display("PASS: sram_unit_tb");
    $finish;
  end

endmodule
