module maputo_cta_tb;

  // register map
  localparam logic [11:0] REG_VERSION = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_EVENTS = 12'h008;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h00c;
  localparam logic [11:0] REG_GATE = 12'h010;
  localparam logic [11:0] REG_INLIER_THRESH = 12'h014;
  localparam logic [11:0] REG_ID_DECODE = 12'h018;
  localparam logic [11:0] REG_LED_COUNT = 12'h01c;
  localparam logic [11:0] REG_MODEL_XY = 12'h020;
  localparam logic [11:0] REG_MODEL_Z = 12'h024;
  localparam logic [11:0] REG_MODEL_WRITE = 12'h028;
  localparam logic [11:0] REG_BIST_CTRL = 12'h02c;
  localparam logic [11:0] REG_BIST_FAIL = 12'h030;
  localparam logic [11:0] REG_FOCAL = 12'h040;
  localparam logic [11:0] REG_CENTRE = 12'h044;
  localparam logic [11:0] REG_FRAME = 12'h060;
  localparam logic [11:0] REG_CODE = 12'h100;

  localparam logic [31:0] VERSION_VALUE = 32'h43540100;
  localparam logic [31:0] GATE_RESET = 32'd102400;
  localparam logic [31:0] INLIER_THRESH_RESET = 32'd2304;
  localparam logic [31:0] ID_DECODE_RESET = 32'h0000_0404;
  localparam logic [31:0] STATUS_IDLE = 32'h0000_0401;
  localparam logic [31:0] STATUS_IDLE_MASK = 32'h0000_07cf;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam int CORE_RESET_CYCLES = 8;
  localparam int AXI_RESET_CYCLES = 4;
  // edges after a core reset, edge 0 being the first clk edge that samples
  // rst_n high: the data ports' ready registers load 1 at READY_EDGE, and the
  // AXI slave's at the first aclk edge from AXI_OPEN_EDGE on
  localparam int READY_EDGE = 133;
  localparam int AXI_OPEN_EDGE = 134;
  // fixed latencies of the pose path: from the edge that takes a pose to the
  // first lane's first model read, and from a pose's last inlier decision to
  // the edge that transfers its score beat
  localparam int ACCEPT_TO_READ = 7;
  localparam int DECISION_TO_SCORE = 4;

  // the derivative's bench define picks its top, which has two projection lanes
`ifdef MAPUTO_CTA_X2
  localparam int DUT_LANES = 2;
`else
  localparam int DUT_LANES = 1;
