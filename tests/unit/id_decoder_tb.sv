module id_decoder_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int ROWS = 127;

  logic                  clk = 1'b0;
  logic                  rst = 1'b1;
  logic                  scan_en = 1'b0;
  logic [3:0]            decode_req = '0;
  logic [3:0][15:0]      decode_frame = '0;
  logic [3:0][126:0]     live_map = '0;
  logic [3:0]            hist_rd_en;
  logic [6:0]            hist_rd_addr;
  logic [3:0][31:0]      hist_rdata;
  logic [3:0]            post_valid;
  logic [6:0]            post_row;
  logic [6:0]            post_led;
  logic                  post_ok;
  logic [3:0]            post_ready = '0;
  logic [3:0]            decode_done;
  logic                  ref_valid;
  logic [6:0]            ref_led;
  logic [1:0]            ref_camera;
  logic [6:0]            ref_row;
  logic                  ref_ready = 1'b0;
  logic                  code_we = 1'b0;
  logic [6:0]            code_addr = '0;
  logic [31:0]           code_wdata = '0;
  logic [31:0]           code_rdata;
  logic [5:0]            max_distance = 6'd4;
  logic [5:0]            min_margin = 6'd4;
  logic [6:0]            led_count0 = 7'd48;
  logic [6:0]            led_count1 = 7'd48;

  int                    errors = 0;
  logic [31:0]           codes [128];
  logic [31:0]           histories [4][128];
  logic [3:0]            lane_en = '0;
  logic [3:0][6:0]       lane_addr;
  bit                    address_traffic = 1'b0;
  int                    code_reads = 0;

  // what each camera received, in order
  int                    posts_row [4][$];
  int                    posts_led [4][$];
  bit                    posts_ok [4][$];
  int                    refs [$];

  always #0.625 clk = ~clk;

  id_decoder dut (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .decode_req(decode_req),
    .decode_frame(decode_frame),
    .live_map(live_map),
    .hist_rd_en(hist_rd_en),
    .hist_rd_addr(hist_rd_addr),
    .hist_rdata(hist_rdata),
    .post_valid(post_valid),
    .post_row(post_row),
    .post_led(post_led),
    .post_ok(post_ok),
    .post_ready(post_ready),
    .decode_done(decode_done),
    .ref_valid(ref_valid),
    .ref_led(ref_led),
    .ref_camera(ref_camera),
    .ref_row(ref_row),
    .ref_ready(ref_ready),
    .code_we(code_we),
    .code_addr(code_addr),
    .code_wdata(code_wdata),
    .code_rdata(code_rdata),
    .max_distance(max_distance),
    .min_margin(min_margin),
    .led_count0(led_count0),
    .led_count1(led_count1)
  );

  // history ports as the lanes give them: the lane's register, then the macro
  always @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      lane_en[c] <= hist_rd_en[c];
      lane_addr[c] <= hist_rd_addr;
      if (lane_en[c]) begin
        hist_rdata[c] <= histories[c][lane_addr[c]];
      end
    end
  end

  // lanes' merge engines and the model writers push back at random
  always @(posedge clk) begin
    post_ready <= 4'($urandom) & 4'($urandom);
    ref_ready <= $urandom_range(2) != 0;
  end

  always @(negedge clk) begin
    if (!rst) begin
      if ($countones(post_valid) > 1 || $countones(hist_rd_en) > 1) begin
        errors++;
        $display("%t: post_valid %b hist_rd_en %b not one-hot", $time, post_valid, hist_rd_en);
      end
      for (int c = 0; c < 4; c++) begin
        if ((post_valid[c] || hist_rd_en[c]) && !decode_req[c]) begin
          errors++;
          $display("%t: camera %0d served without a request", $time, c);
        end
        if (decode_done[c] && !decode_req[c]) begin
          errors++;
          $display("%t: decode_done for camera %0d without a request", $time, c);
        end
        if (post_valid[c] && post_ready[c]) begin
          posts_row[c].push_back(int'(post_row));
          posts_led[c].push_back(int'(post_led));
          posts_ok[c].push_back(post_ok);
        end
      end
      if (ref_valid && ref_ready) begin
        refs.push_back({ref_camera, ref_row, ref_led});
      end
    end
  end

  // the lowest waiting camera is taken first
  always @(negedge clk) begin
    if (!rst && int'(dut.state) == 0 && decode_req != 4'd0) begin
      for (int c = 0; c < 4; c++) begin
        if (decode_req[c]) begin
          @(negedge clk);
          if (dut.camera !== 2'(c)) begin
            errors++;
            $display("%t: camera %0d taken while %0d waits", $time, dut.camera, c);
          end
          break;
        end
      end
    end
  end

  // register port: code_rdata must equal a registered read of code_addr
  logic [31:0] read_expect;
  logic        read_expect_valid = 1'b0;

  always @(negedge clk) begin
    if (!rst) begin
      if (read_expect_valid && code_rdata !== read_expect) begin
        errors++;
        $display("%t: code_rdata %h, expected %h", $time, code_rdata, read_expect);
      end
      read_expect = codes[code_addr];
      read_expect_valid = 1'b1;
      code_reads++;
    end
  end

  always @(posedge clk) begin
    if (code_we) begin
      codes[code_addr] <= code_wdata;
    end
  end

  always @(posedge clk) begin
    #0.1;
    if (address_traffic && $urandom_range(5) == 0) begin
      code_addr <= 7'($urandom);
    end
  end

  task automatic step();
    @(posedge clk);
    #0.1;
  endtask

  // reference rules
  function automatic logic [31:0] rotate_left(input logic [31:0] word, input int amount);
    return amount == 0 ? word : (word << amount) | (word >> (32 - amount));
  endfunction

  function automatic int led_limit(input logic [6:0] count);
    return count > 7'd64 ? 64 : int'(count);
  endfunction

  task automatic model_decode(input logic [31:0] history, input int frame, output int best, output bit identified);
    logic [31:0] phase;
    int best_distance;
    int second;
    int distance;
    phase = rotate_left(history, (frame + 1) % 32);
    best = -1;
    best_distance = 33;
    second = 33;
    for (int controller = 0; controller < 2; controller++) begin
      for (int index = 0; index < led_limit(controller == 1 ? led_count1 : led_count0); index++) begin
        distance = $countones(phase ^ codes[64 * controller + index]);
        if (best < 0 || distance < best_distance) begin
          if (best >= 0) begin
            second = best_distance;
          end
          best = 64 * controller + index;
          best_distance = distance;
        end else if (distance < second) begin
          second = distance;
        end
      end
    end
    identified = best >= 0 && best_distance <= int'(max_distance) && second - best_distance >= int'(min_margin);
  endtask

  // a history that shows LED led's code in frame phase, with some bits wrong
  function automatic logic [31:0] history_of(input int led, input int frame, input int flips);
    logic [31:0] phase;
    phase = codes[led];
    for (int k = 0; k < flips; k++) begin
      phase[$urandom_range(31)] ^= 1'b1;
    end
    return rotate_left(phase, 31 - (frame % 32));
  endfunction

  task automatic write_code(input int led, input logic [31:0] value);
    step();
    code_we <= 1'b1;
    code_addr <= 7'(led);
    code_wdata <= value;
    step();
    code_we <= 1'b0;
  endtask

  // one camera's decode request, checked against the rules
  int decode_cycles [4];

  task automatic lane(input int camera, input int frame, input logic [126:0] live, input int delay);
    int expect_row [$];
    int expect_led [$];
    bit expect_ok [$];
    int expect_refs [$];
    int best;
    bit identified;
    int start;

    for (int r = 0; r < ROWS; r++) begin
      if (live[r]) begin
        model_decode(histories[camera][r], frame, best, identified);
        expect_row.push_back(r);
        expect_led.push_back(best);
        expect_ok.push_back(identified);
        if (identified) begin
          expect_refs.push_back({2'(camera), 7'(r), 7'(best)});
        end
      end
    end
    posts_row[camera] = {};
    posts_led[camera] = {};
    posts_ok[camera] = {};

    repeat (delay) step();
    decode_req[camera] <= 1'b1;
    decode_frame[camera] <= 16'(frame);
    live_map[camera] <= live;
    start = 0;
    @(negedge clk);
    while (!decode_done[camera]) begin
      @(negedge clk);
      start++;
    end
    step();
    decode_req[camera] <= 1'b0;
    live_map[camera] <= 127'($urandom);
    decode_cycles[camera] = start;

    if (posts_row[camera].size() != expect_row.size()) begin
      errors++;
      $display("camera %0d frame %0d: %0d posts, expected %0d", camera, frame, posts_row[camera].size(), expect_row.size());
    end else begin
      foreach (expect_row[i]) begin
        if (posts_row[camera][i] != expect_row[i] || posts_ok[camera][i] != expect_ok[i] ||
            (expect_ok[i] && posts_led[camera][i] != expect_led[i])) begin
          errors++;
          $display("camera %0d frame %0d: post %0d row %0d led %0d ok %b, expected row %0d led %0d ok %b", camera, frame, i,
                   posts_row[camera][i], posts_led[camera][i], posts_ok[camera][i], expect_row[i], expect_led[i], expect_ok[i]);
        end
      end
    end
    for (int k = 0; k < refs.size(); k++) begin
      if (refs[k] >> 14 == camera) begin
        if (expect_refs.size() == 0) begin
          errors++;
          $display("camera %0d frame %0d: reference %h not expected", camera, frame, refs[k]);
        end else if (refs[k] != expect_refs.pop_front()) begin
          errors++;
          $display("camera %0d frame %0d: reference %h out of order or wrong", camera, frame, refs[k]);
        end
        refs.delete(k);
        k--;
      end
    end
    if (expect_refs.size() != 0) begin
      errors++;
      $display("camera %0d frame %0d: %0d references missing", camera, frame, expect_refs.size());
    end
  endtask

  function automatic logic [126:0] random_live(input int percent);
    logic [126:0] live;
    for (int r = 0; r < ROWS; r++) begin
      live[r] = $urandom_range(99) < percent;
    end
    return live;
  endfunction

  task automatic fill_histories(input int camera, input int frame, input int max_flips);
    for (int r = 0; r < 128; r++) begin
      if ($urandom_range(3) == 0) begin
        histories[camera][r] = $urandom;
      end else begin
        histories[camera][r] = history_of($urandom_range(127), frame, $urandom_range(max_flips));
      end
    end
  endtask

  // watchdog
  initial begin
    #2ms;
    $fatal(1, "FAIL: id_decoder_tb, watchdog");
  end

  initial begin
    for (int w = 0; w < 128; w++) begin
      codes[w] = '0;
    end
    for (int c = 0; c < 4; c++) begin
      for (int r = 0; r < 128; r++) begin
        histories[c][r] = $urandom;
      end
    end

    repeat (4) step();
    rst <= 1'b0;

    // a reset clears the codebook
    for (int led = 0; led < 128; led++) begin
      write_code(led, $urandom | 32'h1);
    end
    step();
    rst <= 1'b1;
    repeat (3) step();
    rst <= 1'b0;
    for (int led = 0; led < 128; led++) begin
      codes[led] = '0;
    end
    read_expect_valid = 1'b0;
    for (int led = 0; led < 128; led++) begin
      step();
      code_addr <= 7'(led);
    end

    // register port under random writes and address changes
    address_traffic = 1'b1;
    repeat (300) begin
      step();
      code_we <= $urandom_range(3) == 0;
      code_wdata <= $urandom;
    end
    code_we <= 1'b0;
    address_traffic = 1'b0;

    // codebook with two duplicate codes
    for (int led = 0; led < 128; led++) begin
      write_code(led, $urandom);
    end
    write_code(70, codes[5]);
    address_traffic = 1'b1;

    // one camera, the thresholds at reset values
    fill_histories(0, 1000, 6);
    histories[0][3] = history_of(5, 1000, 0);
    histories[0][4] = history_of(47, 1000, 4);
    histories[0][5] = history_of(48, 1000, 0);
    lane(0, 1000, random_live(60) | 127'h38, 0);
    $display("camera 0: %0d live rows decoded in %0d cycles", posts_row[0].size(), decode_cycles[0]);

    // all rows live, cameras waiting together
    for (int c = 0; c < 4; c++) begin
      fill_histories(c, 77 + c, 5);
    end
    fork
      lane(3, 77 + 3, random_live(50), 0);
      lane(1, 77 + 1, '1, 0);
      lane(2, 77 + 2, random_live(10), 1);
      lane(0, 77, random_live(30), 3);
    join
    $display("all rows live: decoded in %0d cycles", decode_cycles[1]);

    // no live row, then a lone LED taking part (second distance 33)
    lane(2, 5, '0, 2);
    $display("no live row: %0d cycles", decode_cycles[2]);
    led_count0 = 7'd1;
    led_count1 = 7'd0;
    max_distance = 6'd32;
    min_margin = 6'd1;
    fill_histories(1, 31, 32);
    lane(1, 31, random_live(70), 0);
    min_margin = 6'd28;
    for (int r = 0; r < 128; r++) begin
      histories[1][r] = history_of(0, 32, 0) ^ rotate_left(32'((64'd1 << (r % 8)) - 1) << (r % 3), 31);
    end
    lane(1, 32, random_live(70) | 127'hff, 0);

    // no LED taking part, then every LED with a count above 64
    led_count0 = 7'd0;
    lane(3, 9, random_live(40), 0);
    led_count0 = 7'd100;
    led_count1 = 7'd64;
    max_distance = 6'd8;
    min_margin = 6'd0;
    fill_histories(0, 65535, 3);
    histories[0][0] = history_of(5, 65535, 0);
    lane(0, 65535, random_live(80) | 127'h1, 0);

    // margin and distance limits at their extremes
    max_distance = 6'd63;
    min_margin = 6'd63;
    fill_histories(2, 123, 8);
    lane(2, 123, random_live(50), 0);
    max_distance = 6'd0;
    min_margin = 6'd2;
    led_count0 = 7'd20;
    led_count1 = 7'd33;
    fill_histories(3, 400, 1);
    lane(3, 400, random_live(90), 0);

    // random thresholds and counts, requests overlapping
    for (int round = 0; round < 6; round++) begin
      max_distance = 6'($urandom_range(10));
      min_margin = 6'($urandom_range(6));
      led_count0 = 7'($urandom_range(64));
      led_count1 = 7'($urandom_range(64));
      for (int c = 0; c < 4; c++) begin
        fill_histories(c, 200 * round + c, 7);
      end
      fork
        lane(0, 200 * round, random_live(40), $urandom_range(200));
        lane(1, 200 * round + 1, random_live(40), $urandom_range(200));
        lane(2, 200 * round + 2, random_live(40), $urandom_range(200));
        lane(3, 200 * round + 3, random_live(40), $urandom_range(200));
      join
    end

    if (refs.size() != 0) begin
      errors++;
      $display("%0d references not expected", refs.size());
    end
    address_traffic = 1'b0;
    $display("register reads checked: %0d", code_reads);
    if (errors != 0) begin
      $fatal(1, "FAIL: id_decoder_tb, %0d errors", errors);
    end
    $display("PASS: id_decoder_tb");
    $finish;
  end

endmodule
