module cells_unit_tb;

  localparam int CYCLES = 2000;

  logic       clk = 1'b0;
  logic       enable = 1'b0;
  logic       scan_enable = 1'b0;
  logic       gclk;
  logic [3:0] sync_in = '0;
  logic [3:0] sync_out;
  logic [3:0] sync_history [2];
  logic [7:0] count = '0;
  logic [7:0] captured;
  logic       expect_edge;
  int         gated_edges = 0;
  int         checked_edges = 0;
  int         errors = 0;

  always #0.625 clk = ~clk;

  cta_sync #(.WIDTH(4)) u_sync (
    .clk(clk),
    .d(sync_in),
    .q(sync_out)
  );

  cta_clock_gate u_gate (
    .clk(clk),
    .en(enable),
    .se(scan_enable),
    .gclk(gclk)
  );

  // a register on the gated clock must take the value that a register on
  // the free clock held before the same edge
  always @(posedge gclk) begin
    captured <= count;
    gated_edges <= gated_edges + 1;
  end

  always @(posedge clk) begin
    count <= count + 8'd1;
    expect_edge <= enable | scan_enable;
    enable <= 1'($urandom);
    scan_enable <= $urandom_range(7) == 0;
    sync_in <= 4'($urandom);
    sync_history[0] <= sync_in;
    sync_history[1] <= sync_history[0];
  end

  // checks half a cycle after each edge
  always @(negedge clk) begin
    checked_edges <= gated_edges;
    if ($time > 10) begin
      if (sync_out !== sync_history[1]) begin
        errors++;
        $display("sync out %h, expected %h", sync_out, sync_history[1]);
      end
      if (expect_edge && captured !== 8'(count - 8'd1)) begin
        errors++;
        $display("gated register took %0d, expected %0d", captured, 8'(count - 8'd1));
      end
      if (gated_edges - checked_edges != int'(expect_edge)) begin
        errors++;
        $display("%0d gated edges in one cycle, expected %0d", gated_edges - checked_edges, expect_edge);
      end
      if (gclk !== 1'b0) begin
        errors++;
        $display("gated clock high while the clock is low");
      end
    end
  end

  // watchdog
  initial begin
    #100000;
    $fatal(1, "FAIL: watchdog");
  end

  initial begin
    int free_edges;
    int edges_before;
    repeat (4) @(posedge clk);
    edges_before = gated_edges;
    free_edges = 0;
    repeat (CYCLES) begin
      @(posedge clk);
      free_edges++;
    end
    #0.1;
    $display("%0d of %0d clock edges passed the gate", gated_edges - edges_before, free_edges);
    if (gated_edges - edges_before < CYCLES / 3 || gated_edges - edges_before > CYCLES * 3 / 4) begin
      errors++;
    end
    if (errors != 0) begin
      $fatal(1, "FAIL: cells_unit_tb, %0d errors", errors);
    end
    $display("PASS: cells_unit_tb");
    $finish;
  end

endmodule
