module mbist_unit_tb;

  localparam int MACROS = 19;
  localparam int LIMIT = 20000;

  // wrapper instance names in fail flag order
  localparam string NAMES [MACROS] = '{
    "u_blob_mem_c0_b0",
    "u_blob_mem_c0_b1",
    "u_blob_mem_c1_b0",
    "u_blob_mem_c1_b1",
    "u_blob_mem_c2_b0",
    "u_blob_mem_c2_b1",
    "u_blob_mem_c3_b0",
    "u_blob_mem_c3_b1",
    "u_track_mem_c0",
    "u_track_mem_c1",
    "u_track_mem_c2",
    "u_track_mem_c3",
    "u_hist_mem_c0",
    "u_hist_mem_c1",
    "u_hist_mem_c2",
    "u_hist_mem_c3",
    "u_queue_mem",
    "u_model_mem_l0",
    "u_model_mem_l1"
  };

  logic              clk = 1'b0;
  logic              rst = 1'b1;
  logic              bist_mode = 1'b0;
  logic              scan_en = 1'b0;
  logic              start = 1'b0;
  logic              bist_ce;
  logic              bist_we;
  logic              bist_check;
  logic              bist_clear;
  logic [7:0]        bist_addr;
  logic [1:0]        bist_pattern;
  logic [MACROS-1:0] fail;
  logic              busy;
  logic              done;
  logic              fail_any;
  logic [MACROS-1:0] fail_flags;
  logic [MACROS-1:0] expected;
  int                errors = 0;
  string             target;
  int                cycle = 0;
  int                last_check = 0;
  int                first_check = -1;
  int                latency = 3;
  logic              seen_fail = 1'b0;
  logic [11:0]       march [$];
  int                step = 0;
  int                gaps = 0;

  always #0.625 clk = ~clk;

  mbist_ctrl #(.MACROS(MACROS)) u_mbist (.*);

  sram_256x64 u_blob_mem_c0_b0 (
    .ce(1'b0), .we(1'b0), .addr('0), .wdata('0), .rdata(), .bist_fail(fail[0]), .*
  );

  sram_256x64 u_blob_mem_c0_b1 (
    .ce(1'b0), .we(1'b0), .addr('0), .wdata('0), .rdata(), .bist_fail(fail[1]), .*
  );

  sram_256x64 u_blob_mem_c1_b0 (
    .ce(1'b0), .we(1'b0), .addr('0), .wdata('0), .rdata(), .bist_fail(fail[2]), .*
  );

  sram_256x64 u_blob_mem_c1_b1 (
    .ce(1'b0), .we(1'b0), .addr('0), .wdata('0), .rdata(), .bist_fail(fail[3]), .*
  );

  sram_256x64 u_blob_mem_c2_b0 (
    .ce(1'b0), .we(1'b0), .addr('0), .wdata('0), .rdata(), .bist_fail(fail[4]), .*
  );

  sram_256x64 u_blob_mem_c2_b1 (
    .ce(1'b0), .we(1'b0), .addr('0), .wdata('0), .rdata(), .bist_fail(fail[5]), .*
  );

  sram_256x64 u_blob_mem_c3_b0 (
    .ce(1'b0), .we(1'b0), .addr('0), .wdata('0), .rdata(), .bist_fail(fail[6]), .*
  );

  sram_256x64 u_blob_mem_c3_b1 (
    .ce(1'b0), .we(1'b0), .addr('0), .wdata('0), .rdata(), .bist_fail(fail[7]), .*
  );

  sram_128x64 u_track_mem_c0 (
    .ce(1'b0), .we(1'b0), .addr('0), .wdata('0), .rdata(), .bist_fail(fail[8]), .*
  );

  sram_128x64 u_track_mem_c1 (
    .ce(1'b0), .we(1'b0), .addr('0), .wdata('0), .rdata(), .bist_fail(fail[9]), .*
  );

  sram_128x64 u_track_mem_c2 (
    .ce(1'b0), .we(1'b0), .addr('0), .wdata('0), .rdata(), .bist_fail(fail[10]), .*
  );

  sram_128x64 u_track_mem_c3 (
    .ce(1'b0), .we(1'b0), .addr('0), .wdata('0), .rdata(), .bist_fail(fail[11]), .*
  );

  sram_256x32 u_hist_mem_c0 (
    .ce(1'b0), .we(1'b0), .addr('0), .wdata('0), .rdata(), .bist_fail(fail[12]), .*
  );

  sram_256x32 u_hist_mem_c1 (
    .ce(1'b0), .we(1'b0), .addr('0), .wdata('0), .rdata(), .bist_fail(fail[13]), .*
  );

  sram_256x32 u_hist_mem_c2 (
    .ce(1'b0), .we(1'b0), .addr('0), .wdata('0), .rdata(), .bist_fail(fail[14]), .*
  );

  sram_256x32 u_hist_mem_c3 (
    .ce(1'b0), .we(1'b0), .addr('0), .wdata('0), .rdata(), .bist_fail(fail[15]), .*
  );

  sram_64x256 u_queue_mem (
    .ce(1'b0), .we(1'b0), .addr('0), .wdata('0), .rdata(), .bist_fail(fail[16]), .*
  );

  sram_128x64 u_model_mem_l0 (
    .ce(1'b0), .we(1'b0), .addr('0), .wdata('0), .rdata(), .bist_fail(fail[17]), .*
  );

  sram_128x64 u_model_mem_l1 (
    .ce(1'b0), .we(1'b0), .addr('0), .wdata('0), .rdata(), .bist_fail(fail[18]), .*
  );

  // expected commands: write, data value, background and address
  function automatic void build_march();
    // element: first write or read value, writes after the read, direction
    int reads [6] = '{-1, 0, 1, 0, 1, 0};
    int writes [6] = '{0, 1, 0, 1, 0, -1};
    bit downs [6] = '{0, 0, 0, 1, 1, 0};
    march.delete();
    for (int background = 0; background < 2; background++) begin
      for (int element = 0; element < 6; element++) begin
        for (int index = 0; index < 256; index++) begin
          int address;
          address = downs[element] ? 255 - index : index;
          if (reads[element] >= 0) begin
            march.push_back({1'b0, 1'(reads[element]), 1'(background), 1'b0, 8'(address)});
          end
          if (writes[element] >= 0) begin
            march.push_back({1'b1, 1'(writes[element]), 1'(background), 1'b0, 8'(address)});
          end
        end
      end
    end
  endfunction

  // every command of a run in order, one a cycle without a gap; the first
  // command comes with the clear
  always @(posedge clk) begin
    int index;
    index = bist_clear ? 0 : step;
    if (bist_ce) begin
      if (index >= march.size()) begin
        check(1'b0, "command after the end of the march");
      end else begin
        check({bist_we, bist_pattern[0], bist_pattern[1], 1'b0, bist_addr} == march[index] && bist_check == !bist_we,
              $sformatf("command %0d: we %b value %b background %b address %0d", index, bist_we, bist_pattern[0],
                        bist_pattern[1], bist_addr));
      end
      step <= index + 1;
    end else begin
      step <= index;
      if (busy && index > 0 && index < march.size()) begin
        gaps <= gaps + 1;
      end
    end
  end

  // compare latency, from the first checked read of address 5 to the flag,
  // and the last checked read of a run; runs without a fault take the
  // latency that the faulty runs measure
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (bist_clear) begin
      first_check <= -1;
      seen_fail <= 1'b0;
    end
    if (bist_check) begin
      last_check <= cycle;
      if (bist_addr == 8'd5 && first_check < 0) begin
        first_check <= cycle;
      end
    end
    if ((fail & expected) != '0 && !seen_fail && first_check >= 0) begin
      seen_fail <= 1'b1;
      latency <= cycle - first_check;
      $display("compare latency %0d cycles from the command", cycle - first_check);
    end
  end

  // watchdog
  initial begin
    #100000;
    $fatal(1, "FAIL: watchdog");
  end

  task automatic check(input logic condition, input string message);
    if (condition !== 1'b1) begin
      errors++;
      $display("error at %0t: %s", $time, message);
    end
  endtask

  task automatic pulse_start();
    start = 1'b1;
    @(posedge clk);
    #0.1;
    start = 1'b0;
  endtask

  task automatic run_march(output int cycles);
    cycles = 0;
    pulse_start();
    cycles = 1;
    check(busy && !done, "run did not start");
    repeat (8) @(posedge clk);
    #0.1;
    cycles += 8;
    check(fail == '0, "fail flags not cleared at start");
    pulse_start();
    cycles++;
    while (!done && cycles < LIMIT) begin
      check(busy, "busy fell before done");
      @(posedge clk);
      #0.1;
      cycles++;
    end
    check(step == march.size() && gaps == 0, $sformatf("%0d commands with %0d gaps", step, gaps));
    check(cycle - last_check >= latency, $sformatf("done %0d cycles after the last check", cycle - last_check));
  endtask

  initial begin
    int cycles;
    int second_cycles;

    build_march();
    expected = '0;
    if ($value$plusargs("bist_corrupt=%s", target)) begin
      foreach (NAMES[macro]) begin
        if (NAMES[macro] == target) begin
          expected[macro] = 1'b1;
        end
      end
      check(expected != '0, {"no macro named ", target});
    end

    // start is ignored outside bist mode
    repeat (8) @(posedge clk);
    #0.1;
    rst = 1'b0;
    check(!$isunknown({busy, done, fail_any, fail_flags, bist_ce, bist_we, bist_check, bist_clear}),
          "control outputs unknown after reset");
    repeat (2) @(posedge clk);
    #0.1;
    pulse_start();
    repeat (4) @(posedge clk);
    #0.1;
    check(!busy && !done && !bist_ce, "start taken outside bist mode");

    // bist mode changes only in reset
    rst = 1'b1;
    bist_mode = 1'b1;
    repeat (8) @(posedge clk);
    #0.1;
    rst = 1'b0;
    check(!busy && !done && fail_flags == '0 && !fail_any, "outputs not clear after reset");
    repeat (4) @(posedge clk);
    #0.1;

    run_march(cycles);
    $display("bist cycles %0d", cycles);
    check(done, "no done within the limit");
    check(fail_flags == expected, $sformatf("fail flags %b, expected %b", fail_flags, expected));
    check(fail_any == (expected != '0), "fail_any wrong");
    repeat (50) @(posedge clk);
    #0.1;
    check(done && !busy && fail_flags == expected, "result not held");

    run_march(second_cycles);
    check(second_cycles == cycles, $sformatf("second run took %0d cycles", second_cycles));
    check(fail_flags == expected, "second run gave another result");

    if (errors != 0) begin
      $fatal(1, "FAIL: mbist_unit_tb, %0d errors", errors);
    end
    $display("PASS: mbist_unit_tb");
    $finish;
  end

endmodule
