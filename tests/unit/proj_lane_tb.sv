module proj_lane_tb #(
  parameter int LANES = 2
);

  import maputo_cta_pkg::*;
  import proj_score_pkg::*;

  localparam int POSE_COUNT = 240;
  localparam logic [63:0] INIT_WORD = {{CAMERAS{7'(NO_REF)}}, 36'd0};
  // model read to inlier decision, and pose_start to lane j's first model
  // read (START_TO_READ + j)
  localparam int LATENCY = 16;
  localparam int START_TO_READ = 2;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.625 clk = ~clk;

  // lane ports
  logic                          init_busy = 1'b0;
  logic [6:0]                    init_addr = '0;
  logic                          pose_start;
  logic [255:0]                  pose;
  logic [LANES-1:0]              ready_for_pose;
  logic [24:0]                   inlier_thresh = 25'd2304;
  logic [3:0][31:0]              focal;
  logic [3:0][31:0]              centre;
  logic [LANES-1:0]              m_ce;
  logic [LANES-1:0]              m_we;
  logic [LANES-1:0][6:0]         m_addr;
  logic [LANES-1:0][63:0]        m_wdata;
  logic [LANES-1:0][63:0]        m_rdata;
  logic                          cfg_valid = 1'b0;
  logic [6:0]                    cfg_led = '0;
  logic [35:0]                   cfg_geom = '0;
  logic [LANES-1:0]              cfg_ready;
  logic                          ref_valid = 1'b0;
  logic [6:0]                    ref_led = '0;
  logic [1:0]                    ref_camera = '0;
  logic [6:0]                    ref_row = '0;
  logic [LANES-1:0]              ref_ready;
  logic [LANES-1:0]              trk_rd_en;
  logic [LANES-1:0][1:0]         trk_camera;
  logic [LANES-1:0][6:0]         trk_addr;
  logic [3:0][63:0]              trk_rdata;
  logic [3:0][15:0]              cur_frame;
  logic [3:0]                    cur_frame_valid;
  logic [LANES-1:0]              res_valid;
  logic [LANES-1:0]              res_inlier;
  logic [LANES-1:0]              res_stale;
  logic [LANES-1:0]              res_late;
  logic [LANES-1:0][6:0]         res_led;
  logic [LANES-1:0][15:0]        res_ru;
  logic [LANES-1:0][15:0]        res_rv;
  logic [LANES-1:0]              pose_done;

  for (genvar j = 0; j < LANES; j++) begin : g_lane
    proj_lane #(
      .LANE(j),
      .PROJ_LANES(LANES)
    ) u_lane (
      .clk(clk),
      .rst(rst),
      .scan_en(1'b0),
      .init_busy(init_busy),
      .init_addr(init_addr),
      .pose_start(pose_start),
      .pose(pose),
      .ready_for_pose(ready_for_pose[j]),
      .inlier_thresh(inlier_thresh),
      .focal(focal),
      .centre(centre),
      .m_ce(m_ce[j]),
      .m_we(m_we[j]),
      .m_addr(m_addr[j]),
      .m_wdata(m_wdata[j]),
      .m_rdata(m_rdata[j]),
      .cfg_valid(cfg_valid),
      .cfg_led(cfg_led),
      .cfg_geom(cfg_geom),
      .cfg_ready(cfg_ready[j]),
      .ref_valid(ref_valid),
      .ref_led(ref_led),
      .ref_camera(ref_camera),
      .ref_row(ref_row),
      .ref_ready(ref_ready[j]),
      .trk_rd_en(trk_rd_en[j]),
      .trk_camera(trk_camera[j]),
      .trk_addr(trk_addr[j]),
      .trk_rdata(trk_rdata),
      .cur_frame(cur_frame),
      .cur_frame_valid(cur_frame_valid),
      .res_valid(res_valid[j]),
      .res_inlier(res_inlier[j]),
      .res_stale(res_stale[j]),
      .res_late(res_late[j]),
      .res_led(res_led[j]),
      .res_ru(res_ru[j]),
      .res_rv(res_rv[j]),
      .pose_done(pose_done[j])
    );
  end

  // memories behind the lanes
  logic [63:0] model_mem [LANES][128];
  logic [63:0] track_mem [4][128];
  logic [1:0]  slot;
  int          cycle;
  int          errors;
  bit          corrupt;

  always @(posedge clk) begin
    if (rst) begin
      slot <= 2'd0;
    end else begin
      slot <= slot + 2'd1;
    end
    cycle <= cycle + 1;
  end

  for (genvar j = 0; j < LANES; j++) begin : g_model
    always_ff @(posedge clk) begin
      if (m_ce[j] && m_we[j]) begin
        model_mem[j][m_addr[j]] <= m_wdata[j];
      end else if (m_ce[j]) begin
        m_rdata[j] <= model_mem[j][m_addr[j]];
      end
    end
  end

  // track tables answer lane j only in slot j
  always @(posedge clk) begin
    for (int j = 0; j < LANES; j++) begin
      if (trk_rd_en[j]) begin
        if (slot != 2'(j)) begin
          $display("ERROR: lane %0d reads the track table in slot %0d", j, slot);
          errors = errors + 1;
        end
        trk_rdata[trk_camera[j]] <= track_mem[trk_camera[j]][trk_addr[j]];
      end
    end
  end

  // pose source, starting a pose in slot 3 as the queue does
  logic [255:0] pose_fifo [$];
  int           poses_waiting;

  assign pose_start = !rst && slot == 2'd3 && poses_waiting > 0 && &ready_for_pose;

  int           first_expected [LANES];
  int           starts_checked;

  always @(posedge clk) begin
    if (pose_start) begin
      for (int j = 0; j < LANES; j++) begin
        if (first_expected[j] >= 0) begin
          $display("ERROR: lane %0d made no model read for the pose before", j);
          errors = errors + 1;
        end
        first_expected[j] = pose_fifo[0][POSE_COUNT +: 7] > 7'(j) ? cycle + START_TO_READ + j : -1;
      end
      pose <= pose_fifo.pop_front();
      poses_waiting = poses_waiting - 1;
    end
  end

  // expected results of started poses, in pose order
  score_t       expect_table [$][64];
  int           expect_count [$];
  int           lane_pose [LANES];
  int           lane_seen [LANES];
  int           merged_last [$];
  int           read_time [LANES][8];
  int           read_head [LANES];
  int           read_tail [LANES];
  int           worst_latency;
  int           read_to_decision;
  int           results;
  int           candidates;
  int           clipped;
  int           wide;
  int           inliers;
  int           stales;
  int           lates;
  int           first_read [$];
  bit           pose_seen;


  // projection of one LED: a fresh, matched row at position 0 gives u and v back as the residual
  function automatic void project(logic [255:0] word, logic [63:0] model, int camera, output longint u, output longint v);
    score_t      probe;
    logic [63:0] row;
    row = '0;
    row[ROW_LIVE] = 1'b1;
    row[ROW_ID_VALID] = 1'b1;
    row[ROW_MATCHED] = 1'b1;
    row[ROW_STAMP +: 4] = word[POSE_FRAME +: 4];
    probe = reference_score(word, model, row, focal[camera], centre[camera], word[POSE_FRAME +: 16], 1'b1, 0, inlier_thresh);
    u = longint'($signed(probe.ru));
    v = longint'($signed(probe.rv));
  endfunction

  // results: each lane's results belong to its oldest unfinished pose
  always @(posedge clk) begin
    if (!rst) begin
      if (pose_start) begin
        pose_seen = 1'b0;
      end
      for (int j = 0; j < LANES; j++) begin
        if (m_ce[j] && !m_we[j] && slot != 2'd0) begin
          read_time[j][read_tail[j] % 8] = cycle;
          read_tail[j] = read_tail[j] + 1;
          if (first_expected[j] >= 0) begin
            starts_checked = starts_checked + 1;
            if (cycle != first_expected[j]) begin
              $display("ERROR: lane %0d: first model read %0d cycles after pose_start", j, cycle - first_expected[j] + START_TO_READ + j);
              errors = errors + 1;
            end
            first_expected[j] = -1;
          end
          if (j == 0 && !pose_seen) begin
            first_read.push_back(cycle);
            pose_seen = 1'b1;
          end
        end
        if (res_valid[j]) begin
          check_result(j);
        end
        if (pose_done[j]) begin
          if (lane_seen[j] != lanes_share(expect_count[lane_pose[j]], j)) begin
            $display("ERROR: lane %0d pose %0d: %0d results, %0d expected", j, lane_pose[j], lane_seen[j],
                   lanes_share(expect_count[lane_pose[j]], j));
            errors = errors + 1;
          end
          lane_pose[j] = lane_pose[j] + 1;
          lane_seen[j] = 0;
        end
      end
    end
  end

  function automatic int lanes_share(int count, int lane);
    return count > lane ? (count - lane + LANES - 1) / LANES : 0;
  endfunction

  task automatic check_result(int lane);
    int     index;
    int     latency;
    score_t wanted;
    index = int'(res_led[lane][5:0]);
    latency = cycle - read_time[lane][read_head[lane] % 8];
    read_head[lane] = read_head[lane] + 1;
    if (latency > worst_latency) begin
      worst_latency = latency;
    end
    if (latency != read_to_decision) begin
      $display("ERROR: lane %0d: decision %0d cycles after the model read", lane, latency);
      errors = errors + 1;
    end
    if (index % LANES != lane || index != lane + LANES * lane_seen[lane]) begin
      $display("ERROR: lane %0d: result for LED %0d out of order", lane, index);
      errors = errors + 1;
    end
    if (merged_last[lane_pose[lane]] >= index) begin
      $display("ERROR: pose %0d: LED %0d after LED %0d", lane_pose[lane], index, merged_last[lane_pose[lane]]);
      errors = errors + 1;
    end
    merged_last[lane_pose[lane]] = index;
    wanted = expect_table[lane_pose[lane]][index];
    if (corrupt && results == 7) begin
      wanted.ru = wanted.ru ^ 16'd1;
      wanted.inlier = !wanted.inlier;
    end
    if (res_inlier[lane] != wanted.inlier || res_stale[lane] != wanted.stale || res_late[lane] != wanted.late
        || (wanted.candidate && (res_ru[lane] != wanted.ru || res_rv[lane] != wanted.rv))) begin
      $display("ERROR: pose %0d LED %0d: got inlier %0d stale %0d late %0d ru %0d rv %0d, expected %0d %0d %0d %0d %0d",
             lane_pose[lane], index, res_inlier[lane], res_stale[lane], res_late[lane],
             $signed(res_ru[lane]), $signed(res_rv[lane]), wanted.inlier, wanted.stale, wanted.late,
             $signed(wanted.ru), $signed(wanted.rv));
      errors = errors + 1;
    end
    results = results + 1;
    candidates = candidates + int'(wanted.candidate);
    clipped = clipped + int'(wanted.clipped);
    wide = wide + int'(wanted.candidate && (wanted.ru == 16'h7FFF || wanted.ru == 16'h8000 || wanted.rv == 16'h7FFF || wanted.rv == 16'h8000));
    inliers = inliers + int'(res_inlier[lane]);
    stales = stales + int'(res_stale[lane]);
    lates = lates + int'(res_late[lane]);
    lane_seen[lane] = lane_seen[lane] + 1;
  endtask

  // writer ports, driven as the register file and the decoder do: a transfer happens at the edge after a cycle
  // in which valid and the and of the lanes' ready are both high
  task automatic write_geometry(int led, logic [35:0] geometry);
    @(negedge clk);
    cfg_valid = 1'b1;
    cfg_led = 7'(led);
    cfg_geom = geometry;
    #0.1;
    while (!(&cfg_ready)) begin
      @(negedge clk);
      #0.1;
    end
    @(negedge clk);
    cfg_valid = 1'b0;
  endtask

  task automatic write_reference(int led, int camera, int row);
    @(negedge clk);
    ref_valid = 1'b1;
    ref_led = 7'(led);
    ref_camera = 2'(camera);
    ref_row = 7'(row);
    #0.1;
    while (!(&ref_ready)) begin
      @(negedge clk);
      #0.1;
    end
    @(negedge clk);
    ref_valid = 1'b0;
  endtask

  // expected model words
  logic [63:0] model_word [128];

  task automatic load_model();
    fork
      begin
        for (int led = 0; led < 128; led++) begin
          write_geometry(led, model_word[led][35:0]);
        end
      end
      begin
        for (int led = 0; led < 128; led++) begin
          for (int camera = 0; camera < 4; camera++) begin
            write_reference(led, camera, int'(model_word[led][MODEL_REF + 7 * camera +: 7]));
          end
        end
      end
    join
    repeat (12) @(posedge clk);
  endtask

  task automatic check_model(string when);
    for (int j = 0; j < LANES; j++) begin
      for (int led = 0; led < 128; led++) begin
        if (model_mem[j][led] !== model_word[led]) begin
          $display("ERROR: %s: lane %0d model word %0d is %h, expected %h", when, j, led, model_mem[j][led], model_word[led]);
          errors = errors + 1;
        end
      end
    end
  endtask

  // one pose: random rotation and translation, rows placed near the projections
  function automatic logic [255:0] make_pose(int camera, int controller, int count, int frame, int tag,
                                             int depth, bit refine);
    logic [255:0] word;
    word = '0;
    for (int k = 0; k < 9; k++) begin
      word[16 * k +: 16] = 16'($urandom_range(0, 32767) - 16384);
    end
    if ($urandom_range(0, 3) == 0) begin
      word[15:0] = 16'sd16384;
      word[16 * 4 +: 16] = 16'sd16384;
      word[16 * 8 +: 16] = 16'sd16384;
    end
    word[144 +: 20] = 20'($urandom_range(0, 4000) - 2000);
    word[164 +: 20] = 20'($urandom_range(0, 4000) - 2000);
    word[184 +: 20] = 20'(depth);
    word[POSE_CAMERA +: 2] = 2'(camera);
    word[POSE_CONTROLLER] = 1'(controller);
    word[POSE_REFINE] = refine;
    word[POSE_FRAME +: 16] = 16'(frame);
    word[POSE_TAG +: 16] = 16'(tag);
    word[POSE_COUNT +: 7] = 7'(count);
    return word;
  endfunction

  task automatic place_rows(logic [255:0] word);
    int      camera;
    int      controller;
    int      count;
    longint  u;
    longint  v;
    logic [63:0] row;
    int      noise;
    logic [8:0] vx;
    logic [8:0] vy;
    camera = int'(word[POSE_CAMERA +: 2]);
    controller = int'(word[POSE_CONTROLLER]);
    count = int'(word[POSE_COUNT +: 7]);
    for (int i = 0; i < count; i++) begin
      int led;
      int index;
      led = 64 * controller + i;
      index = int'(model_word[led][MODEL_REF + 7 * camera +: 7]);
      if (index == 127) begin
        continue;
      end
      project(word, model_word[led], camera, u, v);
      noise = $urandom_range(0, 3) == 0 ? 400 : 60;
      u = u + longint'($urandom_range(0, 2 * noise)) - noise;
      v = v + longint'($urandom_range(0, 2 * noise)) - noise;
      vx = 9'($urandom_range(0, 511));
      vy = 9'($urandom_range(0, 511));
      row = '0;
      row[ROW_PX +: 15] = 15'(u) + 15'($signed(vx));
      row[ROW_PY +: 15] = 15'(v) + 15'($signed(vy));
      row[ROW_VX +: 9] = vx;
      row[ROW_VY +: 9] = vy;
      row[ROW_LED +: 7] = 7'(led);
      row[ROW_ID_VALID] = $urandom_range(0, 9) != 0;
      row[ROW_LIVE] = $urandom_range(0, 9) != 0;
      row[ROW_MATCHED] = $urandom_range(0, 9) != 0;
      row[ROW_STAMP +: 4] = $urandom_range(0, 7) != 0 ? word[POSE_FRAME +: 4] : 4'($urandom_range(0, 15));
      if ($urandom_range(0, 19) == 0) begin
        row[ROW_LED +: 7] = 7'($urandom_range(0, 127));
      end
      track_mem[camera][index] = row;
    end
  endtask

  task automatic queue_pose(logic [255:0] word);
    score_t table_row [64];
    int     camera;
    int     controller;
    int     count;
    camera = int'(word[POSE_CAMERA +: 2]);
    controller = int'(word[POSE_CONTROLLER]);
    count = int'(word[POSE_COUNT +: 7]);
    for (int i = 0; i < count; i++) begin
      int led;
      led = 64 * controller + i;
      table_row[i] = reference_score(word, model_word[led],
                                     track_mem[camera][model_word[led][MODEL_REF + 7 * camera +: 7]],
                                     focal[camera], centre[camera], cur_frame[camera], cur_frame_valid[camera], led,
                                     inlier_thresh);
    end
    expect_table.push_back(table_row);
    expect_count.push_back(count);
    merged_last.push_back(-1);
    pose_fifo.push_back(word);
    poses_waiting = poses_waiting + 1;
  endtask

  task automatic drain();
    int waited;
    waited = 0;
    while ((pose_fifo.size() > 0 || lane_pose[0] < expect_count.size() || lane_pose[LANES - 1] < expect_count.size())
           && waited < 5000) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 5000) begin
      $display("ERROR: poses did not finish");
      errors++;
    end
  endtask

  // watchdog
  initial begin
    #200000;
    $fatal(1, "FAIL: proj_lane_tb, watchdog");
  end

  initial begin
    int frame;
    int depth;
    int gap;
    int spacing;
    logic [255:0] word;

    corrupt = $test$plusargs("corrupt");
    read_to_decision = LATENCY;
    void'($value$plusargs("read_to_decision=%d", read_to_decision));
    starts_checked = 0;
    for (int j = 0; j < LANES; j++) begin
      first_expected[j] = -1;
    end
    poses_waiting = 0;
    pose_seen = 1'b0;
    errors = 0;
    results = 0;
    candidates = 0;
    clipped = 0;
    wide = 0;
    inliers = 0;
    stales = 0;
    lates = 0;
    worst_latency = 0;
    cycle = 0;
    for (int j = 0; j < LANES; j++) begin
      lane_pose[j] = 0;
      lane_seen[j] = 0;
      read_head[j] = 0;
      read_tail[j] = 0;
    end
    for (int c = 0; c < 4; c++) begin
      focal[c] = {16'($urandom_range(4000, 12000)), 16'($urandom_range(4000, 12000))};
      centre[c] = {1'b0, 15'($urandom_range(3000, 7000)), 1'b0, 15'($urandom_range(3000, 7000))};
      cur_frame[c] = 16'($urandom_range(0, 65535));
      cur_frame_valid[c] = 1'b1;
      for (int r = 0; r < 128; r++) begin
        track_mem[c][r] = '0;
      end
    end
    cur_frame_valid[3] = 1'b0;

    // reset and initialization pass
    repeat (10) @(posedge clk);
    rst <= 1'b0;
    repeat (3) @(posedge clk);
    init_busy <= 1'b1;
    for (int a = 0; a < 128; a++) begin
      init_addr <= 7'(a);
      @(posedge clk);
    end
    init_busy <= 1'b0;
    repeat (4) @(posedge clk);
    for (int led = 0; led < 128; led++) begin
      model_word[led] = INIT_WORD;
    end
    check_model("after the initialization pass");

    // model through the writer, register writes and reference updates at once
    for (int led = 0; led < 128; led++) begin
      model_word[led][35:0] = {12'($urandom_range(0, 4095)), 12'($urandom_range(0, 4095)), 12'($urandom_range(0, 4095))};
      for (int camera = 0; camera < 4; camera++) begin
        model_word[led][MODEL_REF + 7 * camera +: 7] = $urandom_range(0, 9) == 0 ? 7'd127 : 7'(led);
      end
    end
    load_model();
    check_model("after loading");

    // single poses with rows near their projections
    for (int p = 0; p < 60; p++) begin
      int camera;
      int controller;
      int count;
      camera = $urandom_range(0, 3);
      controller = $urandom_range(0, 1);
      case (p % 6)
        0: count = 48;
        1: count = $urandom_range(0, 3);
        2: count = 64;
        default: count = $urandom_range(0, 64);
      endcase
      frame = $urandom_range(0, 7) == 0 ? $urandom_range(0, 65535) : int'(cur_frame[camera]);
      depth = $urandom_range(0, 4) == 0 ? $urandom_range(0, 200) - 20 : $urandom_range(200, 60000);
      word = make_pose(camera, controller, count, frame, p, depth, 1'b1);
      place_rows(word);
      queue_pose(word);
      drain();
    end

    // back-to-back 48-LED poses against fixed rows, with model rewrites of equal values alongside
    first_read.delete();
    word = make_pose(1, 0, 48, int'(cur_frame[1]), 100, 3000, 1'b0);
    place_rows(word);
    for (int p = 0; p < 6; p++) begin
      queue_pose(make_pose(1, 0, 48, int'(cur_frame[1]), 101 + p, 3000, 1'b0));
    end
    queue_pose(make_pose(1, 0, 1, int'(cur_frame[1]), 110, 3000, 1'b0));
    queue_pose(make_pose(1, 0, 2, int'(cur_frame[1]), 111, 3000, 1'b0));
    queue_pose(make_pose(1, 0, 0, int'(cur_frame[1]), 112, 3000, 1'b0));
    queue_pose(make_pose(1, 0, 3, int'(cur_frame[1]), 113, 3000, 1'b0));
    fork
      drain();
      load_model();
    join
    for (int p = 1; p < 6; p++) begin
      spacing = first_read[p] - first_read[p - 1];
      if (spacing != 4 * ((48 + LANES - 1) / LANES)) begin
        $display("ERROR: pose %0d: %0d cycles from its first model read to the next pose's", p - 1, spacing);
        errors++;
      end
    end
    gap = first_read[7] - first_read[6];
    if (gap != 4) begin
      $display("ERROR: one-LED pose: %0d cycles to the next pose's first read", gap);
      errors++;
    end
    check_model("after rewrites during scoring");

    $display("results %0d, candidates %0d, inliers %0d, stale %0d, late %0d, clipped to 18 bits %0d, to 16 bits %0d",
             results, candidates, inliers, stales, lates, clipped, wide);
    $display("poses %0d, worst latency %0d", expect_count.size(), worst_latency);
    if (starts_checked < 60) begin
      $display("ERROR: only %0d first model reads checked against pose_start", starts_checked);
      errors++;
    end
    if (inliers < 50 || stales == 0 || lates == 0 || clipped == 0 || wide == 0) begin
      $display("ERROR: the random poses did not reach every outcome");
      errors++;
    end
    if (errors == 0) begin
      $display("PASS: proj_lane, %0d lanes, model read to decision %0d cycles, 48-LED pose every %0d cycles", LANES, worst_latency,
               4 * ((48 + LANES - 1) / LANES));
    end else begin
      $fatal(1, "FAIL: proj_lane_tb, %0d errors", errors);
    end
    $finish;
  end

endmodule
