module result_port_tb #(
  parameter int LANES = 2
);

  import maputo_cta_pkg::*;
  import proj_score_pkg::*;

  localparam int POSE_COUNT = 240;
  localparam logic [24:0] THRESH = 25'd2304;

  // fixed latencies of the pose path: from the edge that takes a pose into an
  // empty queue to lane 0's first model read when no slot wait is needed, and
  // from the last lane's decision to the edge that transfers the score beat.
  // pose_start falls in slot 3, START_TO_READ cycles ahead of that read.
  localparam int ACCEPT_TO_READ = 7;
  localparam int DECISION_TO_SCORE = 4;
  localparam int START_TO_READ = 2;

  logic clk = 1'b0;

  always #0.625 clk = ~clk;

  logic                    rst = 1'b1;
  logic                    rst_port = 1'b1;
  logic                    init_done = 1'b0;
  logic                    init_busy = 1'b0;
  logic [6:0]              init_addr = '0;

  // pins
  logic                    dsp_pose_valid = 1'b0;
  logic                    dsp_pose_ready;
  logic [255:0]            dsp_pose_data = '0;
  logic                    dsp_result_valid;
  logic                    dsp_result_ready = 1'b1;
  logic [255:0]            dsp_result_data;

  // between the units
  logic                    q_ce;
  logic                    q_we;
  logic [5:0]              q_addr;
  logic [255:0]            q_wdata;
  logic [255:0]            q_rdata;
  logic                    pose_start;
  logic [255:0]            pose;
  logic [LANES-1:0]        ready_for_pose;
  logic                    result_room;
  logic [4:0]              result_rows_free;
  logic [6:0]              led_count0 = 7'd48;
  logic [6:0]              led_count1 = 7'd48;
  logic                    queue_empty;
  logic [3:0][31:0]        focal;
  logic [3:0][31:0]        centre;
  logic [LANES-1:0]        m_ce;
  logic [LANES-1:0]        m_we;
  logic [LANES-1:0][6:0]   m_addr;
  logic [LANES-1:0][63:0]  m_wdata;
  logic [LANES-1:0][63:0]  m_rdata;
  logic [LANES-1:0]        cfg_ready;
  logic [LANES-1:0]        ref_ready;
  logic [LANES-1:0]        trk_rd_en;
  logic [LANES-1:0][1:0]   trk_camera;
  logic [LANES-1:0][6:0]   trk_addr;
  logic [3:0][63:0]        trk_rdata;
  logic [3:0][15:0]        cur_frame;
  logic [3:0]              cur_frame_valid;
  logic [LANES-1:0]        res_valid;
  logic [LANES-1:0]        res_inlier;
  logic [LANES-1:0]        res_stale;
  logic [LANES-1:0]        res_late;
  logic [LANES-1:0][6:0]   res_led;
  logic [LANES-1:0][15:0]  res_ru;
  logic [LANES-1:0][15:0]  res_rv;
  logic [LANES-1:0]        pose_done;
  logic [3:0]              obs_req = '0;
  logic [3:0][15:0]        obs_frame;
  logic [3:0]              obs_rd_en;
  logic [6:0]              obs_rd_addr;
  logic [3:0]              obs_done;

  hyp_queue u_queue (
    .clk(clk),
    .rst(rst),
    .rst_port(rst_port),
    .init_done(init_done),
    .dsp_pose_valid(dsp_pose_valid),
    .dsp_pose_ready(dsp_pose_ready),
    .dsp_pose_data(dsp_pose_data),
    .q_ce(q_ce),
    .q_we(q_we),
    .q_addr(q_addr),
    .q_wdata(q_wdata),
    .q_rdata(q_rdata),
    .pose_start(pose_start),
    .pose(pose),
    .lanes_ready(&ready_for_pose),
    .result_room(result_room),
    .result_rows_free(result_rows_free),
    .led_count0(led_count0),
    .led_count1(led_count1),
    .queue_empty(queue_empty),
    .scan_en(1'b0)
  );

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
      .inlier_thresh(THRESH),
      .focal(focal),
      .centre(centre),
      .m_ce(m_ce[j]),
      .m_we(m_we[j]),
      .m_addr(m_addr[j]),
      .m_wdata(m_wdata[j]),
      .m_rdata(m_rdata[j]),
      .cfg_valid(1'b0),
      .cfg_led(7'd0),
      .cfg_geom(36'd0),
      .cfg_ready(cfg_ready[j]),
      .ref_valid(1'b0),
      .ref_led(7'd0),
      .ref_camera(2'd0),
      .ref_row(7'd0),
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

  result_port #(
    .PROJ_LANES(LANES)
  ) u_result_port (
    .clk(clk),
    .rst(rst),
    .rst_port(rst_port),
    .scan_en(1'b0),
    .init_done(init_done),
    .dsp_result_valid(dsp_result_valid),
    .dsp_result_ready(dsp_result_ready),
    .dsp_result_data(dsp_result_data),
    .pose_start(pose_start),
    .pose(pose),
    .res_valid(res_valid),
    .res_inlier(res_inlier),
    .res_stale(res_stale),
    .res_late(res_late),
    .res_led(res_led),
    .res_ru(res_ru),
    .res_rv(res_rv),
    .pose_done(pose_done),
    .result_room(result_room),
    .result_rows_free(result_rows_free),
    .obs_req(obs_req),
    .obs_frame(obs_frame),
    .obs_rd_en(obs_rd_en),
    .obs_rd_addr(obs_rd_addr),
    .trk_rdata(trk_rdata),
    .obs_done(obs_done)
  );

  // memories
  logic [255:0] queue_mem [64];
  logic [63:0]  model_mem [LANES][128];
  logic [63:0]  model_word [128];
  logic [63:0]  track_mem [4][128];
  logic [1:0]   slot;
  int           cycle;
  int           errors;

  always @(posedge clk) begin
    if (rst) begin
      slot <= 2'd0;
    end else begin
      slot <= slot + 2'd1;
    end
    cycle <= cycle + 1;
    if (q_ce && q_we) begin
      queue_mem[q_addr] <= q_wdata;
    end else if (q_ce) begin
      q_rdata <= queue_mem[q_addr];
    end
  end

  for (genvar j = 0; j < LANES; j++) begin : g_model
    always @(posedge clk) begin
      if (m_ce[j] && m_we[j]) begin
        model_mem[j][m_addr[j]] <= m_wdata[j];
      end else if (m_ce[j]) begin
        m_rdata[j] <= model_mem[j][m_addr[j]];
      end
    end
  end

  // track tables as the association lanes share them: lane j in slot j, observation reads in slot 3
  always @(posedge clk) begin
    for (int j = 0; j < LANES; j++) begin
      if (trk_rd_en[j]) begin
        trk_rdata[trk_camera[j]] <= track_mem[trk_camera[j]][trk_addr[j]];
      end
    end
    for (int c = 0; c < 4; c++) begin
      if (obs_rd_en[c]) begin
        if (slot != 2'd3 || !obs_req[c]) begin
          $display("ERROR: observation read of camera %0d in slot %0d", c, slot);
          errors++;
        end
        trk_rdata[c] <= track_mem[c][obs_rd_addr];
      end
    end
  end

  // expected beats: one stream for the pose groups, one for each camera's observation groups
  logic [255:0] pose_stream [$];
  logic [255:0] obs_stream [4][$];
  int           poses_sent;
  int           poses_pending;
  bit           corrupt;
  int           beats_seen;
  int           residual_beats;
  int           obs_beats;
  int           score_beats;
  int           ready_low;

  function automatic logic [255:0] score_beat(logic [255:0] word, int inliers, int stale, bit late);
    logic [255:0] beat;
    beat = '0;
    beat[3:0] = BEAT_SCORE;
    beat[5:4] = word[POSE_CAMERA +: 2];
    beat[6] = word[POSE_CONTROLLER];
    beat[22:7] = word[POSE_FRAME +: 16];
    beat[38:23] = word[POSE_TAG +: 16];
    beat[46:39] = 8'(inliers);
    beat[54:47] = 8'(stale);
    beat[55] = late;
    beat[56] = word[POSE_REFINE];
    return beat;
  endfunction

  task automatic expect_pose(logic [255:0] word);
    int          camera;
    int          controller;
    int          count;
    int          inliers;
    int          stale;
    bit          late;
    int          used;
    logic [255:0] beat;
    score_t      score;
    camera = int'(word[POSE_CAMERA +: 2]);
    controller = int'(word[POSE_CONTROLLER]);
    count = int'(word[POSE_COUNT +: 7]);
    inliers = 0;
    stale = 0;
    late = 1'b0;
    used = 0;
    beat = '0;
    for (int i = 0; i < count; i++) begin
      int led;
      led = 64 * controller + i;
      score = reference_score(word, model_word[led], track_mem[camera][model_word[led][MODEL_REF + 7 * camera +: 7]],
                              focal[camera], centre[camera], cur_frame[camera], cur_frame_valid[camera], led, THRESH);
      stale = stale + int'(score.stale);
      late = late || score.late;
      if (score.inlier) begin
        inliers++;
        if (word[POSE_REFINE]) begin
          beat[23 + 39 * used +: 39] = {score.rv, score.ru, 7'(led)};
          used++;
          if (used == 5) begin
            beat[3:0] = BEAT_RESIDUAL;
            beat[19:4] = word[POSE_TAG +: 16];
            beat[22:20] = 3'(used);
            pose_stream.push_back(beat);
            beat = '0;
            used = 0;
          end
        end
      end
    end
    if (used > 0) begin
      beat[3:0] = BEAT_RESIDUAL;
      beat[19:4] = word[POSE_TAG +: 16];
      beat[22:20] = 3'(used);
      pose_stream.push_back(beat);
    end
    beat = score_beat(word, inliers, stale, late);
    if (corrupt && word[POSE_TAG +: 16] == 16'd1010) begin
      beat[39] = !beat[39];
    end
    pose_stream.push_back(beat);
  endtask

  task automatic expect_obs(int camera, logic [15:0] frame);
    logic [255:0] beat;
    int           used;
    int           total;
    beat = '0;
    used = 0;
    total = 0;
    for (int r = 0; r < 127; r++) begin
      logic [63:0] row;
      row = track_mem[camera][r];
      if (row[ROW_LIVE] && row[ROW_MATCHED] && row[ROW_ID_VALID]) begin
        if (used == 6) begin
          obs_stream[camera].push_back(obs_header(beat, camera, frame, used, 1'b0));
          beat = '0;
          used = 0;
        end
        beat[26 + 37 * used +: 37] = {row[ROW_PY +: 15] - 15'($signed(row[ROW_VY +: 9])),
                                      row[ROW_PX +: 15] - 15'($signed(row[ROW_VX +: 9])), row[ROW_LED +: 7]};
        used++;
        total++;
      end
    end
    obs_stream[camera].push_back(obs_header(beat, camera, frame, used, 1'b1));
  endtask

  function automatic logic [255:0] obs_header(logic [255:0] beat, int camera, logic [15:0] frame, int used, bit last);
    beat[3:0] = BEAT_OBSERVATION;
    beat[5:4] = 2'(camera);
    beat[21:6] = frame;
    beat[22] = last;
    beat[25:23] = 3'(used);
    return beat;
  endfunction

  // result pins: every beat is checked once, in its stream, and groups never interleave
  logic [255:0] held_data;
  bit           held;
  int           group_kind;
  int           group_camera;

  always @(posedge clk) begin
    if (held && (!dsp_result_valid || dsp_result_data !== held_data)) begin
      $display("ERROR: result beat changed while ready was low");
      errors++;
    end
    held = dsp_result_valid && !dsp_result_ready;
    held_data = dsp_result_data;
    if (!dsp_result_ready) begin
      ready_low++;
    end
    if (dsp_result_valid && dsp_result_ready) begin
      check_beat(dsp_result_data);
    end
  end

  task automatic check_beat(logic [255:0] beat);
    logic [255:0] wanted;
    int           camera;
    beats_seen++;
    if (beat[3:0] == BEAT_OBSERVATION) begin
      camera = int'(beat[5:4]);
      obs_beats++;
      if (group_kind == 2 || (group_kind == 1 && group_camera != camera)) begin
        $display("ERROR: observation beat of camera %0d inside another group", camera);
        errors++;
      end
      group_kind = beat[22] ? 0 : 1;
      group_camera = camera;
      if (obs_stream[camera].size() == 0) begin
        $display("ERROR: unexpected observation beat %h", beat);
        errors++;
      end else begin
        wanted = obs_stream[camera].pop_front();
        if (beat !== wanted) begin
          $display("ERROR: observation beat %h, expected %h", beat, wanted);
          errors++;
        end
      end
    end else begin
      if (group_kind == 1) begin
        $display("ERROR: pose beat inside an observation group");
        errors++;
      end
      group_kind = beat[3:0] == BEAT_SCORE ? 0 : 2;
      if (beat[3:0] == BEAT_SCORE) begin
        score_beats++;
      end else begin
        residual_beats++;
      end
      if (pose_stream.size() == 0) begin
        $display("ERROR: unexpected pose beat %h", beat);
        errors++;
      end else begin
        wanted = pose_stream.pop_front();
        if (beat !== wanted) begin
          $display("ERROR: pose beat %h, expected %h", beat, wanted);
          errors++;
        end
      end
    end
  endtask

  // observation requests as an association lane holds them: until obs_done, then low for a while
  int obs_left [4];
  bit obs_enable;

  always @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if (obs_done[c]) begin
        // the last beat may still wait in the output registers
        if (!obs_req[c] || obs_stream[c].size() > 1
            || (obs_stream[c].size() == 1 && (!dsp_result_valid || dsp_result_data !== obs_stream[c][0]))) begin
          $display("ERROR: obs_done of camera %0d before its last beat (req %0d, %0d left, cycle %0d)", c, obs_req[c], obs_stream[c].size(), cycle);
          errors++;
        end
        obs_req[c] <= 1'b0;
        obs_left[c] = $urandom_range(20, 300);
      end else if (!obs_req[c] && obs_enable) begin
        if (obs_left[c] > 0) begin
          obs_left[c]--;
        end else begin
          obs_frame[c] <= 16'($urandom());
          obs_req[c] <= 1'b1;
          #0.1;
          expect_obs(c, obs_frame[c]);
        end
      end
    end
  end

  // pose pins
  logic [255:0] to_send [$];
  bit           taken_last;

  always @(posedge clk) begin
    taken_last = dsp_pose_valid && dsp_pose_ready;
  end

  always @(negedge clk) begin
    if (dsp_pose_valid && taken_last) begin
      dsp_pose_valid = 1'b0;
      void'(to_send.pop_front());
    end
    if (!dsp_pose_valid && to_send.size() > 0) begin
      dsp_pose_valid = 1'b1;
      dsp_pose_data = to_send[0];
    end
  end

  // first model read of each pose in lane 0
  int first_read [$];
  bit pose_seen;

  always @(posedge clk) begin
    if (pose_start) begin
      pose_seen = 1'b0;
    end
    if (m_ce[0] && !m_we[0] && !pose_seen) begin
      first_read.push_back(cycle);
      pose_seen = 1'b1;
    end
  end

  // latency of lone poses: taken into an empty queue with the lanes idle, the
  // port idle and the pins ready, the pose's first read and its score beat
  // come at fixed edges
  int accept_to_read;
  int decision_to_score;
  bit lone_watch;
  bit read_pending;
  int accept_cycle;
  int start_expected;
  int unwaited;
  int read_expected;
  int decision_cycle;
  int lone_reads;
  int lone_scores;

  always @(posedge clk) begin
    if (lone_watch && dsp_pose_valid && dsp_pose_ready && queue_empty && &ready_for_pose) begin
      accept_cycle = cycle;
      start_expected = cycle + accept_to_read - START_TO_READ;
      while (2'(int'(slot) + start_expected - cycle) != 2'd3) begin
        start_expected++;
      end
      if (start_expected == cycle + accept_to_read - START_TO_READ) begin
        unwaited++;
      end
      read_expected = start_expected + START_TO_READ;
      read_pending = 1'b1;
    end
    if (read_pending && m_ce[0] && !m_we[0]) begin
      read_pending = 1'b0;
      lone_reads++;
      if (cycle != read_expected) begin
        $display("ERROR: a lone pose's first model read came %0d cycles after it was taken, expected %0d", cycle - accept_cycle,
                 read_expected - accept_cycle);
        errors++;
      end
    end
    if (|res_valid || |pose_done) begin
      decision_cycle = cycle;
    end
    if (lone_watch && dsp_result_valid && dsp_result_ready && dsp_result_data[3:0] == BEAT_SCORE) begin
      lone_scores++;
      if (cycle - decision_cycle != decision_to_score) begin
        $display("ERROR: a lone pose's score beat left %0d cycles after its last decision, expected %0d", cycle - decision_cycle,
                 decision_to_score);
        errors++;
      end
    end
  end

  function automatic logic [255:0] make_pose(int camera, int controller, bit refine, int tag);
    logic [255:0] word;
    word = '0;
    word[15:0] = 16'sd16384;
    word[16 * 4 +: 16] = 16'sd16384;
    word[16 * 8 +: 16] = 16'sd16384;
    if ($urandom_range(0, 3) == 0) begin
      for (int k = 0; k < 9; k++) begin
        word[16 * k +: 16] = 16'($urandom_range(0, 32767) - 16384);
      end
    end
    word[144 +: 20] = 20'($urandom_range(0, 400) - 200);
    word[164 +: 20] = 20'($urandom_range(0, 400) - 200);
    word[184 +: 20] = 20'($urandom_range(2000, 3000));
    word[POSE_CAMERA +: 2] = 2'(camera);
    word[POSE_CONTROLLER] = 1'(controller);
    word[POSE_REFINE] = refine;
    word[POSE_FRAME +: 16] = $urandom_range(0, 9) == 0 ? 16'($urandom()) : cur_frame[camera];
    word[POSE_TAG +: 16] = 16'(tag);
    word[255:240] = 16'($urandom());
    return word;
  endfunction

  // rows of one camera near the projections of a base pose, so that poses close to it find inliers
  task automatic place_rows(logic [255:0] word, bit exact);
    int     camera;
    int     controller;
    score_t probe;
    logic [63:0] row;
    logic [8:0]  vx;
    logic [8:0]  vy;
    camera = int'(word[POSE_CAMERA +: 2]);
    controller = int'(word[POSE_CONTROLLER]);
    for (int i = 0; i < 64; i++) begin
      int led;
      int index;
      led = 64 * controller + i;
      index = int'(model_word[led][MODEL_REF + 7 * camera +: 7]);
      row = '0;
      row[ROW_LIVE] = 1'b1;
      row[ROW_ID_VALID] = 1'b1;
      row[ROW_MATCHED] = 1'b1;
      row[ROW_STAMP +: 4] = word[POSE_FRAME +: 4];
      probe = reference_score(word, model_word[led], row, focal[camera], centre[camera], word[POSE_FRAME +: 16],
                              1'b1, 0, THRESH);
      vx = 9'($urandom_range(0, 511));
      vy = 9'($urandom_range(0, 511));
      row[ROW_PX +: 15] = 15'(probe.ru + (exact ? 16'd0 : 16'($urandom_range(0, 40) - 20))) + 15'($signed(vx));
      row[ROW_PY +: 15] = 15'(probe.rv + (exact ? 16'd0 : 16'($urandom_range(0, 40) - 20))) + 15'($signed(vy));
      row[ROW_VX +: 9] = vx;
      row[ROW_VY +: 9] = vy;
      row[ROW_LED +: 7] = 7'(led);
      row[ROW_ID_VALID] = exact || $urandom_range(0, 19) != 0;
      row[ROW_MATCHED] = exact || $urandom_range(0, 19) != 0;
      row[ROW_LIVE] = exact || $urandom_range(0, 29) != 0;
      if (!exact && $urandom_range(0, 19) == 0) begin
        row[ROW_STAMP +: 4] = 4'($urandom());
      end
      track_mem[camera][index] = row;
    end
  endtask

  task automatic send_pose(logic [255:0] word);
    to_send.push_back(word);
    poses_sent++;
    poses_pending++;
  endtask

  // expected beats of a pose are computed from the pose word when it starts, with the LED count it carries
  bit started;

  always @(posedge clk) begin
    if (started) begin
      expect_pose(pose);
      poses_pending--;
    end
    started = pose_start;
  end

  task automatic wait_idle(int limit);
    int waited;
    waited = 0;
    while ((pose_stream.size() > 0 || poses_pending > 0) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= limit) begin
      $display("ERROR: %0d pose beats still missing", pose_stream.size());
      errors++;
    end
  endtask

  initial begin
    #1000000;
    $fatal(1, "FAIL: result_port_tb, watchdog");
  end

  initial begin
    logic [255:0] base [4];
    int           spacing;

    corrupt = $test$plusargs("corrupt");
    accept_to_read = ACCEPT_TO_READ;
    decision_to_score = DECISION_TO_SCORE;
    void'($value$plusargs("accept_to_read=%d", accept_to_read));
    void'($value$plusargs("decision_to_score=%d", decision_to_score));
    lone_watch = 1'b0;
    read_pending = 1'b0;
    decision_cycle = 0;
    lone_reads = 0;
    unwaited = 0;
    lone_scores = 0;
    errors = 0;
    cycle = 0;
    poses_sent = 0;
    poses_pending = 0;
    started = 1'b0;
    beats_seen = 0;
    residual_beats = 0;
    obs_beats = 0;
    score_beats = 0;
    ready_low = 0;
    group_kind = 0;
    group_camera = 0;
    held = 1'b0;
    obs_enable = 1'b0;
    pose_seen = 1'b0;
    for (int c = 0; c < 4; c++) begin
      focal[c] = {16'($urandom_range(4000, 12000)), 16'($urandom_range(4000, 12000))};
      centre[c] = {1'b0, 15'($urandom_range(3000, 7000)), 1'b0, 15'($urandom_range(3000, 7000))};
      cur_frame[c] = 16'($urandom());
      cur_frame_valid[c] = 1'b1;
      obs_frame[c] = '0;
      obs_left[c] = $urandom_range(0, 200);
      for (int r = 0; r < 128; r++) begin
        track_mem[c][r] = '0;
      end
    end

    // reset, initialization pass, then the model loaded behind the lanes
    repeat (4) @(negedge clk);
    rst_port = 1'b0;
    @(negedge clk);
    rst = 1'b0;
    init_busy = 1'b1;
    for (int a = 0; a < 128; a++) begin
      init_addr = 7'(a);
      @(negedge clk);
    end
    init_busy = 1'b0;
    repeat (3) @(negedge clk);
    init_done = 1'b1;
    for (int led = 0; led < 128; led++) begin
      model_word[led][35:0] = {12'($urandom_range(0, 1000) - 500), 12'($urandom_range(0, 1000) - 500),
                               12'($urandom_range(0, 1000) - 500)};
      for (int c = 0; c < 4; c++) begin
        model_word[led][MODEL_REF + 7 * c +: 7] = $urandom_range(0, 19) == 0 ? 7'd127 : 7'((led * 37 + c * 11) % 127);
      end
      for (int j = 0; j < LANES; j++) begin
        model_mem[j][led] = model_word[led];
      end
    end
    for (int c = 0; c < 4; c++) begin
      base[c] = make_pose(c, c % 2, 1'b1, 0);
      base[c][15:0] = 16'sd16384;
      base[c][16 * 4 +: 16] = 16'sd16384;
      base[c][16 * 8 +: 16] = 16'sd16384;
      base[c][16 +: 48] = '0;
      base[c][16 * 5 +: 48] = '0;
      place_rows(base[c], c == 1);
    end
    for (int led = 0; led < 128; led++) begin
      model_word[led][MODEL_REF + 7 +: 7] = 7'(led % 127);
      for (int j = 0; j < LANES; j++) begin
        model_mem[j][led] = model_word[led];
      end
    end
    place_rows(base[1], 1'b1);

    // back-to-back 48-LED refinement poses with the pins always ready: no gap between poses
    for (int p = 0; p < 6; p++) begin
      logic [255:0] word;
      word = base[1];
      word[POSE_TAG +: 16] = 16'(p);
      send_pose(word);
    end
    wait_idle(5000);
    for (int p = 1; p < 6; p++) begin
      spacing = first_read[p] - first_read[p - 1];
      if (spacing != 4 * ((48 + LANES - 1) / LANES)) begin
        $display("ERROR: refinement pose %0d: %0d cycles to the next pose's first read", p - 1, spacing);
        errors++;
      end
    end
    if (residual_beats != 6 * 10) begin
      $display("ERROR: only %0d residual beats", residual_beats);
      errors++;
    end

    // lone poses of one and of 48 LEDs at every slot phase, scoring passes only
    lone_watch = 1'b1;
    for (int p = 0; p < 8; p++) begin
      logic [255:0] word;
      led_count0 = p < 4 ? 7'(LANES) : 7'd48;
      word = base[1];
      word[POSE_CONTROLLER] = 1'b0;
      word[POSE_REFINE] = 1'b0;
      word[POSE_TAG +: 16] = 16'(500 + p);
      repeat (p) @(negedge clk);
      send_pose(word);
      wait_idle(5000);
      repeat (8) @(negedge clk);
    end
    lone_watch = 1'b0;
    led_count0 = 7'd48;
    if (lone_reads != 8 || lone_scores != 8 || unwaited == 0) begin
      $display("ERROR: %0d first reads and %0d score beats of 8 lone poses checked, %0d without a slot wait", lone_reads, lone_scores,
               unwaited);
      errors++;
    end

    // mixed traffic with observation groups and random back-pressure
    obs_enable = 1'b1;
    for (int p = 0; p < 300; p++) begin
      logic [255:0] word;
      int           camera;
      camera = $urandom_range(0, 3);
      word = $urandom_range(0, 2) == 0 ? make_pose(camera, $urandom_range(0, 1), $urandom_range(0, 1), 1000 + p) : base[camera];
      word[POSE_TAG +: 16] = 16'(1000 + p);
      word[POSE_REFINE] = $urandom_range(0, 2) != 0;
      send_pose(word);
      if (p % 40 == 0) begin
        led_count0 = 7'($urandom_range(0, 70));
        led_count1 = 7'($urandom_range(0, 70));
      end
      if (p % 7 == 0) begin
        while (to_send.size() > 3) begin
          @(negedge clk);
        end
      end
    end
    fork
      begin
        while (poses_pending > 0 || pose_stream.size() > 0) begin
          dsp_result_ready = $urandom_range(0, 3) == 0 ? 1'b0 : 1'b1;
          if ($urandom_range(0, 200) == 0) begin
            dsp_result_ready = 1'b0;
            repeat ($urandom_range(50, 600)) @(negedge clk);
          end
          @(negedge clk);
        end
        dsp_result_ready = 1'b1;
      end
      wait_idle(400000);
    join
    obs_enable = 1'b0;
    for (int k = 0; k < 20000; k++) begin
      if (obs_stream[0].size() + obs_stream[1].size() + obs_stream[2].size() + obs_stream[3].size() == 0) begin
        break;
      end
      @(negedge clk);
    end
    for (int c = 0; c < 4; c++) begin
      if (obs_stream[c].size() != 0) begin
        $display("ERROR: camera %0d: %0d observation beats missing", c, obs_stream[c].size());
        errors++;
      end
    end

    $display("poses %0d, beats %0d (residual %0d, score %0d, observation %0d), cycles with ready low %0d",
             poses_sent, beats_seen, residual_beats, score_beats, obs_beats, ready_low);
    $display("lone poses: first model read %0d cycles after acceptance, score beat %0d cycles after the last decision",
             accept_to_read, decision_to_score);
    if (score_beats != poses_sent || obs_beats < 50) begin
      $display("ERROR: %0d score beats for %0d poses, %0d observation beats", score_beats, poses_sent, obs_beats);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS: result_port");
    end else begin
      $fatal(1, "FAIL: result_port_tb, %0d errors", errors);
    end
    $finish;
  end

endmodule
