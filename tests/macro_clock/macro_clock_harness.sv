module macro_clock_harness;

  maputo_cta_tb bench ();

  // +gate_held=open forces the track table's gate enable high from the start
  // of the run, and +gate_held=closed forces it low in four accesses after
  // the bench has settled, from the low phase before each edge. The
  // latch inside the gate cell is forced, not the enable pin, because a force
  // on a port can reach the chip enable that drives it and the macro would
  // then be accessed in step with its clock.
  string held;
  int    accesses;

  initial begin
    if ($value$plusargs("gate_held=%s", held)) begin
      if (held == "open") begin
        force bench.dut.u_track_mem_c0.u_clock_gate.u_cell.enable = 1'b1;
        $display("gate enable of u_track_mem_c0 held open");
      end else if (held == "closed") begin
        wait (bench.settled === 1'b1);
        accesses = 0;
        while (accesses < 4) begin
          @(negedge bench.clk);
          if (bench.dut.u_track_mem_c0.macro_ce === 1'b1) begin
            force bench.dut.u_track_mem_c0.u_clock_gate.u_cell.enable = 1'b0;
            accesses++;

            // released in the high phase, while the latch is closed, so that it
            // takes the enable pin again from the next falling edge
            @(posedge bench.clk);
            release bench.dut.u_track_mem_c0.u_clock_gate.u_cell.enable;
          end
        end
        $display("gate enable of u_track_mem_c0 held closed in 4 accesses");
      end else begin
        $error("+gate_held takes open or closed, not %s", held);
      end
    end
  end

endmodule
