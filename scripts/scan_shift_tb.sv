module scan_shift_tb;

  // unit and precision are declared in the module, because a `timescale left by an earlier file, such as the
  // kit's 1ns/10ps, would round a 0.625 ns half period to 0.63 ns
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 16;
  localparam int MAX_BITS = 8192;
  localparam int MIN_MATCH = 32;

  logic         clk;
  logic         aclk;
  logic         rst_n;
  logic         aresetn;
  logic         dsp_pose_valid;
  logic         dsp_pose_ready;
  logic [255:0] dsp_pose_data;
  logic         dsp_result_valid;
  logic         dsp_result_ready;
  logic [255:0] dsp_result_data;
  logic         blob_valid;
  logic         blob_ready;
  logic [1:0]   blob_camera;
  logic [63:0]  blob_data;
  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [11:0]  s_axi_awaddr;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [11:0]  s_axi_araddr;
  logic         s_axi_rvalid;
  logic         s_axi_rready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         irq;
  logic         bist_mode;
  logic         bist_done;
  logic         bist_fail;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;
  logic         scan_en;
  logic         scan_mode;

  // the derivative's bench define picks its top
`ifdef MAPUTO_CTA_X2
  maputo_cta_x2 dut (.*);
`else
  maputo_cta dut (.*);
`endif

  int    length [CHAINS];
  bit    inverting [CHAINS];
  bit    pattern [CHAINS][MAX_BITS];
  logic  observed [CHAINS][MAX_BITS];
  int    cycles;
  real   period_ns;

  // both clocks at the shift period, rising edges aligned
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 10.0;
    end
    clk = 1'b0;
    aclk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
      aclk = ~aclk;
    end
  end

  // clock periods as simulated
  initial begin
    realtime rise;
    $timeformat(-9, 3, " ns", 0);
    @(posedge clk);
    rise = $realtime;
    @(posedge clk);
    $display("CLOCK clk period %t", $realtime - rise);
  end

  initial begin
    realtime rise;
    @(posedge aclk);
    rise = $realtime;
    @(posedge aclk);
    $display("CLOCK aclk period %t", $realtime - rise);
  end

  function automatic void read_chains();
    string path;
    int    file;
    int    chain;
    int    bits;
    int    parity;
    int    found;
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "no +chains=FILE");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot read %s", path);
    end
    for (int index = 0; index < CHAINS; index++) begin
      length[index] = 0;
    end
    while (!$feof(file)) begin
      found = $fscanf(file, "%d %d %d\n", chain, bits, parity);
      if (found != 3) begin
        break;
      end
      if (chain < 0 || chain >= CHAINS || bits < 1 || 2 * bits + 64 > MAX_BITS) begin
        $fatal(1, "bad chain line: %0d %0d %0d", chain, bits, parity);
      end
      length[chain] = bits;
      inverting[chain] = parity != 0;
    end
    $fclose(file);
    for (int index = 0; index < CHAINS; index++) begin
      if (length[index] == 0) begin
        $fatal(1, "chain %0d is missing from %s", index, path);
      end
    end
  endfunction

  // a different pseudo-random stream on every chain, so that crossed chains are seen too
  function automatic void make_patterns();
    bit [31:0] state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h2545_f491 ^ (32'h9e37_79b9 * (chain + 1));
      for (int bit_index = 0; bit_index < MAX_BITS; bit_index++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[chain][bit_index] = state[0];
      end
    end
  endfunction

  // the delay and inversion that the output stream shows, for the report of a failing chain
  function automatic string reading(int chain);
    int matched;
    bit agrees;
    for (int delay = 1; delay < cycles - MIN_MATCH; delay++) begin
      for (int parity = 0; parity < 2; parity++) begin
        matched = 0;
        agrees = 1'b1;
        for (int index = delay; index < cycles; index++) begin
          if ($isunknown(observed[chain][index])) begin
            continue;
          end
          if (observed[chain][index] !== (pattern[chain][index - delay] ^ parity[0])) begin
            agrees = 1'b0;
            break;
          end
          matched++;
        end
        if (agrees && matched >= MIN_MATCH) begin
          return $sformatf("reads as length %0d, %s", delay, parity ? "inverting" : "non-inverting");
        end
      end
    end
    for (int other = 0; other < CHAINS; other++) begin
      if (other == chain) begin
        continue;
      end
      for (int parity = 0; parity < 2; parity++) begin
        matched = 0;
        agrees = 1'b1;
        for (int index = length[other]; index < cycles; index++) begin
          if ($isunknown(observed[chain][index])) begin
            continue;
          end
          if (observed[chain][index] !== (pattern[other][index - length[other]] ^ parity[0])) begin
            agrees = 1'b0;
            break;
          end
          matched++;
        end
        if (agrees && matched >= MIN_MATCH) begin
          return $sformatf("shows the stream of scan_in[%0d]", other);
        end
      end
    end
    return "matches no delay of its own stream";
  endfunction

  initial begin
    int longest;
    int failed;
    int wrong;
    int unknown;
    int first;
    logic expected;

    read_chains();
    make_patterns();
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = length[chain] > longest ? length[chain] : longest;
    end
    cycles = 2 * longest + 64;

    // functional inputs held, resets asserted, test mode pins static
    rst_n = 1'b0;
    aresetn = 1'b0;
    dsp_pose_valid = 1'b0;
    dsp_pose_data = '0;
    dsp_result_ready = 1'b0;
    blob_valid = 1'b0;
    blob_camera = '0;
    blob_data = '0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_rready = 1'b0;
    bist_mode = 1'b0;
    scan_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;

    // inputs change on falling edges, after the output of the last rising edge is read
    for (int index = 0; index < cycles; index++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][index] = scan_out[chain];
        scan_in[chain] = pattern[chain][index];
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      wrong = 0;
      unknown = 0;
      first = -1;
      for (int index = length[chain]; index < cycles; index++) begin
        expected = pattern[chain][index - length[chain]] ^ inverting[chain];
        if ($isunknown(observed[chain][index])) begin
          unknown++;
        end else if (observed[chain][index] !== expected) begin
          wrong++;
        end
        if (first < 0 && observed[chain][index] !== expected) begin
          first = index - length[chain];
        end
      end
      if (wrong == 0 && unknown == 0) begin
        $display("CHAIN %0d PASS length %0d %s, %0d bits shifted through", chain, length[chain],
                 inverting[chain] ? "inverting" : "non-inverting", cycles - length[chain]);
      end else begin
        failed++;
        $display("CHAIN %0d FAIL length %0d %s: %0d of %0d bits wrong and %0d unknown from bit %0d; %s", chain,
                 length[chain], inverting[chain] ? "inverting" : "non-inverting", wrong, cycles - length[chain], unknown,
                 first, reading(chain));
      end
    end

    if (failed == 0) begin
      $display("SCAN SHIFT PASS %0d chains, %0d cycles at %0.1f ns", CHAINS, cycles, period_ns);
    end else begin
      $display("SCAN SHIFT FAIL %0d of %0d chains", failed, CHAINS);
    end
    $finish;
  end

endmodule
