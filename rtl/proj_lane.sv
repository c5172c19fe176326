module proj_lane
  import maputo_cta_pkg::*;
#(
  parameter int LANE = 0,
  parameter int PROJ_LANES = 2
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic              init_busy,
  input  logic [6:0]        init_addr,
  input  logic              pose_start,
  input  logic [255:0]      pose,
  output logic              ready_for_pose,
  input  logic [24:0]       inlier_thresh,
  input  logic [3:0][31:0]  focal,
  input  logic [3:0][31:0]  centre,
  output logic              m_ce,
  output logic              m_we,
  output logic [6:0]        m_addr,
  output logic [63:0]       m_wdata,
  input  logic [63:0]       m_rdata,
  input  logic              cfg_valid,
  input  logic [6:0]        cfg_led,
  input  logic [35:0]       cfg_geom,
  output logic              cfg_ready,
  input  logic              ref_valid,
  input  logic [6:0]        ref_led,
  input  logic [1:0]        ref_camera,
  input  logic [6:0]        ref_row,
  output logic              ref_ready,
  output logic              trk_rd_en,
  output logic [1:0]        trk_camera,
  output logic [6:0]        trk_addr,
  input  logic [3:0][63:0]  trk_rdata,
  input  logic [3:0][15:0]  cur_frame,
  input  logic [3:0]        cur_frame_valid,
  output logic              res_valid,
  output logic              res_inlier,
  output logic              res_stale,
  output logic              res_late,
  output logic [6:0]        res_led,
  output logic [15:0]       res_ru,
  output logic [15:0]       res_rv,
  output logic              pose_done
);

  // the model read is in slot LANE + 1, so the track read three cycles later falls in slot LANE
  localparam logic [1:0] READ_SLOT = 2'((LANE + 1) % 4);
  localparam int POSE_COUNT = 240;

  logic [1:0]               slot;
  logic                     stage_clock;
  logic                     rows_clock;
  logic                     word_clock;
  logic                     track_clock;
  logic                     y_clock;
  logic [1:0]               phase;
  logic                     start_seen;
  logic                     busy;
  logic [6:0]               next_index;
  logic                     decide;
  logic                     issue;
  logic [6:0]               led_index;
  logic [6:0]               led_total;
  logic                     read_now;
  logic                     last_now;

  logic [3:0]               token_valid;
  logic [3:0]               token_last;
  logic [3:0][6:0]          token_led;
  logic [3:0][1:0]          token_camera;
  logic [15:0]              token_frame;
  logic [3:0]               token_stamp;
  logic [2:0]               token_late;

  logic [2:0][47:0]         rotation;
  logic [2:0][19:0]         translation;
  logic [35:0]              geometry;
  logic [6:0]               reference;
  logic [2:0][27:0]         product;
  logic signed [19:0]       offset;
  logic signed [21:0]       camera_sum;
  logic signed [21:0]       camera_x;
  logic signed [21:0]       camera_y;

  logic [63:0]              track;
  logic                     known;
  logic                     stale;
  logic [1:0]               candidate;
  logic [1:0]               stale_flag;
  logic [1:0][14:0]         measured_x;
  logic [1:0][14:0]         measured_y;

  logic [4:0]               recip_shift;
  logic                     recip_positive;
  logic [15:0]              recip;
  logic [4:0]               shift_hold;
  logic                     positive_hold;
  logic [4:0]               shift_stage;
  logic                     positive_stage;

  logic signed [29:0]       x_low;
  logic signed [29:0]       x_high;
  logic signed [29:0]       y_low;
  logic signed [29:0]       y_high;
  logic signed [37:0]       x_scaled;
  logic signed [37:0]       y_scaled;
  logic signed [17:0]       x_norm;
  logic signed [17:0]       y_norm;
  logic [31:0]              focal_select;
  logic [14:0]              centre_x;
  logic [14:0]              centre_y;
  logic signed [25:0]       u_low;
  logic signed [25:0]       u_high;
  logic signed [25:0]       v_low;
  logic signed [25:0]       v_high;
  logic signed [20:0]       u_offset;
  logic signed [20:0]       v_offset;
  logic signed [21:0]       u_residual;
  logic signed [21:0]       v_residual;
  logic [11:0]              u_negative;
  logic [11:0]              v_negative;
  logic [11:0]              u_size;
  logic [11:0]              v_size;
  logic signed [15:0]       u_out;
  logic signed [15:0]       v_out;
  logic signed [15:0]       u_out_hold;
  logic signed [15:0]       v_out_hold;
  logic [23:0]              u_square;
  logic [23:0]              v_square;
  logic                     inlier;

  // slot counter and lane phase (phase 0 is the model read)
  always_ff @(posedge clk) begin
    if (rst) begin
      slot <= 2'd0;
    end else begin
      slot <= slot + 2'd1;
    end
  end

  assign phase = slot - READ_SLOT;
  assign decide = phase == 2'd3;

  // pose sequencing: lane LANE of PROJ_LANES takes LEDs LANE, LANE + PROJ_LANES and so on
  always_ff @(posedge clk) begin
    if (rst) begin
      start_seen <= 1'b0;
    end else begin
      start_seen <= pose_start;
    end
  end

  assign led_total = pose[POSE_COUNT +: 7];
  assign led_index = busy ? next_index : 7'(LANE);
  assign issue = decide && (busy || start_seen);
  assign read_now = issue && led_index < led_total;
  assign last_now = 8'(led_index) + 8'(PROJ_LANES) >= 8'(led_total);

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
    end else if (issue) begin
      busy <= !last_now;
    end else if (start_seen) begin
      busy <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      next_index <= led_index + 7'(PROJ_LANES);
    end else if (start_seen) begin
      next_index <= 7'(LANE);
    end
  end

  assign ready_for_pose = !busy;

  // model copy and its writer
  proj_model_writer u_writer (
    .clk(clk),
    .rst(rst),
    .slot(slot),
    .init_busy(init_busy),
    .init_addr(init_addr),
    .read_req(read_now),
    .read_addr({pose[POSE_CONTROLLER], led_index[5:0]}),
    .cfg_valid(cfg_valid),
    .cfg_led(cfg_led),
    .cfg_geom(cfg_geom),
    .cfg_ready(cfg_ready),
    .ref_valid(ref_valid),
    .ref_led(ref_led),
    .ref_camera(ref_camera),
    .ref_row(ref_row),
    .ref_ready(ref_ready),
    .m_ce(m_ce),
    .m_we(m_we),
    .m_addr(m_addr),
    .m_wdata(m_wdata),
    .m_rdata(m_rdata)
  );

  // clock gates of the registers that load once an LED, in place of a hold multiplexer on every bit
  cta_clock_gate u_stage_gate (
    .clk(clk),
    .en(decide),
    .se(scan_en),
    .gclk(stage_clock)
  );

  cta_clock_gate u_rows_gate (
    .clk(clk),
    .en((phase == 2'd0 && token_valid[0]) || phase == 2'd2 || phase == 2'd3),
    .se(scan_en),
    .gclk(rows_clock)
  );

  cta_clock_gate u_word_gate (
    .clk(clk),
    .en(phase == 2'd1),
    .se(scan_en),
    .gclk(word_clock)
  );

  cta_clock_gate u_track_gate (
    .clk(clk),
    .en(phase == 2'd0),
    .se(scan_en),
    .gclk(track_clock)
  );

  cta_clock_gate u_depth_gate (
    .clk(clk),
    .en(phase == 2'd2),
    .se(scan_en),
    .gclk(y_clock)
  );

  // per-LED fields advance one stage every four cycles: stage k covers cycles 4k to 4k + 3
  always_ff @(posedge clk) begin
    if (rst) begin
      token_valid <= '0;
      token_last <= '0;
    end else if (decide) begin
      token_valid <= {token_valid[2:0], read_now};
      token_last <= {token_last[2:0], issue && last_now};
    end
  end

  always_ff @(posedge stage_clock) begin
    token_led <= {token_led[2:0], pose[POSE_CONTROLLER], led_index[5:0]};
    token_camera <= {token_camera[2:0], pose[POSE_CAMERA +: 2]};
    token_frame <= pose[POSE_FRAME +: 16];
    token_stamp <= token_frame[3:0];
    token_late <= {token_late[1:0], token_frame != cur_frame[token_camera[0]] || !cur_frame_valid[token_camera[0]]};
  end

  // cycle 0: the pose's rows are kept in the order of use (2, 0, 1) and step on after cycles 2 and 3,
  // so the multipliers read a fixed row
  always_ff @(posedge rows_clock) begin
    if (phase == 2'd0) begin
      rotation <= {pose[95:48], pose[47:0], pose[143:96]};
      translation <= {pose[POSE_TX + 20 +: 20], pose[POSE_TX +: 20], pose[POSE_TX + 40 +: 20]};
    end else begin
      rotation <= {rotation[0], rotation[2:1]};
      translation <= {translation[0], translation[2:1]};
    end
  end

  // cycle 1: model word, track reference of the pose's camera
  always_ff @(posedge word_clock) begin
    geometry <= m_rdata[35:0];
    reference <= m_rdata[MODEL_REF + 7 * token_camera[0] +: 7];
  end

  // cycle 2: track-table read, issued in slot LANE
  always_ff @(posedge clk) begin
    if (rst) begin
      trk_rd_en <= 1'b0;
    end else begin
      trk_rd_en <= phase == 2'd2 && token_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    trk_camera <= token_camera[0];
    trk_addr <= reference;
  end

  // cycles 2 to 4: rotation products of rows 2, 0 and 1, so Z is ready first
  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      product[k] <= 28'($signed(rotation[0][16 * k +: 16])) * 28'($signed(geometry[12 * k +: 12]));
    end
    offset <= $signed(translation[0]);
  end

  // cycles 3 to 5: Z, X, Y
  always_ff @(posedge clk) begin
    camera_sum <= 22'(((30'($signed(product[0])) + 30'($signed(product[1])) + 30'($signed(product[2]))) >>> 14) + 30'(offset));
  end

  always_ff @(posedge word_clock) begin
    camera_x <= camera_sum;
  end

  always_ff @(posedge y_clock) begin
    camera_y <= camera_sum;
  end

  // cycles 4 to 8: reciprocal of the depth
  proj_recip u_recip (
    .clk(clk),
    .depth(camera_sum),
    .shift(recip_shift),
    .positive(recip_positive),
    .recip(recip)
  );

  always_ff @(posedge word_clock) begin
    shift_hold <= recip_shift;
    positive_hold <= recip_positive;
  end

  always_ff @(posedge stage_clock) begin
    shift_stage <= shift_hold;
    positive_stage <= positive_hold;
  end

  // cycles 4 and 7: track row registered with the camera selection, then checked
  always_ff @(posedge track_clock) begin
    track <= trk_rdata[token_camera[1]];
  end

  assign known = track[ROW_LIVE] && track[ROW_ID_VALID] && track[ROW_LED +: 7] == token_led[1];
  assign stale = known && track[ROW_STAMP +: 4] != token_stamp;

  always_ff @(posedge stage_clock) begin
    candidate <= {candidate[0] && positive_stage, known && track[ROW_MATCHED] && !stale};
    stale_flag <= {stale_flag[0], stale};
    measured_x <= {measured_x[0], track[ROW_PX +: 15] - 15'($signed(track[ROW_VX +: 9]))};
    measured_y <= {measured_y[0], track[ROW_PY +: 15] - 15'($signed(track[ROW_VY +: 9]))};
  end

  // cycle 9: X * y1 and Y * y1 in halves of y1
  always_ff @(posedge clk) begin
    x_low <= 30'(camera_x) * $signed({1'b0, recip[7:0]});
    x_high <= 30'(camera_x) * $signed({1'b0, recip[15:8]});
    y_low <= 30'(camera_y) * $signed({1'b0, recip[7:0]});
    y_high <= 30'(camera_y) * $signed({1'b0, recip[15:8]});
  end

  // cycle 10: normalized coordinates, saturated to 18 bits
  assign x_scaled = (38'(x_low) + (38'(x_high) <<< 8)) >>> shift_stage;
  assign y_scaled = (38'(y_low) + (38'(y_high) <<< 8)) >>> shift_stage;

  always_ff @(posedge clk) begin
    if (x_scaled[37:17] != {21{x_scaled[37]}}) begin
      x_norm <= x_scaled[37] ? -18'sd131072 : 18'sd131071;
    end else begin
      x_norm <= x_scaled[17:0];
    end
    if (y_scaled[37:17] != {21{y_scaled[37]}}) begin
      y_norm <= y_scaled[37] ? -18'sd131072 : 18'sd131071;
    end else begin
      y_norm <= y_scaled[17:0];
    end
    focal_select <= focal[token_camera[2]];
  end

  // cycles 11 and 12: focal length products in halves of the focal length, then their sum
  always_ff @(posedge clk) begin
    u_low <= 26'(x_norm) * $signed({1'b0, focal_select[7:0]});
    u_high <= 26'(x_norm) * $signed({1'b0, focal_select[15:8]});
    v_low <= 26'(y_norm) * $signed({1'b0, focal_select[23:16]});
    v_high <= 26'(y_norm) * $signed({1'b0, focal_select[31:24]});
  end

  always_ff @(posedge clk) begin
    u_offset <= 21'((35'(u_low) + (35'(u_high) <<< 8)) >>> 14);
    v_offset <= 21'((35'(v_low) + (35'(v_high) <<< 8)) >>> 14);
    centre_x <= centre[token_camera[3]][14:0];
    centre_y <= centre[token_camera[3]][30:16];
  end

  // cycle 13: residual both ways round, so its size needs no negation
  assign u_residual = 22'($signed({1'b0, centre_x})) + 22'(u_offset) - 22'($signed({1'b0, measured_x[1]}));
  assign v_residual = 22'($signed({1'b0, centre_y})) + 22'(v_offset) - 22'($signed({1'b0, measured_y[1]}));
  assign u_negative = 12'(measured_x[1]) - 12'(centre_x) - 12'(u_offset);
  assign v_negative = 12'(measured_y[1]) - 12'(centre_y) - 12'(v_offset);

  always_ff @(posedge clk) begin
    u_size <= size12(u_residual, u_negative);
    v_size <= size12(v_residual, v_negative);
    u_out <= clamp16(u_residual);
    v_out <= clamp16(v_residual);
  end

  // cycle 14: squares
  always_ff @(posedge clk) begin
    u_square <= u_size * u_size;
    v_square <= v_size * v_size;
    u_out_hold <= u_out;
    v_out_hold <= v_out;
  end

  // cycle 15: inlier decision, visible in cycle 16
  assign inlier = candidate[1] && 25'(u_square) + 25'(v_square) <= inlier_thresh;

  always_ff @(posedge clk) begin
    if (rst) begin
      res_valid <= 1'b0;
      pose_done <= 1'b0;
    end else begin
      res_valid <= decide && token_valid[3];
      pose_done <= decide && token_last[3];
    end
  end

  always_ff @(posedge clk) begin
    res_inlier <= inlier;
    res_stale <= stale_flag[1];
    res_late <= token_late[2];
    res_led <= token_led[3];
    res_ru <= u_out_hold;
    res_rv <= v_out_hold;
  end

  function automatic logic [11:0] size12(input logic signed [21:0] value, input logic [11:0] negated);
    if (value > 22'sd4095 || value < -22'sd4095) begin
      return 12'd4095;
    end
    return value[21] ? negated : value[11:0];
  endfunction

  function automatic logic signed [15:0] clamp16(input logic signed [21:0] value);
    if (value > 22'sd32767) begin
      return 16'sd32767;
    end
    if (value < -22'sd32768) begin
      return -16'sd32768;
    end
    return value[15:0];
  endfunction

endmodule
