module macro_gate_open_harness;

  maputo_cta_tb bench ();

  // the gate latch of the wrapper named by OPEN_WRAPPER is forced high from
  // the start, which clocks the macro as its enable pin stuck at 1 would
  initial begin
    force bench.dut.`OPEN_WRAPPER.u_clock_gate.u_cell.enable = 1'b1;
    $display("gate enable of %s held open", `"`OPEN_WRAPPER`");
  end

endmodule
