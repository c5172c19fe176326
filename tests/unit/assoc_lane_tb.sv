module assoc_lane_tb;

  timeunit 1ns;
  timeprecision 1ps;

  parameter int PROJ_LANES = 2;

  localparam int ROWS = 127;
  localparam int DEFAULT_GATE = 102400;

  logic                       clk = 1'b0;
  logic                       rst = 1'b1;
  logic                       init_busy = 1'b0;
  logic [6:0]                 init_addr = '0;
  logic [24:0]                gate = 25'(DEFAULT_GATE);
  logic                       frame_valid = 1'b0;
  logic                       frame_bank = 1'b0;
  logic [8:0]                 frame_count = '0;
  logic [15:0]                frame_number = '0;
  logic                       frame_done;
  logic                       blob_rd_en;
  logic [7:0]                 blob_rd_addr;
  logic [63:0]                blob_rdata0;
  logic [63:0]                blob_rdata1;
  logic                       trk_ce;
  logic                       trk_we;
  logic [6:0]                 trk_addr;
  logic [63:0]                trk_wdata;
  logic [63:0]                trk_rdata;
  logic                       hist_ce;
  logic                       hist_we;
  logic [7:0]                 hist_addr;
  logic [31:0]                hist_wdata;
  logic [31:0]                hist_rdata;
  logic [PROJ_LANES-1:0]      proj_rd_en = '0;
  logic [PROJ_LANES-1:0][6:0] proj_rd_addr = '0;
  logic [15:0]                cur_frame;
  logic                       cur_frame_valid;
  logic                       decode_req;
  logic [15:0]                decode_frame;
  logic [126:0]               live_map;
  logic                       dec_hist_rd_en = 1'b0;
  logic [6:0]                 dec_hist_rd_addr = '0;
  logic                       post_valid = 1'b0;
  logic [6:0]                 post_row = '0;
  logic [6:0]                 post_led = '0;
  logic                       post_ok = 1'b0;
  logic                       post_ready;
  logic                       decode_done = 1'b0;
  logic                       obs_req;
  logic [15:0]                obs_frame;
  logic                       obs_rd_en = 1'b0;
  logic [6:0]                 obs_rd_addr = '0;
  logic                       obs_done = 1'b0;
  logic                       track_full_event;
  logic                       busy;

  logic [1:0]                 slot;
  logic                       proj_traffic = 1'b0;
  int                         errors = 0;
  int                         full_events = 0;
  int                         proj_checks = 0;

  // blob banks: the settled bank answers the lane, the other bank answers
  // with its own word so that a wrong bank selection shows
  logic [29:0]                bank_words [2][256];

  // reference state
  logic [63:0]                model_row [128];
  logic [31:0]                model_hist [2][128];
  bit                         model_written [128];
  bit                         model_half = 1'b0;
  bit                         model_first = 1'b1;
  int                         model_previous = 0;
  bit                         model_full;

  always #0.625 clk = ~clk;

  assoc_lane #(.PROJ_LANES(PROJ_LANES)) dut (
    .clk(clk),
    .rst(rst),
    .init_busy(init_busy),
    .init_addr(init_addr),
    .gate(gate),
    .frame_valid(frame_valid),
    .frame_bank(frame_bank),
    .frame_count(frame_count),
    .frame_number(frame_number),
    .frame_done(frame_done),
    .blob_rd_en(blob_rd_en),
    .blob_rd_addr(blob_rd_addr),
    .blob_rdata0(blob_rdata0),
    .blob_rdata1(blob_rdata1),
    .trk_ce(trk_ce),
    .trk_we(trk_we),
    .trk_addr(trk_addr),
    .trk_wdata(trk_wdata),
    .trk_rdata(trk_rdata),
    .hist_ce(hist_ce),
    .hist_we(hist_we),
    .hist_addr(hist_addr),
    .hist_wdata(hist_wdata),
    .hist_rdata(hist_rdata),
    .proj_rd_en(proj_rd_en),
    .proj_rd_addr(proj_rd_addr),
    .cur_frame(cur_frame),
    .cur_frame_valid(cur_frame_valid),
    .decode_req(decode_req),
    .decode_frame(decode_frame),
    .live_map(live_map),
    .dec_hist_rd_en(dec_hist_rd_en),
    .dec_hist_rd_addr(dec_hist_rd_addr),
    .post_valid(post_valid),
    .post_row(post_row),
    .post_led(post_led),
    .post_ok(post_ok),
    .post_ready(post_ready),
    .decode_done(decode_done),
    .obs_req(obs_req),
    .obs_frame(obs_frame),
    .obs_rd_en(obs_rd_en),
    .obs_rd_addr(obs_rd_addr),
    .obs_done(obs_done),
    .track_full_event(track_full_event),
    .busy(busy),
    .scan_en(1'b0)
  );

  sram_128x64 u_track (
    .clk(clk),
    .ce(trk_ce),
    .we(trk_we),
    .addr(trk_addr),
    .wdata(trk_wdata),
    .rdata(trk_rdata),
    .scan_en(1'b0),
    .bist_mode(1'b0),
    .bist_ce(1'b0),
    .bist_we(1'b0),
    .bist_check(1'b0),
    .bist_addr(8'd0),
    .bist_pattern(2'd0),
    .bist_clear(1'b0),
    .bist_fail()
  );

  sram_256x32 u_history (
    .clk(clk),
    .ce(hist_ce),
    .we(hist_we),
    .addr(hist_addr),
    .wdata(hist_wdata),
    .rdata(hist_rdata),
    .scan_en(1'b0),
    .bist_mode(1'b0),
    .bist_ce(1'b0),
    .bist_we(1'b0),
    .bist_check(1'b0),
    .bist_addr(8'd0),
    .bist_pattern(2'd0),
    .bist_clear(1'b0),
    .bist_fail()
  );

  always @(posedge clk) begin
    if (blob_rd_en) begin
      blob_rdata0 <= {$urandom, 2'($urandom), bank_words[0][blob_rd_addr]};
      blob_rdata1 <= {$urandom, 2'($urandom), bank_words[1][blob_rd_addr]};
    end
  end

  // slot counter as every unit keeps it
  always @(posedge clk) begin
    if (rst) begin
      slot <= 2'd0;
    end else begin
      slot <= slot + 2'd1;
    end
  end

  function automatic bit own_slot(input logic [1:0] value);
    return value == 2'd3 || int'(value) >= PROJ_LANES;
  endfunction

  // projection reads: random requests in every cycle, honoured in slot j only
  always @(posedge clk) begin
    for (int j = 0; j < PROJ_LANES; j++) begin
      proj_rd_en[j] <= proj_traffic && $urandom_range(1) == 1;
      proj_rd_addr[j] <= 7'($urandom);
    end
  end

  logic        proj_expect_valid = 1'b0;
  logic [63:0] proj_expect;

  logic init_tail = 1'b0;

  always @(posedge clk) begin
    init_tail <= init_busy;
  end

  // the lane writes the last initialization word one cycle after the pass
  always @(negedge clk) begin
    if (!rst && !init_busy && !init_tail) begin
      if (proj_expect_valid && trk_rdata !== proj_expect) begin
        errors++;
        $display("projection read returned %h, expected %h", trk_rdata, proj_expect);
      end
      proj_expect_valid = 1'b0;
      if (!own_slot(slot)) begin
        if (trk_ce !== proj_rd_en[slot] || trk_we !== 1'b0 || (trk_ce && trk_addr !== proj_rd_addr[slot])) begin
          errors++;
          $display("slot %0d: track table ce %b we %b addr %0d, projection en %b addr %0d", slot, trk_ce, trk_we, trk_addr,
                   proj_rd_en[slot], proj_rd_addr[slot]);
        end
        if (proj_rd_en[slot]) begin
          proj_expect_valid = 1'b1;
          proj_expect = u_track.u_macro.memory[proj_rd_addr[slot]];
          proj_checks++;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (track_full_event) begin
      full_events++;
    end
  end

  // stimulus changes 100 ps after the edge, so it never races the design
  task automatic step();
    @(posedge clk);
    #0.1;
  endtask

  // reference rules
  function automatic int magnitude(input int value);
    int result;
    result = value < 0 ? -value : value;
    return result > 4095 ? 4095 : result;
  endfunction

  function automatic int signed9(input logic [8:0] value);
    return value[8] ? int'(value) - 512 : int'(value);
  endfunction

  function automatic int clamp(input int value, input int low, input int high);
    return value < low ? low : (value > high ? high : value);
  endfunction

  task automatic model_associate(input int frame, input int count, input bit bank);
    int delta;
    bit claimed [256];
    logic [63:0] row;
    int best;
    int best_distance;
    int distance;
    int px;
    int py;
    int vx;
    int vy;
    int bx;
    int by;
    int miss;
    bit matched;
    bit live;
    bit id_valid;
    int free;

    if (model_first) begin
      delta = 1;
    end else begin
      delta = (frame - model_previous) & 32'hffff;
      if (delta == 0) begin
        delta = 1;
      end
      if (delta > 32) begin
        delta = 32;
      end
    end
    model_first = 1'b0;
    model_previous = frame;
    for (int b = 0; b < 256; b++) begin
      claimed[b] = 1'b0;
    end
    for (int r = 0; r < 128; r++) begin
      model_written[r] = 1'b0;
    end

    for (int r = 0; r < ROWS; r++) begin
      row = model_row[r];
      if (!row[56]) begin
        continue;
      end
      px = int'(row[14:0]);
      py = int'(row[29:15]);
      vx = signed9(row[38:30]);
      vy = signed9(row[47:39]);
      miss = int'(row[63:62]);
      id_valid = row[55];
      live = 1'b1;
      best = -1;
      best_distance = 0;
      for (int b = 0; b < count; b++) begin
        if (claimed[b]) begin
          continue;
        end
        bx = int'(bank_words[bank][b][14:0]);
        by = int'(bank_words[bank][b][29:15]);
        distance = magnitude(bx - px) * magnitude(bx - px) + magnitude(by - py) * magnitude(by - py);
        if (distance < int'(gate) && (best < 0 || distance < best_distance)) begin
          best = b;
          best_distance = distance;
        end
      end
      if (best >= 0) begin
        claimed[best] = 1'b1;
        bx = int'(bank_words[bank][best][14:0]);
        by = int'(bank_words[bank][best][29:15]);
        vx = clamp(bx - ((px - vx) & 32'h7fff), -256, 255);
        vy = clamp(by - ((py - vy) & 32'h7fff), -256, 255);
        px = (bx + vx) & 32'h7fff;
        py = (by + vy) & 32'h7fff;
        matched = 1'b1;
        miss = 0;
      end else begin
        px = (px + vx) & 32'h7fff;
        py = (py + vy) & 32'h7fff;
        matched = 1'b0;
        miss++;
        if (miss == 3) begin
          live = 1'b0;
          id_valid = 1'b0;
        end
      end
      model_row[r] = {2'(miss), 4'(frame), matched, live, id_valid, row[54:48], 9'(vy), 9'(vx), 15'(py), 15'(px)};
      model_hist[model_half ^ 1'b1][r] = (delta >= 32 ? 32'd0 : model_hist[model_half][r] >> delta) | {matched, 31'd0};
      model_written[r] = 1'b1;
    end

    model_full = 1'b0;
    for (int b = 0; b < count; b++) begin
      if (claimed[b]) begin
        continue;
      end
      free = -1;
      for (int r = 0; r < ROWS; r++) begin
        if (!model_row[r][56]) begin
          free = r;
          break;
        end
      end
      if (free < 0) begin
        model_full = 1'b1;
        continue;
      end
      model_row[free] = {2'd0, 4'(frame), 1'b1, 1'b1, 1'b0, 7'd0, 18'd0, bank_words[bank][b]};
      model_hist[model_half ^ 1'b1][free] = 32'h8000_0000;
      model_written[free] = 1'b1;
    end
    model_half = ~model_half;
  endtask

  function automatic logic [126:0] model_live();
    logic [126:0] result;
    for (int r = 0; r < ROWS; r++) begin
      result[r] = model_row[r][56];
    end
    return result;
  endfunction

  task automatic check_table(input string step);
    for (int r = 0; r < 128; r++) begin
      if (u_track.u_macro.memory[r] !== model_row[r]) begin
        errors++;
        $display("%s: row %0d is %h, expected %h", step, r, u_track.u_macro.memory[r], model_row[r]);
      end
      if (model_written[r] && u_history.u_macro.memory[{model_half, 7'(r)}] !== model_hist[model_half][r]) begin
        errors++;
        $display("%s: history of row %0d is %h, expected %h", step, r, u_history.u_macro.memory[{model_half, 7'(r)}],
                 model_hist[model_half][r]);
      end
    end
  endtask

  // one frame through association, decoding and observation output
  int association_cycles;
  int decode_cycles;
  int live_before;

  task automatic run_frame(input int frame, input int count, input bit bank, input bit post_all);
    int start;
    int full_before;
    logic [126:0] live_expect;

    live_before = $countones(model_live());
    model_associate(frame, count, bank);
    full_before = full_events;

    step();
    frame_valid <= 1'b1;
    frame_bank <= bank;
    frame_count <= 9'(count);
    frame_number <= 16'(frame);
    start = 0;
    @(negedge clk);
    while (!frame_done) begin
      if (start == 1 && cur_frame_valid !== 1'b1) begin
        errors++;
        $display("frame %0d: cur_frame_valid low after the start", frame);
      end
      if (start == 1 && cur_frame !== 16'(frame)) begin
        errors++;
        $display("frame %0d: cur_frame %0d at the start", frame, cur_frame);
      end
      if (busy !== 1'b1) begin
        errors++;
        $display("frame %0d: busy low during association", frame);
      end
      start++;
      @(negedge clk);
    end
    association_cycles = start;
    step();
    frame_valid <= 1'b0;
    @(negedge clk);
    check_table($sformatf("frame %0d association", frame));
    if ((full_events != full_before) != model_full) begin
      errors++;
      $display("frame %0d: track_full_event %0d times, expected %s", frame, full_events - full_before,
               model_full ? "some" : "none");
    end

    // decoding, with the bench as the decoder
    start = 0;
    while (!decode_req) begin
      @(negedge clk);
      start++;
      if (start > 20) begin
        errors++;
        $display("frame %0d: no decode request", frame);
        break;
      end
    end
    live_expect = model_live();
    if (decode_frame !== 16'(frame) || live_map !== live_expect) begin
      errors++;
      $display("frame %0d: decode request frame %0d live %h, expected live %h", frame, decode_frame, live_map, live_expect);
    end
    start = 0;
    for (int r = 0; r < ROWS; r++) begin
      logic [6:0] led;
      bit ok;
      if (!live_expect[r]) begin
        continue;
      end
      step();
      dec_hist_rd_en <= 1'b1;
      dec_hist_rd_addr <= 7'(r);
      step();
      dec_hist_rd_en <= 1'b0;
      step();
      @(negedge clk);
      if (hist_rdata !== model_hist[model_half][r]) begin
        errors++;
        $display("frame %0d: decoder read history %h of row %0d, expected %h", frame, hist_rdata, r, model_hist[model_half][r]);
      end
      if (!post_all && $urandom_range(3) == 0) begin
        continue;
      end
      led = 7'($urandom);
      ok = 1'($urandom);
      step();
      post_valid <= 1'b1;
      post_row <= 7'(r);
      post_led <= led;
      post_ok <= ok;
      @(negedge clk);
      while (!post_ready) begin
        @(negedge clk);
      end
      step();
      post_valid <= 1'b0;
      model_row[r][55] = ok;
      if (ok) begin
        model_row[r][54:48] = led;
      end
    end
    step();
    decode_done <= 1'b1;
    step();
    decode_done <= 1'b0;

    // observation output, with the bench as the result port
    start = 0;
    while (!obs_req) begin
      @(negedge clk);
      start++;
      if (decode_req) begin
        errors++;
        $display("frame %0d: decode request held after decode_done", frame);
        break;
      end
      if (start > 40) begin
        errors++;
        $display("frame %0d: no observation request", frame);
        break;
      end
    end
    if (obs_frame !== 16'(frame)) begin
      errors++;
      $display("frame %0d: observation frame %0d", frame, obs_frame);
    end
    check_table($sformatf("frame %0d decoding", frame));
    for (int r = 0; r < 128; r++) begin
      @(negedge clk);
      while (slot != 2'd2) begin
        @(negedge clk);
      end
      step();
      obs_rd_en <= 1'b1;
      obs_rd_addr <= 7'(r);
      step();
      obs_rd_en <= 1'b0;
      @(negedge clk);
      if (trk_rdata !== model_row[r]) begin
        errors++;
        $display("frame %0d: observation read of row %0d gave %h, expected %h", frame, r, trk_rdata, model_row[r]);
      end
    end
    step();
    obs_done <= 1'b1;
    step();
    obs_done <= 1'b0;
    @(negedge clk);
    if (busy !== 1'b0) begin
      errors++;
      $display("frame %0d: busy after obs_done", frame);
    end
    $display("frame %0d: %0d live rows, %0d blobs, association %0d cycles", frame, live_before, count, association_cycles);
  endtask

  // scenes
  task automatic place(input bit bank, input int index, input int x, input int y);
    bank_words[bank][index] = {15'(y), 15'(x)};
    bank_words[~bank][index] = 30'($urandom);
  endtask

  int scene_x [64];
  int scene_y [64];
  int scene_vx [64];
  int scene_vy [64];
  bit scene_on [64];

  task automatic moving_scene(input bit bank, input int objects, input int clutter, output int count);
    int order [$];
    count = 0;
    for (int k = 0; k < objects; k++) begin
      scene_x[k] = (scene_x[k] + scene_vx[k]) & 32'h7fff;
      scene_y[k] = (scene_y[k] + scene_vy[k]) & 32'h7fff;
      if (scene_on[k] && $urandom_range(9) != 0) begin
        order.push_back(k);
      end
    end
    order.shuffle();
    foreach (order[i]) begin
      place(bank, count, (scene_x[order[i]] + $urandom_range(8) - 4) & 32'h7fff, (scene_y[order[i]] + $urandom_range(8) - 4) & 32'h7fff);
      count++;
    end
    for (int k = 0; k < clutter; k++) begin
      place(bank, count, $urandom_range(32767), $urandom_range(32767));
      count++;
    end
  endtask

  // watchdog
  initial begin
    #2ms;
    $fatal(1, "FAIL: assoc_lane_tb, watchdog");
  end

  initial begin
    int count;
    int frame;
    bit bank;

    for (int r = 0; r < 128; r++) begin
      model_row[r] = '0;
      model_hist[0][r] = '0;
      model_hist[1][r] = '0;
    end

    repeat (10) step();
    rst <= 1'b0;

    // initialization pass over garbage contents
    for (int r = 0; r < 128; r++) begin
      u_track.u_macro.memory[r] = {$urandom, $urandom};
    end
    step();
    init_busy <= 1'b1;
    for (int r = 0; r < 128; r++) begin
      init_addr <= 7'(r);
      step();
    end
    init_busy <= 1'b0;
    repeat (3) step();
    for (int r = 0; r < 128; r++) begin
      if (u_track.u_macro.memory[r] !== 64'd0) begin
        errors++;
        $display("row %0d not cleared by the initialization pass", r);
      end
    end
    if (cur_frame_valid !== 1'b0 || busy !== 1'b0 || obs_req !== 1'b0 || decode_req !== 1'b0) begin
      errors++;
      $display("lane not idle after reset");
    end
    proj_traffic <= 1'b1;

    // first frame: five new tracks, the second blob a duplicate of the first
    bank = 1'b0;
    place(bank, 0, 1600, 1600);
    place(bank, 1, 1600, 1600);
    place(bank, 2, 3200, 1600);
    place(bank, 3, 100, 32700);
    place(bank, 4, 32760, 5);
    run_frame(100, 5, bank, 1'b1);

    // ties, a shared nearest blob, velocity saturation and wrap
    bank = 1'b1;
    place(bank, 0, 1632, 1600);
    place(bank, 1, 1568, 1600);
    place(bank, 2, 1600, 1632);
    place(bank, 3, 3200 + 300, 1600);
    place(bank, 4, 32760 + 20 - 32768, 2);
    place(bank, 5, 100 - 290, 32700);
    run_frame(101, 6, bank, 1'b1);

    // frame delta of two, one track missing
    bank = 1'b0;
    place(bank, 0, 1700, 1610);
    place(bank, 1, 3900, 1600);
    place(bank, 2, 10000, 10000);
    run_frame(103, 3, bank, 1'b0);

    // same frame number again, then a jump past 32
    bank = 1'b1;
    run_frame(103, 0, bank, 1'b1);
    bank = 1'b0;
    place(bank, 0, 1800, 1620);
    run_frame(150, 1, bank, 1'b0);

    // closed gate: every row misses, some rows are freed
    gate = 25'd0;
    bank = 1'b1;
    place(bank, 0, 1800, 1620);
    place(bank, 1, 10000, 10000);
    run_frame(151, 2, bank, 1'b1);
    gate = 25'(DEFAULT_GATE);

    // full table: 140 separate blobs, then a full bank of 256
    bank = 1'b0;
    for (int b = 0; b < 140; b++) begin
      place(bank, b, 200 + 800 * (b % 30), 200 + 800 * (b / 30));
    end
    run_frame(152, 140, bank, 1'b1);
    bank = 1'b1;
    for (int b = 0; b < 256; b++) begin
      place(bank, b, 210 + 800 * ((255 - b) % 30), 190 + 800 * ((255 - b) / 30));
    end
    run_frame(153, 256, bank, 1'b0);

    // frame number wrap and misses until most rows are freed
    bank = 1'b0;
    run_frame(65534, 0, bank, 1'b1);
    bank = 1'b1;
    run_frame(1, 0, bank, 1'b1);
    bank = 1'b0;
    run_frame(2, 0, bank, 1'b1);

    // a later blob nearer than the first match: squared distances 100, then 49
    bank = 1'b1;
    place(bank, 0, 5000, 5000);
    run_frame(3, 1, bank, 1'b1);
    bank = 1'b0;
    place(bank, 0, 5010, 5000);
    place(bank, 1, 4993, 5000);
    run_frame(4, 2, bank, 1'b1);

    // moving objects with clutter and dropouts, random gates
    for (int k = 0; k < 64; k++) begin
      scene_x[k] = $urandom_range(32767);
      scene_y[k] = $urandom_range(32767);
      scene_vx[k] = $urandom_range(200) - 100;
      scene_vy[k] = $urandom_range(200) - 100;
      scene_on[k] = $urandom_range(7) != 0;
    end
    frame = 40;
    for (int f = 0; f < 14; f++) begin
      bank = 1'(f % 2);
      frame = frame + 1 + (f == 9 ? 3 : 0);
      if (f == 5) begin
        gate = 25'd20000;
      end
      if (f == 10) begin
        gate = 25'h1ffffff;
      end
      for (int k = 0; k < 64; k++) begin
        if ($urandom_range(15) == 0) begin
          scene_on[k] = ~scene_on[k];
        end
      end
      moving_scene(bank, 48, f % 4, count);
      run_frame(frame, count, bank, f % 3 != 0);
    end

    proj_traffic <= 1'b0;
    $display("projection reads checked: %0d", proj_checks);
    if (proj_checks == 0) begin
      errors++;
    end
    if (errors != 0) begin
      $fatal(1, "FAIL: assoc_lane_tb, %0d errors", errors);
    end
    $display("PASS: assoc_lane_tb");
    $finish;
  end

endmodule
