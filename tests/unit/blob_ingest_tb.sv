module blob_ingest_tb;

  timeunit 1ns;
  timeprecision 1ps;

  logic             clk = 1'b0;
  logic             rst = 1'b1;
  logic             rst_port = 1'b1;
  logic             init_done = 1'b0;
  logic             blob_valid = 1'b0;
  logic             blob_ready;
  logic [1:0]       blob_camera = '0;
  logic [63:0]      blob_data = '0;
  logic [7:0]       mem_ce;
  logic [7:0]       mem_we;
  logic [7:0][7:0]  mem_addr;
  logic [63:0]      mem_wdata;
  logic [7:0][63:0] mem_rdata;
  logic [3:0]       frame_valid;
  logic [3:0]       frame_bank;
  logic [3:0][8:0]  frame_count;
  logic [3:0][15:0] frame_number;
  logic [3:0]       frame_done = '0;
  logic [3:0]       lane_rd_en = '0;
  logic [3:0][7:0]  lane_rd_addr = '0;
  logic [3:0]       overflow_event;

  int               errors = 0;

  // records offered at the pins, and what each camera must see
  logic [65:0]      source [$];
  logic [63:0]      filling [4][$];
  int               fill_overflow [4];
  logic [63:0]      expect_blobs [4][$][$];
  int               expect_number [4][$];
  int               expect_overflow [4][$];
  int               overflow_seen [4];
  int               frames_checked [4];
  int               lane_delay = 0;
  int               gap_percent = 30;
  int               offered = 0;
  int               accepted = 0;
  int               negedges = 0;
  int               held_cycles = 0;
  int               held_since [4][$];
  bit               offered_before [4];
  int               watched [4] = '{-1, -1, -1, -1};

  always #0.625 clk = ~clk;

  blob_ingest dut (
    .clk(clk),
    .rst(rst),
    .rst_port(rst_port),
    .init_done(init_done),
    .blob_valid(blob_valid),
    .blob_ready(blob_ready),
    .blob_camera(blob_camera),
    .blob_data(blob_data),
    .mem_ce(mem_ce),
    .mem_we(mem_we),
    .mem_addr(mem_addr),
    .mem_wdata(mem_wdata),
    .frame_valid(frame_valid),
    .frame_bank(frame_bank),
    .frame_count(frame_count),
    .frame_number(frame_number),
    .frame_done(frame_done),
    .lane_rd_en(lane_rd_en),
    .lane_rd_addr(lane_rd_addr),
    .overflow_event(overflow_event)
  );

  for (genvar m = 0; m < 8; m++) begin : gen_bank
    sram_256x64 u_bank (
      .clk(clk),
      .ce(mem_ce[m]),
      .we(mem_we[m]),
      .addr(mem_addr[m]),
      .wdata(mem_wdata),
      .rdata(mem_rdata[m]),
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
  end

  task automatic step();
    @(posedge clk);
    #0.1;
  endtask

  // pin driver: a record stays on the pins until taken
  bit taken = 1'b0;

  always @(negedge clk) begin
    taken = blob_valid && blob_ready;
  end

  always @(posedge clk) begin
    #0.1;
    if (taken || !blob_valid) begin
      if (source.size() != 0 && $urandom_range(99) >= gap_percent) begin
        logic [65:0] record;
        record = source.pop_front();
        blob_valid <= 1'b1;
        blob_camera <= record[65:64];
        blob_data <= record[63:0];
        offered++;
      end else begin
        blob_valid <= 1'b0;
        blob_camera <= 2'($urandom);
        blob_data <= {$urandom, $urandom};
      end
    end
  end

  // accepted records, in order, make the expected frames
  always @(negedge clk) begin
    // once an end-of-frame record has been held for a cycle, nothing more
    // is taken until it swaps; a swap shows on frame_valid a cycle later
    negedges++;
    if (blob_valid && !blob_ready && init_done) begin
      held_cycles++;
    end
    for (int c = 0; c < 4; c++) begin
      if (frame_valid[c] && !offered_before[c] && held_since[c].size() != 0) begin
        void'(held_since[c].pop_front());
      end
      offered_before[c] = frame_valid[c];
      if (watched[c] >= 0 && held_since[c].size() != 0 && held_since[c][0] == watched[c]) begin
        errors++;
        $display("%t: record taken while an end-of-frame record of camera %0d is held", $time, c);
      end
      watched[c] = -1;
      if (blob_valid && blob_ready && held_since[c].size() != 0 && negedges - held_since[c][0] >= 2) begin
        watched[c] = held_since[c][0];
      end
    end

    if (blob_valid && blob_ready) begin
      accepted++;
      if (rst) begin
        errors++;
        $display("%t: record taken during reset", $time);
      end
      if (blob_data[63]) begin
        expect_blobs[blob_camera].push_back(filling[blob_camera]);
        expect_number[blob_camera].push_back(int'(blob_data[15:0]));
        expect_overflow[blob_camera].push_back(fill_overflow[blob_camera]);
        filling[blob_camera] = {};
        fill_overflow[blob_camera] = 0;
        held_since[blob_camera].push_back(negedges);
      end else if (filling[blob_camera].size() < 256) begin
        filling[blob_camera].push_back(blob_data);
      end else begin
        fill_overflow[blob_camera]++;
      end
    end
    if (!rst_port && !init_done && blob_ready) begin
      errors++;
      $display("%t: blob_ready before the initialization pass ends", $time);
    end

  end

  always @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if (overflow_event[c]) begin
        overflow_seen[c]++;
      end
    end
  end

  // lanes: read the settled bank, then free it after a while
  task automatic lane(input int camera);
    logic [63:0] blobs [$];
    int count;
    forever begin
      @(negedge clk);
      if (!frame_valid[camera] || rst) begin
        continue;
      end
      if (expect_blobs[camera].size() == 0) begin
        errors++;
        $display("%t: camera %0d offers a frame that was never sent", $time, camera);
        step();
        continue;
      end
      blobs = expect_blobs[camera].pop_front();
      count = int'(frame_count[camera]);
      if (count != blobs.size() || int'(frame_number[camera]) != expect_number[camera][0]) begin
        errors++;
        $display("camera %0d: frame %0d with %0d blobs, expected frame %0d with %0d", camera, frame_number[camera], count,
                 expect_number[camera][0], blobs.size());
      end
      void'(expect_number[camera].pop_front());
      for (int i = 0; i <= count; i++) begin
        step();
        lane_rd_en[camera] <= i < count;
        lane_rd_addr[camera] <= 8'(i);
        if (i > 0) begin
          @(negedge clk);
          if (mem_rdata[2 * camera + int'(frame_bank[camera])] !== blobs[i - 1]) begin
            errors++;
            $display("camera %0d: blob %0d reads %h, expected %h", camera, i - 1, mem_rdata[2 * camera + int'(frame_bank[camera])],
                     blobs[i - 1]);
          end
        end
      end
      repeat ($urandom_range(lane_delay)) step();
      if (overflow_seen[camera] != expect_overflow[camera][0]) begin
        errors++;
        $display("camera %0d: %0d overflow events, expected %0d", camera, overflow_seen[camera], expect_overflow[camera][0]);
      end
      void'(expect_overflow[camera].pop_front());
      overflow_seen[camera] = 0;
      frame_done[camera] <= 1'b1;
      frames_checked[camera]++;
      step();
      frame_done[camera] <= 1'b0;
      @(negedge clk);
      if (frame_valid[camera]) begin
        errors++;
        $display("camera %0d: frame still offered after frame_done", camera);
      end
    end
  endtask

  // traffic
  int next_frame [4];

  task automatic send_frame(input int camera, input int blobs);
    for (int b = 0; b < blobs; b++) begin
      source.push_back({2'(camera), 1'b0, 33'($urandom), 15'($urandom), 15'($urandom)});
    end
    source.push_back({2'(camera), 1'b1, 47'($urandom), 16'(next_frame[camera])});
    next_frame[camera]++;
  endtask

  task automatic send_mixed(input int frames, input int max_blobs);
    int count [4];
    int left;
    for (int f = 0; f < frames; f++) begin
      for (int c = 0; c < 4; c++) begin
        count[c] = $urandom_range(max_blobs);
      end
      left = count[0] + count[1] + count[2] + count[3];
      while (left > 0) begin
        int c;
        c = $urandom_range(3);
        if (count[c] > 0) begin
          source.push_back({2'(c), 1'b0, 33'($urandom), 15'($urandom), 15'($urandom)});
          count[c]--;
          left--;
        end
      end
      for (int c = 0; c < 4; c++) begin
        source.push_back({2'(c), 1'b1, 47'($urandom), 16'(next_frame[c])});
        next_frame[c]++;
      end
    end
  endtask

  task automatic drain();
    int guard;
    guard = 0;
    while (source.size() != 0 || blob_valid || expect_blobs[0].size() + expect_blobs[1].size() + expect_blobs[2].size() +
           expect_blobs[3].size() != 0 || frame_valid != 4'd0) begin
      step();
      guard++;
      if (guard > 200000) begin
        errors++;
        $display("traffic did not drain");
        break;
      end
    end
  endtask

  task automatic reset_block();
    step();
    rst_port <= 1'b1;
    step();
    rst <= 1'b1;
    init_done <= 1'b0;
    repeat (6) begin
      step();
      if (blob_ready !== 1'b0) begin
        errors++;
        $display("%t: blob_ready high during reset", $time);
      end
    end
    rst_port <= 1'b0;
    step();
    rst <= 1'b0;
    repeat (130) step();
    init_done <= 1'b1;
  endtask

  // watchdog
  initial begin
    #2ms;
    $fatal(1, "FAIL: blob_ingest_tb, watchdog");
  end

  initial begin
    int start_offered;
    int start_cycles;
    int busy_cycles;

    for (int c = 0; c < 4; c++) begin
      next_frame[c] = 1000 * c + 65530;
      fill_overflow[c] = 0;
      overflow_seen[c] = 0;
      frames_checked[c] = 0;
      offered_before[c] = 1'b0;
    end
    fork
      lane(0);
      lane(1);
      lane(2);
      lane(3);
    join_none

    reset_block();
    for (int c = 0; c < 4; c++) begin
      if (frame_valid[c] !== 1'b0) begin
        errors++;
        $display("camera %0d offers a frame after reset", c);
      end
    end

    // back to back records, lanes quick: one record a cycle
    gap_percent = 0;
    lane_delay = 0;
    send_mixed(4, 120);
    start_offered = accepted;
    busy_cycles = 0;
    start_cycles = 0;
    while (source.size() != 0) begin
      @(negedge clk);
      start_cycles++;
      if (blob_valid && blob_ready) begin
        busy_cycles++;
      end
    end
    drain();
    $display("back to back: %0d records in %0d cycles", busy_cycles, start_cycles);
    if (busy_cycles * 100 < start_cycles * 97) begin
      errors++;
      $display("FAIL: fewer than 97 records in 100 cycles");
    end

    // slow lanes: end-of-frame records wait for the other bank
    gap_percent = 20;
    lane_delay = 400;
    send_mixed(6, 20);
    drain();

    // overflow, an empty frame and a frame of exactly 256 blobs
    lane_delay = 10;
    send_frame(1, 300);
    send_frame(1, 0);
    send_frame(2, 256);
    send_frame(3, 257);
    drain();

    // reset while blobs stream in: everything pending is dropped
    gap_percent = 10;
    for (int b = 0; b < 60; b++) begin
      source.push_back({2'($urandom), 1'b0, 33'($urandom), 15'($urandom), 15'($urandom)});
    end
    repeat (30) step();
    reset_block();
    source = {};
    for (int c = 0; c < 4; c++) begin
      filling[c] = {};
      fill_overflow[c] = 0;
      overflow_seen[c] = 0;
    end
    step();
    send_mixed(3, 40);
    drain();

    for (int c = 0; c < 4; c++) begin
      $display("camera %0d: %0d frames checked", c, frames_checked[c]);
    end
    $display("cycles with a record held back: %0d", held_cycles);
    if (held_cycles == 0) begin
      errors++;
    end
    if (errors != 0) begin
      $fatal(1, "FAIL: blob_ingest_tb, %0d errors", errors);
    end
    $display("PASS: blob_ingest_tb");
    $finish;
  end

endmodule
