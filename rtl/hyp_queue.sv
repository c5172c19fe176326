module hyp_queue
  import maputo_cta_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_port,
  input  logic         init_done,
  input  logic         dsp_pose_valid,
  output logic         dsp_pose_ready,
  input  logic [255:0] dsp_pose_data,
  output logic         q_ce,
  output logic         q_we,
  output logic [5:0]   q_addr,
  output logic [255:0] q_wdata,
  input  logic [255:0] q_rdata,
  output logic         pose_start,
  output logic [255:0] pose,
  input  logic         lanes_ready,
  input  logic         result_room,
  input  logic [4:0]   result_rows_free,
  input  logic [6:0]   led_count0,
  input  logic [6:0]   led_count1,
  output logic         queue_empty,
  input  logic         scan_en
);

  localparam int POSE_COUNT = 240;

  logic [1:0]   slot;
  logic         pose_take;
  logic         in_valid;
  logic [255:0] in_data;
  logic [5:0]   tail;
  logic [5:0]   head;
  logic [6:0]   stored;
  logic [6:0]   stored_next;
  logic         read_now;
  logic         read_pending;
  logic         head_valid;
  logic         head_valid_next;
  logic [255:0] head_pose;
  logic         head_clock;
  logic [255:0] pose_load;
  logic         pose_clock;
  logic [6:0]   led_count;
  logic [6:0]   count_held;
  logic         room_held;
  logic         head_held;

  // slot counter: poses start in slot 3, so every lane's first read falls in the next window
  always_ff @(posedge clk) begin
    if (rst) begin
      slot <= 2'd0;
    end else begin
      slot <= slot + 2'd1;
    end
  end

  // input register behind the pins
  assign pose_take = dsp_pose_valid && dsp_pose_ready;

  always_ff @(posedge clk) begin
    if (rst_port) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= pose_take;
    end
    in_data <= dsp_pose_data;
  end

  // queue macro: the write of an accepted pose goes first, the head read takes a cycle without one
  assign read_now = !in_valid && stored != 7'd0 && !head_valid && !read_pending;
  assign q_ce = in_valid || read_now;
  assign q_we = in_valid;
  assign q_addr = in_valid ? tail : head;
  assign q_wdata = in_data;

  assign stored_next = stored + 7'(in_valid) - 7'(read_now);
  assign head_valid_next = (head_valid && !pose_start) || read_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      tail <= 6'd0;
      head <= 6'd0;
      stored <= 7'd0;
      read_pending <= 1'b0;
      head_valid <= 1'b0;
    end else begin
      tail <= tail + 6'(in_valid);
      head <= head + 6'(read_now);
      stored <= stored_next;
      read_pending <= read_now;
      head_valid <= head_valid_next;
    end
  end

  // head and pose registers load through clock gates, in place of a hold multiplexer on every bit
  cta_clock_gate u_head_gate (
    .clk(clk),
    .en(read_pending),
    .se(scan_en),
    .gclk(head_clock)
  );

  always_ff @(posedge head_clock) begin
    head_pose <= q_rdata;
  end

  // ready drops in the cycle before a head read so that the read finds a free cycle; it leaves room for
  // a pose taken in the cycle that it falls, so at most 64 poses wait in the macro and the head register.
  // A pose taken into an empty queue also drops it for the next cycle, because a second pose written in
  // the cycle after the first one's write would push the first head read back by a cycle.
  always_ff @(posedge clk) begin
    if (rst_port) begin
      dsp_pose_ready <= 1'b0;
    end else begin
      dsp_pose_ready <= init_done && stored_next + 7'(head_valid_next) + 7'(read_now) <= 7'd62
                        && !((stored_next != 7'd0 || pose_take) && !head_valid_next && !read_now);
    end
  end

  // the head pose's LED count and room are taken one cycle ahead of the start
  assign led_count = head_pose[POSE_CONTROLLER] ? led_count1 : led_count0;

  always_ff @(posedge clk) begin
    count_held <= led_count > 7'd64 ? 7'd64 : led_count;
    room_held <= result_room
                 && (!head_pose[POSE_REFINE] || 8'(led_count > 7'd64 ? 7'd64 : led_count) <= 8'(5 * result_rows_free));
    head_held <= head_valid;
  end

  assign pose_start = !rst && slot == 2'd3 && head_valid && head_held && room_held && lanes_ready;

  assign pose_load = {9'd0, count_held, head_pose[POSE_COUNT-1:0]};

  cta_clock_gate u_pose_gate (
    .clk(clk),
    .en(pose_start),
    .se(scan_en),
    .gclk(pose_clock)
  );

  always_ff @(posedge pose_clock) begin
    pose <= pose_load;
  end

  assign queue_empty = !in_valid && stored == 7'd0 && !read_pending && !head_valid;

`ifndef SYNTHESIS
  // no change of a register passes a closed gate
  logic [255:0] head_pose_next;
  logic [255:0] pose_next;

  always_comb begin
    head_pose_next = head_pose;
    pose_next = pose;
    if (read_pending) begin
      head_pose_next = q_rdata;
    end
    if (pose_start) begin
      pose_next = pose_load;
    end
  end

  assert property (@(posedge clk) disable iff (scan_en !== 1'b0)
    head_pose_next !== head_pose |-> u_head_gate.en);

  assert property (@(posedge clk) disable iff (scan_en !== 1'b0)
    pose_next !== pose |-> u_pose_gate.en);
`endif

endmodule
