package macro_clock_count_table;

  bit header_printed = 1'b0;

  function automatic void header(real from_ns, real to_ns, real period_ns);
    if (!header_printed) begin
      header_printed = 1'b1;
      $display("MACRO_COUNT_WINDOW %0.3f %0.3f %0.4f", from_ns, to_ns, period_ns);
      $display("MACRO_COUNT %-48s %10s %10s %8s %8s %10s %10s", "macro", "edges", "enabled", "unknown", "glitches",
               "run_edges", "x_ce_ns");
    end
  endfunction

endpackage

module macro_clock_count (
  input logic clk,
  input logic ce_in
);

  function automatic real plusarg(string format, real fallback);
    real value;
    return $value$plusargs(format, value) ? value : fallback;
  endfunction

  // window in ns from +macro_count_from_ns and +macro_count_to_ns, else the
  // whole run; the bench's +period_ns turns chip-enable time into cycles. Set
  // where declared, so that the changes at time 0 already see the window.
  real     from_ns = plusarg("macro_count_from_ns=%f", 0.0);
  real     to_ns = plusarg("macro_count_to_ns=%f", -1.0);
  real     period_ns = plusarg("period_ns=%f", 1.25);
  realtime window_from = from_ns * 1ns;
  realtime window_to = to_ns * 1ns;

  function automatic bit in_window(realtime moment);
    return moment >= window_from && (to_ns < 0.0 || moment < window_to);
  endfunction

  // rising edges at the clock pin, a zero-width pulse taken back at its fall,
  // because a simulation without cell delays can pulse a gated clock within
  // one time step and activity from value changes never sees it
  longint  edges = 0;
  longint  run_edges = 0;
  longint  unknown = 0;
  longint  glitches = 0;
  logic    clock_before = 1'bx;
  realtime rise = -1.0;

  always @(clk) begin
    if (clock_before === 1'b0 && clk === 1'b1) begin
      rise = $realtime;
      run_edges = run_edges + 1;
      if (in_window(rise)) begin
        edges = edges + 1;
      end
    end else if (clock_before === 1'b1 && clk === 1'b0) begin
      if ($realtime == rise) begin
        run_edges = run_edges - 1;
        if (in_window(rise)) begin
          edges = edges - 1;
          glitches = glitches + 1;
        end
      end
    end else if (clock_before !== clk && in_window($realtime)) begin
      unknown = unknown + 1;
    end
    clock_before = clk;
  end

  // time with the chip enable high inside the window
  realtime enable_high = 0.0;
  realtime enable_unknown = 0.0;
  realtime enable_since = 0.0;
  logic    enable_before = 1'bx;

  function automatic realtime overlap(realtime earlier, realtime later);
    realtime first;
    realtime last;
    first = earlier > window_from ? earlier : window_from;
    last = to_ns >= 0.0 && later > window_to ? window_to : later;
    return last > first ? last - first : 0.0;
  endfunction

  task automatic close_enable(realtime moment);
    if (enable_before === 1'b1) begin
      enable_high = enable_high + overlap(enable_since, moment);
    end else if (enable_before !== 1'b0) begin
      enable_unknown = enable_unknown + overlap(enable_since, moment);
    end
    enable_since = moment;
  endtask

  always @(ce_in) begin
    close_enable($realtime);
    enable_before = ce_in;
  end

  final begin
    close_enable($realtime);
    macro_clock_count_table::header(from_ns, to_ns < 0.0 ? $realtime / 1ns : to_ns, period_ns);
    $display("MACRO_COUNT %-48s %10d %10d %8d %8d %10d %10.3f", $sformatf("%m"), edges,
             longint'(enable_high / (period_ns * 1ns)), unknown, glitches, run_edges, enable_unknown / 1ns);
  end

endmodule

bind fakeram_256x64 macro_clock_count u_macro_clock_count (
  .clk(clk),
  .ce_in(ce_in)
);

bind fakeram7_128x64 macro_clock_count u_macro_clock_count (
  .clk(clk),
  .ce_in(ce_in)
);

bind fakeram7_256x32 macro_clock_count u_macro_clock_count (
  .clk(clk),
  .ce_in(ce_in)
);

bind fakeram7_64x256 macro_clock_count u_macro_clock_count (
  .clk(clk),
  .ce_in(ce_in)
);
