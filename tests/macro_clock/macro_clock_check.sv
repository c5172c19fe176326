package macro_clock_table;

  bit header_printed = 1'b0;

  function automatic void header();
    if (!header_printed) begin
      header_printed = 1'b1;
      $display("MACRO_CLOCK %-48s %10s %10s %10s %8s %s", "wrapper", "edges", "enabled", "idle", "missed", "result");
    end
  endfunction

endpackage

module macro_clock_check (
  input logic clk,
  input logic gated_clock,
  input logic chip_enable,
  input logic scan_en
);

  // rising edges of the macro clock, clock cycles with the chip enable high,
  // and cycles with it low in which no edge came. Cycles with scan_en high or
  // the chip enable unknown, before the first reset, are left out, edges and
  // all.
  longint edges = 0;
  longint enabled = 0;
  longint idle = 0;

  // cycles whose edge count differs from their chip enable
  longint missed = 0;
  int     reported = 0;

  // a cycle runs from one falling edge of clk to the next, so it holds the
  // low phase, the rising edge and the high phase of its access
  int   cycle_edges = 0;
  logic cycle_enable = 1'b0;
  bit   cycle_counted = 1'b0;

  always @(posedge gated_clock) begin
    cycle_edges = cycle_edges + 1;
  end

  always @(posedge clk) begin
    cycle_enable = chip_enable;
    cycle_counted = scan_en === 1'b0 && !$isunknown(chip_enable);
  end

  always @(negedge clk) begin
    if (cycle_counted) begin
      edges = edges + cycle_edges;
      enabled = enabled + (cycle_enable ? 1 : 0);
      if (cycle_edges != (cycle_enable ? 1 : 0)) begin
        missed = missed + 1;
        if (reported < 4) begin
          reported = reported + 1;
          $error("%m: %0d macro clock edges in a cycle with the chip enable %b", cycle_edges, cycle_enable);
        end
      end else if (!cycle_enable) begin
        idle = idle + 1;
      end
    end
    cycle_edges = 0;
    cycle_counted = 1'b0;
  end

  final begin
    macro_clock_table::header();
    $display("MACRO_CLOCK %-48s %10d %10d %10d %8d %s", $sformatf("%m"), edges, enabled, idle, missed,
             edges == enabled && missed == 0 ? "pass" : "FAIL");
    if (edges != enabled) begin
      $error("%m: %0d macro clock edges against %0d cycles with the chip enable high", edges, enabled);
    end
  end

endmodule

bind sram_256x64 macro_clock_check u_macro_clock_check (
  .clk(clk),
  .gated_clock(macro_clock),
  .chip_enable(macro_ce),
  .scan_en(scan_en)
);

bind sram_128x64 macro_clock_check u_macro_clock_check (
  .clk(clk),
  .gated_clock(macro_clock),
  .chip_enable(macro_ce),
  .scan_en(scan_en)
);

bind sram_256x32 macro_clock_check u_macro_clock_check (
  .clk(clk),
  .gated_clock(macro_clock),
  .chip_enable(macro_ce),
  .scan_en(scan_en)
);

bind sram_64x256 macro_clock_check u_macro_clock_check (
  .clk(clk),
  .gated_clock(macro_clock),
  .chip_enable(macro_ce),
  .scan_en(scan_en)
);
