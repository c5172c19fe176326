module hyp_queue_tb;

  import maputo_cta_pkg::*;

  localparam int POSE_COUNT = 240;

  // a pose taken into an empty queue, with the lanes idle and room in the
  // result port, reaches lane 0's first model read ACCEPT_TO_READ cycles
  // after the edge that takes it when no slot wait is needed; the lane reads
  // START_TO_READ cycles after pose_start, as the lane's bench checks
  localparam int ACCEPT_TO_READ = 7;
  localparam int START_TO_READ = 2;

  logic clk = 1'b0;

  always #0.625 clk = ~clk;

  logic         rst = 1'b1;
  logic         rst_port = 1'b1;
  logic         init_done = 1'b0;
  logic         dsp_pose_valid = 1'b0;
  logic         dsp_pose_ready;
  logic [255:0] dsp_pose_data = '0;
  logic         q_ce;
  logic         q_we;
  logic [5:0]   q_addr;
  logic [255:0] q_wdata;
  logic [255:0] q_rdata;
  logic         pose_start;
  logic [255:0] pose;
  logic         lanes_ready = 1'b1;
  logic         result_room = 1'b1;
  logic [4:0]   result_rows_free = 5'd13;
  logic [6:0]   led_count0 = 7'd48;
  logic [6:0]   led_count1 = 7'd100;
  logic         queue_empty;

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
    .lanes_ready(lanes_ready),
    .result_room(result_room),
    .result_rows_free(result_rows_free),
    .led_count0(led_count0),
    .led_count1(led_count1),
    .queue_empty(queue_empty),
    .scan_en(1'b0)
  );

  // queue macro
  logic [255:0] queue_mem [64];

  always @(posedge clk) begin
    if (q_ce && q_we) begin
      queue_mem[q_addr] <= q_wdata;
    end else if (q_ce) begin
      q_rdata <= queue_mem[q_addr];
    end
  end

  logic [1:0]   slot;
  int           cycle;
  int           errors;
  int           accepted;
  int           started_count;
  int           busy_left;
  int           ready_low;
  bit           random_lanes;
  bit           corrupt;
  logic [255:0] sent [$];
  logic [255:0] wanted_pose;
  bit           check_pose;
  logic [6:0]   count_held0;
  logic [6:0]   count_held1;
  logic [4:0]   rows_held;
  int           accept_to_read;
  bit           lone_watch;
  bit           lone_pending;
  int           lone_accept;
  int           lone_start;
  int           lone_checked;
  int           lone_unwaited;

  always @(posedge clk) begin
    if (rst) begin
      slot <= 2'd0;
    end else begin
      slot <= slot + 2'd1;
    end
    cycle <= cycle + 1;
  end

  // pins: a pose stays offered until taken
  always @(posedge clk) begin
    if (dsp_pose_valid && dsp_pose_ready) begin
      if (rst || rst_port || !init_done) begin
        $display("ERROR: pose taken during reset or before the initialization pass");
        errors++;
      end
      sent.push_back(dsp_pose_data);
      accepted++;
      if (lone_watch && queue_empty && lanes_ready && result_room) begin
        lone_accept = cycle;
        lone_start = cycle + accept_to_read - START_TO_READ;
        while (2'(int'(slot) + lone_start - cycle) != 2'd3) begin
          lone_start++;
        end
        if (lone_start == cycle + accept_to_read - START_TO_READ) begin
          lone_unwaited++;
        end
        lone_pending = 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    if (pose_start && lone_pending) begin
      lone_pending = 1'b0;
      lone_checked++;
      if (cycle != lone_start) begin
        $display("ERROR: a lone pose started %0d cycles after it was taken, expected %0d", cycle - lone_accept, lone_start - lone_accept);
        errors++;
      end
    end
  end

  // starts: slot 3, in order, with the LED count of the pose's controller
  always @(posedge clk) begin
    if (pose_start) begin
      logic [255:0] wanted;
      logic [6:0]   count;
      if (slot != 2'd3) begin
        $display("ERROR: pose_start in slot %0d", slot);
        errors++;
      end
      if (!lanes_ready || !result_room) begin
        $display("ERROR: pose_start without lanes or room");
        errors++;
      end
      if (sent.size() == 0) begin
        $display("ERROR: pose_start with no pose sent");
        errors++;
      end else begin
        wanted = sent.pop_front();
        count = wanted[POSE_CONTROLLER] ? count_held1 : count_held0;
        count = count > 7'd64 ? 7'd64 : count;
        if (wanted[POSE_REFINE] && 8'(count) > 8'(5 * rows_held)) begin
          $display("ERROR: refinement pose of %0d LEDs started with %0d rows free", count, rows_held);
          errors++;
        end
        wanted[255:POSE_COUNT] = {9'd0, count};
        if (corrupt && started_count == 100) begin
          wanted[POSE_COUNT] = !wanted[POSE_COUNT];
        end
        wanted_pose = wanted;
        check_pose = 1'b1;
      end
      started_count++;
    end
  end

  always @(posedge clk) begin
    if (slot == 2'd2) begin
      count_held0 = led_count0;
      count_held1 = led_count1;
      rows_held = result_rows_free;
    end
  end

  always @(negedge clk) begin
    if (check_pose) begin
      check_pose = 1'b0;
      if (pose !== wanted_pose) begin
        $display("ERROR: pose %0d is %h, expected %h", started_count - 1, pose, wanted_pose);
        errors++;
      end
    end
  end

  // lanes take a while for each pose; the result port has a random number of rows
  always @(posedge clk) begin
    if (pose_start) begin
      busy_left <= random_lanes ? $urandom_range(0, 12) : 4;
      lanes_ready <= 1'b0;
    end else if (busy_left > 0) begin
      busy_left <= busy_left - 1;
    end else begin
      lanes_ready <= 1'b1;
    end
    if (random_lanes && slot == 2'd0) begin
      result_rows_free <= 5'($urandom_range(0, 13));
      result_room <= $urandom_range(0, 5) != 0;
    end
  end

  always @(posedge clk) begin
    if (!dsp_pose_ready) begin
      ready_low++;
    end
  end

  // pin driver: holds each pose until it is taken, with an optional gap before the next
  logic [255:0] to_send [$];
  int           gap_chance;
  int           gap_left;

  always @(negedge clk) begin
    if (dsp_pose_valid && taken_last) begin
      dsp_pose_valid = 1'b0;
      void'(to_send.pop_front());
      gap_left = gap_chance > 0 && $urandom_range(0, 99) < gap_chance ? $urandom_range(1, 20) : 0;
    end
    if (gap_left > 0) begin
      gap_left--;
    end else if (!dsp_pose_valid && to_send.size() > 0) begin
      dsp_pose_valid = 1'b1;
      dsp_pose_data = to_send[0];
    end
  end

  bit taken_last;

  always @(posedge clk) begin
    taken_last = dsp_pose_valid && dsp_pose_ready;
  end

  task automatic offer(logic [255:0] word);
    to_send.push_back(word);
  endtask

  task automatic wait_sent();
    while (to_send.size() > 0) begin
      @(negedge clk);
    end
  endtask

  function automatic logic [255:0] random_pose();
    logic [255:0] word;
    for (int k = 0; k < 8; k++) begin
      word[32 * k +: 32] = $urandom();
    end
    return word;
  endfunction

  task automatic reset_block();
    @(negedge clk);
    rst_port = 1'b1;
    @(negedge clk);
    rst = 1'b1;
    init_done = 1'b0;
    repeat (6) @(negedge clk);
    rst_port = 1'b0;
    @(negedge clk);
    rst = 1'b0;
    repeat (130) @(negedge clk);
    init_done = 1'b1;
    sent.delete();
  endtask

  initial begin
    #400000;
    $fatal(1, "FAIL: hyp_queue_tb, watchdog");
  end

  initial begin
    int first_ready;
    errors = 0;
    accepted = 0;
    started_count = 0;
    busy_left = 0;
    ready_low = 0;
    cycle = 0;
    random_lanes = 1'b0;
    corrupt = $test$plusargs("corrupt");
    check_pose = 1'b0;
    gap_chance = 0;
    gap_left = 0;
    accept_to_read = ACCEPT_TO_READ;
    void'($value$plusargs("accept_to_read=%d", accept_to_read));
    lone_watch = 1'b0;
    lone_pending = 1'b0;
    lone_checked = 0;
    lone_unwaited = 0;

    // the port stays closed through reset and the initialization pass
    repeat (4) @(negedge clk);
    rst_port = 1'b0;
    @(negedge clk);
    rst = 1'b0;
    first_ready = -1;
    for (int k = 0; k < 140; k++) begin
      @(negedge clk);
      if (dsp_pose_ready && first_ready < 0) begin
        first_ready = k;
      end
      if (k == 129) begin
        init_done = 1'b1;
      end
    end
    if (first_ready != 130) begin
      $display("ERROR: dsp_pose_ready first high %0d cycles after reset, init_done at 129", first_ready);
      errors++;
    end
    if (!queue_empty) begin
      $display("ERROR: queue not empty after reset");
      errors++;
    end

    // capacity: with the lanes busy and valid held high, 64 poses are taken and the 65th waits
    @(negedge clk);
    force lanes_ready = 1'b0;
    for (int k = 0; k < 65; k++) begin
      offer(random_pose());
    end
    repeat (200) @(negedge clk);
    if (accepted != 64) begin
      $display("ERROR: %0d poses taken with the lanes busy, expected 64", accepted);
      errors++;
    end
    release lanes_ready;
    wait_sent();
    while (!queue_empty || sent.size() > 0) begin
      @(negedge clk);
    end
    repeat (10) @(negedge clk);
    if (started_count != 65) begin
      $display("ERROR: %0d poses started, expected 65", started_count);
      errors++;
    end

    // streams with random gaps, lanes, room and LED counts
    random_lanes = 1'b1;
    gap_chance = 30;
    for (int k = 0; k < 400; k++) begin
      offer(random_pose());
    end
    while (to_send.size() > 0) begin
      repeat (50) @(negedge clk);
      led_count0 = 7'($urandom_range(0, 127));
      led_count1 = 7'($urandom_range(0, 127));
    end
    while (sent.size() > 0) begin
      @(negedge clk);
    end
    random_lanes = 1'b0;
    gap_chance = 0;
    repeat (20) @(negedge clk);
    result_rows_free = 5'd13;
    result_room = 1'b1;

    // lone poses at every slot phase
    lone_watch = 1'b1;
    for (int k = 0; k < 8; k++) begin
      repeat (k) @(negedge clk);
      offer(random_pose());
      wait_sent();
      while (!queue_empty || sent.size() > 0) begin
        @(negedge clk);
      end
      repeat (8) @(negedge clk);
    end
    lone_watch = 1'b0;
    if (lone_checked != 8 || lone_pending || lone_unwaited == 0) begin
      $display("ERROR: %0d of 8 lone poses checked, %0d without a slot wait", lone_checked, lone_unwaited);
      errors++;
    end

    // reset in mid-traffic drops the queued poses
    force lanes_ready = 1'b0;
    for (int k = 0; k < 10; k++) begin
      offer(random_pose());
    end
    wait_sent();
    repeat (3) @(negedge clk);
    reset_block();
    release lanes_ready;
    repeat (40) @(negedge clk);
    if (!queue_empty || started_count != 473) begin
      $display("ERROR: poses survived the reset (%0d started)", started_count);
      errors++;
    end
    offer(random_pose());
    wait_sent();
    while (sent.size() > 0) begin
      @(negedge clk);
    end
    repeat (10) @(negedge clk);

    $display("poses taken %0d, started %0d, cycles with ready low %0d, lone poses started %0d cycles after acceptance",
             accepted, started_count, ready_low, accept_to_read - START_TO_READ);
    if (errors == 0) begin
      $display("PASS: hyp_queue");
    end else begin
      $fatal(1, "FAIL: hyp_queue_tb, %0d errors", errors);
    end
    $finish;
  end

endmodule