`endif

  localparam int ERROR_LIMIT = 20;
  localparam int AXI_TIMEOUT = 4000;
  localparam int CASE_TIMEOUT = 100000;

  // inlier, stale and late fields of a score beat
  localparam logic [255:0] SCORE_RESULT_FIELDS = {200'd0, 17'h1ffff, 39'd0};

  localparam int READY_HIGH = 0;
  localparam int READY_MOSTLY = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_LOW = 3;

  // ports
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

`ifdef MAPUTO_CTA_X2
  maputo_cta_x2 dut (
`else
  maputo_cta dut (
`endif
    .clk(clk),
    .aclk(aclk),
    .rst_n(rst_n),
    .aresetn(aresetn),
    .dsp_pose_valid(dsp_pose_valid),
    .dsp_pose_ready(dsp_pose_ready),
    .dsp_pose_data(dsp_pose_data),
    .dsp_result_valid(dsp_result_valid),
    .dsp_result_ready(dsp_result_ready),
    .dsp_result_data(dsp_result_data),
    .blob_valid(blob_valid),
    .blob_ready(blob_ready),
    .blob_camera(blob_camera),
    .blob_data(blob_data),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .irq(irq),
    .bist_mode(bist_mode),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .scan_en(scan_en),
    .scan_mode(scan_mode)
  );

  // run settings
  real   period_ns = 1.25;
  string test_name = "workload";
  string part_name = "";
  string case_dir = "tests/cases";
  int    errors = 0;
  string first_error = "";

  // stimulus state
  int unsigned random_state = 32'h2545f491;
  int          blob_gap_percent = 20;
  int          pose_gap_percent = 20;
  int          pose_phase = -1;
  int          ready_mode = READY_HIGH;
  bit          axi_random_delays = 1'b0;
  bit          scramble_inputs = 1'b0;
  logic [65:0] blob_queue [$];
  logic [255:0] pose_queue [$];

  // expected and received beats
  logic [255:0] expected_observations [4][$];
  logic [255:0] expected_poses [$];
  logic [255:0] expected_pose_masks [$];
  bit          observation_done [int];
  int          scores_received = 0;
  int          beats_received = 0;
  int          open_group = 0;
  int          open_camera = 0;
  bit          repeat_check = 1'b0;
  bit          repeat_reference_valid = 1'b0;
  logic [16:0] repeat_reference = '0;
  real         pose_accept_ns [$];
  real         score_ns [$];
  logic [255:0] received_poses [$];
  bit          scene_capture = 1'b0;

  // case bookkeeping
  bit          case_abort = 1'b0;
  int          case_expected_scores = 0;
  logic [255:0] case_last_pose = '0;
  logic [255:0] case_poses [$];
  logic [31:0] case_led_count = '0;
  bit          case_frame_seen [4];
  logic [15:0] case_frame_last [4];

  // monitor state
  int          clk_edges = 0;
  int          low_edges = 0;
  int          high_edges = 0;
  bit          core_reset_acted = 1'b0;
  bit          ports_closed = 1'b0;
  bit          axi_closed = 1'b0;
  bit          axi_opened = 1'b0;
  real         axi_open_ns = 0.0;
  bit          axi_reset_acted = 1'b0;
  bit          axi_reset_before = 1'b0;
  logic        aresetn_sampled = 1'b0;
  bit          settled = 1'b0;
  bit          blob_taken = 1'b0;
  bit          pose_taken = 1'b0;
  bit          result_stalled = 1'b0;
  logic [255:0] result_stalled_data = '0;
  bit          b_stalled = 1'b0;
  logic [1:0]  b_stalled_resp = '0;
  bit          r_stalled = 1'b0;
  logic [33:0] r_stalled_beat = '0;
  int          aw_open = 0;
  int          w_open = 0;
  int          ar_open = 0;
  logic [31:0] irq_enable_shadow = '0;
  int          irq_settle = 0;
  bit          awaiting_ready = 1'b0;
  int          reopenings = 0;
  int          latest_reopening = -100;
  real         ready_rise_ns = 0.0;

  // axi master state
  bit          axi_busy = 1'b0;
  real         axi_accept_ns = 0.0;
  real         axi_present_ns = 0.0;
  bit          case_waiting = 1'b0;
  bit          case_running = 1'b0;
  real         core_release_ns = 0.0;

  // helpers
  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_LIMIT) begin
      $display("ERROR at %0.3f ns: %s", $realtime, message);
    end
    if (errors == 1) begin
      first_error = message;
    end
  endfunction

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors, first: %s", errors, first_error);
    end
    $finish;
  endtask

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit chance(int percent);
    return int'(random_word() % 100) < percent;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % unsigned'(high - low + 1));
  endfunction

  function automatic int cycles_between(real earlier, real later);
    return int'((later - earlier) / period_ns);
  endfunction

  function automatic logic [255:0] score_beat(logic [255:0] pose, int inliers, int stale, bit late);
    logic [255:0] beat;
    beat = '0;
    beat[3:0] = 4'd2;
    beat[5:4] = pose[205:204];
    beat[6] = pose[206];
    beat[22:7] = pose[223:208];
    beat[38:23] = pose[239:224];
    beat[46:39] = 8'(inliers);
    beat[54:47] = 8'(stale);
    beat[55] = late;
    beat[56] = pose[207];
    return beat;
  endfunction

  function automatic logic [255:0] empty_observation_beat(int camera, logic [15:0] frame);
    logic [255:0] beat;
    beat = '0;
    beat[3:0] = 4'd1;
    beat[5:4] = 2'(camera);
    beat[21:6] = frame;
    beat[22] = 1'b1;
    return beat;
  endfunction

  function automatic logic [63:0] random_blob();
    logic [63:0] record;
    record = {random_word(), random_word()};
    record[63] = 1'b0;
    return record;
  endfunction

  function automatic logic [63:0] end_of_frame(logic [15:0] frame);
    logic [63:0] record;
    record = '0;
    record[63] = 1'b1;
    record[15:0] = frame;
    return record;
  endfunction

  function automatic bit expectations_empty();
    for (int camera = 0; camera < 4; camera++) begin
      if (expected_observations[camera].size() != 0) begin
        return 1'b0;
      end
    end
    return expected_poses.size() == 0;
  endfunction

  function automatic void clear_expectations();
    for (int camera = 0; camera < 4; camera++) begin
      expected_observations[camera].delete();
    end
    expected_poses.delete();
    expected_pose_masks.delete();
    observation_done.delete();
    scores_received = 0;
    open_group = 0;
    repeat_check = 1'b0;
    repeat_reference_valid = 1'b0;
  endfunction

  function automatic void expect_pose_beat(logic [255:0] beat, logic [255:0] mask);
    expected_poses.push_back(beat);
    expected_pose_masks.push_back(mask);
  endfunction

  // clocks
  initial begin : clocks
    clk = 1'b0;
    aclk = 1'b0;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      aclk = !aclk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // result beats
  function automatic void receive_beat(logic [255:0] beat);
    logic [255:0] expected;
    logic [255:0] mask;
    int camera;
    beats_received++;
    case (beat[3:0])
      4'd1: begin
        camera = int'(beat[5:4]);
        if (open_group == 2 || (open_group == 1 && open_camera != camera)) begin
          fail($sformatf("observation beat of camera %0d inside another group", camera));
        end
        open_group = beat[22] ? 0 : 1;
        open_camera = camera;
        if (expected_observations[camera].size() == 0) begin
          fail($sformatf("unexpected observation beat of camera %0d: %h", camera, beat));
        end else begin
          expected = expected_observations[camera].pop_front();
          if (beat !== expected) begin
            fail($sformatf("observation beat of camera %0d differs\n  expected %h\n  received %h", camera, expected, beat));
          end
        end
        if (beat[22]) begin
          observation_done[camera * 65536 + int'(beat[21:6])] = 1'b1;
        end
      end
      4'd2, 4'd3: begin
        if (open_group == 1) begin
          fail("pose beat inside an observation group");
        end
        open_group = beat[3:0] == 4'd3 ? 2 : 0;
        received_poses.push_back(beat);
        if (beat[3:0] == 4'd2) begin
          scores_received++;
          score_ns.push_back($realtime);
        end
        if (scene_capture) begin
          // kept in received_poses for the scene's own check
        end else if (expected_poses.size() == 0) begin
          fail($sformatf("unexpected pose beat: %h", beat));
        end else begin
          expected = expected_poses.pop_front();
          mask = expected_pose_masks.pop_front();
          if ((beat & mask) !== (expected & mask)) begin
            fail($sformatf("pose beat differs\n  expected %h\n  received %h", expected, beat));
          end
          if (repeat_check && beat[3:0] == 4'd2) begin
            if (!repeat_reference_valid) begin
              repeat_reference = beat[55:39];
              repeat_reference_valid = 1'b1;
            end else if (beat[55:39] !== repeat_reference) begin
              fail($sformatf("a repeated pose scored %h, the first copy %h", beat[55:39], repeat_reference));
            end
          end
        end
      end
      default: begin
        fail($sformatf("result beat of unknown type: %h", beat));
      end
    endcase
  endfunction

  // monitors on the clk edge; every other clk edge is an aclk edge
  always @(posedge clk) begin : monitor
    bit aclk_edge;
    clk_edges++;
    aclk_edge = clk_edges[0];

    // core reset window
    if (rst_n !== 1'b1) begin
      low_edges++;
      high_edges = 0;
      if (low_edges >= 4) begin
        core_reset_acted = 1'b1;
      end
    end else begin
      low_edges = 0;
      if (high_edges < 1000000) begin
        high_edges++;
      end
    end
    ports_closed = core_reset_acted && ((rst_n !== 1'b1 && low_edges >= 4) || (rst_n === 1'b1 && high_edges <= READY_EDGE + 1));
    if (rst_n !== 1'b1) begin
      axi_opened = 1'b0;
    end
    axi_closed = core_reset_acted && ((rst_n !== 1'b1 && low_edges >= CORE_RESET_CYCLES) || (rst_n === 1'b1 && !axi_opened));
    if (rst_n !== 1'b1 && low_edges == 4) begin
      irq_enable_shadow = '0;
      irq_settle = 0;
    end

    // data ports closed in reset and initialization
    if (ports_closed) begin
      assert (blob_ready === 1'b0) else fail("blob_ready high while the core is in reset or initializing");
      assert (dsp_pose_ready === 1'b0) else fail("dsp_pose_ready high while the core is in reset or initializing");
      assert (dsp_result_valid === 1'b0) else fail("dsp_result_valid high while the core is in reset or initializing");
    end
    if (core_reset_acted && rst_n === 1'b1 && high_edges == READY_EDGE + 2) begin
      assert (blob_ready === 1'b1 && dsp_pose_ready === 1'b1)
        else fail($sformatf("blob_ready or dsp_pose_ready not high in the cycle after edge %0d of the release", READY_EDGE));
    end

    // result port
    if (core_reset_acted && !ports_closed) begin
      if (result_stalled) begin
        assert (dsp_result_valid === 1'b1 && dsp_result_data === result_stalled_data)
          else fail("dsp_result_valid or dsp_result_data changed while dsp_result_ready was low");
      end
      if (dsp_result_valid === 1'b1 && dsp_result_ready === 1'b1) begin
        receive_beat(dsp_result_data);
      end
    end
    result_stalled = core_reset_acted && dsp_result_valid === 1'b1 && dsp_result_ready === 1'b0;
    result_stalled_data = dsp_result_data;

    // data input handshakes
    blob_taken = blob_valid === 1'b1 && blob_ready === 1'b1;
    pose_taken = dsp_pose_valid === 1'b1 && dsp_pose_ready === 1'b1;
    if (pose_taken) begin
      pose_accept_ns.push_back($realtime);
    end
    if (rst_n !== 1'b1 && low_edges == 4) begin
      awaiting_ready = 1'b1;
    end else if (awaiting_ready && rst_n === 1'b1 && dsp_pose_ready === 1'b1) begin
      ready_rise_ns = $realtime;
      awaiting_ready = 1'b0;
    end

    // four-state check of the control outputs
    if (settled) begin
      assert (!$isunknown({blob_ready, dsp_pose_ready, dsp_result_valid})) else fail("a data port control output is unknown");
      if (dsp_result_valid === 1'b1) begin
        assert (!$isunknown(dsp_result_data)) else fail("dsp_result_data is unknown while valid");
      end
    end

    if (aclk_edge) begin
      aresetn_sampled = aresetn;
      if (aresetn !== 1'b1) begin
        axi_reset_acted = 1'b1;
      end

      if (settled) begin
        assert (!$isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid, irq, bist_done, bist_fail}))
          else fail("an AXI, interrupt or BIST control output is unknown");
        if (s_axi_bvalid === 1'b1) begin
          assert (!$isunknown(s_axi_bresp)) else fail("BRESP is unknown while BVALID");
        end
        if (s_axi_rvalid === 1'b1) begin
          assert (!$isunknown({s_axi_rresp, s_axi_rdata})) else fail("RDATA or RRESP is unknown while RVALID");
        end
      end

      if (axi_reset_acted && core_reset_acted) begin
        if (axi_reset_before) begin
          assert (s_axi_bvalid === 1'b0) else fail("BVALID high after an aclk edge that sampled aresetn low");
          assert (s_axi_rvalid === 1'b0) else fail("RVALID high after an aclk edge that sampled aresetn low");
          assert (irq === 1'b0) else fail("irq high after an aclk edge that sampled aresetn low");
        end else begin
          if (b_stalled) begin
            assert (s_axi_bvalid === 1'b1 && s_axi_bresp === b_stalled_resp) else fail("BVALID or BRESP changed while BREADY was low");
          end
          if (r_stalled) begin
            assert (s_axi_rvalid === 1'b1 && {s_axi_rresp, s_axi_rdata} === r_stalled_beat) else fail("RVALID, RDATA or RRESP changed while RREADY was low");
          end
          if (s_axi_bvalid === 1'b1 && (aw_open == 0 || w_open == 0)) begin
            fail("BVALID without an accepted write");
          end
          if (s_axi_rvalid === 1'b1 && ar_open == 0) begin
            fail("RVALID without an accepted read");
          end
        end
        if (axi_closed) begin
          assert (s_axi_awready === 1'b0 && s_axi_wready === 1'b0 && s_axi_arready === 1'b0)
            else fail("the AXI slave is ready while the core is in reset or initializing");
        end
        if (rst_n === 1'b1 && !axi_opened && high_edges > AXI_OPEN_EDGE) begin
          axi_opened = 1'b1;
          axi_open_ns = $realtime;
        end
        if (aresetn === 1'b1 && irq_enable_shadow == 0 && irq_settle >= 8) begin
          assert (irq === 1'b0) else fail("irq high with IRQ_ENABLE zero");
        end
      end

      // open accesses
      if (aresetn !== 1'b1) begin
        aw_open = 0;
        w_open = 0;
        ar_open = 0;
        b_stalled = 1'b0;
        r_stalled = 1'b0;
      end else begin
        if (s_axi_awvalid === 1'b1 && s_axi_awready === 1'b1) begin
          aw_open++;
        end
        if (s_axi_wvalid === 1'b1 && s_axi_wready === 1'b1) begin
          w_open++;
        end
        if (s_axi_arvalid === 1'b1 && s_axi_arready === 1'b1) begin
          ar_open++;
        end
        if (s_axi_bvalid === 1'b1 && s_axi_bready === 1'b1 && aw_open > 0 && w_open > 0) begin
          aw_open--;
          w_open--;
        end
        if (s_axi_rvalid === 1'b1 && s_axi_rready === 1'b1 && ar_open > 0) begin
          ar_open--;
        end
        b_stalled = s_axi_bvalid === 1'b1 && s_axi_bready !== 1'b1;
        b_stalled_resp = s_axi_bresp;
        r_stalled = s_axi_rvalid === 1'b1 && s_axi_rready !== 1'b1;
        r_stalled_beat = {s_axi_rresp, s_axi_rdata};
      end
      axi_reset_before = aresetn !== 1'b1;
      if (irq_settle < 1000000) begin
        irq_settle++;
      end
    end
  end

  // blob and pose drivers
  always @(negedge clk) begin : blob_driver
    if (scramble_inputs) begin
      blob_valid = random_word() % 2 == 0;
      blob_camera = 2'(random_word());
      blob_data = {random_word(), random_word()};
    end else if (blob_valid !== 1'b1 || blob_taken) begin
      if (blob_queue.size() != 0 && !chance(blob_gap_percent)) begin
        {blob_camera, blob_data} = blob_queue.pop_front();
        blob_valid = 1'b1;
      end else begin
        blob_valid = 1'b0;
        blob_camera = 2'(random_word());
        blob_data = {random_word(), random_word()};
      end
    end
  end

  always @(negedge clk) begin : pose_driver
    if (scramble_inputs) begin
      dsp_pose_valid = random_word() % 2 == 0;
      dsp_pose_data = {8{random_word()}};
    end else if (dsp_pose_valid !== 1'b1 || pose_taken) begin
      if (pose_queue.size() != 0 && !chance(pose_gap_percent) && (pose_phase < 0 || (clk_edges + 1) % 4 == pose_phase)) begin
        dsp_pose_data = pose_queue.pop_front();
        dsp_pose_valid = 1'b1;
      end else begin
        dsp_pose_valid = 1'b0;
        dsp_pose_data = {8{random_word()}};
      end
    end
  end

  always @(negedge clk) begin : result_ready_driver
    case (ready_mode)
      READY_MOSTLY: dsp_result_ready = !chance(4);
      READY_RANDOM: dsp_result_ready = chance(50);
      READY_LOW: dsp_result_ready = 1'b0;
      default: dsp_result_ready = 1'b1;
    endcase
    if (scramble_inputs) begin
      dsp_result_ready = random_word() % 2 == 0;
    end
  end

  // waits
  task automatic next_drive_point();
    do begin
      @(negedge clk);
    end while (aclk !== 1'b1);
  endtask

  task automatic wait_clk(int count);
    repeat (count) begin
      @(posedge clk);
    end
  endtask

  // axi4-lite master
  //
  // An address, data word or strobe that has been taken is inverted on the
  // pins at once, which AXI allows, so that a slave sampling it late is seen.
  task automatic axi_acquire();
    while (axi_busy) begin
      @(posedge clk);
    end
    axi_busy = 1'b1;
    next_drive_point();
  endtask

  task automatic axi_release();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    axi_busy = 1'b0;
  endtask

  // An access is lost when aresetn is sampled low after its first valid;
  // before that, it waits for the first drive point after a sampled-high edge.
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response, output bit answered);
    int aw_wait;
    int w_wait;
    bit aw_done;
    bit w_done;
    bit started;
    int waited;
    axi_acquire();
    aw_wait = axi_random_delays ? random_range(0, 3) : 0;
    w_wait = axi_random_delays ? random_range(0, 3) : 0;
    aw_done = 1'b0;
    w_done = 1'b0;
    started = 1'b0;
    answered = 1'b0;
    response = 2'b11;
    waited = 0;
    axi_accept_ns = 0.0;
    if (address == REG_IRQ_ENABLE) begin
      irq_settle = 0;
    end
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    forever begin
      if (aresetn !== 1'b1 || aresetn_sampled !== 1'b1) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        s_axi_bready = 1'b0;
        if (started) begin
          break;
        end
      end else begin
        s_axi_awvalid = !aw_done && aw_wait == 0;
        s_axi_wvalid = !w_done && w_wait == 0;
        if (aw_done) begin
          s_axi_awaddr = ~address;
        end
        if (w_done) begin
          s_axi_wdata = ~data;
          s_axi_wstrb = ~strobe;
        end
        s_axi_bready = axi_random_delays ? chance(60) : 1'b1;
        if (!started && (s_axi_awvalid || s_axi_wvalid)) begin
          axi_present_ns = $realtime;
        end
        started = started || s_axi_awvalid || s_axi_wvalid;
      end
      @(posedge aclk);
      if (aresetn !== 1'b1 && started) begin
        next_drive_point();
        break;
      end
      if (s_axi_awvalid === 1'b1 && s_axi_awready === 1'b1) begin
        aw_done = 1'b1;
      end
      if (s_axi_wvalid === 1'b1 && s_axi_wready === 1'b1) begin
        w_done = 1'b1;
      end
      if (aw_done && w_done && axi_accept_ns == 0.0) begin
        axi_accept_ns = $realtime;
      end
      if (s_axi_bready === 1'b1 && s_axi_bvalid === 1'b1 && axi_accept_ns != 0.0 && axi_accept_ns != $realtime) begin
        response = s_axi_bresp;
        answered = 1'b1;
      end
      aw_wait = aw_wait > 0 ? aw_wait - 1 : 0;
      w_wait = w_wait > 0 ? w_wait - 1 : 0;
      next_drive_point();
      if (answered) begin
        break;
      end
      waited++;
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("write of %h to %h not answered", data, address));
        break;
      end
    end
    if (answered && response == OKAY && address == REG_IRQ_ENABLE) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (strobe[lane]) begin
          irq_enable_shadow[8 * lane +: 8] = data[8 * lane +: 8];
        end
      end
      irq_settle = 0;
    end
    axi_release();
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                          output bit answered);
    int ar_wait;
    bit ar_done;
    bit started;
    int waited;
    axi_acquire();
    ar_wait = axi_random_delays ? random_range(0, 3) : 0;
    ar_done = 1'b0;
    started = 1'b0;
    answered = 1'b0;
    response = 2'b11;
    data = '0;
    waited = 0;
    axi_accept_ns = 0.0;
    s_axi_araddr = address;
    forever begin
      if (aresetn !== 1'b1 || aresetn_sampled !== 1'b1) begin
        s_axi_arvalid = 1'b0;
        s_axi_rready = 1'b0;
        if (started) begin
          break;
        end
      end else begin
        s_axi_arvalid = !ar_done && ar_wait == 0;
        if (ar_done) begin
          s_axi_araddr = ~address;
        end
        s_axi_rready = axi_random_delays ? chance(60) : 1'b1;
        if (!started && s_axi_arvalid) begin
          axi_present_ns = $realtime;
        end
        started = started || s_axi_arvalid;
      end
      @(posedge aclk);
      if (aresetn !== 1'b1 && started) begin
        next_drive_point();
        break;
      end
      if (s_axi_arvalid === 1'b1 && s_axi_arready === 1'b1) begin
        ar_done = 1'b1;
        axi_accept_ns = $realtime;
      end else if (s_axi_rready === 1'b1 && s_axi_rvalid === 1'b1 && ar_done) begin
        data = s_axi_rdata;
        response = s_axi_rresp;
        answered = 1'b1;
      end
      ar_wait = ar_wait > 0 ? ar_wait - 1 : 0;
      next_drive_point();
      if (answered) begin
        break;
      end
      waited++;
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("read of %h not answered", address));
        break;
      end
    end
    axi_release();
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] response;
    bit answered;
    axi_write(address, data, 4'hf, response, answered);
    if (answered && response !== OKAY) begin
      fail($sformatf("write of %h to %h answered %b", data, address, response));
    end
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    bit answered;
    axi_read(address, data, response, answered);
    if (answered && response !== OKAY) begin
      fail($sformatf("read of %h answered %b", address, response));
    end
  endtask

  task automatic check_register(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] data;
    read_register(address, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("register %h reads %h, expected %h under mask %h", address, data, expected, mask));
    end
  endtask

  // resets
  task automatic flush_drivers();
    blob_queue.delete();
    pose_queue.delete();
  endtask

  task automatic assert_core_reset();
    @(posedge clk);
    #(period_ns * (0.1 + 0.8 * real'(random_word() % 1000) / 1000.0));
    rst_n = 1'b0;
  endtask

  task automatic assert_axi_reset();
    aresetn = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
  endtask

  // a read presented during the initialization pass is taken at the first
  // aclk edge after the slave opens, and finds init_done set
  task automatic wait_init();
    logic [31:0] status;
    read_register(REG_STATUS, status);
    if (status[0] !== 1'b1) begin
      fail($sformatf("STATUS reads %h in the first access after a core reset", status));
    end
    if (axi_present_ns < axi_open_ns && (axi_accept_ns < axi_open_ns + 1.75 * period_ns || axi_accept_ns > axi_open_ns + 2.25 * period_ns)) begin
      fail($sformatf("a read held through the initialization pass was taken %0.3f ns after the AXI slave opened", axi_accept_ns - axi_open_ns));
    end
  endtask

  // both resets at their minimum lengths, then the initialization pass
  task automatic reset_both();
    case_abort = 1'b0;
    flush_drivers();
    next_drive_point();
    assert_axi_reset();
    #(period_ns * (0.1 + 0.3 * real'(random_word() % 1000) / 1000.0));
    rst_n = 1'b0;
    #(period_ns * CORE_RESET_CYCLES);
    rst_n = 1'b1;
    core_release_ns = $realtime;
    next_drive_point();
    aresetn = 1'b1;
    clear_expectations();
    wait_init();
    settled = 1'b1;
  endtask

  task automatic power_on(bit scramble);
    rst_n = 1'b0;
    aresetn = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_araddr = '0;
    scan_in = '0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    if (scramble) begin
      // leave the design in an arbitrary state before the first reset
      rst_n = 1'b1;
      aresetn = 1'b1;
      scramble_inputs = 1'b1;
      repeat (random_range(20, 60)) begin
        @(negedge clk);
        s_axi_awvalid = random_word() % 2 == 0;
        s_axi_wvalid = random_word() % 2 == 0;
        s_axi_arvalid = random_word() % 2 == 0;
        s_axi_bready = random_word() % 2 == 0;
        s_axi_rready = random_word() % 2 == 0;
        s_axi_awaddr = 12'(random_word());
        s_axi_araddr = 12'(random_word());
        s_axi_wdata = random_word();
        s_axi_wstrb = 4'(random_word());
      end
      assert_core_reset();
      scramble_inputs = 1'b0;
      blob_valid = 1'b0;
      dsp_pose_valid = 1'b0;
      next_drive_point();
      assert_axi_reset();
      s_axi_bready = 1'b0;
      s_axi_rready = 1'b0;
      wait_clk(random_range(CORE_RESET_CYCLES, 3 * CORE_RESET_CYCLES));
      #(period_ns * (0.1 + 0.8 * real'(random_word() % 1000) / 1000.0));
    end else begin
      wait_clk(2 * CORE_RESET_CYCLES);
      #(period_ns * 0.3);
    end
    rst_n = 1'b1;
    core_release_ns = $realtime;
    next_drive_point();
    aresetn = 1'b1;
    wait_init();
    settled = 1'b1;
    check_reset_values();
  endtask

  // register map after a reset
  task automatic check_reset_values();
    logic [31:0] status;
    check_register(REG_VERSION, VERSION_VALUE, '1);
    read_register(REG_STATUS, status);
    if (status[31:6] !== 26'h10 || status[3:0] !== 4'h1 || status[5:4] !== 2'(DUT_LANES)) begin
      fail($sformatf("STATUS after reset reads %h with %0d projection lanes", status, DUT_LANES));
    end
    check_register(REG_EVENTS, '0, '1);
    check_register(REG_IRQ_ENABLE, '0, '1);
    check_register(REG_GATE, GATE_RESET, '1);
    check_register(REG_INLIER_THRESH, INLIER_THRESH_RESET, '1);
    check_register(REG_ID_DECODE, ID_DECODE_RESET, '1);
    check_register(REG_LED_COUNT, '0, '1);
    check_register(REG_MODEL_XY, '0, '1);
    check_register(REG_MODEL_Z, '0, '1);
    check_register(REG_MODEL_WRITE, '0, '1);
    check_register(REG_BIST_CTRL, '0, '1);
    check_register(REG_BIST_FAIL, '0, '1);
    for (int camera = 0; camera < 4; camera++) begin
      check_register(REG_FOCAL + 12'(8 * camera), '0, '1);
      check_register(REG_CENTRE + 12'(8 * camera), '0, '1);
      check_register(REG_FRAME + 12'(4 * camera), '0, '1);
    end
    check_register(REG_CODE, '0, '1);
    check_register(REG_CODE + 12'(4 * random_range(1, 126)), '0, '1);
    check_register(REG_CODE + 12'(4 * 127), '0, '1);
    check_register(12'h034, '0, '1);
    check_register(12'h07c, '0, '1);
    check_register(12'hffc, '0, '1);
    assert (bist_done === 1'b0 && bist_fail === 1'b0 && irq === 1'b0) else fail("bist_done, bist_fail or irq high after reset");
  endtask

  // case files
  task automatic load_expected(input string name);
    int file;
    string line;
    string kind;
    int camera;
    logic [255:0] beat;
    int fields;
    file = $fopen({case_dir, "/", name, ".exp"}, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s/%s.exp", case_dir, name));
      return;
    end
    case_expected_scores = 0;
    while ($fgets(line, file) != 0) begin
      kind = "";
      fields = $sscanf(line, "%s", kind);
      if (fields < 1 || kind.len() == 0 || kind[0] == "#") begin
        continue;
      end
      if (kind == "obs") begin
        fields = $sscanf(line, "%s %h %h", kind, camera, beat);
        if (fields != 3 || camera > 3) begin
          fail($sformatf("bad line in %s.exp: %s", name, line));
        end else begin
          expected_observations[camera].push_back(beat);
        end
      end else if (kind == "pose") begin
        fields = $sscanf(line, "%s %h", kind, beat);
        if (fields != 2) begin
          fail($sformatf("bad line in %s.exp: %s", name, line));
        end else begin
          expect_pose_beat(beat, '1);
          if (beat[3:0] == 4'd2) begin
            case_expected_scores++;
          end
        end
      end else begin
        fail($sformatf("bad line in %s.exp: %s", name, line));
      end
    end
    $fclose(file);
  endtask

  task automatic wait_observation(input int camera, input int frame);
    int waited;
    waited = 0;
    while (!observation_done.exists(camera * 65536 + frame) && !case_abort) begin
      @(posedge clk);
      waited++;
      if (waited > CASE_TIMEOUT) begin
        fail($sformatf("observations of camera %0d frame %h never completed", camera, frame));
        case_abort = 1'b1;
      end
    end
  endtask

  task automatic wait_scores(input int count);
    int waited;
    waited = 0;
    while (scores_received < count && !case_abort) begin
      @(posedge clk);
      waited++;
      if (waited > CASE_TIMEOUT) begin
        fail($sformatf("only %0d of %0d score beats arrived", scores_received, count));
        case_abort = 1'b1;
      end
    end
  endtask

  task automatic wait_drained();
    int waited;
    waited = 0;
    while (!expectations_empty() && !case_abort) begin
      @(posedge clk);
      waited++;
      if (waited > CASE_TIMEOUT) begin
        fail($sformatf("%0d pose beats and observation beats of cameras %0d %0d %0d %0d never arrived", expected_poses.size(),
                       expected_observations[0].size(), expected_observations[1].size(), expected_observations[2].size(),
                       expected_observations[3].size()));
        case_abort = 1'b1;
      end
    end
  endtask

  // end of a case: nothing missing, nothing extra, the block idle
  task automatic finish_case(input string name);
    logic [31:0] status;
    wait_drained();
    if (case_abort) begin
      return;
    end
    wait_clk(64);
    read_register(REG_STATUS, status);
    if ((status & STATUS_IDLE_MASK) !== STATUS_IDLE) begin
      fail($sformatf("STATUS reads %h at the end of case %s, not idle", status, name));
    end
    for (int camera = 0; camera < 4; camera++) begin
      check_register(REG_FRAME + 12'(4 * camera), {15'd0, case_frame_seen[camera], case_frame_last[camera]}, 32'h1ffff);
    end
  endtask

  task automatic play_case(input string name);
    int file;
    string line;
    string command;
    int fields;
    int line_number;
    bit ended;
    logic [11:0] address;
    logic [31:0] data;
    logic [31:0] value;
    logic [1:0] response;
    bit answered;
    int camera;
    int number;
    logic [63:0] record;
    logic [255:0] pose;
    clear_expectations();
    load_expected(name);
    file = $fopen({case_dir, "/", name, ".stim"}, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s/%s.stim", case_dir, name));
      return;
    end
    $display("case %s at %0.3f ns", name, $realtime);
    for (int index = 0; index < 4; index++) begin
      case_frame_seen[index] = 1'b0;
      case_frame_last[index] = '0;
    end
    case_led_count = '0;
    case_poses.delete();
    line_number = 0;
    ended = 1'b0;
    case_running = 1'b1;
    while (!ended && !case_abort && $fgets(line, file) != 0) begin
      line_number++;
      command = "";
      fields = $sscanf(line, "%s", command);
      if (fields < 1 || command.len() == 0 || command[0] == "#") begin
        continue;
      end
      if (command == "reg" || command == "chk") begin
        while (axi_busy && !case_abort) begin
          @(posedge clk);
        end
        if (case_abort) begin
          break;
        end
      end
      if (command == "reg") begin
        fields = $sscanf(line, "%s %h %h", command, address, data);
        axi_write(address, data, 4'hf, response, answered);
        if (address == REG_LED_COUNT) begin
          case_led_count = data;
        end
        if (!case_abort && (!answered || response !== OKAY)) begin
          fail($sformatf("%s.stim line %0d: write answered %b", name, line_number, response));
        end
      end else if (command == "chk") begin
        fields = $sscanf(line, "%s %h %h", command, address, data);
        axi_read(address, value, response, answered);
        if (!case_abort && (!answered || response !== OKAY || value !== data)) begin
          fail($sformatf("%s.stim line %0d: register %h reads %h (%b), expected %h", name, line_number, address, value, response, data));
        end
      end else if (command == "blob") begin
        fields = $sscanf(line, "%s %h %h", command, camera, record);
        blob_queue.push_back({2'(camera), record});
        if (record[63]) begin
          case_frame_seen[camera] = 1'b1;
          case_frame_last[camera] = record[15:0];
        end
      end else if (command == "pose") begin
        fields = $sscanf(line, "%s %h", command, pose);
        pose_queue.push_back(pose);
        case_last_pose = pose;
        case_poses.push_back(pose);
      end else if (command == "wait_obs") begin
        fields = $sscanf(line, "%s %h %h", command, camera, number);
        case_waiting = 1'b1;
        wait_observation(camera, number);
        case_waiting = 1'b0;
      end else if (command == "wait_scores") begin
        fields = $sscanf(line, "%s %h", command, number);
        case_waiting = 1'b1;
        wait_scores(number);
        case_waiting = 1'b0;
      end else if (command == "idle") begin
        fields = $sscanf(line, "%s %h", command, number);
        case_waiting = 1'b1;
        repeat (number) begin
          if (!case_abort) begin
            @(posedge clk);
          end
        end
        case_waiting = 1'b0;
      end else if (command == "end") begin
        finish_case(name);
        ended = 1'b1;
      end else begin
        fail($sformatf("%s.stim line %0d: unknown command %s", name, line_number, command));
      end
      if (errors >= ERROR_LIMIT) begin
        finish_run();
      end
    end
    $fclose(file);
    case_running = 1'b0;
    case_waiting = 1'b0;
    if (!ended && !case_abort) begin
      fail($sformatf("%s.stim has no end command", name));
    end
  endtask

  function automatic void split_list(input string text, ref string items [$]);
    int start;
    start = 0;
    for (int index = 0; index <= text.len(); index++) begin
      if (index == text.len() || text[index] == ",") begin
        if (index > start) begin
          items.push_back(text.substr(start, index - 1));
        end
        start = index + 1;
      end
    end
  endfunction

  // poses of the bench's own, checked by their header fields
  task automatic send_poses(input logic [255:0] pose, input int count, input int first_tag);
    logic [255:0] word;
    for (int index = 0; index < count; index++) begin
      word = pose;
      word[239:224] = 16'(first_tag + index);
      pose_queue.push_back(word);
      expect_pose_beat(score_beat(word, 0, 0, 1'b0), ~SCORE_RESULT_FIELDS);
    end
  endtask

  task automatic wait_blobs_sent();
    while (blob_queue.size() != 0 || blob_valid === 1'b1) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_pose_beats();
    case_abort = 1'b0;
    wait_drained();
    wait_clk(32);
  endtask

  // throughput and latency at the ports
  //
  // The bench sees no model read, so both figures come from pose acceptance
  // and score beats, with dsp_result_ready held high and poses of equal size,
  // which score with equal latency. A lone pose is taken at each of the four
  // phases of the track-table slots, because its first read waits for the
  // lane's slot.
  //
  // hypothesis_cycles is the worse of two spans. The single-pose span is the
  // growth of a lone pose's acceptance-to-score latency from N LEDs (one read
  // a lane) to 48 LEDs at the same phase, worst phase, plus the score spacing
  // of two N-LED poses sent back to back (the read slot of the small pose and
  // any gap before the next), and at least the score spacing of two 48-LED
  // poses. The steady-state span is the mean score spacing over a
  // back-to-back stream of 16 poses, rounded up.
  //
  // inlier_latency_cycles is the lanes' own latency. With N LEDs every lane
  // makes one read, lane j one cycle after lane j - 1, so at the phase that
  // needs no slot wait the last read comes ACCEPT_TO_READ + N - 1 cycles
  // after the pose is taken, and its score DECISION_TO_SCORE cycles after
  // its decision. The least latency over the four phases, less those three
  // terms, is the model read to decision latency.
  task automatic lone_pose(input logic [255:0] pose, input int phase, input int tag, output int latency);
    pose_accept_ns.delete();
    score_ns.delete();
    pose_phase = phase;
    send_poses(pose, 1, tag);
    wait_pose_beats();
    pose_phase = -1;
    latency = cycles_between(pose_accept_ns[0], score_ns[0]);
  endtask

  task automatic pose_pair(input logic [255:0] pose, input int tag, output int spacing);
    pose_accept_ns.delete();
    score_ns.delete();
    send_poses(pose, 2, tag);
    wait_pose_beats();
    spacing = cycles_between(score_ns[0], score_ns[1]);
  endtask

  task automatic measure_hypotheses();
    logic [31:0] status;
    logic [255:0] pose;
    int lanes;
    int latency_small [4];
    int latency_full [4];
    int spacing_small;
    int spacing_full;
    int stream_span;
    int single_span;
    int steady_span;
    int hypothesis;
    int least_small;
    ready_mode = READY_HIGH;
    pose_gap_percent = 0;
    read_register(REG_STATUS, status);
    lanes = int'(status[5:4]);
    if (lanes < 1) begin
      fail("STATUS shows no projection lane");
      lanes = 1;
    end
    $display("FIGURE projection_lanes %0d", lanes);
    pose = case_last_pose;
    pose[207] = 1'b0;

    write_register(REG_LED_COUNT, 32'(lanes) | (32'(lanes) << 8));
    wait_pose_beats();
    for (int phase = 0; phase < 4; phase++) begin
      lone_pose(pose, phase, 16'h7000 + phase, latency_small[phase]);
    end
    pose_pair(pose, 16'h7010, spacing_small);

    write_register(REG_LED_COUNT, 32'h0000_3030);
    wait_pose_beats();
    for (int phase = 0; phase < 4; phase++) begin
      lone_pose(pose, phase, 16'h7100 + phase, latency_full[phase]);
    end
    pose_pair(pose, 16'h7110, spacing_full);

    pose_accept_ns.delete();
    score_ns.delete();
    send_poses(pose, 16, 16'h7200);
    wait_pose_beats();
    stream_span = cycles_between(score_ns[0], score_ns[15]);

    single_span = spacing_full;
    least_small = latency_small[0];
    for (int phase = 0; phase < 4; phase++) begin
      if (latency_full[phase] - latency_small[phase] + spacing_small > single_span) begin
        single_span = latency_full[phase] - latency_small[phase] + spacing_small;
      end
      least_small = latency_small[phase] < least_small ? latency_small[phase] : least_small;
    end
    steady_span = (stream_span + 14) / 15;
    hypothesis = single_span > steady_span ? single_span : steady_span;
    $display("lone pose latency at %0d LEDs %0d %0d %0d %0d and at 48 LEDs %0d %0d %0d %0d cycles by phase",
             lanes, latency_small[0], latency_small[1], latency_small[2], latency_small[3],
             latency_full[0], latency_full[1], latency_full[2], latency_full[3]);
    $display("score spacing of two poses %0d at %0d LEDs and %0d at 48; stream of 16 over %0d cycles",
             spacing_small, lanes, spacing_full, stream_span);
    $display("FIGURE hypothesis_cycles %0d", hypothesis);
    $display("FIGURE inlier_latency_cycles %0d", least_small - ACCEPT_TO_READ - (lanes - 1) - DECISION_TO_SCORE);
  endtask

  // led count sweep
  //
  // A refinement pass over 48 LEDs names a pose's inliers in its residual
  // beats. The same pose must then score exactly its inliers below n for
  // every LED count n, which covers where each lane stops. The pose is the
  // one of the case with the most inliers among those of each camera's last
  // frame.
  task automatic sweep_led_counts();
    localparam logic [255:0] INLIER_FIELD = 256'hff << 39;
    logic [255:0] pose;
    logic [255:0] beat;
    logic [6:0] led;
    bit inlier [64];
    int inliers;
    int entries;
    int previous;
    int expected;
    int tag;
    ready_mode = READY_HIGH;
    pose_gap_percent = 0;
    write_register(REG_LED_COUNT, 32'h0000_3030);
    wait_pose_beats();

    // inliers at 48 leds
    inliers = 0;
    pose = case_last_pose;
    tag = 16'h7300;
    foreach (case_poses[index]) begin
      if (!case_frame_seen[case_poses[index][205:204]]
          || case_poses[index][223:208] != case_frame_last[case_poses[index][205:204]]) begin
        continue;
      end
      beat = case_poses[index];
      beat[207] = 1'b0;
      received_poses.delete();
      send_poses(beat, 1, tag);
      tag++;
      wait_pose_beats();
      if (received_poses.size() != 1) begin
        fail($sformatf("%0d beats for one pose of the sweep", received_poses.size()));
        return;
      end
      if (int'(received_poses[0][46:39]) > inliers) begin
        inliers = int'(received_poses[0][46:39]);
        pose = beat;
      end
    end
    if (inliers == 0) begin
      fail("no pose of the case's last frames has an inlier");
      return;
    end

    // refinement pass
    pose[207] = 1'b1;
    pose[239:224] = 16'h7380;
    beat = '0;
    beat[3:0] = 4'd3;
    beat[19:4] = pose[239:224];
    for (int index = 0; index < (inliers + 4) / 5; index++) begin
      expect_pose_beat(beat, 256'hf_ffff);
    end
    expect_pose_beat(score_beat(pose, inliers, 0, 1'b0), ~SCORE_RESULT_FIELDS | INLIER_FIELD);
    received_poses.delete();
    pose_queue.push_back(pose);
    wait_pose_beats();
    foreach (inlier[i]) begin
      inlier[i] = 1'b0;
    end
    entries = 0;
    previous = -1;
    foreach (received_poses[index]) begin
      beat = received_poses[index];
      if (beat[3:0] != 4'd3) begin
        continue;
      end
      for (int k = 0; k < int'(beat[22:20]); k++) begin
        led = beat[23 + 39 * k +: 7];
        if (int'(led) <= previous || led[6] != pose[206]) begin
          fail($sformatf("residual entry of LED %0d after LED %0d", led, previous));
        end
        previous = int'(led);
        inlier[led[5:0]] = 1'b1;
        entries++;
      end
    end
    if (entries != inliers) begin
      fail($sformatf("%0d residual entries for %0d inliers", entries, inliers));
    end

    // every count from 1 to 48
    pose[207] = 1'b0;
    expected = 0;
    for (int count = 1; count <= 48; count++) begin
      expected += int'(inlier[count - 1]);
      write_register(REG_LED_COUNT, 32'(count) | (32'(count) << 8));
      pose[239:224] = 16'(16'h7400 + count);
      expect_pose_beat(score_beat(pose, expected, 0, 1'b0), ~SCORE_RESULT_FIELDS | INLIER_FIELD);
      pose_queue.push_back(pose);
      wait_pose_beats();
    end
    $display("LED count sweep: %0d inliers among 48 LEDs", inliers);
  endtask

  // runs
  task automatic run_workload();
    real start_ns;
    blob_gap_percent = 10;
    pose_gap_percent = 10;
    ready_mode = READY_MOSTLY;
    start_ns = $realtime;
    play_case("workload");
    $display("FIGURE workload_start_ns %0d", int'(start_ns));
    $display("FIGURE workload_end_ns %0d", int'($realtime));
    measure_hypotheses();
    sweep_led_counts();
  endtask

  task automatic run_cases(input string list);
    string names [$];
    split_list(list, names);
    if (names.size() == 0) begin
      fail("no case named in +cases");
    end
    foreach (names[index]) begin
      if (index > 0) begin
        reset_both();
      end
      play_case(names[index]);
    end
  endtask

  function automatic bit has_prefix(input string name, input string prefix);
    return name.len() > prefix.len() && name.substr(0, prefix.len() - 1) == prefix;
  endfunction

  function automatic int bist_index(input string name);
    string rest;
    if (has_prefix(name, "u_blob_mem_c")) begin
      rest = name.substr(12, name.len() - 1);
      if (rest.len() == 4 && rest.substr(1, 2) == "_b") begin
        return 2 * rest.substr(0, 0).atoi() + rest.substr(3, 3).atoi();
      end
    end
    if (has_prefix(name, "u_track_mem_c")) begin
      return 8 + name.substr(13, name.len() - 1).atoi();
    end
    if (has_prefix(name, "u_hist_mem_c")) begin
      return 12 + name.substr(12, name.len() - 1).atoi();
    end
    if (has_prefix(name, "u_model_mem_l")) begin
      return 17 + name.substr(13, name.len() - 1).atoi();
    end
    if (name == "u_queue_mem") begin
      return 16;
    end
    return -1;
  endfunction

  // BIST_FAIL bits of the macros that a fault plusarg names: a comma list of
  // wrapper instances, or all
  task automatic add_faulty_macros(input string plusarg, input int macros, inout logic [31:0] expected);
    string list;
    string names [$];
    int index;
    if (!$value$plusargs({plusarg, "=%s"}, list)) begin
      return;
    end
    split_list(list, names);
    if (names.size() == 0) begin
      fail($sformatf("+%s names no memory", plusarg));
    end
    foreach (names[item]) begin
      // a stuck fault's item carries its bit and value after the name
      for (int k = 0; k < names[item].len(); k++) begin
        if (names[item][k] == ":") begin
          names[item] = names[item].substr(0, k - 1);
          break;
        end
      end
      if (names[item] == "all") begin
        expected |= (32'(1) << macros) - 1;
        continue;
      end
      index = bist_index(names[item]);
      if (index < 0) begin
        fail($sformatf("+%s=%s names no memory", plusarg, names[item]));
      end else if (index < macros) begin
        expected[index] = 1'b1;
      end
    end
  endtask

  task automatic run_bist();
    logic [31:0] expected;
    logic [31:0] status;
    logic [31:0] value;
    real start_ns;
    int waited;
    bit busy_seen;
    logic [1:0] response;
    bit answered;
    expected = '0;
    read_register(REG_STATUS, status);
    add_faulty_macros("bist_corrupt", 17 + int'(status[5:4]), expected);
    add_faulty_macros("bist_bridge", 17 + int'(status[5:4]), expected);
    add_faulty_macros("bist_stuck", 17 + int'(status[5:4]), expected);
    $display("BIST_FAIL expected %h", expected);
    check_register(REG_BIST_FAIL, '0, '1);
    write_register(REG_IRQ_ENABLE, 32'h100);

    axi_write(REG_BIST_CTRL, 32'h1, 4'b1110, response, answered);
    wait_clk(64);
    read_register(REG_STATUS, status);
    if (status[2:1] !== 2'b00 || bist_done !== 1'b0) begin
      fail("BIST_CTRL.start acted without byte 0 strobed");
    end

    write_register(REG_BIST_CTRL, 32'h1);
    start_ns = axi_accept_ns;
    busy_seen = 1'b0;
    read_register(REG_STATUS, status);
    busy_seen = status[1] === 1'b1 && status[2] === 1'b0;
    waited = 0;
    while (bist_done !== 1'b1 && waited < 40000) begin
      @(posedge clk);
      waited++;
    end
    if (bist_done !== 1'b1) begin
      fail("bist_done never rose");
      return;
    end
    $display("FIGURE bist_cycles %0d", cycles_between(start_ns, $realtime));
    if (!busy_seen) begin
      fail($sformatf("STATUS read %h during the march, not busy", status));
    end

    // with +bist_order a macro model flags a march that pauses for over 1,024
    // cycles, so the run stays in BIST mode that long after bist_done
    wait_clk(1100);
    if (bist_fail !== |expected) begin
      fail($sformatf("bist_fail is %b, expected %b", bist_fail, |expected));
    end
    read_register(REG_STATUS, status);
    if (status[3:1] !== {|expected, 2'b10}) begin
      fail($sformatf("STATUS reads %h after the march", status));
    end
    check_register(REG_BIST_FAIL, expected, '1);
    check_register(REG_EVENTS, 32'h100, 32'h1ff);
    wait_clk(8);
    if (irq !== 1'b1) begin
      fail("irq low with EVENTS.bist_done and its enable set");
    end
    write_register(REG_EVENTS, 32'h100);
    check_register(REG_EVENTS, 32'h0, 32'h1ff);
    wait_clk(8);
    if (irq !== 1'b0 || bist_done !== 1'b1) begin
      fail("irq still high after EVENTS.bist_done was cleared, or bist_done fell with it");
    end

    // back to functional mode
    assert_core_reset();
    @(negedge clk);
    bist_mode = 1'b0;
    wait_clk(CORE_RESET_CYCLES);
    #(period_ns * 0.4);
    rst_n = 1'b1;
    core_release_ns = $realtime;
    wait_init();
    wait_clk(8);
    if (bist_done !== 1'b0 || bist_fail !== 1'b0) begin
      fail("bist_done or bist_fail still high after a core reset");
    end
    read_register(REG_STATUS, status);
    if ((status & STATUS_IDLE_MASK) !== STATUS_IDLE) begin
      fail($sformatf("STATUS reads %h after the core reset that ends BIST", status));
    end
    check_register(REG_BIST_FAIL, '0, '1);
  endtask

  // a core reset pulse at its minimum length, asserted and released between clk edges
  task automatic pulse_core_reset();
    assert_core_reset();
    #(period_ns * CORE_RESET_CYCLES);
    rst_n = 1'b1;
    core_release_ns = $realtime;
  endtask

  task automatic pulse_axi_reset();
    next_drive_point();
    assert_axi_reset();
    repeat (AXI_RESET_CYCLES) begin
      @(posedge aclk);
    end
    next_drive_point();
    aresetn = 1'b1;
  endtask

  task automatic pulse_both_resets();
    next_drive_point();
    assert_axi_reset();
    #(period_ns * (0.1 + 0.3 * real'(random_word() % 1000) / 1000.0));
    rst_n = 1'b0;
    #(period_ns * CORE_RESET_CYCLES);
    rst_n = 1'b1;
    core_release_ns = $realtime;
    next_drive_point();
    aresetn = 1'b1;
  endtask

  // An access that was taken after the core reset ended must have been held
  // through the initialization pass and taken with the data ports' reopening.
  task automatic check_reopening(input real present_ns, input real accept_ns);
    if (accept_ns > core_release_ns && present_ns < ready_rise_ns) begin
      reopenings++;
      if (cycles_between(ready_rise_ns, accept_ns) > latest_reopening) begin
        latest_reopening = cycles_between(ready_rise_ns, accept_ns);
      end
      if (accept_ns - ready_rise_ns > 4.5 * period_ns) begin
        fail($sformatf("an AXI access waiting through the initialization pass was taken %0d clk cycles after the data ports reopened",
                       cycles_between(ready_rise_ns, accept_ns)));
      end
    end
  endtask

  // One reset (core, AXI or both) asserted at offset clk cycles after an access
  // to GATE begins, or before it for a negative offset.
  task automatic reset_in_access(input bit use_core, input bit use_axi, input bit is_write, input int offset,
                                 inout int cut_count, inout int lost_count);
    logic [31:0] before_value;
    logic [31:0] new_value;
    logic [31:0] data;
    logic [31:0] value;
    logic [1:0] response;
    bit answered;
    real accept_ns;
    real present_ns;
    string what;
    if (use_core && use_axi) begin
      what = "both resets";
    end else if (use_core) begin
      what = "core reset";
    end else begin
      what = "AXI reset";
    end
    if (offset < 0) begin
      what = $sformatf("%s %0d clk cycles before a", what, -offset);
    end else begin
      what = $sformatf("%s %0d clk cycles into a", what, offset);
    end
    if (is_write) begin
      what = {what, " write"};
    end else begin
      what = {what, " read"};
    end
    before_value = 32'(random_range(1, 32'h00ff_ffff)) << 1;
    new_value = before_value ^ 32'h0155_5555;
    write_register(REG_GATE, before_value);
    core_release_ns = 0.0;
    next_drive_point();
    fork
      begin
        if (offset < 0) begin
          wait_clk(-offset);
        end
        if (is_write) begin
          axi_write(REG_GATE, new_value, 4'hf, response, answered);
        end else begin
          axi_read(use_axi && !use_core ? REG_VERSION : REG_GATE, data, response, answered);
        end
        accept_ns = axi_accept_ns;
        present_ns = axi_present_ns;
      end
      begin
        if (offset > 0) begin
          wait_clk(offset);
        end
        if (use_core && use_axi) begin
          pulse_both_resets();
        end else if (use_core) begin
          pulse_core_reset();
        end else begin
          pulse_axi_reset();
        end
      end
    join
    if (use_core) begin
      wait_init();
    end

    if (use_core) begin
      if (!use_axi && !answered) begin
        fail({what, ": never answered"});
      end
      if (answered && response !== OKAY && response !== SLVERR) begin
        fail($sformatf("%s: answered %b", what, response));
      end
      if (answered && response === SLVERR) begin
        cut_count++;
      end
      if (!answered) begin
        lost_count++;
      end
      if (answered && accept_ns > core_release_ns) begin
        check_reopening(present_ns, accept_ns);
        if (response !== OKAY) begin
          fail($sformatf("%s: taken after the reset, answered %b", what, response));
        end
        if (!is_write && data !== GATE_RESET) begin
          fail($sformatf("%s: taken after the reset, read %h", what, data));
        end
        check_register(REG_GATE, is_write ? new_value : GATE_RESET, '1);
      end else begin
        if (answered && !is_write && response === OKAY && data !== before_value) begin
          fail($sformatf("%s: answered OKAY with %h, the register held %h", what, data, before_value));
        end
        check_register(REG_GATE, GATE_RESET, '1);
      end
    end else begin
      if (answered) begin
        if (response !== OKAY) begin
          fail($sformatf("%s: answered %b", what, response));
        end
        if (!is_write && data !== VERSION_VALUE) begin
          fail($sformatf("%s: read %h", what, data));
        end
      end else begin
        lost_count++;
      end
      read_register(REG_GATE, value);
      if (is_write && answered && value !== new_value) begin
        fail($sformatf("%s: answered, but GATE reads %h", what, value));
      end else if (is_write && accept_ns == 0.0 && value !== before_value) begin
        fail($sformatf("%s: never taken, but GATE reads %h", what, value));
      end else if (value !== before_value && value !== new_value) begin
        fail($sformatf("%s: GATE reads %h, neither %h nor %h", what, value, before_value, new_value));
      end
      wait_clk(40);
      check_register(REG_GATE, value, '1);
    end
  endtask

  task automatic run_reset_cycles();
    int cut_writes;
    int cut_reads;
    int lost;
    cut_writes = 0;
    cut_reads = 0;
    lost = 0;
    for (int offset = -12; offset <= 22; offset++) begin
      reset_in_access(1'b1, 1'b0, 1'b1, offset, cut_writes, lost);
      reset_in_access(1'b1, 1'b0, 1'b0, offset, cut_reads, lost);
    end
    if (cut_writes == 0 || cut_reads == 0) begin
      fail($sformatf("no core reset cut an access (%0d writes, %0d reads answered SLVERR)", cut_writes, cut_reads));
    end
    $display("core reset in each cycle: %0d writes and %0d reads answered SLVERR", cut_writes, cut_reads);
    $display("%0d accesses waited through the initialization pass, taken at most %0d clk cycles after the data ports reopened",
             reopenings, latest_reopening);
    if (reopenings == 0) begin
      fail("no access waited through the initialization pass");
    end
    lost = 0;
    for (int offset = -6; offset <= 22; offset += 2) begin
      reset_in_access(1'b0, 1'b1, 1'b1, offset, cut_writes, lost);
      reset_in_access(1'b0, 1'b1, 1'b0, offset, cut_writes, lost);
    end
    if (lost == 0) begin
      fail("no AXI reset cut an access");
    end
    $display("AXI reset in each cycle: %0d accesses lost", lost);
    for (int offset = -6; offset <= 22; offset += 2) begin
      reset_in_access(1'b1, 1'b1, 1'b1, offset, cut_writes, lost);
      reset_in_access(1'b1, 1'b1, 1'b0, offset, cut_writes, lost);
    end
  endtask

  // wait for a point in the case where its script makes no AXI access
  task automatic wait_case_progress(input int scores);
    while (case_running && !(scores_received >= scores && case_waiting && !axi_busy)) begin
      @(posedge clk);
    end
  endtask

  // The first pose after a core reset scores with LED_COUNT at zero, so it
  // reads nothing and is neither late nor stale. The access cut by the reset
  // goes to MODEL_XY, which nothing reads until the next MODEL_WRITE.
  task automatic core_reset_in_case(input string name, input bit with_axi);
    logic [31:0] before_value;
    logic [31:0] new_value;
    real present_ns;
    logic [31:0] data;
    logic [1:0] response;
    bit answered;
    real accept_ns;
    bit held_blob;
    logic [1:0] held_camera;
    logic [63:0] held_record;
    bit held_pose;
    logic [255:0] held_word;
    logic [255:0] probe;
    int reads;
    bit late;
    bit reset_done;
    int camera;
    logic [31:0] events;

    reset_done = 1'b0;
    fork
      play_case(name);
      begin
        wait_case_progress(case_expected_scores / 2);
        if (case_running) begin
          // records and poses still queued when the reset comes, so the drivers hold one of each on the pins
          camera = random_range(0, 3);
          repeat (random_range(40, 60)) begin
            blob_queue.push_back({2'(camera), random_blob()});
          end
          repeat (random_range(20, 30)) begin
            pose_queue.push_back(case_last_pose);
          end
          read_register(REG_MODEL_XY, before_value);
          new_value = (before_value ^ 32'h005a_a5a5) & 32'h00ff_ffff;
          fork
            begin
              if (with_axi) begin
                axi_read(REG_MODEL_XY, data, response, answered);
              end else begin
                axi_write(REG_MODEL_XY, new_value, 4'hf, response, answered);
              end
              accept_ns = axi_accept_ns;
              present_ns = axi_present_ns;
            end
            begin
              wait_clk(random_range(0, 8));
              case_abort = 1'b1;
              if (with_axi) begin
                pulse_both_resets();
              end else begin
                pulse_core_reset();
              end
              flush_drivers();

              // what the drivers hold on the pins through the reset
              held_blob = blob_valid === 1'b1;
              held_camera = blob_camera;
              held_record = blob_data;
              held_pose = dsp_pose_valid === 1'b1;
              held_word = dsp_pose_data;
              clear_expectations();
              blob_gap_percent = 0;
              pose_gap_percent = 0;
              ready_mode = READY_HIGH;
              probe = case_last_pose;
              if (held_pose) begin
                expect_pose_beat(score_beat(held_word, 0, 0, 1'b0), '1);
              end
              pose_queue.push_back(probe);
              expect_pose_beat(score_beat(probe, 0, 0, 1'b0), '1);
              if (held_blob && held_record[63]) begin
                expected_observations[held_camera].push_back(empty_observation_beat(int'(held_camera), held_record[15:0]));
              end
            end
          join
          reset_done = 1'b1;
        end
      end
    join
    if (!reset_done) begin
      fail($sformatf("case %s ended before the reset", name));
      return;
    end
    if (with_axi) begin
      $display("both resets in the middle of case %s", name);
    end else begin
      $display("core reset in the middle of case %s", name);
    end
    $display("held through the reset: blob %0d %h, pose %0d %h", held_blob, held_record, held_pose, held_word[239:204]);
    case_abort = 1'b0;
    wait_init();
    if (!with_axi && !answered) begin
      fail("the AXI access cut by the core reset was never answered");
    end else if (answered && response !== OKAY && response !== SLVERR) begin
      fail($sformatf("the AXI access cut by the reset answered %b", response));
    end else if (with_axi && answered && response === OKAY && data !== before_value) begin
      fail($sformatf("the read cut by the resets answered OKAY with %h, the register held %h", data, before_value));
    end
    if (!with_axi && accept_ns > core_release_ns) begin
      check_reopening(present_ns, accept_ns);
      check_register(REG_MODEL_XY, new_value, '1);
    end else begin
      check_register(REG_MODEL_XY, '0, '1);
    end
    wait_pose_beats();

    // the model copies and track tables were cleared: no inlier, no stale row
    write_register(REG_LED_COUNT, case_led_count);
    reads = probe[206] ? int'(case_led_count[14:8]) : int'(case_led_count[6:0]);
    late = reads > 0 && !(held_blob && held_record[63] && held_camera == probe[205:204] && held_record[15:0] == probe[223:208]);
    pose_queue.push_back(probe);
    expect_pose_beat(score_beat(probe, 0, 0, late), '1);
    wait_pose_beats();

    // the fill count restarted: 256 blobs fit, the 257th overflows
    camera = held_blob && !held_record[63] ? (int'(held_camera) + 1) % 4 : 0;
    repeat (256) begin
      blob_queue.push_back({2'(camera), random_blob()});
    end
    wait_blobs_sent();
    wait_clk(40);
    check_register(REG_EVENTS, '0, 32'h1ff);
    blob_queue.push_back({2'(camera), random_blob()});
    wait_blobs_sent();
    wait_clk(40);
    check_register(REG_EVENTS, 32'(1) << camera, 32'h1ff);
    read_register(REG_EVENTS, events);
    write_register(REG_EVENTS, events);
    check_register(REG_EVENTS, '0, 32'h1ff);
  endtask

  task automatic axi_reset_in_case(input string name);
    logic [31:0] data;
    logic [1:0] response;
    bit answered;
    bit reset_done;
    reset_done = 1'b0;
    fork
      play_case(name);
      begin
        wait_case_progress(case_expected_scores / 3);
        if (case_running) begin
          fork
            axi_read(REG_VERSION, data, response, answered);
            begin
              wait_clk(2 * random_range(0, 4));
              pulse_axi_reset();
            end
          join
          reset_done = 1'b1;
          $display("AXI reset in the middle of case %s", name);
        end
      end
    join
    if (!reset_done) begin
      fail($sformatf("case %s ended before the AXI reset", name));
    end
  endtask

  task automatic run_reset_traffic(input string name);
    blob_gap_percent = 20;
    pose_gap_percent = 20;
    ready_mode = READY_RANDOM;
    axi_reset_in_case(name);
    reset_both();
    blob_gap_percent = 20;
    pose_gap_percent = 20;
    ready_mode = READY_RANDOM;
    core_reset_in_case(name, 1'b0);
    reset_both();
    blob_gap_percent = 20;
    pose_gap_percent = 20;
    ready_mode = READY_RANDOM;
    core_reset_in_case(name, 1'b1);
  endtask

  // register access types
  task automatic check_read_write(input logic [11:0] address, input logic [31:0] mask);
    logic [31:0] first;
    logic [31:0] second;
    logic [3:0] strobe;
    logic [1:0] response;
    bit answered;
    logic [31:0] expected;
    first = random_word();
    second = random_word();
    strobe = 4'(random_range(1, 14));
    write_register(address, first);
    check_register(address, first & mask, '1);
    axi_write(address | 12'(random_range(0, 3)), second, strobe, response, answered);
    expected = first;
    for (int lane = 0; lane < 4; lane++) begin
      if (strobe[lane]) begin
        expected[8 * lane +: 8] = second[8 * lane +: 8];
      end
    end
    check_register(address | 12'(random_range(0, 3)), expected & mask, '1);
  endtask

  task automatic check_access_types();
    logic [31:0] status;
    check_read_write(REG_IRQ_ENABLE, 32'h1ff);
    write_register(REG_IRQ_ENABLE, '0);
    check_read_write(REG_GATE, 32'h1ffffff);
    check_read_write(REG_INLIER_THRESH, 32'h1ffffff);
    check_read_write(REG_ID_DECODE, 32'h3f3f);
    check_read_write(REG_LED_COUNT, 32'h7f7f);
    check_read_write(REG_MODEL_XY, 32'hffffff);
    check_read_write(REG_MODEL_Z, 32'hfff);
    for (int camera = 0; camera < 4; camera++) begin
      check_read_write(REG_FOCAL + 12'(8 * camera), '1);
      check_read_write(REG_CENTRE + 12'(8 * camera), 32'h7fff7fff);
    end
    check_read_write(REG_CODE, '1);
    check_read_write(REG_CODE + 12'(4 * random_range(1, 126)), '1);
    check_read_write(REG_CODE + 12'(4 * 127), '1);

    // read-only, write-one-to-clear and unmapped
    write_register(REG_VERSION, random_word());
    check_register(REG_VERSION, VERSION_VALUE, '1);
    write_register(REG_STATUS, random_word());
    read_register(REG_STATUS, status);
    if ((status & STATUS_IDLE_MASK) !== STATUS_IDLE) begin
      fail($sformatf("STATUS reads %h after a write to it", status));
    end
    write_register(REG_BIST_FAIL, random_word());
    check_register(REG_BIST_FAIL, '0, '1);
    for (int camera = 0; camera < 4; camera++) begin
      write_register(REG_FRAME + 12'(4 * camera), random_word());
      check_register(REG_FRAME + 12'(4 * camera), '0, 32'h1ffff);
    end
    write_register(REG_EVENTS, '1);
    check_register(REG_EVENTS, '0, '1);
    check_register(REG_MODEL_WRITE, '0, '1);
    write_register(12'h038, random_word());
    check_register(12'h038, '0, '1);
    write_register(12'h800, random_word());
    check_register(12'h800, '0, '1);

    // BIST_CTRL.start is ignored outside bist_mode
    write_register(REG_IRQ_ENABLE, 32'h100);
    write_register(REG_BIST_CTRL, 32'h1);
    wait_clk(200);
    read_register(REG_STATUS, status);
    if (status[3:1] !== 3'b000 || bist_done !== 1'b0 || irq !== 1'b0) begin
      fail($sformatf("BIST_CTRL.start acted outside bist_mode (STATUS %h)", status));
    end
    check_register(REG_EVENTS, '0, 32'h1ff);
    write_register(REG_IRQ_ENABLE, '0);
  endtask

  // a complete write and a read waiting in the same cycle: the write goes first
  task automatic write_and_read_together();
    logic [31:0] value;
    bit b_done;
    bit r_done;
    bit aw_taken;
    bit w_taken;
    bit ar_taken;
    logic [31:0] data;
    int waited;
    value = 32'(random_range(1, 32'h01ff_ffff));
    axi_acquire();
    s_axi_awaddr = REG_INLIER_THRESH;
    s_axi_wdata = value;
    s_axi_wstrb = 4'hf;
    s_axi_araddr = REG_INLIER_THRESH;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_arvalid = 1'b1;
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
    b_done = 1'b0;
    r_done = 1'b0;
    waited = 0;
    while (!(b_done && r_done) && waited < AXI_TIMEOUT) begin
      @(posedge aclk);
      aw_taken = s_axi_awvalid && s_axi_awready === 1'b1;
      w_taken = s_axi_wvalid && s_axi_wready === 1'b1;
      ar_taken = s_axi_arvalid && s_axi_arready === 1'b1;
      if (s_axi_bvalid === 1'b1) begin
        b_done = 1'b1;
        if (s_axi_bresp !== OKAY) begin
          fail("the write beside a read was not answered OKAY");
        end
      end
      if (s_axi_rvalid === 1'b1) begin
        r_done = 1'b1;
        data = s_axi_rdata;
        if (s_axi_rresp !== OKAY) begin
          fail("the read beside a write was not answered OKAY");
        end
      end
      next_drive_point();
      if (aw_taken) begin
        s_axi_awvalid = 1'b0;
      end
      if (w_taken) begin
        s_axi_wvalid = 1'b0;
      end
      if (ar_taken) begin
        s_axi_arvalid = 1'b0;
      end
      if (b_done) begin
        s_axi_bready = 1'b0;
      end
      if (r_done) begin
        s_axi_rready = 1'b0;
      end
      waited++;
    end
    axi_release();
    if (!(b_done && r_done)) begin
      fail("a write and a read presented together were not both answered");
    end else if (data[24:0] !== value[24:0]) begin
      fail($sformatf("a read presented with a write to the same register read %h, not the written %h", data, value));
    end
  endtask

  // two writes, the second presented while the first waits for its response,
  // so that the slave takes them at its full rate
  task automatic write_pair(input logic [11:0] first_address, input logic [31:0] first_data,
                            input logic [11:0] second_address, input logic [31:0] second_data);
    int presented;
    bit aw_done;
    bit w_done;
    int responses;
    int waited;
    axi_acquire();
    s_axi_awaddr = first_address;
    s_axi_wdata = first_data;
    s_axi_wstrb = 4'hf;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    presented = 1;
    aw_done = 1'b0;
    w_done = 1'b0;
    responses = 0;
    waited = 0;
    while (responses < 2 && waited < AXI_TIMEOUT) begin
      @(posedge aclk);
      aw_done = aw_done || (s_axi_awvalid && s_axi_awready === 1'b1);
      w_done = w_done || (s_axi_wvalid && s_axi_wready === 1'b1);
      if (s_axi_bvalid === 1'b1) begin
        responses++;
        if (s_axi_bresp !== OKAY) begin
          fail($sformatf("write %0d of a pair answered %b", responses, s_axi_bresp));
        end
      end
      next_drive_point();
      s_axi_awvalid = s_axi_awvalid && !aw_done;
      s_axi_wvalid = s_axi_wvalid && !w_done;
      if (aw_done && w_done && presented == 1) begin
        s_axi_awaddr = second_address;
        s_axi_wdata = second_data;
        s_axi_awvalid = 1'b1;
        s_axi_wvalid = 1'b1;
        presented = 2;
        aw_done = 1'b0;
        w_done = 1'b0;
      end
      waited++;
    end
    axi_release();
    if (responses < 2) begin
      fail("a pair of writes was not answered twice");
    end
  endtask

  // a model write, whose answer waits for the model writer, followed at full
  // rate by a register write that must land
  task automatic model_write_then_gate();
    logic [31:0] value;
    for (int phase = 0; phase < 8; phase++) begin
      value = 32'(random_range(1, 32'h01ff_ffff));
      repeat (phase) begin
        @(posedge aclk);
      end
      write_pair(REG_MODEL_WRITE, 32'(random_range(0, 127)), REG_GATE, value);
      check_register(REG_GATE, value, '1);
    end
  endtask

  task automatic run_backpressure(input string name);
    axi_random_delays = 1'b1;
    check_access_types();
    repeat (4) begin
      write_and_read_together();
    end
    model_write_then_gate();
    reset_both();
    blob_gap_percent = 40;
    pose_gap_percent = 40;
    ready_mode = READY_RANDOM;
    play_case(name);
  endtask

  // the queue fills while the result port is held, and no beat is lost
  task automatic fill_queue();
    logic [255:0] pose;
    int stalled;
    int waited;
    ready_mode = READY_LOW;
    pose_gap_percent = 0;
    pose = case_last_pose;
    pose[207] = 1'b0;
    pose_accept_ns.delete();
    repeat_check = 1'b1;
    repeat_reference_valid = 1'b0;
    send_poses(pose, 80, 16'h6000);
    stalled = 0;
    waited = 0;
    while (stalled < 200 && waited < CASE_TIMEOUT) begin
      @(posedge clk);
      stalled = dsp_pose_valid === 1'b1 && dsp_pose_ready === 1'b0 ? stalled + 1 : 0;
      waited++;
    end
    if (stalled < 200) begin
      fail("dsp_pose_ready never stayed low with the result port held");
    end else if (pose_accept_ns.size() < 64) begin
      fail($sformatf("only %0d poses were taken before dsp_pose_ready stayed low", pose_accept_ns.size()));
    end
    $display("%0d poses taken with dsp_result_ready held low", pose_accept_ns.size());
    ready_mode = READY_RANDOM;
    wait_pose_beats();
    repeat_check = 1'b0;
  endtask

  task automatic check_irq(input logic [31:0] enable, input logic [31:0] events);
    write_register(REG_IRQ_ENABLE, enable);
    wait_clk(12);
    if (irq !== |(enable[8:0] & events[8:0])) begin
      fail($sformatf("irq is %b with EVENTS %h and IRQ_ENABLE %h", irq, events, enable));
    end
  endtask

  // overflow and track_full on one camera, then irq against EVENTS and IRQ_ENABLE
  task automatic overflow_camera(input int camera);
    logic [31:0] both;
    logic [15:0] frame;
    frame = 16'h0010;
    ready_mode = READY_HIGH;
    blob_gap_percent = 0;
    repeat (257) begin
      blob_queue.push_back({2'(camera), random_blob()});
    end
    blob_queue.push_back({2'(camera), end_of_frame(frame)});
    expected_observations[camera].push_back(empty_observation_beat(camera, frame));
    wait_observation(camera, int'(frame));
    wait_clk(16);
    both = (32'(1) << camera) | (32'(1) << (4 + camera));
    check_register(REG_EVENTS, both, 32'h1ff);
    check_irq(32'h1ff, both);
    check_irq(32'(1) << camera, both);
    check_irq(32'h1ff & ~both, both);
    check_irq('0, both);
    write_register(REG_EVENTS, 32'(1) << camera);
    check_register(REG_EVENTS, 32'(1) << (4 + camera), 32'h1ff);
    check_irq(32'(1) << camera, 32'(1) << (4 + camera));
    check_irq(32'(1) << (4 + camera), 32'(1) << (4 + camera));
    write_register(REG_EVENTS, 32'h1ff);
    check_register(REG_EVENTS, '0, 32'h1ff);
    check_irq(32'h1ff, '0);
    check_register(REG_FRAME + 12'(4 * camera), {15'd0, 1'b1, frame}, 32'h1ffff);
  endtask

  // A track in every camera misses MISS_LIMIT empty frames and frees its
  // row, so 127 new blobs then fit without a track_full event.
  task automatic refill_rows();
    logic [15:0] frame;
    ready_mode = READY_HIGH;
    blob_gap_percent = 0;
    frame = 16'h0020;
    for (int step = 0; step < 5; step++) begin
      for (int camera = 0; camera < 4; camera++) begin
        repeat (step == 0 ? 1 : step == 4 ? 127 : 0) begin
          blob_queue.push_back({2'(camera), random_blob()});
        end
        blob_queue.push_back({2'(camera), end_of_frame(frame)});
        expected_observations[camera].push_back(empty_observation_beat(camera, frame));
      end
      for (int camera = 0; camera < 4; camera++) begin
        wait_observation(camera, int'(frame));
      end
      frame++;
    end
    wait_clk(16);
    check_register(REG_EVENTS, '0, 32'h1ff);
  endtask

  task automatic run_limits(input string name);
    blob_gap_percent = 5;
    pose_gap_percent = 5;
    ready_mode = READY_MOSTLY;
    play_case(name);
    fill_queue();
    reset_both();
    overflow_camera(random_range(0, 3));
    reset_both();
    refill_rows();
  endtask

  // probes of the memory wrappers and BIST
  //
  // The macro models change the +bist_sweep fault after every march, and in
  // the last march only the final read of a 256-word macro sees it.
  localparam int MEMORY_MARCHES = 5;
  localparam logic [31:0] MEMORY_DEEP_MACROS = 32'h0000_f0ff;
  localparam int MEMORY_RESTART_DELAY = 1000;
  localparam int MEMORY_BIST_LIMIT = 20000;

  task automatic memory_march(input logic [31:0] expected, input int restart_delay, output int cycles);
    logic [31:0] status;
    real start_ns;
    int waited;
    write_register(REG_BIST_CTRL, 32'h1);
    start_ns = axi_accept_ns;

    // a start written during the march is not taken
    if (restart_delay > 0) begin
      wait_clk(restart_delay);
      write_register(REG_BIST_CTRL, 32'h1);
    end

    waited = 0;
    while (bist_done !== 1'b1 && waited < 2 * MEMORY_BIST_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    cycles = cycles_between(start_ns, $realtime);
    if (bist_done !== 1'b1) begin
      fail("bist_done never rose");
      return;
    end

    // the result is final when bist_done rises
    if (bist_fail !== |expected) begin
      fail($sformatf("bist_fail is %b as bist_done rises, expected %b", bist_fail, |expected));
    end
    wait_clk(16);
    if (bist_done !== 1'b1 || bist_fail !== |expected) begin
      fail($sformatf("bist_done %b and bist_fail %b after the march, expected 1 and %b", bist_done, bist_fail, |expected));
    end
    read_register(REG_STATUS, status);
    if (status[3:1] !== {|expected, 2'b10}) begin
      fail($sformatf("STATUS reads %h after the march", status));
    end
    check_register(REG_BIST_FAIL, expected, '1);
  endtask

  task automatic run_memory_probes();
    logic [31:0] status;
    logic [31:0] faulty;
    logic [31:0] expected;
    int cycles;
    int single_cycles;
    read_register(REG_STATUS, status);
    faulty = '0;
    add_faulty_macros("bist_sweep", 17 + int'(status[5:4]), faulty);
    if (bist_mode !== 1'b1 || faulty == '0) begin
      fail("the memory probes need bist_mode high from reset and a memory named by +bist_sweep");
      return;
    end

    for (int march = 0; march < MEMORY_MARCHES; march++) begin
      expected = march == MEMORY_MARCHES - 1 ? faulty & MEMORY_DEEP_MACROS : faulty;
      memory_march(expected, march == 1 ? MEMORY_RESTART_DELAY : 0, cycles);
      $display("march %0d: BIST_FAIL %h expected, bist_done after %0d cycles", march, expected, cycles);
      if (march == 0) begin
        single_cycles = cycles;
        if (cycles > MEMORY_BIST_LIMIT) begin
          fail($sformatf("the march took %0d cycles", cycles));
        end
      end else if (cycles != single_cycles) begin
        fail($sformatf("march %0d took %0d cycles, the first %0d", march, cycles, single_cycles));
      end
    end
  endtask

  // probes of the decoder, codebook and registers
  function automatic logic [31:0] control_code_word(input int led);
    return {8'(led), 8'(~led), 8'(led * 37), 8'(led) ^ 8'h5a};
  endfunction

  function automatic logic [255:0] control_observation(input int camera, input logic [15:0] frame, input logic [63:0] blob);
    logic [255:0] beat;
    beat = empty_observation_beat(camera, frame);
    beat[25:23] = 3'd1;
    beat[26 +: 37] = {blob[29:15], blob[14:0], 7'd0};
    return beat;
  endfunction

  // every byte of each RW register, strobed and not strobed
  task automatic control_strobes();
    logic [11:0] addresses [9];
    logic [31:0] masks [9];
    logic [31:0] kept;
    logic [1:0] response;
    bit answered;
    addresses = '{REG_IRQ_ENABLE, REG_GATE, REG_INLIER_THRESH, REG_ID_DECODE, REG_LED_COUNT, REG_MODEL_XY, REG_MODEL_Z,
                  REG_FOCAL + 12'h018, REG_CENTRE + 12'h008};
    masks = '{32'h1ff, 32'h1ffffff, 32'h1ffffff, 32'h3f3f, 32'h7f7f, 32'hffffff, 32'hfff, '1, 32'h7fff7fff};
    foreach (addresses[index]) begin
      for (int pattern = 0; pattern < 2; pattern++) begin
        write_register(addresses[index], '1);
        axi_write(addresses[index], '0, pattern == 0 ? 4'h5 : 4'ha, response, answered);
        if (!answered || response !== OKAY) begin
          fail($sformatf("strobed write to %h answered %b", addresses[index], response));
        end
        kept = pattern == 0 ? 32'hff00ff00 : 32'h00ff00ff;
        check_register(addresses[index], kept & masks[index], '1);
      end
    end
    write_register(REG_IRQ_ENABLE, '0);
    write_register(REG_GATE, GATE_RESET);
    write_register(REG_INLIER_THRESH, INLIER_THRESH_RESET);
    write_register(REG_ID_DECODE, ID_DECODE_RESET);
    write_register(REG_LED_COUNT, '0);
    write_register(REG_MODEL_XY, '0);
    write_register(REG_MODEL_Z, '0);
    write_register(REG_FOCAL + 12'h018, '0);
    write_register(REG_CENTRE + 12'h008, '0);
  endtask

  // every codebook word written and read back
  task automatic control_codebook();
    for (int led = 0; led < 128; led++) begin
      write_register(REG_CODE + 12'(4 * led), control_code_word(led));
    end
    for (int led = 0; led < 128; led++) begin
      check_register(REG_CODE + 12'(4 * led), control_code_word(led), '1);
    end
  endtask

  // LED counts above 64 count as 64, so the hypothesis takes as long
  task automatic control_led_limit();
    logic [255:0] pose;
    int reference;
    int latency;
    int counts [3];
    counts = '{65, 72, 127};
    pose_gap_percent = 0;
    ready_mode = READY_HIGH;
    for (int controller = 0; controller < 2; controller++) begin
      pose = '0;
      pose[206] = 1'(controller);
      pose[223:208] = 16'h0001;
      write_register(REG_LED_COUNT, 32'd64 << (8 * controller));
      lone_pose(pose, 0, 16'hc000 + 16 * controller, reference);
      foreach (counts[index]) begin
        write_register(REG_LED_COUNT, 32'(counts[index]) << (8 * controller));
        lone_pose(pose, 0, 16'hc001 + 16 * controller + index, latency);
        if (latency != reference) begin
          fail($sformatf("a pose of controller %0d at LED count %0d scored after %0d cycles, at 64 after %0d",
                         controller, counts[index], latency, reference));
        end
      end
    end
    write_register(REG_LED_COUNT, '0);
  endtask

  // MODEL_WRITE answer time on an idle core, at four aclk phases of the
  // track-table slots; with no reference update pending the writer takes the
  // write at once, so the time must not depend on what ran before
  task automatic control_model_answers(output int cycles [4]);
    logic [1:0] response;
    bit answered;
    for (int phase = 0; phase < 4; phase++) begin
      while (clk_edges % 8 != 2 * phase) begin
        @(posedge clk);
      end
      axi_write(REG_MODEL_WRITE, 32'(100 + phase), 4'h1, response, answered);
      cycles[phase] = cycles_between(axi_accept_ns, $realtime);
      if (!answered || response !== OKAY) begin
        fail($sformatf("MODEL_WRITE answered %b", response));
      end
    end
  endtask

  // Camera 3's row 0 stays identified as LED 0 in frames A and B, so every
  // camera 3 pose with another frame finds it known and stale. Camera 2
  // holds the decoder while cameras 0 and 3 wait, then camera 0's rows are
  // decided as not identified, which must not reach camera 3's row 0. The
  // poses stall while an observation group is read out, so camera 0 has 60
  // rows to keep camera 3 waiting past camera 2's observation output.
  task automatic control_stale_window();
    localparam logic [15:0] FRAME_A = 16'h0105;
    localparam logic [15:0] FRAME_B = 16'h0106;
    logic [63:0] blob;
    logic [255:0] pose;
    int tag;
    int waited;
    write_register(REG_LED_COUNT, 32'd1);
    write_register(REG_CODE, 32'h0000_0020);
    write_register(REG_ID_DECODE, 32'h0000_0401);
    blob = '0;
    blob[14:0] = 15'h1a38;
    blob[29:15] = 15'h0c4d;

    // frame A identifies camera 3's row 0
    expected_observations[3].push_back(control_observation(3, FRAME_A, blob));
    blob_queue.push_back({2'd3, blob});
    blob_queue.push_back({2'd3, end_of_frame(FRAME_A)});
    wait_observation(3, FRAME_A);

    // camera 2's second end of frame is taken once its first is associated
    repeat (100) begin
      blob_queue.push_back({2'd2, random_blob()});
    end
    blob_queue.push_back({2'd2, end_of_frame(16'h0300)});
    blob_queue.push_back({2'd2, end_of_frame(16'h0301)});
    expected_observations[2].push_back(empty_observation_beat(2, 16'h0300));
    expected_observations[2].push_back(empty_observation_beat(2, 16'h0301));
    repeat (60) begin
      blob_queue.push_back({2'd0, random_blob()});
    end
    blob_queue.push_back({2'd0, end_of_frame(16'h0200)});
    expected_observations[0].push_back(empty_observation_beat(0, 16'h0200));
    blob_queue.push_back({2'd3, blob});
    blob_queue.push_back({2'd3, end_of_frame(FRAME_B)});
    expected_observations[3].push_back(control_observation(3, FRAME_B, blob));

    // camera 3 poses of frame 0x0f0f until frame B is out
    pose_gap_percent = 0;
    ready_mode = READY_HIGH;
    pose = '0;
    pose[205:204] = 2'd3;
    pose[223:208] = 16'h0f0f;
    tag = 16'hc100;
    waited = 0;
    while (!observation_done.exists(3 * 65536 + int'(FRAME_B)) && waited < CASE_TIMEOUT) begin
      if (pose_queue.size() < 4) begin
        pose[239:224] = 16'(tag);
        tag++;
        pose_queue.push_back(pose);
        expect_pose_beat(score_beat(pose, 0, 1, 1'b1), '1);
      end
      @(posedge clk);
      waited++;
    end
    $display("%0d camera 3 poses sent while frames of cameras 0, 2 and 3 were decoded", tag - 16'hc100);
    wait_pose_beats();
  endtask

  // a last decode that identifies a row, then the writer must be idle
  task automatic control_identified_last(input int answers [4]);
    logic [63:0] blob;
    int later [4];
    blob = '0;
    blob[14:0] = 15'h0345;
    blob[29:15] = 15'h2a11;
    expected_observations[1].push_back(control_observation(1, 16'h0405, blob));
    blob_queue.push_back({2'd1, blob});
    blob_queue.push_back({2'd1, end_of_frame(16'h0405)});
    wait_observation(1, 16'h0405);
    wait_pose_beats();
    control_model_answers(later);
    $display("MODEL_WRITE answered after %0d %0d %0d %0d cycles on an idle core, %0d %0d %0d %0d after reset",
             later[0], later[1], later[2], later[3], answers[0], answers[1], answers[2], answers[3]);
    for (int phase = 0; phase < 4; phase++) begin
      if (later[phase] != answers[phase]) begin
        fail($sformatf("MODEL_WRITE at phase %0d answered after %0d cycles once a decode had identified a row, %0d after reset",
                       phase, later[phase], answers[phase]));
      end
    end
  endtask

  task automatic run_control_probes();
    int answers [4];
    control_model_answers(answers);
    control_strobes();
    control_codebook();
    control_led_limit();
    control_stale_window();
    control_identified_last(answers);
  endtask

  // probes of the hypothesis queue and the result port
  //
  // Camera 0 gets four tracks: row i joins in frame 0x20 + i at (8i, 4i) and
  // matches in every later frame. The code of LED i is bit i alone and
  // ID_DECODE takes a margin of 0, so row i decodes as LED i, the lowest index
  // winning the ties. FOCAL and CENTRE stay 0, so every LED projects to (0, 0)
  // and LED i has the residual (-8i, -4i). LED 0 has z = 5, which puts it
  // behind the camera for a pose with R[2][2] = -1.
  function automatic logic [255:0] result_pose(input bit drop_first, input bit refine, input int tag);
    logic [255:0] pose;
    pose = '0;
    pose[143:128] = drop_first ? 16'hc000 : 16'h0000;
    pose[203:184] = 20'd1;
    pose[207] = refine;
    pose[223:208] = 16'h0023;
    pose[239:224] = 16'(tag);
    return pose;
  endfunction

  function automatic logic [255:0] result_residual_beat(input bit drop_first, input int tag);
    logic [255:0] beat;
    int count;
    beat = '0;
    beat[3:0] = 4'd3;
    beat[19:4] = 16'(tag);
    count = 0;
    for (int led = int'(drop_first); led < 4; led++) begin
      beat[23 + 39 * count +: 39] = {16'(-4 * led), 16'(-8 * led), 7'(led)};
      count++;
    end
    beat[22:20] = 3'(count);
    return beat;
  endfunction

  function automatic void result_expect_pose(input bit drop_first, input bit refine, input int tag);
    logic [255:0] pose;
    pose = result_pose(drop_first, refine, tag);
    pose_queue.push_back(pose);
    if (refine) begin
      expect_pose_beat(result_residual_beat(drop_first, tag), '1);
    end
    expect_pose_beat(score_beat(pose, drop_first ? 3 : 4, 0, 1'b0), '1);
  endfunction

  function automatic void result_expect_observations(input int camera, input logic [15:0] frame, input logic [36:0] entries [$]);
    logic [255:0] beat;
    int first;
    first = 0;
    do begin
      beat = empty_observation_beat(camera, frame);
      beat[22] = entries.size() - first <= 6;
      for (int k = 0; k < 6 && first + k < entries.size(); k++) begin
        beat[26 + 37 * k +: 37] = entries[first + k];
        beat[25:23] = 3'(k + 1);
      end
      expected_observations[camera].push_back(beat);
      first += 6;
    end while (first < entries.size());
  endfunction

  task automatic result_wait(input int limit, input string what);
    int waited;
    waited = 0;
    while (!expectations_empty() && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!expectations_empty()) begin
      fail($sformatf("%s: beats still missing after %0d cycles", what, limit));
      clear_expectations();
    end
    wait_clk(16);
  endtask

  task automatic run_result_probes();
    logic [36:0] entries [$];
    logic [15:0] frame;
    int lone [4];
    int burst [4];
    int least;
    int most;
    int last_read;

    ready_mode = READY_HIGH;
    blob_gap_percent = 0;
    pose_gap_percent = 0;

    // tracks of camera 0
    write_register(REG_ID_DECODE, 32'h0000_003f);
    write_register(REG_LED_COUNT, 32'd4);
    for (int led = 0; led < 4; led++) begin
      write_register(REG_CODE + 12'(4 * led), 32'(1) << led);
    end
    write_register(REG_MODEL_Z, 32'd5);
    write_register(REG_MODEL_WRITE, 32'd0);
    for (int step = 0; step < 4; step++) begin
      frame = 16'h0020 + 16'(step);
      entries.delete();
      for (int row = 0; row <= step; row++) begin
        blob_queue.push_back({2'd0, 34'd0, 15'(4 * row), 15'(8 * row)});
        entries.push_back({15'(4 * row), 15'(8 * row), 7'(row)});
      end
      blob_queue.push_back({2'd0, end_of_frame(frame)});
      result_expect_observations(0, frame, entries);
      result_wait(3000, $sformatf("tracks of camera 0, frame %h", frame));
    end

    // lone poses at each slot phase: the least latency is the specification's
    // pipeline of 16 cycles between the fixed latencies around the lanes
    for (int phase = 0; phase < 4; phase++) begin
      pose_accept_ns.delete();
      score_ns.delete();
      pose_phase = phase;
      result_expect_pose(1'b0, 1'b0, 16'h5200 + phase);
      result_wait(500, $sformatf("lone pose at phase %0d", phase));
      pose_phase = -1;
      lone[phase] = pose_accept_ns.size() > 0 && score_ns.size() > 0 ? cycles_between(pose_accept_ns[0], score_ns[0]) : -1;
    end
    least = lone[0];
    most = lone[0];
    for (int phase = 1; phase < 4; phase++) begin
      least = lone[phase] < least ? lone[phase] : least;
      most = lone[phase] > most ? lone[phase] : most;
    end
    last_read = 4 * (3 / DUT_LANES) + 3 % DUT_LANES;
    $display("lone pose latency %0d %0d %0d %0d cycles by phase", lone[0], lone[1], lone[2], lone[3]);
    if (least != ACCEPT_TO_READ + last_read + 16 + DECISION_TO_SCORE || most - least != 3) begin
      fail($sformatf("lone pose latencies %0d %0d %0d %0d by phase, expected %0d to %0d", lone[0], lone[1], lone[2], lone[3],
                     ACCEPT_TO_READ + last_read + 16 + DECISION_TO_SCORE, ACCEPT_TO_READ + last_read + 19 + DECISION_TO_SCORE));
    end

    // a burst into the empty queue must start at once, with the first pose's
    // latency within that of a lone pose at every phase
    for (int phase = 0; phase < 4; phase++) begin
      pose_accept_ns.delete();
      score_ns.delete();
      pose_phase = phase;
      for (int index = 0; index < 24; index++) begin
        result_expect_pose(1'b0, 1'b0, 16'h5300 + 16'h20 * phase + index);
      end
      wait (dsp_pose_valid === 1'b1);
      pose_phase = -1;
      result_wait(2000, $sformatf("burst of poses at phase %0d", phase));
      burst[phase] = pose_accept_ns.size() > 0 && score_ns.size() > 0 ? cycles_between(pose_accept_ns[0], score_ns[0]) : -1;

      // ready is low for one cycle after the take into the empty queue
      if (pose_accept_ns.size() < 3) begin
        fail($sformatf("burst at phase %0d: %0d poses taken", phase, pose_accept_ns.size()));
      end else if (cycles_between(pose_accept_ns[0], pose_accept_ns[1]) != 3
                   || cycles_between(pose_accept_ns[1], pose_accept_ns[2]) != 1) begin
        fail($sformatf("burst at phase %0d: second and third poses taken %0d and %0d cycles after the first, not 3 and 4",
                       phase, cycles_between(pose_accept_ns[0], pose_accept_ns[1]),
                       cycles_between(pose_accept_ns[0], pose_accept_ns[2])));
      end
    end
    $display("first pose of a burst: latency %0d %0d %0d %0d cycles by phase", burst[0], burst[1], burst[2], burst[3]);
    for (int phase = 0; phase < 4; phase++) begin
      if (burst[phase] < least || burst[phase] > most) begin
        fail($sformatf("the first pose of a burst at phase %0d scored after %0d cycles, a lone pose after %0d to %0d", phase,
                       burst[phase], least, most));
      end
    end

    // residual rows 12 and 13 written while row 11 waits in the output
    // registers; the row pointer starts at 0 after the reset and every pose
    // here fills one row
    for (int index = 0; index < 11; index++) begin
      result_expect_pose(index % 2 == 1, 1'b1, 16'h5400 + index);
    end
    result_wait(2000, "residual rows 0 to 10");
    ready_mode = READY_LOW;
    for (int index = 11; index < 14; index++) begin
      result_expect_pose(index % 2 == 1, 1'b1, 16'h5400 + index);
    end
    wait_clk(300);
    ready_mode = READY_HIGH;
    result_wait(500, "residual rows 11 to 13");

    // camera 1 fills all 127 rows in one frame, so the last row comes with six
    // entries waiting
    frame = 16'h0042;
    entries.delete();
    for (int row = 0; row < 127; row++) begin
      blob_queue.push_back({2'd1, 34'd0, 15'(5 * row), 15'(37 * row)});
      entries.push_back({15'(5 * row), 15'(37 * row), 7'd2});
    end
    blob_queue.push_back({2'd1, end_of_frame(frame)});
    result_expect_observations(1, frame, entries);
    result_wait(6000, "full track table of camera 1");
  endtask

  // lane probe settings
  //
  // Two LEDs take part in the ID decode with no distance allowed and a
  // margin of one. A row matched in frames 1 and 2 is then identified as
  // LED 0, a row created in frame 2 as LED 1, and every other row stays
  // unidentified, so the observation beats show which blob each row took.
  localparam logic [31:0] LANE_ID_DECODE = 32'h0000_0100;
  localparam logic [31:0] LANE_CODE_OLD = 32'h0000_0006;
  localparam logic [31:0] LANE_CODE_NEW = 32'h0000_0004;

  // 264^2 + 2^2, so a blob 264 units away on one axis is 4 inside the gate
  localparam logic [31:0] LANE_GATE = 32'd69700;

  localparam int LANE_FILLERS = 64;

  function automatic logic [63:0] lane_blob(input int x, input int y);
    logic [63:0] record;
    record = random_blob();
    record[14:0] = 15'(x);
    record[29:15] = 15'(y);
    return record;
  endfunction

  function automatic logic [36:0] lane_entry(input int led, input int x, input int y);
    return {15'(y), 15'(x), 7'(led)};
  endfunction

  function automatic void lane_expect_observations(input int camera, input logic [15:0] frame, input logic [36:0] entries [$]);
    logic [255:0] beat;
    int index;
    int count;
    index = 0;
    do begin
      count = entries.size() - index > 6 ? 6 : entries.size() - index;
      beat = '0;
      beat[3:0] = 4'd1;
      beat[5:4] = 2'(camera);
      beat[21:6] = frame;
      beat[22] = index + count == entries.size();
      beat[25:23] = 3'(count);
      for (int k = 0; k < count; k++) begin
        beat[26 + 37 * k +: 37] = entries[index + k];
      end
      expected_observations[camera].push_back(beat);
      index += count;
    end while (index < entries.size());
  endfunction

  task automatic lane_decode_settings();
    blob_gap_percent = 0;
    pose_gap_percent = 0;
    ready_mode = READY_HIGH;
    write_register(REG_ID_DECODE, LANE_ID_DECODE);
    write_register(REG_LED_COUNT, 32'd2);
    write_register(REG_CODE, LANE_CODE_OLD);
    write_register(REG_CODE + 12'd4, LANE_CODE_NEW);
  endtask

  task automatic lane_send_frame(input int camera, input logic [15:0] frame, input logic [63:0] blobs [$]);
    foreach (blobs[index]) begin
      blob_queue.push_back({2'(camera), blobs[index]});
    end
    blob_queue.push_back({2'(camera), end_of_frame(frame)});
  endtask

  // Every camera gets the same rows, shifted by 64 units a camera. Frame 2
  // puts 64 far blobs ahead of the rows' own, so that every match is made
  // at a blob index of 64 or more. Row by row, frame 2 checks:
  //   0, 1  a blob 264 units below the row in x (odd x) or in y (odd y) is
  //         inside the gate and matched
  //   2     of three blobs in the gate, the nearest matches, and the lower
  //         index wins a tie with it
  //   3, 4  a blob inside the gate of both rows goes to row 3 only, because
  //         a claimed blob is not matched again
  //   5     a blob exactly at the gate distance is not matched
  task automatic lane_associate();
    int row_x [6] = '{4001, 8000, 12000, 16000, 16160, 20000};
    int row_y [6] = '{4000, 4001, 4000, 4000, 4000, 4000};
    int blob_x [7] = '{3737, 8000, 12016, 11984, 12048, 16080, 20264};
    int blob_y [7] = '{4000, 3737, 4000, 4000, 4000, 4000, 4002};
    bit blob_matched [7] = '{1, 1, 1, 0, 0, 1, 0};
    logic [63:0] blobs [$];
    logic [36:0] entries [$];
    int shift;
    lane_decode_settings();
    write_register(REG_GATE, LANE_GATE);

    for (int camera = 0; camera < 4; camera++) begin
      shift = 64 * camera;
      blobs.delete();
      foreach (row_x[row]) begin
        blobs.push_back(lane_blob(row_x[row] + shift, row_y[row]));
      end
      lane_send_frame(camera, 16'd1, blobs);
      entries.delete();
      lane_expect_observations(camera, 16'd1, entries);
    end
    for (int camera = 0; camera < 4; camera++) begin
      wait_observation(camera, 1);
    end

    for (int camera = 0; camera < 4; camera++) begin
      shift = 64 * camera;
      blobs.delete();
      entries.delete();
      for (int index = 0; index < LANE_FILLERS; index++) begin
        blobs.push_back(lane_blob(500 + 400 * index + shift, 24000));
      end
      foreach (blob_x[index]) begin
        blobs.push_back(lane_blob(blob_x[index] + shift, blob_y[index]));
        if (blob_matched[index]) begin
          entries.push_back(lane_entry(0, blob_x[index] + shift, blob_y[index]));
        end
      end
      foreach (blobs[index]) begin
        if (index >= LANE_FILLERS && blob_matched[index - LANE_FILLERS]) begin
          continue;
        end
        entries.push_back(lane_entry(1, int'(blobs[index][14:0]), int'(blobs[index][29:15])));
      end
      lane_send_frame(camera, 16'd2, blobs);
      lane_expect_observations(camera, 16'd2, entries);
    end
    for (int camera = 0; camera < 4; camera++) begin
      wait_observation(camera, 2);
    end
    wait_drained();
    check_register(REG_EVENTS, '0, 32'h1ff);
    $display("lane association probe: %0d result beats by %0.3f ns", beats_received, $realtime);
  endtask

  function automatic longint lane_clamp(input longint value, input int bits);
    longint high;
    high = (longint'(1) <<< (bits - 1)) - 1;
    return value > high ? high : value < -high - 1 ? -high - 1 : value;
  endfunction

  // projection arithmetic of the interface specification, for Z > 0
  function automatic void lane_project(input logic [255:0] pose, input int x, input int y, input int z,
                                       input logic [31:0] focal, input logic [31:0] centre,
                                       output longint u, output longint v, output longint depth);
    longint point [3];
    longint camera [3];
    longint m;
    longint y0;
    longint y1;
    int s;
    point = '{longint'(x), longint'(y), longint'(z)};
    for (int row = 0; row < 3; row++) begin
      camera[row] = longint'($signed(pose[144 + 20 * row +: 20])) <<< 14;
      for (int column = 0; column < 3; column++) begin
        camera[row] += longint'($signed(pose[16 * (3 * row + column) +: 16])) * point[column];
      end
      camera[row] = camera[row] >>> 14;
    end
    depth = camera[2];
    s = 0;
    for (int b = 0; b < 22; b++) begin
      if (depth[b]) begin
        s = b;
      end
    end
    m = s >= 15 ? depth >>> (s - 15) : depth <<< (15 - s);
    y0 = (longint'(1) <<< 23) / (129 + 2 * ((m >>> 9) & 63));
    y1 = (y0 * ((longint'(1) <<< 32) - m * y0)) >>> 31;
    u = longint'(centre[14:0]) + ((longint'(focal[15:0]) * lane_clamp((camera[0] * y1) >>> (s + 2), 18)) >>> 14);
    v = longint'(centre[30:16]) + ((longint'(focal[31:16]) * lane_clamp((camera[1] * y1) >>> (s + 2), 18)) >>> 14);
  endfunction

  // Each camera has row 0 identified as LED 0 and row 1 as LED 1, and a
  // refinement pass with every candidate an inlier returns both residuals
  // exactly. Lane j of N takes LED j of the two. LED 1 is put at depths
  // whose Newton correction in the reciprocal has its low 31 bits within
  // 2^21 of 2^31, one for each depth exponent from 11 to 18, and x and y
  // are set so that one unit less in y1 moves both u and v.
  task automatic lane_scores();
    int model_x [2] = '{100, -20};
    int model_y [2] = '{-50, 70};
    int model_z [2] = '{30, 12};
    int target_x [8] = '{945, 1765, 4119, 6288, 11812, 26582, 56420, 115744};
    int target_y [8] = '{-710, -1315, -3067, -4716, -8866, -19934, -42320, -86797};
    int target_z [8] = '{2831, 5247, 12250, 18827, 35437, 79734, 169236, 347184};
    int row_x [2];
    int row_y [2];
    logic [31:0] focal;
    logic [31:0] centre;
    logic [63:0] blobs [$];
    logic [36:0] entries [$];
    logic [255:0] pose;
    logic [255:0] beat;
    longint u;
    longint v;
    longint depth;
    int tag;
    lane_decode_settings();
    write_register(REG_INLIER_THRESH, 32'h01ff_ffff);
    for (int led = 0; led < 2; led++) begin
      write_register(REG_MODEL_XY, {8'd0, 12'(model_y[led]), 12'(model_x[led])});
      write_register(REG_MODEL_Z, 32'(12'(model_z[led])));
      write_register(REG_MODEL_WRITE, 32'(led));
    end
    focal = 32'h8000_8000;
    centre = 32'h2000_2000;

    for (int camera = 0; camera < 4; camera++) begin
      write_register(REG_FOCAL + 12'(8 * camera), focal);
      write_register(REG_CENTRE + 12'(8 * camera), centre);
      row_x[0] = 16'h2100 + 64 * camera;
      row_y[0] = 16'h1f00;
      row_x[1] = 16'h1e00 + 64 * camera;
      row_y[1] = 16'h2200;
      blobs.delete();
      blobs.push_back(lane_blob(row_x[0], row_y[0]));
      lane_send_frame(camera, 16'd1, blobs);
      entries.delete();
      lane_expect_observations(camera, 16'd1, entries);
      blobs.push_back(lane_blob(row_x[1], row_y[1]));
      lane_send_frame(camera, 16'd2, blobs);
      for (int led = 0; led < 2; led++) begin
        entries.push_back(lane_entry(led, row_x[led], row_y[led]));
      end
      lane_expect_observations(camera, 16'd2, entries);
    end
    for (int camera = 0; camera < 4; camera++) begin
      wait_observation(camera, 2);
    end

    tag = 16'h7600;
    for (int camera = 0; camera < 4; camera++) begin
      row_x[0] = 16'h2100 + 64 * camera;
      row_y[0] = 16'h1f00;
      row_x[1] = 16'h1e00 + 64 * camera;
      row_y[1] = 16'h2200;
      foreach (target_z[index]) begin
        pose = {8{random_word()}};
        pose[143:0] = '0;
        pose[15:0] = 16'h4000;
        pose[79:64] = 16'h4000;
        pose[143:128] = 16'h4000;
        pose[163:144] = 20'(target_x[index] - model_x[1]);
        pose[183:164] = 20'(target_y[index] - model_y[1]);
        pose[203:184] = 20'(target_z[index] - model_z[1]);
        pose[205:204] = 2'(camera);
        pose[206] = 1'b0;
        pose[207] = 1'b1;
        pose[223:208] = 16'd2;
        pose[239:224] = 16'(tag);
        beat = '0;
        beat[3:0] = 4'd3;
        beat[19:4] = 16'(tag);
        beat[22:20] = 3'd2;
        for (int led = 0; led < 2; led++) begin
          lane_project(pose, model_x[led], model_y[led], model_z[led], focal, centre, u, v, depth);
          if (depth <= 0) begin
            fail($sformatf("lane probe pose %h puts LED %0d behind the camera", pose, led));
          end
          beat[23 + 39 * led +: 39] = {16'(lane_clamp(v - row_y[led], 16)), 16'(lane_clamp(u - row_x[led], 16)), 7'(led)};
        end
        pose_queue.push_back(pose);
        expect_pose_beat(beat, '1);
        expect_pose_beat(score_beat(pose, 2, 0, 1'b0), '1);
        tag++;
      end
    end
    wait_pose_beats();
    $display("lane score probe: %0d result beats by %0.3f ns", beats_received, $realtime);
  endtask

  // probes of the projection and association lanes
  task automatic run_lane_probes();
    lane_associate();
    reset_both();
    lane_scores();
  endtask

  // the functional parts share one run, since a design file allows twelve runs and the memory part's faults stay
  // planted in every read
  task automatic run_probes(input string part);
    case (part)
      "memory": run_memory_probes();
      "control": run_control_probes();
      "result": run_result_probes();
      "lanes": run_lane_probes();
      "functional": begin
        run_result_probes();
        reset_both();
        run_lane_probes();
        reset_both();
        run_control_probes();
      end
      default: fail($sformatf("unknown probe part %s", part));
    endcase
  endtask

  // scene: tracks and poses against the specification's own arithmetic
  //
  // The bench keeps the specified state of every camera (track rows,
  // histories, references and registers) and derives the expected
  // observation, residual and score beats from it, so that residual values
  // are checked exactly and not only through the reference model's cases.
  localparam int SCENE_RACE_POSES = 160;
  localparam logic [255:0] SCENE_LATE = 256'(1) << 55;

  logic [63:0] scene_rows [4][128];
  logic [31:0] scene_history [4][128];
  logic [63:0] scene_rows_before [4][128];
  logic [63:0] scene_rows_associated [4][128];
  logic [6:0]  scene_ref [128][4];
  logic [6:0]  scene_ref_before [128][4];
  logic [35:0] scene_geometry [128];
  logic [31:0] scene_codes [128];
  bit          scene_associated [4];
  logic [15:0] scene_frame [4];
  int          scene_max_distance;
  int          scene_min_margin;
  int          scene_led_count [2];
  longint      scene_thresh;
  longint      scene_gate;
  logic [31:0] scene_focal [4];
  logic [31:0] scene_centre [4];
  logic [255:0] scene_race [$];
  logic [15:0] scene_frames [4];
  logic [29:0] scene_blobs [4][$];
  int          scene_window_hits [4];

  function automatic longint scene_signed(input logic [31:0] value, input int width);
    longint result;
    result = longint'(value & ((32'd1 << width) - 1));
    if (value[width - 1]) begin
      result -= longint'(1) << width;
    end
    return result;
  endfunction

  function automatic longint scene_limit(input longint value, input longint low, input longint high);
    return value < low ? low : value > high ? high : value;
  endfunction

  function automatic int scene_popcount(input logic [31:0] word);
    int total;
    total = 0;
    for (int b = 0; b < 32; b++) begin
      total += int'(word[b]);
    end
    return total;
  endfunction

  // register writes that the model follows
  task automatic scene_write(input logic [11:0] address, input logic [31:0] data);
    write_register(address, data);
    case (address)
      REG_INLIER_THRESH: scene_thresh = longint'(data[24:0]);
      REG_ID_DECODE: begin
        scene_max_distance = int'(data[5:0]);
        scene_min_margin = int'(data[13:8]);
      end
      REG_LED_COUNT: begin
        scene_led_count[0] = data[6:0] > 7'd64 ? 64 : int'(data[6:0]);
        scene_led_count[1] = data[14:8] > 7'd64 ? 64 : int'(data[14:8]);
      end
      default: begin
        if (address >= REG_CODE) begin
          scene_codes[(address - REG_CODE) >> 2] = data;
        end else if (address >= REG_FOCAL && address < REG_FRAME) begin
          if (address[2]) begin
            scene_centre[(address - REG_FOCAL) >> 3] = data & 32'h7fff7fff;
          end else begin
            scene_focal[(address - REG_FOCAL) >> 3] = data;
          end
        end
      end
    endcase
  endtask

  task automatic scene_model_led(input int led, input logic [35:0] geometry);
    scene_write(REG_MODEL_XY, {8'd0, geometry[23:0]});
    scene_write(REG_MODEL_Z, {20'd0, geometry[35:24]});
    scene_write(REG_MODEL_WRITE, 32'(led));
    scene_geometry[led] = geometry;
  endtask

  // the state after a core reset
  function automatic void scene_reset();
    for (int camera = 0; camera < 4; camera++) begin
      for (int row = 0; row < 128; row++) begin
        scene_rows[camera][row] = '0;
        scene_history[camera][row] = '0;
      end
      scene_associated[camera] = 1'b0;
      scene_frame[camera] = '0;
      scene_focal[camera] = '0;
      scene_centre[camera] = '0;
      scene_window_hits[camera] = 0;
    end
    for (int led = 0; led < 128; led++) begin
      for (int camera = 0; camera < 4; camera++) begin
        scene_ref[led][camera] = 7'd127;
      end
      scene_geometry[led] = '0;
      scene_codes[led] = '0;
    end
    scene_max_distance = 4;
    scene_min_margin = 4;
    scene_led_count[0] = 0;
    scene_led_count[1] = 0;
    scene_thresh = longint'(INLIER_THRESH_RESET);
  endfunction

  function automatic logic [14:0] scene_measured(input logic [63:0] row, input int axis);
    return axis == 0 ? row[14:0] - 15'(scene_signed(32'(row[38:30]), 9)) : row[29:15] - 15'(scene_signed(32'(row[47:39]), 9));
  endfunction

  // association of one settled frame: update of the live rows, then new tracks
  function automatic void scene_associate(input int camera, input logic [15:0] frame);
    logic [29:0] blobs [$];
    bit claimed [$];
    int delta;
    int best;
    longint best_distance;
    longint distance;
    longint dx;
    longint dy;
    longint step;
    logic [63:0] row;
    logic [14:0] position [2];
    logic [8:0] velocity [2];
    logic [1:0] miss;
    bit matched;
    blobs = scene_blobs[camera];
    foreach (blobs[index]) begin
      claimed.push_back(1'b0);
    end
    delta = 1;
    if (scene_associated[camera]) begin
      delta = int'(16'(frame - scene_frame[camera]));
      delta = delta == 0 ? 1 : delta > 32 ? 32 : delta;
    end
    scene_associated[camera] = 1'b1;
    scene_frame[camera] = frame;

    for (int r = 0; r < 127; r++) begin
      row = scene_rows[camera][r];
      if (!row[56]) begin
        continue;
      end
      best = -1;
      best_distance = 0;
      foreach (blobs[index]) begin
        if (claimed[index]) begin
          continue;
        end
        dx = scene_limit(longint'(blobs[index][14:0]) - longint'(row[14:0]), -4095, 4095);
        dy = scene_limit(longint'(blobs[index][29:15]) - longint'(row[29:15]), -4095, 4095);
        distance = dx * dx + dy * dy;
        if (distance < longint'(scene_gate) && (best < 0 || distance < best_distance)) begin
          best = index;
          best_distance = distance;
        end
      end
      matched = best >= 0;
      if (matched) begin
        claimed[best] = 1'b1;
        for (int axis = 0; axis < 2; axis++) begin
          step = scene_limit(longint'(blobs[best][15 * axis +: 15]) - longint'(scene_measured(row, axis)), -256, 255);
          velocity[axis] = 9'(step);
          position[axis] = blobs[best][15 * axis +: 15] + 15'(step);
        end
        miss = 2'd0;
      end else begin
        velocity[0] = row[38:30];
        velocity[1] = row[47:39];
        position[0] = row[14:0] + 15'(scene_signed(32'(velocity[0]), 9));
        position[1] = row[29:15] + 15'(scene_signed(32'(velocity[1]), 9));
        miss = row[63:62] + 2'd1;
      end
      row[14:0] = position[0];
      row[29:15] = position[1];
      row[38:30] = velocity[0];
      row[47:39] = velocity[1];
      row[57] = matched;
      row[61:58] = frame[3:0];
      row[63:62] = miss;
      if (miss == 2'd3) begin
        row[56] = 1'b0;
        row[55] = 1'b0;
      end
      scene_rows[camera][r] = row;
      scene_history[camera][r] = (scene_history[camera][r] >> delta) | {matched, 31'd0};
    end

    foreach (blobs[index]) begin
      if (claimed[index]) begin
        continue;
      end
      for (int r = 0; r < 127; r++) begin
        if (!scene_rows[camera][r][56]) begin
          row = '0;
          row[29:0] = blobs[index];
          row[56] = 1'b1;
          row[57] = 1'b1;
          row[61:58] = frame[3:0];
          scene_rows[camera][r] = row;
          scene_history[camera][r] = 32'h8000_0000;
          break;
        end
      end
    end
  endfunction

  // decoding of every live row against the codebook, in row order
  function automatic void scene_decode(input int camera, input logic [15:0] frame);
    logic [31:0] word;
    int rotation;
    int distance;
    int best;
    int best_led;
    int second;
    for (int r = 0; r < 127; r++) begin
      if (!scene_rows[camera][r][56]) begin
        continue;
      end
      rotation = (int'(frame) + 1) % 32;
      word = (scene_history[camera][r] << rotation) | (scene_history[camera][r] >> (32 - rotation));
      if (rotation == 0) begin
        word = scene_history[camera][r];
      end
      best = -1;
      best_led = 0;
      second = 33;
      for (int led = 0; led < 128; led++) begin
        if (led % 64 >= scene_led_count[led / 64]) begin
          continue;
        end
        distance = scene_popcount(word ^ scene_codes[led]);
        if (best < 0 || distance < best) begin
          if (best >= 0) begin
            second = best;
          end
          best = distance;
          best_led = led;
        end else if (distance < second) begin
          second = distance;
        end
      end
      if (best >= 0 && best <= scene_max_distance && second - best >= scene_min_margin) begin
        scene_rows[camera][r][54:48] = 7'(best_led);
        scene_rows[camera][r][55] = 1'b1;
        scene_ref[best_led][camera] = 7'(r);
      end else begin
        scene_rows[camera][r][55] = 1'b0;
      end
    end
  endfunction

  function automatic void scene_expect_observations(input int camera, input logic [15:0] frame);
    logic [255:0] beat;
    int entries;
    beat = empty_observation_beat(camera, frame);
    beat[22] = 1'b0;
    entries = 0;
    for (int r = 0; r < 127; r++) begin
      if (scene_rows[camera][r][57:55] != 3'b111) begin
        continue;
      end
      if (entries == 6) begin
        beat[25:23] = 3'd6;
        expected_observations[camera].push_back(beat);
        beat = empty_observation_beat(camera, frame);
        beat[22] = 1'b0;
        entries = 0;
      end
      beat[26 + 37 * entries +: 37] = {scene_measured(scene_rows[camera][r], 1), scene_measured(scene_rows[camera][r], 0),
                                       scene_rows[camera][r][54:48]};
      entries++;
    end
    beat[25:23] = 3'(entries);
    beat[22] = 1'b1;
    expected_observations[camera].push_back(beat);
  endfunction

  // one model LED of a pose against a track row: known, stale, inlier and the residual entry
  task automatic scene_read(input logic [255:0] pose, input int led, input logic [63:0] row, output bit known,
                            output bit stale, output bit inlier, output logic [38:0] entry);
    longint rotation [9];
    longint point [3];
    longint camera_point [3];
    longint translation;
    longint depth;
    longint mantissa;
    longint seed;
    longint error;
    longint reciprocal;
    longint normalized [2];
    longint projected;
    longint residual [2];
    longint squared;
    int top;
    int camera;
    camera = int'(pose[205:204]);
    known = row[56] && row[55] && int'(row[54:48]) == led;
    stale = known && row[61:58] != pose[211:208];
    inlier = 1'b0;
    entry = '0;
    for (int k = 0; k < 9; k++) begin
      rotation[k] = scene_signed(32'(pose[16 * k +: 16]), 16);
    end
    for (int k = 0; k < 3; k++) begin
      point[k] = scene_signed(32'(scene_geometry[led][12 * k +: 12]), 12);
    end
    for (int k = 0; k < 3; k++) begin
      translation = scene_signed(32'(pose[144 + 20 * k +: 20]), 20);
      camera_point[k] = (rotation[3 * k] * point[0] + rotation[3 * k + 1] * point[1] + rotation[3 * k + 2] * point[2]
                         + (translation <<< 14)) >>> 14;
    end
    depth = camera_point[2];
    if (!known || !row[57] || stale || depth <= 0) begin
      return;
    end
    top = 0;
    for (int b = 0; b < 22; b++) begin
      if (depth[b]) begin
        top = b;
      end
    end
    mantissa = top >= 15 ? depth >> (top - 15) : depth << (15 - top);
    seed = (longint'(1) << 23) / (129 + 2 * ((mantissa >> 9) & 63));
    error = (longint'(1) << 32) - mantissa * seed;
    reciprocal = (seed * error) >> 31;
    for (int axis = 0; axis < 2; axis++) begin
      normalized[axis] = scene_limit((camera_point[axis] * reciprocal) >>> (top + 2), -131072, 131071);
      projected = longint'(scene_centre[camera][16 * axis +: 15])
                  + ((longint'(scene_focal[camera][16 * axis +: 16]) * normalized[axis]) >>> 14);
      residual[axis] = projected - longint'(scene_measured(row, axis));
    end
    squared = scene_limit(residual[0], -4095, 4095) * scene_limit(residual[0], -4095, 4095)
              + scene_limit(residual[1], -4095, 4095) * scene_limit(residual[1], -4095, 4095);
    inlier = squared <= scene_thresh;
    entry = {16'(scene_limit(residual[1], -32768, 32767)), 16'(scene_limit(residual[0], -32768, 32767)), 7'(led)};
  endtask

  // a pose scored on settled rows: its residual beats and score beat
  task automatic scene_expect_pose(input logic [255:0] pose);
    int controller;
    int camera;
    int inliers;
    int stales;
    bit known;
    bit stale;
    bit inlier;
    bit late;
    logic [38:0] entry;
    logic [255:0] beat;
    int entries;
    controller = int'(pose[206]);
    camera = int'(pose[205:204]);
    inliers = 0;
    stales = 0;
    beat = '0;
    beat[3:0] = 4'd3;
    beat[19:4] = pose[239:224];
    entries = 0;
    for (int index = 0; index < scene_led_count[controller]; index++) begin
      scene_read(pose, 64 * controller + index, scene_rows[camera][scene_ref[64 * controller + index][camera]],
                 known, stale, inlier, entry);
      stales += int'(stale);
      inliers += int'(inlier);
      if (inlier && pose[207]) begin
        beat[23 + 39 * entries +: 39] = entry;
        entries++;
        if (entries == 5) begin
          beat[22:20] = 3'd5;
          expect_pose_beat(beat, '1);
          beat[218:20] = '0;
          entries = 0;
        end
      end
    end
    if (entries > 0) begin
      beat[22:20] = 3'(entries);
      expect_pose_beat(beat, '1);
    end
    late = scene_led_count[controller] > 0 && (!scene_associated[camera] || pose[223:208] != scene_frame[camera]);
    expect_pose_beat(score_beat(pose, inliers, stales, late), '1);
  endtask

  // A pose scored while its camera's frame is associated and decoded reads
  // each row before its update, between update and decoding, or after
  // decoding; any mix of the three must explain its beats, and the late flag
  // is free. A read that only the middle state explains is a window hit.
  task automatic scene_check_race(input logic [255:0] pose, input logic [38:0] entries [$], input int inliers,
                                  input int stales);
    int controller;
    int camera;
    int leds;
    int options [2];
    bit known;
    bit option_stale [2][3];
    bit option_inlier [2][3];
    logic [38:0] option_entry [2][3];
    logic [63:0] row;
    int choice [2];
    bit found;
    int count_inliers;
    int count_stales;
    logic [38:0] made [$];
    bit same;
    controller = int'(pose[206]);
    camera = int'(pose[205:204]);
    leds = scene_led_count[controller];
    if (leds > 2) begin
      fail("the race check takes at most two LEDs a pose");
      return;
    end
    for (int index = 0; index < leds; index++) begin
      for (int state = 0; state < 3; state++) begin
        case (state)
          0: row = scene_rows_before[camera][scene_ref_before[64 * controller + index][camera]];
          1: row = scene_rows_associated[camera][scene_ref_before[64 * controller + index][camera]];
          default: row = scene_rows[camera][scene_ref[64 * controller + index][camera]];
        endcase
        scene_read(pose, 64 * controller + index, row, known, option_stale[index][state], option_inlier[index][state],
                   option_entry[index][state]);
      end
    end
    found = 1'b0;
    for (int first = 0; first < 3 && !found; first++) begin
      for (int second = 0; second < (leds > 1 ? 3 : 1) && !found; second++) begin
        choice[0] = first;
        choice[1] = second;
        count_inliers = 0;
        count_stales = 0;
        made.delete();
        for (int index = 0; index < leds; index++) begin
          count_stales += int'(option_stale[index][choice[index]]);
          if (option_inlier[index][choice[index]]) begin
            count_inliers++;
            made.push_back(option_entry[index][choice[index]]);
          end
        end
        same = count_inliers == inliers && count_stales == stales && made.size() == entries.size();
        foreach (made[k]) begin
          same = same && made[k] === entries[k];
        end
        if (same) begin
          found = 1'b1;
          for (int index = 0; index < leds; index++) begin
            if (choice[index] == 1
                && {option_stale[index][1], option_inlier[index][1], option_entry[index][1]}
                   !== {option_stale[index][0], option_inlier[index][0], option_entry[index][0]}
                && {option_stale[index][1], option_inlier[index][1], option_entry[index][1]}
                   !== {option_stale[index][2], option_inlier[index][2], option_entry[index][2]}) begin
              scene_window_hits[camera]++;
            end
          end
        end
      end
    end
    if (!found) begin
      fail($sformatf("pose %h of camera %0d scored %0d inliers and %0d stale rows with %0d residual entries, which no read order explains",
                     pose[239:224], camera, inliers, stales, entries.size()));
    end
  endtask

  // blobs of one frame for every camera, with the expected observations
  task automatic scene_send_frames();
    for (int camera = 0; camera < 4; camera++) begin
      foreach (scene_blobs[camera][index]) begin
        blob_queue.push_back({2'(camera), 34'd0, scene_blobs[camera][index]});
      end
      blob_queue.push_back({2'(camera), end_of_frame(scene_frames[camera])});
    end
  endtask

  task automatic scene_frame_of();
    for (int camera = 0; camera < 4; camera++) begin
      scene_associate(camera, scene_frames[camera]);
      scene_decode(camera, scene_frames[camera]);
      scene_expect_observations(camera, scene_frames[camera]);
    end
    scene_send_frames();
  endtask

  task automatic scene_wait_frames();
    for (int camera = 0; camera < 4; camera++) begin
      wait_observation(camera, int'(scene_frames[camera]));
    end
  endtask

  function automatic logic [255:0] scene_pose(input int camera, input logic [15:0] frame, input bit refine, input int tag,
                                              input longint rotation [9], input longint translation [3]);
    logic [255:0] pose;
    pose = '0;
    for (int k = 0; k < 9; k++) begin
      pose[16 * k +: 16] = 16'(rotation[k]);
    end
    for (int k = 0; k < 3; k++) begin
      pose[144 + 20 * k +: 20] = 20'(translation[k]);
    end
    pose[205:204] = 2'(camera);
    pose[206] = camera % 2 == 1;
    pose[207] = refine;
    pose[223:208] = frame;
    pose[239:224] = 16'(tag);
    return pose;
  endfunction

  // a pose near the identity that puts the camera's LEDs inside the image
  function automatic logic [255:0] scene_near_pose(input int camera, input logic [15:0] frame, input int tag);
    longint rotation [9];
    longint translation [3];
    for (int k = 0; k < 9; k++) begin
      rotation[k] = k % 4 == 0 ? 16384 - random_range(0, 600) : random_range(-900, 900);
    end
    translation[0] = random_range(-800, 800);
    translation[1] = random_range(-800, 800);
    translation[2] = random_range(4000, 9000);
    return scene_pose(camera, frame, 1'b1, tag, rotation, translation);
  endfunction

  // The codebook words hold their own values: every word written with a
  // value of its own, then each read twice, so that a word loaded by a read
  // or by another word's write is seen.
  task automatic scene_codebook();
    logic [31:0] values [128];
    logic [31:0] data;
    for (int word = 0; word < 128; word++) begin
      values[word] = random_word();
      write_register(REG_CODE + 12'(4 * word), values[word]);
    end
    for (int pass = 0; pass < 2; pass++) begin
      for (int word = 0; word < 128; word++) begin
        read_register(REG_CODE + 12'(4 * word), data);
        if (data !== values[word]) begin
          fail($sformatf("CODE[%0d] reads %h in read %0d, written %h", word, data, pass + 1, values[word]));
        end
      end
    end
  endtask

  // A read taken together with a write waits behind the write's response,
  // which BREADY holds through a core reset and the initialization pass.
  // The read had been taken and not answered when the reset came, so it
  // must end with SLVERR, and the write, answered before, with OKAY.
  task automatic scene_held_response();
    bit aw_done;
    bit w_done;
    bit ar_done;
    bit answered;
    logic [1:0] response;
    int waited;
    axi_acquire();
    s_axi_awaddr = REG_INLIER_THRESH;
    s_axi_wdata = 32'h0000_1234;
    s_axi_wstrb = 4'hf;
    s_axi_araddr = REG_GATE;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_arvalid = 1'b1;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    aw_done = 1'b0;
    w_done = 1'b0;
    ar_done = 1'b0;
    waited = 0;
    while (!(aw_done && w_done && ar_done && s_axi_bvalid === 1'b1) && waited < AXI_TIMEOUT) begin
      @(posedge aclk);
      aw_done = aw_done || (s_axi_awvalid && s_axi_awready === 1'b1);
      w_done = w_done || (s_axi_wvalid && s_axi_wready === 1'b1);
      ar_done = ar_done || (s_axi_arvalid && s_axi_arready === 1'b1);
      next_drive_point();
      s_axi_awvalid = !aw_done;
      s_axi_wvalid = !w_done;
      s_axi_arvalid = !ar_done;
      waited++;
    end
    if (waited >= AXI_TIMEOUT) begin
      fail("a write and a read presented together were not both taken with the write answered");
      axi_release();
      return;
    end
    if (s_axi_bresp !== OKAY) begin
      fail($sformatf("the write answered before the core reset holds BRESP %b", s_axi_bresp));
    end

    pulse_core_reset();
    wait_clk(2 * READY_EDGE + 64);
    next_drive_point();
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
    answered = 1'b0;
    waited = 0;
    while (!answered && waited < AXI_TIMEOUT) begin
      @(posedge aclk);
      if (s_axi_rvalid === 1'b1) begin
        answered = 1'b1;
        response = s_axi_rresp;
      end
      next_drive_point();
      if (s_axi_bvalid !== 1'b1) begin
        s_axi_bready = 1'b0;
      end
      waited++;
    end
    axi_release();
    if (!answered) begin
      fail("the read held behind a write response through a core reset was never answered");
    end else if (response !== SLVERR) begin
      fail($sformatf("the read taken before a core reset and answered after it answered %b, not SLVERR", response));
    end
    wait_init();
  endtask

  // Every camera tracks two LEDs of its controller (cameras 0 and 2 LEDs 0
  // and 1, cameras 1 and 3 LEDs 64 and 65). Frame 1 starts row 0, frame 2
  // adds row 1 and identifies both, and for frame 3 the codes change so that
  // row 0 loses its ID in decoding while row 1 keeps it. Poses of frame 3
  // scored meanwhile read row 0 before its update, between update and
  // decoding, or after decoding, and a read in the middle must give the
  // exact residual of the updated row.
  task automatic scene_tracks();
    logic [29:0] place [4][2];
    logic [255:0] pose;
    logic [255:0] beat;
    logic [38:0] entries [$];
    int camera;
    int base;
    int expected_scores;

    scene_reset();
    scene_gate = GATE_RESET[24:0];
    scene_write(REG_ID_DECODE, 32'h0000_0100);
    scene_write(REG_INLIER_THRESH, 32'h01ff_ffff);
    scene_write(REG_LED_COUNT, 32'h0000_0202);
    for (camera = 0; camera < 4; camera++) begin
      scene_write(REG_FOCAL + 12'(8 * camera), 32'h4000_4000 + 32'(random_range(0, 4095)) * 32'h0001_0001);
      scene_write(REG_CENTRE + 12'(8 * camera), {1'b0, 15'(random_range(6000, 9000)), 1'b0, 15'(random_range(6000, 9000))});
      place[camera][0] = {15'(3000 + 1500 * camera), 15'(4000 + 2000 * camera)};
      place[camera][1] = place[camera][0] + 30'd500;
    end
    for (int controller = 0; controller < 2; controller++) begin
      for (int index = 0; index < 2; index++) begin
        scene_model_led(64 * controller + index, {12'(random_range(-1500, 1500)), 12'(random_range(-800, 800)),
                                                  12'(random_range(-800, 800))});
      end
    end

    // codes: controller 0 blinks in frames 2 to 4, controller 1 in frames 12 to 14
    for (int controller = 0; controller < 2; controller++) begin
      base = 2 + 10 * controller;
      scene_write(REG_CODE + 12'(4 * 64 * controller), 32'(1) << (base + 1));
      scene_write(REG_CODE + 12'(4 * (64 * controller + 1)), (32'(1) << base) | (32'(1) << (base + 1)));
    end
    wait_clk(32);

    // frame 1: row 0
    ready_mode = READY_HIGH;
    blob_gap_percent = 0;
    pose_gap_percent = 0;
    for (camera = 0; camera < 4; camera++) begin
      scene_frames[camera] = 16'(2 + 10 * (camera % 2));
      scene_blobs[camera].delete();
      scene_blobs[camera].push_back(place[camera][0]);
    end
    scene_frame_of();
    scene_wait_frames();

    // Frame 2: rows 0 and 1 identified. Poses that read nothing known wait
    // on the held result port while the frames are decoded, so the port
    // finds pose groups ready when the observations are.
    ready_mode = READY_LOW;
    for (int index = 0; index < 12; index++) begin
      camera = index % 4;
      pose = scene_near_pose(camera, 16'(2 + 10 * (camera % 2)), 16'h5800 + index);
      pose[206] = !pose[206];
      pose[207] = 1'b0;
      pose_queue.push_back(pose);
      expect_pose_beat(score_beat(pose, 0, 0, 1'b0), ~(SCORE_RESULT_FIELDS & SCENE_LATE));
    end
    wait_clk(200);
    for (camera = 0; camera < 4; camera++) begin
      scene_frames[camera]++;
      scene_blobs[camera].push_back(place[camera][1]);
    end
    scene_frame_of();
    wait_blobs_sent();
    wait_clk(400);
    ready_mode = READY_HIGH;
    scene_wait_frames();
    wait_pose_beats();

    // settled rows: exact residuals of both LEDs of every camera
    for (int index = 0; index < 32; index++) begin
      camera = index % 4;
      pose = scene_near_pose(camera, scene_frames[camera], 16'h5900 + index);
      pose_queue.push_back(pose);
      scene_expect_pose(pose);
    end
    wait_pose_beats();

    // frame 3: the codes move on, so row 0 loses its ID and row 1 keeps it
    for (int controller = 0; controller < 2; controller++) begin
      base = 2 + 10 * controller;
      scene_write(REG_CODE + 12'(4 * 64 * controller), (32'(1) << (base + 1)) | (32'(1) << (base + 2)));
      scene_write(REG_CODE + 12'(4 * (64 * controller + 1)), 32'd0);
    end
    wait_clk(32);
    scene_rows_before = scene_rows;
    scene_ref_before = scene_ref;
    for (camera = 0; camera < 4; camera++) begin
      scene_frames[camera]++;
      scene_associate(camera, scene_frames[camera]);
    end
    scene_rows_associated = scene_rows;
    for (camera = 0; camera < 4; camera++) begin
      scene_decode(camera, scene_frames[camera]);
    end

    clear_expectations();
    for (camera = 0; camera < 4; camera++) begin
      scene_expect_observations(camera, scene_frames[camera]);
    end
    scene_capture = 1'b1;
    received_poses.delete();
    scene_race.delete();
    scene_send_frames();
    for (int index = 0; index < SCENE_RACE_POSES; index++) begin
      camera = index % 4;
      pose = scene_near_pose(camera, scene_frames[camera], 16'h5a00 + index);
      pose_queue.push_back(pose);
      scene_race.push_back(pose);
    end
    scene_wait_frames();
    wait_scores(SCENE_RACE_POSES);
    scene_capture = 1'b0;

    expected_scores = 0;
    entries.delete();
    foreach (received_poses[index]) begin
      beat = received_poses[index];
      if (beat[3:0] == 4'd3) begin
        for (int k = 0; k < int'(beat[22:20]); k++) begin
          entries.push_back(beat[23 + 39 * k +: 39]);
        end
        continue;
      end
      if (expected_scores >= scene_race.size() || beat[38:23] !== scene_race[expected_scores][239:224]) begin
        fail($sformatf("score beat %h out of the order of the poses", beat[38:23]));
        break;
      end
      scene_check_race(scene_race[expected_scores], entries, int'(beat[46:39]), int'(beat[54:47]));
      entries.delete();
      expected_scores++;
    end
    $display("scene: reads between a row's update and its decoding by camera: %0d %0d %0d %0d",
             scene_window_hits[0], scene_window_hits[1], scene_window_hits[2], scene_window_hits[3]);
    for (camera = 0; camera < 4; camera++) begin
      if (scene_window_hits[camera] == 0) begin
        fail($sformatf("no pose of camera %0d read a row between its update and its decoding", camera));
      end
    end
    wait_drained();
  endtask

  task automatic run_scene();
    scene_codebook();
    scene_held_response();
    reset_both();
    scene_tracks();
  endtask

  initial begin : main
    string cases;
    string case_name;
    int unsigned seed;
    bist_mode = 1'b0;
    rst_n = 1'b0;
    aresetn = 1'b0;
    blob_valid = 1'b0;
    dsp_pose_valid = 1'b0;
    dsp_result_ready = 1'b0;
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("part=%s", part_name));
    void'($value$plusargs("case_dir=%s", case_dir));
    case_name = "workload";
    if (test_name == "limits") begin
      case_name = "limits";
    end
    void'($value$plusargs("case=%s", case_name));
    if ($value$plusargs("seed=%d", seed)) begin
      random_state = 32'h2545f491 ^ (seed * 32'h9e3779b9);
    end
    if (test_name == "bist" || test_name == "bist_fault" || (test_name == "probes" && part_name == "memory")) begin
      bist_mode = 1'b1;
    end
    power_on(test_name == "resets");
    case (test_name)
      "workload": run_workload();
      "bist", "bist_fault": run_bist();
      "resets": begin
        if (part_name == "cycles") begin
          run_reset_cycles();
        end else begin
          run_reset_traffic(case_name);
        end
      end
      "backpressure": run_backpressure(case_name);
      "limits": run_limits(case_name);
      "probes": run_probes(part_name);
      "cases": begin
        cases = "stale,position,dropped_frame,ordering";
        if ($value$plusargs("cases=%s", cases)) begin
          run_cases(cases);
        end else begin
          run_cases(cases);
          reset_both();
          run_scene();
        end
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  initial begin : watchdog
    real limit_us;
    limit_us = 1000.0;
    void'($value$plusargs("watchdog_us=%f", limit_us));
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: the run took over %0.0f us", limit_us));
    finish_run();
  end

endmodule
